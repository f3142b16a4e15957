# -----------------------------------------------------------------------------
# ir_sum.tcl : static IR drop of both levels against the rail limit
# -----------------------------------------------------------------------------

package require json

# The levels' drops add, so their sum on each rail is held to the block limit.
set limit_percent 3.0

if {[llength $argv] != 2} {
    puts "usage: ir_sum.tcl SLICE_REPORT TOP_REPORT"
    exit 2
}

proc verdict {failures} {
    if {$failures} {
        puts "IR SUM FAIL ($failures problems)"
        exit 1
    }
    puts "IR SUM PASS"
    exit 0
}

# Worst drop of each rail in one level's sign-off report, in percent of the
# supply: a dict net -> percent.
proc level_drops {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set stream [open $path r]
    set report [json::json2dict [read $stream]]
    close $stream
    if {![dict exists $report checks ir items]} {
        error "$path has no IR-drop result"
    }
    set drops [dict create]
    foreach item [dict get $report checks ir items] {
        set name [dict get $item name]
        if {![regexp {^drop/(.+)$} $name -> net]} {
            error "$path: IR-drop item $name is not a rail: [dict get $item text]"
        }
        if {[dict get $item status] eq "error"} {
            error "$path: $name was not measured: [dict get $item text]"
        }
        if {![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> percent]
                || ![string is double -strict $percent]} {
            error "$path: unparsed drop of $net: [dict get $item text]"
        }
        dict set drops $net $percent
    }
    if {![dict size $drops]} {
        error "$path lists no rail"
    }
    return $drops
}

set failures 0
set levels [dict create]
foreach level {slice top} path $argv {
    if {[catch {level_drops $path} drops]} {
        puts "FAIL $drops"
        incr failures
        continue
    }
    dict set levels $level $drops
}
if {$failures} {
    verdict $failures
}

set slice [dict get $levels slice]
set top   [dict get $levels top]
puts [format "%-6s %9s %9s %9s %9s" rail slice% top% sum% limit%]
foreach net [lsort -unique [concat [dict keys $slice] [dict keys $top]]] {
    if {![dict exists $slice $net] || ![dict exists $top $net]} {
        puts "FAIL rail $net is measured at one level only"
        incr failures
        continue
    }
    set sum [expr {[dict get $slice $net] + [dict get $top $net]}]
    puts [format "%-6s %9.3f %9.3f %9.3f %9.1f" $net [dict get $slice $net] [dict get $top $net] $sum $limit_percent]
    if {$sum > $limit_percent} {
        puts [format "FAIL %s drops %.3f%% over both levels, over %.1f%%" $net $sum $limit_percent]
        incr failures
    }
}
verdict $failures
