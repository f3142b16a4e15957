# -----------------------------------------------------------------------------
# rqp_top_common.sdc : top margins, derates, boundary and crossings
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The page SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------
# Boundary electrical
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
# rst_n and presetn are asynchronous at the pins and enter two-stage
# synchronizers, so they get a bound to the first stage in place of a port
# budget, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the reset pins: they are asynchronous to both clocks.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------
# APB bridge and reset-state crossings
# ------------------------------------------------------------------
# clk and pclk are asynchronous. Every path between them is a toggle into a
# synchronizer or a field held still from its toggle until the next request,
# so each keeps a 1 ns bound on its wire and logic and loses its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
# No hold check across the asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# No hold check across the asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# ------------------------------------------------------------------
# Port budget helper
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# A flat run with the slices names the top's own reference register, since
# the slices' registers would otherwise move the mean that the ports count from.
proc port_reference {clock} {
    if {[info exists ::port_reference_pin($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::port_reference_pin($clock)]]
    }
    at_mean_arrival $clock
}

proc port_budget {clock budget ports} {
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay  {*}[port_reference $clock] -max $budget $inputs
        set_input_delay  {*}[port_reference $clock] -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}[port_reference $clock] -max $budget $outputs
        set_output_delay {*}[port_reference $clock] -min 0       $outputs
    }
}

# Scan bits 0 to 10 shift on clk, bit 11 on pclk
set core_scan_ports {scan_en}
for {set bit 0} {$bit < 11} {incr bit} {
    lappend core_scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set apb_scan_ports {scan_in[11] scan_out[11]}
