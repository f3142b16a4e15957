# -----------------------------------------------------------------------------
# slvt.tcl : share of super-low-threshold cells at each level
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist.tcl]

set limit_percent 25.0

if {[llength $argv] < 2 || [llength $argv] % 2} {
    puts "usage: slvt.tcl MODULE NETLIST \[MODULE NETLIST ...\]"
    exit 2
}

set failures 0

puts [format "%-10s %-44s %8s %8s %8s %8s %7s" level netlist cells RVT LVT SLVT SLVT%]
foreach {module path} $argv {
    if {[catch {flat_counts [read_modules $path] $module} counts]} {
        puts "FAIL $counts"
        incr failures
        continue
    }
    set flavours [dict create R 0 L 0 SL 0]
    dict for {master number} [dict get $counts cells] {
        regexp $kit_cell $master -> flavour
        dict incr flavours $flavour $number
    }
    set cells [total $flavours]
    if {$cells == 0} {
        puts "FAIL $path: no cells counted in $module"
        incr failures
        continue
    }
    set share [expr {100.0 * [dict get $flavours SL] / $cells}]
    puts [format "%-10s %-44s %8d %8d %8d %8d %6.1f%%" $module $path $cells \
        [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $share]
    if {$share > $limit_percent} {
        puts [format "FAIL %s: SLVT is %.1f%% of the cells of %s, over %.0f%%" \
            $path $share $module $limit_percent]
        incr failures
    }
}

if {$failures} {
    puts "SLVT FAIL ($failures problems)"
    exit 1
}
puts "SLVT PASS"
