# -----------------------------------------------------------------------------
# cells.tcl : synthesized cells of each level against the plan
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist.tcl]

# Plan and bar
set plan    [dict create rqp_slice 22000 rqp_top 27500]
set ceiling 1.5
set slices  4
set stages  {synthesized placed routed}

# Buffers and ties are left out of the judged count, as the sign-off's size
# bar leaves them out, because repair adds and removes them at will.
set buffer_or_tie {^(BUF|HB[0-9]|TIEHI|TIELO)}

if {[llength $argv] < 4 || [llength $argv] % 4} {
    puts "usage: cells.tcl MODULE SYNTHESIZED PLACED ROUTED \[...\] (- for a netlist not built)"
    exit 2
}

set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

# Counts of one stage's netlist
set rows [dict create]
set notes {}
foreach {module synthesized placed routed} $argv {
    if {![dict exists $plan $module]} {
        fail "$module has no planned cell count"
        continue
    }
    foreach stage $stages path [list $synthesized $placed $routed] {
        if {$path eq "-"} {
            if {$stage eq "synthesized"} {
                fail "$module: no synthesized netlist given"
            }
            dict set rows $module $stage [dict create path "not built"]
            continue
        }
        if {[catch {flat_counts [read_modules $path] $module} counts]} {
            fail $counts
            dict set rows $module $stage [dict create path "unreadable: $path"]
            continue
        }
        set cells 0
        set set_aside 0
        dict for {master number} [dict get $counts cells] {
            incr cells $number
            if {[regexp $buffer_or_tie $master]} {
                incr set_aside $number
            }
        }
        dict set rows $module $stage [dict create path $path cells $cells set_aside $set_aside \
            logic [expr {$cells - $set_aside}] physical [dict get $counts physical]]
        dict for {block number} [dict get $counts blocks] {
            lappend notes [format "%s %s: %d x %s, not counted" $module $stage $number $block]
        }
        if {$stage eq "synthesized" && $cells == 0} {
            fail "$path: no cells counted in $module"
        }
    }
}

# Block totals, where both levels have the stage
set block_plan [expr {$slices * [dict get $plan rqp_slice] + [dict get $plan rqp_top]}]
foreach stage $stages {
    if {![dict exists $rows rqp_slice $stage cells] || ![dict exists $rows rqp_top $stage cells]} {
        continue
    }
    set total [dict create path "$slices x rqp_slice + rqp_top"]
    foreach key {cells set_aside logic physical} {
        dict set total $key [expr {$slices * [dict get $rows rqp_slice $stage $key] \
            + [dict get $rows rqp_top $stage $key]}]
    }
    dict set rows block $stage $total
}

# Table
set over {}
set layout "%-10s %-12s %7s %8s %8s %7s %7s %10s %10s %5s  %s"
puts [format $layout level stage cells physical buf+tie logic plan cells/plan logic/plan bar netlist]
dict for {level by_stage} $rows {
    set planned [expr {$level eq "block" ? $block_plan : [dict get $plan $level]}]
    dict for {stage row} $by_stage {
        if {![dict exists $row cells]} {
            puts [format $layout $level $stage - - - - $planned - - - [dict get $row path]]
            continue
        }
        set cells [dict get $row cells]
        set logic [dict get $row logic]
        set ratio [expr {double($logic) / $planned}]
        set bar -
        if {$stage eq "synthesized" && $level ne "block"} {
            set bar [format %.2f $ceiling]
            if {$ratio > $ceiling} {
                lappend over [format "%s: %d logic cells in %s, over %.1f times the plan of %d" \
                    [dict get $row path] $logic $level $ceiling $planned]
            }
        }
        puts [format $layout $level $stage $cells [dict get $row physical] [dict get $row set_aside] \
            $logic $planned [format %.2f [expr {double($cells) / $planned}]] [format %.2f $ratio] $bar \
            [dict get $row path]]
    }
}
puts "buffers and ties are left out of logic; only a synthesized level's logic/plan is held to the bar"
foreach note $notes {
    puts $note
}
foreach message $over {
    fail $message
}

if {$failures} {
    puts "CELLS FAIL ($failures problems)"
    exit 1
}
puts "CELLS PASS"
