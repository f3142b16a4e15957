# -----------------------------------------------------------------------------
# cts.tcl : top clock trees, macro clocks and post-tree repair
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

read_corners slow fast
read_db $build/placed.odb
read_sdc $sdc_func
source flow/top/slice_models.tcl
source $platform/setRC.tcl

# The platform's clock estimate is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# Estimates foretell extraction, so the tree is balanced on the delays that
# the routed tree will have. By the wire values alone, its trunks on M6 and M7
# were priced at M5's resistance and its leaf nets on M2 to M4 below theirs,
# and routing moved its branches by 3 to 31 ps.
set_extraction_rules_file $rules_file

# Router settings for the repair steps, where the make rules give them
if {[info exists ::env(FLOW_REPAIR_SETTINGS)]} {
    source $::env(FLOW_REPAIR_SETTINGS)
}

set_dont_use [concat $dont_use_cells SDFL*]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------
# clk enters at the middle of the west edge. The tree builder buffers the
# wire from the pin to the centre of its sinks, which lie evenly around the
# die centre, and branches there to the slices' clock pins and the spine's
# register groups. The slices' clock pins carry the slice's own insertion
# delay in their timing views, so the top's registers are balanced against
# the slices' registers. The page SRAMs' clock pins have no insertion delay
# and are taken as ordinary sinks. pclk gets its own small tree at the west
# end.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_tree_skew \
    -sink_clustering_size $clock_leaf_sinks \
    -no_inverters

# The root of clk is the first cell from the pin that drives more than one
# clock cell.
set net [[$block findBTerm clk] getNet]
set trunk 0
while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        break
    }
    set driver [[lindex $loads 0] getInst]
    set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    incr trunk
}
set root [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
lassign [$root getLocation] x y
set die [$block getDieArea]
puts [format "clock root %s at %.1f %.1f um after %d trunk buffers, die centre %.1f %.1f um, %d branches" \
    [$root getName] [microns $x] [microns $y] $trunk \
    [microns [expr {([$die xMin] + [$die xMax]) / 2}]] [microns [expr {([$die yMin] + [$die yMax]) / 2}]] \
    [expr {[llength [$net getITerms]] - 1}]]

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------
# Three chains run on clk and one on pclk, as at placement.
source flow/scan_chains.tcl

dict for {clock ports} [dict create clk {8 9 10} pclk {11}] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match {SDFH*} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    stitch_by_leaf $flops $clock $ports
}
remove_unloaded_buffers

# ------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------
# A page SRAM must be clocked with the registers, and each slice's clock pin
# ahead of them by the slice's own insertion delay. Both are reported here
# against the mean arrival at the top's registers.
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2.0}
}

set ::clock_tree_built 1
source flow/macro_gates.tcl
foreach line [balance_macro_gates [macro_gates $sram_master] $macro_gate_window $macro_gate_trims {slow fast} $macro_buffer_trims] {
    puts $line
}

estimate_parasitics -placement
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    puts [format "mean register arrival %s %.1f ps" $corner $mean]
    foreach pin [get_pins {u_slice*/clk}] {
        puts [format "clock pin %-14s %s %6.1f ps, %+6.1f ps from the registers' mean" \
            [get_full_name $pin] $corner [rise_arrival $pin $corner] [expr {[rise_arrival $pin $corner] - $mean}]]
    }
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "is_clock == 1"] {
        set offset [expr {[rise_arrival $pin $corner] - $mean}]
        puts [format "clock pin %-40s %s %+6.1f ps from the registers' mean" [get_full_name $pin] $corner $offset]
        if {abs($offset) > $clock_max_skew} {
            error "[get_full_name $pin] is clocked $offset ps off the registers at $corner"
        }
    }
}

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree exists.
read_sdc $sdc_func
source flow/top/slice_models.tcl

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
repair_design

# Setup is repaired with scan_en held low. Sign-off holds it constant in both
# modes, so its port paths are never timed there, and left free its 400 ps
# budget to the far slices and the pclk flops leads the whole repair. The scan
# inputs keep their checks with scan_en held.
#
# Hold waits for global routes. The tree's wires there move its skew by up to
# 25 ps from this estimate, and hold repaired here as well cost 60 and 350
# buffers more in two pairs of trial runs (top-route-4).
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]

detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
estimate_parasitics -placement
puts -nonewline "scan_en free: "
report_worst_slack -max

set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $build/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators

write_db  $build/cts.odb
write_def $build/cts.def
