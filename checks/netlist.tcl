# -----------------------------------------------------------------------------
# netlist.tcl : cell counts of a gate netlist through its hierarchy
# -----------------------------------------------------------------------------

# Cells with no logic, left out of every count as the placer's figures do
set physical_cells {^(TAPCELL|FILLER|DECAP)}
set kit_cell       {_ASAP7_75t_(R|L|SL)$}

# Instances of each module of the files: a dict module -> list of master and
# instance name pairs, with the leading backslash of an escaped name dropped.
# An unreadable file or an unparsed statement is an error.
proc read_instances {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set stream [open $path r]
    set text [read $stream]
    close $stream
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text

    set modules [dict create]
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
            set module ""
            set statement [string trim $rest]
        }
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^module\s+([^\s(]+)} $statement -> name]} {
            set module $name
            dict set modules $module {}
            continue
        }
        if {$module eq ""} {
            error "$path: statement outside a module: [string range $statement 0 79]"
        }
        if {[regexp {^(input|output|inout|wire|assign|supply0|supply1)\M} $statement]} {
            continue
        }
        if {![regexp {^([^\s#(]+)\s*(#\s*\(.*?\)\s*)?\\?([^\s(]+)\s*\(} $statement -> master - instance]} {
            error "$path: unparsed statement: [string range $statement 0 79]"
        }
        dict lappend modules $module $master $instance
    }
    if {![dict size $modules]} {
        error "$path holds no module"
    }
    return $modules
}

# Masters and their instance counts in each module of the files: a dict
# module -> dict master -> count.
proc read_modules {path} {
    set modules [dict create]
    dict for {module instances} [read_instances $path] {
        set counts [dict create]
        foreach {master instance} $instances {
            dict incr counts $master
        }
        dict set modules $module $counts
    }
    return $modules
}

# Flat counts under one module: a dict with keys cells (master -> count),
# physical (count) and blocks (master -> count) for macros and hard blocks.
proc flat_counts {modules top} {
    if {![dict exists $modules $top]} {
        error "no module $top"
    }
    set result [dict create cells [dict create] physical 0 blocks [dict create]]
    dict for {master count} [dict get $modules $top] {
        if {[dict exists $modules $master]} {
            set inner [flat_counts $modules $master]
            dict for {cell number} [dict get $inner cells] {
                dict update result cells cells {
                    dict incr cells $cell [expr {$count * $number}]
                }
            }
            dict for {block number} [dict get $inner blocks] {
                dict update result blocks blocks {
                    dict incr blocks $block [expr {$count * $number}]
                }
            }
            dict incr result physical [expr {$count * [dict get $inner physical]}]
        } elseif {[regexp $::physical_cells $master]} {
            dict incr result physical $count
        } elseif {[regexp $::kit_cell $master]} {
            dict update result cells cells {
                dict incr cells $master $count
            }
        } else {
            dict update result blocks blocks {
                dict incr blocks $master $count
            }
        }
    }
    return $result
}

proc total {counts} {
    set sum 0
    foreach number [dict values $counts] {
        incr sum $number
    }
    return $sum
}
