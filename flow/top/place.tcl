# -----------------------------------------------------------------------------
# place.tcl : top placement and design repair around the slices
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build/pdn.odb
read_sdc $sdc_func
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
# The slices are timed by their abstract, so the spine's paths into and out
# of them weigh in the placement.
global_placement -timing_driven -density $place_density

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

# Cells and their share of the spine beside the SRAMs, taps left out
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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

# The slice abstract carries no power and the SRAM model hardly any, so each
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
