# -----------------------------------------------------------------------------
# flat.tcl : flat timing of the top with four slices, one corner
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

set corner $::env(FLAT_CORNER)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
# The slices are read as their routed netlist in place of their timing
# view, so the slice's Liberty is left out of the corner's libraries.
foreach lib [dict get $corner_libraries $corner] {
    if {![string match *rqp_slice* $lib]} {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(SLICE_NETLIST)
read_verilog $build/final.v
link_design $design

# The slice's own derates for its register files are the top's for its SRAMs.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Functional mode as sign-off reads it, scan_en held low
set ::clock_tree_built 1
set ::scan_enable 0
read_sdc $sdc_func

read_spef $build/final.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# ------------------------------------------------------------------
# Slack by slice
# ------------------------------------------------------------------
# Setup is judged at the slow corner and hold at the fast one. Each slice's
# figures split into paths that cross its pins and paths that start and end
# on its own cells.
set check [expr {$corner eq "slow" ? "max" : "min"}]

proc worst {check args} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set cells  [get_cells $slice/*]
    set across [worst $check -through [get_pins $slice/*]]
    set inside [worst $check -from $cells -to $cells]
    puts [format "flat %s %s %s: %s ps across its pins, %s ps inside" $corner $check $slice $across $inside]
}

puts [format "mean register arrival %s %.1f ps" $corner [mean_clock_arrival clk]]
report_checks -path_delay $check -format end -group_path_count 10
report_checks -path_delay $check -group_path_count 5 -fields {slew capacitance fanout} > $build/flat_$corner.rpt
report_worst_slack -$check
report_tns -$check
