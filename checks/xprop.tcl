# -----------------------------------------------------------------------------
# xprop.tcl : verdict of the four-state reset run
# -----------------------------------------------------------------------------

# Samples are taken on both clock edges, so 1,000 are 500 core cycles.
set minimum_samples 1000

if {[llength $argv] != 1} {
    puts "usage: xprop.tcl SIM_LOG"
    exit 2
}
set log [lindex $argv 0]

proc verdict {failures} {
    if {$failures} {
        puts "XPROP FAIL"
        exit 1
    }
    puts "XPROP PASS"
    exit 0
}

if {![file readable $log]} {
    puts "FAIL cannot read $log"
    verdict 1
}
set stream [open $log r]
set lines [split [read $stream] \n]
close $stream

set failures 0
set summaries 0
set passed 0
foreach line $lines {
    if {[regexp {^XPROP CHECKED (\d+) samples (\d+) unknown$} $line -> samples unknown]} {
        incr summaries
        puts $line
        if {$samples < $minimum_samples} {
            puts "FAIL only $samples samples, at least $minimum_samples needed"
            incr failures
        }
        if {$unknown} {
            puts "FAIL $unknown samples held an unknown control output"
            incr failures
        }
    } elseif {[regexp {^XPROP (X|ready) } $line]} {
        puts $line
    } elseif {$line eq "XPROP PASS"} {
        incr passed
    } elseif {[string match "XPROP*" $line]} {
        puts "FAIL $line"
        incr failures
    }
}
if {$summaries != 1} {
    puts "FAIL $log holds $summaries summary lines, expected one"
    incr failures
}
if {$passed != 1} {
    puts "FAIL the bench did not pass"
    incr failures
}
verdict $failures
