# -----------------------------------------------------------------------------
# wiring_check.tcl : laypnr's check of the routed wiring
# -----------------------------------------------------------------------------

# Sourced by a route script, and by the top's timing ECO, after fill. The make
# rules print the line that it writes.
puts "wiring faults: [check_wiring]"
