# -----------------------------------------------------------------------------
# place.tcl : top placement and design repair around the slices
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build/scan.odb
read_sdc $sdc_func
source flow/top/slice_models.tcl
source $platform/setRC.tcl

# The timer counts the reset pins' first synchronizer stages as unconstrained,
# since their paths start at a port without a clock. A set_max_delay bounds
# them, so an endpoint counts here only if no check at all reaches it.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
foreach line [split $unconstrained "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> pin]} {
        continue
    }
    with_output_to_variable path {report_checks -to [get_pins $pin] -format end}
    if {![regexp {\((MET|VIOLATED)\)} $path]} {
        error "the constraints leave $pin unconstrained"
    }
    puts "bounded only by a maximum delay: $pin"
}

# Router settings for the repair steps, where the make rules give them
if {[info exists ::env(FLOW_REPAIR_SETTINGS)]} {
    source $::env(FLOW_REPAIR_SETTINGS)
}

# Repair may size and buffer, but never brings back a flop without a scan twin.
set_dont_use [concat $dont_use_cells SDFL*]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Slice chains
# ------------------------------------------------------------------
# The netlist already joins each slice's two chains to its pair of top scan
# ports. Only the wiring is checked here, before placement buffers any net.
foreach k {0 1 2 3} {
    set slice [$block findInst u_slice$k]
    foreach bit {0 1} {
        set port [expr {2 * $k + $bit}]
        foreach side {scan_in scan_out} {
            set net   [[$slice findITerm "$side\[$bit\]"] getNet]
            set ports [lmap term [$net getBTerms] {$term getName}]
            if {"$side\[$port\]" ni $ports} {
                error "u_slice$k $side\[$bit\] is not joined to $side\[$port\]"
            }
        }
    }
    puts "slice chain: scan_in\[[expr {2 * $k + 1}]:[expr {2 * $k}]\] through u_slice$k to scan_out\[[expr {2 * $k + 1}]:[expr {2 * $k}]\]"
}

# ------------------------------------------------------------------
# Density around the page SRAMs
# ------------------------------------------------------------------
set column_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getBBox] : [continue]}
}]
set column_west  [expr {[tcl::mathfunc::min {*}[lmap box $column_boxes {$box xMin}]] / double($dbu)}]
set column_east  [expr {[tcl::mathfunc::max {*}[lmap box $column_boxes {$box xMax}]] / double($dbu)}]
set column_south [expr {[tcl::mathfunc::min {*}[lmap box $column_boxes {$box yMin}]] / double($dbu)}]
set column_north [expr {[tcl::mathfunc::max {*}[lmap box $column_boxes {$box yMax}]] / double($dbu)}]
set core         [$block getCoreArea]
set core_south   [expr {[$core yMin] / double($dbu)}]
set core_north   [expr {[$core yMax] / double($dbu)}]

set density_blockages [list \
    [create_blockage -max_density $strip_density \
        -region [list $column_west $core_south $column_east [expr {$column_south - $sram_halo}]]] \
    [create_blockage -max_density $strip_density \
        -region [list $column_west [expr {$column_north + $sram_halo}] $column_east $core_north]] \
    [create_blockage -max_density $flank_density \
        -region [list [expr {$column_west - $flank_width}] $column_south $column_west $column_north]] \
    [create_blockage -max_density $flank_density \
        -region [list $column_east $column_south [expr {$column_east + $flank_width}] $column_north]]]
puts [format "column %.1f to %.1f um by %.1f to %.1f um: strips at %d%%, flanks of %.1f um at %d%%" \
    $column_west $column_east $column_south $column_north $strip_density $flank_width $flank_density]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
# The slices are timed through their budget models, so the spine's paths
# into and out of them weigh in the placement with the budgets' delays. The
# placer's own buffers are not kept: it plans them while most cells still
# stand in a heap, and on release 1.1 they were 13% of the cell area and most
# of the setup repeaters. The repair below buffers the spread cells.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# The density blockages steer global placement only. Taps stand under them,
# which legalization and its checks refuse, so they go once the cells are
# spread.
foreach blockage $density_blockages {
    odb::dbBlockage_destroy $blockage
}

# ------------------------------------------------------------------
# Top chains
# ------------------------------------------------------------------
# Three chains on clk and one on pclk, each in a serpentine over bands of four
# rows across the spine. A chain must not end on the first stage of a
# synchronizer, whose output may be metastable, so such a flop trades places
# with the one before it.
set chain_band [expr {int(4 * $row_height * $dbu)}]
set chain_ports [dict create clk {8 9 10} pclk {11}]

dict for {clock ports} $chain_ports {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match {SDFH*} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {$y / $chain_band}]
        lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

    set count  [llength $ports]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    set first  0
    foreach port $ports {
        set chain [lrange $flops $first [expr {$first + $length - 1}]]
        incr first $length

        if {[string match {*_sync.stage1*} [[lindex $chain end] getName]]} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }

        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set source  [$scan_in getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$port\]"]
            $scan_in connect $source
        }
        foreach flop $chain {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $source
            set source [[$flop findITerm QN] getNet]
        }

        # The RTL ties the port low; its tie cell goes with the old net.
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $source
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                if {[string match {TIE*} [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {![llength [$tied getITerms]]} {
                odb::dbNet_destroy $tied
            }
        }
        puts "scan chain $port on $clock: [llength $chain] flops, ends on [[lindex $chain end] getName]"
    }
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Every switching port gets a buffer of its own next to the pin, so no port
# meets logic directly.
buffer_ports

# The functional inputs may change right at the mean clock arrival, and the
# spread of the tree's derates counts in full against them, so most need 20
# to 50 ps more for hold at FF. Their port buffers are delay cells, which
# leaves most bits one hold buffer or none; setup repair sizes back those
# that are late.
set delay_master [[ord::get_db] findMaster $input_delay_cell]
foreach port [get_ports $delayed_inputs -filter "direction == input"] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        if {[string match {input[0-9]*} [[$iterm getInst] getName]]} {
            [$iterm getInst] swapMaster $delay_master
        }
    }
}

# ------------------------------------------------------------------
# Design and timing repair
# ------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# The spine's stages run across the die, so setup is repaired here already
# and the clock tree starts from a placement that meets the period.
repair_timing -setup

detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -format end   > $build/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $build/placed_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/placed_hold.rpt
report_check_types -max_slew -max_capacitance -violators

# Buffer tree of scan_en, counted level by level from the port, with the
# inverter pairs that setup repair builds
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    set pins 0
    set widest 0
    foreach net $nets {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        incr pins [llength $loads]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]] ||
                [string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
                lappend next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    puts [format "scan_en tree level %d: %d nets, %d loads, at most %d on a net, %d buffers or inverters below" \
        $level [llength $nets] $pins $widest [llength $next]]
    set nets $next
    incr level
}

# Cells and their share of the spine beside the SRAMs, taps left out
set core  [$block getCoreArea]
set free  [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $sram_master} {
        set free [expr {$free - $size}]
    }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set area [expr {$area + $size}]
}
puts [format "placed: %d cells, %.1f um2, %.1f%% of the spine beside the SRAMs" \
    $cells $area [expr {100.0 * $area / $free}]]

# ------------------------------------------------------------------
# Supply drop estimate
# ------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, so the drop analysis refuses the
# grid until they have the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The slice timing views carry no power and the SRAM model hardly any, so each
# draws its budgeted figure. The grid is fed at the bumps along every M9
# strap.
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $slice_master {set_pdnsim_inst_power -inst [$inst getName] -power $slice_power} \
        $sram_master  {set_pdnsim_inst_power -inst [$inst getName] -power $sram_power}
}

foreach net {VDD VSS} {
    set sources [open $build/$net.sources w]
    set volts   [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set top [expr {[$box yMax] / double($dbu)}]
            for {set y [expr {$bump_pitch / 2.0}]} {$y < $top} {set y [expr {$y + $bump_pitch}]} {
                puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $bump_size $volts]
            }
        }
    }
    close $sources
    analyze_power_grid -net $net -vsrc $build/$net.sources
}

write_db      $build/placed.odb
write_def     $build/placed.def
write_verilog $build/placed.v

# Global route for the congestion estimate only; the placed database is
# written before it.
global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
