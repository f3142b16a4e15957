# -----------------------------------------------------------------------------
# top_timing.tcl : timing ECO of the routed top against slice budgets
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

set start $::env(ECO_START)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# The slices are read through their budget models, so every path into or
# out of a slice is timed against the port budgets and not against this
# slice's own, shorter, delays.
read_corners slow fast
read_db $start
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/top/slice_models.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

if {[info exists ::env(FLOW_REPAIR_SETTINGS)]} {
    source $::env(FLOW_REPAIR_SETTINGS)
}

# Options of the repair steps, which the make rules give. Without them the
# repair would move cells and rebuild logic, so a run without them stops.
source $::env(ECO_REPAIR_SETTINGS)

set_dont_use [concat $dont_use_cells SDFL*]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rules_file

set block [ord::get_db_block]

# On the routed top of release 1.0 the budget models read the five worst
# outputs 2 to 5 ps below flat timing and the page inputs up to 6 ps above
# it at hold. Sign-off's extraction differs from the flow's by a few ps
# more, so setup gets a margin as hold does.
set eco_setup_margin 10
set eco_rounds       3

# ------------------------------------------------------------------
# Budget slack by slice port bus
# ------------------------------------------------------------------
proc bus_slack {stage} {
    set buses {}
    foreach pin [get_pins u_slice0/*] {
        lappend buses [regsub {\[.*} [get_property $pin lib_pin_name] {}]
    }
    foreach slice $::slices {
        foreach bus [lsort -unique $buses] {
            if {$bus in {clk scan_en}} {
                continue
            }
            set pins [get_pins $slice/$bus*]
            set side [expr {[get_property [lindex $pins 0] direction] eq "input" ? "-to" : "-from"}]
            set slack {}
            foreach delay {max min} {
                set paths [find_timing_paths -path_delay $delay $side $pins -group_path_count 1]
                lappend slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
            }
            puts [format "budget %-6s %-9s %-11s setup %8s hold %8s" $stage $slice $bus {*}$slack]
        }
    }
}

proc summary {stage} {
    foreach command {{report_worst_slack -max} {report_worst_slack -min} report_tns} {
        with_output_to_variable text $command
        puts "$stage: [lindex [split [string trim $text] \n] end]"
    }
}

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------
# Functional timing as sign-off reads it, with scan_en held low
extract_parasitics -for_timing -ext_model_file $rules_file
set_case_analysis 0 [get_ports scan_en]
summary start
bus_slack start
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/start_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $build/start_hold.rpt

# Each cell of the start, with its master and place
set cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Repair may size and buffer, and moves no cell itself. Before legalising,
# every cell that kept its master is locked where it stands, so that only
# new and resized cells move. Fill comes out first and goes back after
# routing.
remove_fillers

proc lock_unchanged {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
            continue
        }
        if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
    repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
    set locked [lock_unchanged $cells]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $build/route_drc.rpt
    extract_parasitics -for_timing -ext_model_file $rules_file
    summary "round $round"
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
        break
    }
}

# ------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------
filler_placement $filler_cells
global_connect

check_placement -verbose
source $::env(WIRING_CHECK_SCRIPT)
drt::check_drc -output_file $build/final_drc.rpt

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        continue
    }
    lassign [dict get $cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
        incr moved
        puts "moved: $name"
    }
    dict unset cells $name
}
puts "cells added $added, resized $resized, moved unresized $moved, removed [dict size $cells]"

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

# ------------------------------------------------------------------
# End
# ------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $rules_file
write_spef $build/final.spef
summary end
bus_slack end
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $build/final_hold.rpt
report_tns
report_tns -min

unset_case_analysis [get_ports scan_en]
puts -nonewline "scan_en free: "
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
