# -----------------------------------------------------------------------------
# cells.tcl : cell count of each level against its plan
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist.tcl]

# Planned cells of each level; the ceiling is twice the plan.
set plan    [dict create rqp_slice 26000 rqp_top 15000]
set ceiling 2.0
set slices  4

if {[llength $argv] < 2 || [llength $argv] % 2} {
    puts "usage: cells.tcl MODULE NETLIST \[MODULE NETLIST ...\]"
    exit 2
}

set failures 0
set latest [dict create]

puts [format "%-10s %-44s %8s %8s %7s %9s" level netlist cells plan ratio physical]
foreach {module path} $argv {
    if {![dict exists $plan $module]} {
        puts "FAIL $module has no planned cell count"
        incr failures
        continue
    }
    if {[catch {flat_counts [read_modules $path] $module} counts]} {
        puts "FAIL $counts"
        incr failures
        continue
    }
    set cells [total [dict get $counts cells]]
    set planned [dict get $plan $module]
    set ratio [expr {double($cells) / $planned}]
    puts [format "%-10s %-44s %8d %8d %7.2f %9d" $module $path $cells $planned $ratio [dict get $counts physical]]
    dict for {block number} [dict get $counts blocks] {
        puts [format "%-10s   %d x %s, not counted" "" $number $block]
    }
    if {$cells == 0} {
        puts "FAIL $path: no cells counted in $module"
        incr failures
    } elseif {$ratio > $ceiling} {
        puts [format "FAIL %s: %d cells in %s, over %.0f times the plan of %d" \
            $path $cells $module $ceiling $planned]
        incr failures
    }
    dict set latest $module $cells
}

# The block total from the last netlist given for each level
if {[dict exists $latest rqp_slice] && [dict exists $latest rqp_top]} {
    set block_cells [expr {$slices * [dict get $latest rqp_slice] + [dict get $latest rqp_top]}]
    set block_plan  [expr {$slices * [dict get $plan rqp_slice] + [dict get $plan rqp_top]}]
    puts [format "block: %d cells against %d planned (%.2f)" \
        $block_cells $block_plan [expr {double($block_cells) / $block_plan}]]
}

if {$failures} {
    puts "CELLS FAIL ($failures problems)"
    exit 1
}
puts "CELLS PASS"
