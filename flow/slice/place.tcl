# -----------------------------------------------------------------------------
# place.tcl : slice placement, chain stitching and repair
# -----------------------------------------------------------------------------

source flow/slice/settings.tcl

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build/scan.odb
read_sdc $sdc_func
source $platform/setRC.tcl

if {![check_setup -unconstrained_endpoints]} {
    error "the constraints leave endpoints unconstrained"
}

# Repair may size and buffer, but never brings back a flop without a scan twin.
set_dont_use [concat $dont_use_cells SDFL*]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
# Two chains in a serpentine over bands of four rows, west to east in even
# bands and back in odd ones, cut in half. Each scan input reads the QN of the
# flop before, so the chain inverts at every stage.
set chain_band [expr {4 * $row_height}]
set flops {}
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($chain_band * [$block getDbUnitsPerMicron]))}]
        lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

set chain_index 0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]

    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $scan_in connect $source
    }
    foreach flop $chain {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $source
        set source [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low; the tie cell goes once the port leaves it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match {TIE*} [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {![llength [$tied getITerms]]} {
            odb::dbNet_destroy $tied
        } else {
            # A tie net that still has other loads keeps the port's name,
            # which parasitics and constraints would read as the port's net.
            $tied rename "scan_out_${chain_index}_tied"
        }
    }
    puts "scan chain $chain_index: [llength $chain] flops"
    incr chain_index
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Every input and output gets a buffer of its own, so that no port meets
# logic directly. Both direction flags are given, because without them ports
# that the constraints already describe can be left out. The chains are
# stitched first, since they take the scan ports' nets as they stand.
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs
puts "port buffers: [expr {[llength [$block getInsts]] - $cells_before}] added"

# ------------------------------------------------------------------
# Design and setup repair
# ------------------------------------------------------------------
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
report_worst_slack -max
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
report_check_types -max_slew -max_capacitance -violators

# Global route for the congestion estimate only; the placed database is
# written before it.
write_db      $build/placed.odb
write_def     $build/placed.def
write_verilog $build/placed.v

global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
