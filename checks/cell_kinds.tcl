# -----------------------------------------------------------------------------
# cell_kinds.tcl : cells added by layout, by kind and level
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist.tcl]

# Kinds, first match wins
# Masters that tell the kind come first. The router names its other cells
# by the step that made them, and a tie cell takes the name of what it drives,
# so ties are told by master.
set kinds {
    taps                       master {^TAPCELL}
    fill                       master {^FILLER}
    decap                      master {^DECAP}
    "antenna diodes"           master {(ANTENNA|DIODE)}
    "tie cells"                master {^TIE(HI|LO)}
    "hold buffers"             name   {^hold[0-9]}
    "setup repair repeaters"   name   {^(rebuffer|split)[0-9]}
    "remapped gates"           name   {^remap[0-9]}
    "cloned gates"             name   {^clone[0-9]}
    "design repair buffers"    name   {^(load_slew|wire|max_length|max_cap|fanout)[0-9]}
    "input port buffers"       name   {^input[0-9]}
    "output port buffers"      name   {^output[0-9]}
    "clock tree buffers"       name   {^(clkbuf|clkinv|cts)}
    "clock tree loads"         name   {^clkload}
    "scan cells"               master {^(SDF|DLL)}
}
set scan_flop {^SDF}

proc usage {} {
    puts "usage: cell_kinds.tcl -lef LEF \[-lef LEF ...\] MODULE SYNTHESIZED ROUTED ROUTED_DEF \[...\]"
    exit 2
}

proc stop {message} {
    puts "FAIL $message"
    puts "CELL KINDS FAIL"
    exit 1
}

# Cell outlines in um2, by master
proc read_areas {paths} {
    set areas [dict create]
    foreach path $paths {
        if {![file readable $path]} {
            stop "cannot read $path"
        }
        set stream [open $path r]
        set master ""
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                continue
            }
            if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
                dict set areas $master [expr {$width * $height}]
            }
        }
        close $stream
    }
    return $areas
}

proc area_of {master} {
    if {![dict exists $::areas $master]} {
        stop "no SIZE for $master in the LEFs given"
    }
    return [dict get $::areas $master]
}

# Instances of one flat module: a dict name -> master
proc flat_instances {path module} {
    if {[catch {read_instances $path} modules]} {
        stop $modules
    }
    if {![dict exists $modules $module]} {
        stop "$path: no module $module"
    }
    set instances [dict create]
    foreach {master name} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            stop "$path: $module holds module $master; only flat netlists are compared"
        }
        dict set instances $name $master
    }
    return $instances
}

# Components of a DEF: a dict name -> master, with DEF escapes dropped
proc def_components {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set stream [open $path r]
    set text [read $stream]
    close $stream
    if {![regexp -indices -line {^\s*COMPONENTS\s+\d+\s*;} $text start]
        || ![regexp -indices -line {^\s*END\s+COMPONENTS} $text end]} {
        stop "$path: no COMPONENTS section"
    }
    set section [string range $text [lindex $start 1] [lindex $end 0]]
    set components [dict create]
    foreach {- name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $section] {
        dict set components [string map {\\ {}} $name] $master
    }
    return $components
}

proc kind_of {name master} {
    if {[info exists ::master_kind($master)]} {
        return $::master_kind($master)
    }
    foreach {kind by pattern} $::kinds {
        if {[regexp $pattern [expr {$by eq "master" ? $master : $name}]]} {
            return $kind
        }
    }
    return other
}

proc add {level row cells area} {
    global count area_sum
    if {![info exists count($level,$row)]} {
        set count($level,$row) 0
        set area_sum($level,$row) 0.0
    }
    incr count($level,$row) $cells
    set area_sum($level,$row) [expr {$area_sum($level,$row) + $area}]
}

# Arguments
set lefs {}
while {[lindex $argv 0] eq "-lef"} {
    lappend lefs [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {![llength $lefs] || ![llength $argv] || [llength $argv] % 4} {
    usage
}
set areas [read_areas $lefs]

# Masters whose kind no name can change
dict for {master area} $areas {
    foreach {kind by pattern} $kinds {
        if {$by ne "master"} {
            break
        }
        if {[regexp $pattern $master]} {
            set master_kind($master) $kind
            break
        }
    }
}

# Comparison of one level
proc compare_level {level synthesized routed def} {
    global kit_cell physical_cells scan_flop master_kind others removed_masters
    puts "$level: synthesized $synthesized, routed $routed and $def"
    set before [flat_instances $synthesized $level]
    set after  [flat_instances $routed $level]
    set placed [def_components $def]

    # Standard cells at each end, physical cells aside
    foreach {row instances} [list synthesized $before routed $after] {
        dict for {name master} $instances {
            if {[regexp $kit_cell $master] && ![regexp $physical_cells $master]} {
                add $level $row 1 [area_of $master]
            }
        }
    }

    # Added, removed and changed in place
    dict for {name master} $after {
        if {![dict exists $placed $name]} {
            stop "$name of $routed is not in $def"
        }
        if {![dict exists $before $name]} {
            set kind [kind_of $name $master]
            add $level $kind 1 [area_of $master]
            if {$kind eq "other"} {
                dict incr others "$level [regsub -all {[0-9]+} $name N] $master"
            }
            continue
        }
        set old [dict get $before $name]
        if {$old eq $master || ![regexp $kit_cell $master]} {
            continue
        }
        set row [expr {[regexp $scan_flop $master] && ![regexp $scan_flop $old] \
            ? "swapped to scan flops" : "resized"}]
        add $level $row 1 [expr {[area_of $master] - [area_of $old]}]
    }
    dict for {name master} $before {
        if {[dict exists $after $name]} {
            continue
        }
        if {![regexp $kit_cell $master]} {
            stop "$master $name of $synthesized is not in $routed"
        }
        add $level removed -1 [expr {-[area_of $master]}]
        if {![regexp {^([A-Z0-9]+?)xp?[0-9]} $master -> family]} {
            set family $master
        }
        dict incr removed_masters "$level $family"
    }

    # In the layout only
    # Fill runs to hundreds of thousands of cells, so it is counted by master.
    dict for {name master} $placed {
        if {[dict exists $after $name]} {
            continue
        }
        if {[info exists master_kind($master)]} {
            incr layout_only($master)
            continue
        }
        set kind [kind_of $name $master]
        add $level "$kind, layout only" 1 [area_of $master]
        if {$kind eq "other"} {
            dict incr others "$level [regsub -all {[0-9]+} $name N] $master"
        }
    }
    foreach {master number} [array get layout_only] {
        add $level "$master_kind($master), layout only" $number [expr {$number * [area_of $master]}]
    }
}

# Each level
set levels {}
set others [dict create]
set removed_masters [dict create]
puts "generated by checks/cell_kinds.tcl"
foreach {level synthesized routed def} $argv {
    lappend levels $level
    compare_level $level $synthesized $routed $def
}

# Rows that the routed count is made of
set added_rows {}
foreach {kind by pattern} $kinds {
    if {$kind ni {taps fill decap}} {
        lappend added_rows $kind
    }
}
lappend added_rows other

proc cell {level row} {
    global count area_sum
    if {[info exists count($level,$row)]} {
        return [list $count($level,$row) $area_sum($level,$row)]
    }
    return {0 0.0}
}

proc print_row {label row} {
    set line [format "%-32s" $label]
    foreach level $::levels {
        lassign [cell $level $row] cells area
        append line [format " %8d %11.2f" $cells $area]
    }
    puts $line
}

proc print_rule {} {
    puts [string repeat - [expr {32 + 21 * [llength $::levels]}]]
}

# Table
puts ""
set line [format "%-32s" ""]
foreach level $levels {
    append line [format " %20s" $level]
}
puts $line
set line [format "%-32s" kind]
foreach level $levels {
    append line [format " %8s %11s" cells "area um2"]
}
puts $line
print_rule
print_row synthesized synthesized
foreach row $added_rows {
    print_row "+ $row" $row
}
print_row "- removed from synthesis" removed
print_rule
print_row routed routed
puts ""
print_row "swapped to scan flops (area)" "swapped to scan flops"
print_row "resized (area change)" resized
foreach kind {taps fill decap} {
    print_row "$kind, in the netlist" $kind
    print_row "$kind, layout only" "$kind, layout only"
}
print_row "other, layout only" "other, layout only"

# Sum of the rows against the routed count
foreach level $levels {
    set sum [lindex [cell $level synthesized] 0]
    foreach row [concat $added_rows removed] {
        incr sum [lindex [cell $level $row] 0]
    }
    set routed [lindex [cell $level routed] 0]
    if {$sum != $routed} {
        stop "$level: rows sum to $sum cells, the routed netlist holds $routed"
    }
}

# Notes below the table
puts ""
puts "areas are the LEF outlines; macros, hardened blocks and physical cells are not in the\
    synthesized and routed rows"
dict for {key number} $removed_masters {
    lassign $key level family
    lappend removed_lines($level) [list $number $family]
}
foreach level $levels {
    if {[info exists removed_lines($level)]} {
        set families {}
        foreach entry [lsort -integer -decreasing -index 0 $removed_lines($level)] {
            lappend families [join $entry]
        }
        puts "$level removed: [join $families {, }]"
    }
}
dict for {key number} $others {
    puts "other: $key, $number"
}
puts "CELL KINDS DONE"
