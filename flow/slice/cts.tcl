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
    -max_skew $clock_max_skew \
    -no_inverters

# ------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------
# Chains stitched by location alone hop between leaves of different gated
# subtrees, so most shift paths carry the spread of the tree and need hold
# buffers. The chains are stitched again leaf by leaf: flops that share a leaf
# net follow each other, and only the hops between leaves see skew.
proc serpentine {items band} {
    set keyed [lmap item $items {
        lassign $item x y object
        set row [expr {int($y / $band)}]
        list $row [expr {$row % 2 ? -$x : $x}] $object
    }]
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
}

set row_band  [expr {int(4 * $row_height * $dbu)}]
set leaf_band [expr {int($scan_leaf_band * $dbu)}]
set placed_leaves {}
dict for {net flops} $leaves {
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    lappend placed_leaves [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
}

set flops {}
foreach net [serpentine $placed_leaves $leaf_band] {
    set placed_flops [lmap flop [dict get $leaves $net] {concat [$flop getLocation] $flop}]
    lappend flops {*}[serpentine $placed_flops $row_band]
}

set half   [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# The scan ports have had buffers of their own since placement, so each chain
# starts behind its input's buffer and ends at its output's.
proc port_buffer {port} {
    set iterms [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    set buffer [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![string match {BUF*} [[$buffer getMaster] getName]]} {
        error "$port has no port buffer"
    }
    return $buffer
}

set chain_index 0
foreach chain $chains {
    set source [[[port_buffer "scan_in\[$chain_index\]"] findITerm Y] getNet]
    foreach flop $chain {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $source
        set source [[$flop findITerm QN] getNet]
    }
    set input [[port_buffer "scan_out\[$chain_index\]"] findITerm A]
    $input disconnect
    $input connect $source
    puts "scan chain $chain_index: [llength $chain] flops over [dict size $leaves] leaves"
    incr chain_index
}

# Repair buffers that served scan inputs of the first chains drive nothing now.
set unloaded 0
foreach inst [$block getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr unloaded
    }
}
puts "buffers left without load by the new chains: $unloaded removed"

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
