# -----------------------------------------------------------------------------
# port_reference.tcl : reference register of the port delays, one corner
# -----------------------------------------------------------------------------
# Reads one timing run of the sign-off command (its folder in PR_RUN: the
# libraries, database and parasitics that its sta.tcl names, and the
# constraints as applied, effective.sdc), takes the register named by
# -reference_pin there and gives its clock pin's early and late rising
# arrival in ps. PR_ODB names the routed database where the run's own copy
# is gone. The run's own session is not changed; this one is separate.
# Used for the port reference table of the integration notes.

set run $::env(PR_RUN)
set setup [open $run/sta.tcl]
set text [read $setup]
close $setup
foreach var {libs odb spef} {
    if {![regexp "set ::so::$var (\[^\n\]+)" $text -> value]} {
        error "sta.tcl of $run names no $var"
    }
    eval [list set $var] $value
}

foreach lib $libs { read_liberty $lib }
if {[info exists ::env(PR_ODB)]} {
    set odb $::env(PR_ODB)
}
read_db $odb
read_spef $spef
# The applied constraints are written in ns and fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
set ::clock_tree_built 1
read_sdc $run/effective.sdc

set sdc [open $run/effective.sdc]
set references {}
while {[gets $sdc line] >= 0} {
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]
            && $pin ni $references} {
        lappend references $pin
    }
}
close $sdc
if {![llength $references]} {
    error "no -reference_pin in $run/effective.sdc"
}
# Arrivals are read once the timer has run.
report_worst_slack -max
foreach name $references {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no arrival at $name"
    }
    puts [format "reference %s late %.1f early %.1f" $name [expr {$late * 1000}] [expr {$early * 1000}]]
}
