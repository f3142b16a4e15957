# -----------------------------------------------------------------------------
# cts.tcl : slice clock tree, macro clocks and post-tree repair
# -----------------------------------------------------------------------------

source flow/slice/settings.tcl

read_corners slow fast
read_db $build/placed.odb
read_sdc $sdc_func
source $platform/setRC.tcl

# The platform's clock estimate is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use [concat $dont_use_cells SDFL*]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The root is the clk pin in the middle of the south edge. Every 512-bit
# stage sits behind its own clock gate, and the gates stand around the root
# in the logic band, so each gate drives a subtree over its stage's flops.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set inst [$block findInst [get_full_name $gate]]
    lassign [$inst getLocation] x y
    puts [format "clock gate %-44s at %6.1f %6.1f um, %4d sinks" [get_full_name $gate] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [llength [[[$inst findITerm GCLK] getNet] getITerms]]]
}

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_tree_skew \
    -no_inverters

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------
source flow/scan_chains.tcl

set flops [lmap inst [$block getInsts] {
    expr {[string match {SDFH*} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
stitch_by_leaf $flops clk {0 1}
remove_unloaded_buffers

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_func

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold

# ------------------------------------------------------------------
# Register file clock gates
# ------------------------------------------------------------------
source flow/macro_gates.tcl
foreach line [balance_macro_gates [macro_gates $macro_master] $macro_gate_window $macro_gate_trims] {
    puts $line
}

# ------------------------------------------------------------------
# Register file clocks
# ------------------------------------------------------------------
# The register files must be clocked with the flops, not on an early tree of
# their own. The tree builder takes their clock pins as ordinary sinks, so
# they are left on it and held here to the registers' mean arrival.
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2.0}
}

set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "is_clock == 1"]
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $macro_clock_pins {
        set offset [expr {[rise_arrival $pin $corner] - $mean}]
        puts [format "macro clock %-28s %s %+6.1f ps from the registers' mean" \
            [get_full_name $pin] $corner $offset]
        if {abs($offset) > $clock_max_skew} {
            error "[get_full_name $pin] is clocked $offset ps off the registers at $corner"
        }
    }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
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
