# -----------------------------------------------------------------------------
# macro_gates.tcl : macro clock gates taken up the clock tree
# -----------------------------------------------------------------------------

# A macro's clock gate is a leaf of the tree, so the macro is clocked one gate
# delay after the registers that feed it, and its hold paths need that much
# more delay.

proc gate_offset {gate corner mean} {
    set text ""
    with_output_to_variable text {report_arrival -scene $corner [get_full_name [lindex $gate 1]]}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2.0 - $mean}
}

proc gate_offsets {gate corners means} {
    lmap corner $corners mean $means {gate_offset $gate $corner $mean}
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# The one buffer between a gate and its macro, where the tree put one
proc gate_buffer {gate} {
    set output [lindex [lmap term [$gate getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set loads [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] != 1} {
        return ""
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return ""
    }
    return $buffer
}

proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {![[$driver getMaster] isCore] || [string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        return [[lindex $inputs 0] getNet]
    }
    return ""
}

# Each gate is tried on its own leaf net and, when that lands later than the
# window's end, on the net one buffer nearer the root, at its own size and
# at each trim size, and so is the buffer that the tree may put between a
# gate and its macro. The place and sizes whose offset from the registers'
# mean is smallest at the worst of the given corners are kept. A page SRAM
# gate that sits on the mean at the slow corner can land 10 ps early at the
# fast one, so the top weighs both. Each gate is {instance macro_clock_pin},
# and one line a gate is returned.
proc balance_macro_gates {gates window trims {corners slow} {buffer_trims {}}} {
    lassign $window earliest latest
    set block [ord::get_db_block]
    set lines {}
    foreach gate $gates {
        set inst [$block findInst [lindex $gate 0]]
        set clock_term [$inst findITerm CLK]
        set leaf [$clock_term getNet]
        set size [[$inst getMaster] getName]
        set buffer [gate_buffer $inst]
        set buffer_sizes [expr {$buffer eq "" ? {{}} : [lsort -unique [concat [[$buffer getMaster] getName] $buffer_trims]]}]
        set buffer_size [expr {$buffer eq "" ? {} : [[$buffer getMaster] getName]}]
        estimate_parasitics -placement
        set means [lmap corner $corners {mean_clock_arrival clk $corner}]
        set before [gate_offsets $gate $corners $means]

        set places [list $leaf]
        set parent [tree_parent $leaf]
        if {[lindex $before 0] > $latest && $parent ne ""} {
            lappend places $parent
        }
        set best [list $before $leaf $size $buffer_size]
        foreach net $places {
            $clock_term disconnect
            $clock_term connect $net
            foreach cell [lsort -unique [concat $size $trims]] {
                $inst swapMaster [[ord::get_db] findMaster $cell]
                foreach buffer_cell $buffer_sizes {
                    if {$buffer ne ""} {
                        $buffer swapMaster [[ord::get_db] findMaster $buffer_cell]
                    }
                    estimate_parasitics -placement
                    set offsets [gate_offsets $gate $corners $means]
                    if {[tcl::mathfunc::min {*}$offsets] >= $earliest
                        && [worst_offset $offsets] < [worst_offset [lindex $best 0]]} {
                        set best [list $offsets $net $cell $buffer_cell]
                    }
                }
            }
        }

        lassign $best offsets net cell buffer_cell
        $clock_term disconnect
        $clock_term connect $net
        $inst swapMaster [[ord::get_db] findMaster $cell]
        if {$buffer ne ""} {
            $buffer swapMaster [[ord::get_db] findMaster $buffer_cell]
            set cell "$cell and $buffer_cell"
        }
        estimate_parasitics -placement
        set figures {}
        foreach corner $corners from $before to $offsets {
            lappend figures [format "%+6.1f ps -> %+6.1f ps (%s)" $from $to $corner]
        }
        lappend lines [format "macro gate %-32s %s from the registers' mean, %s, %s" \
            [lindex $gate 0] [join $figures ", "] [expr {$net eq $leaf ? "on its leaf" : "one level up"}] $cell]
    }
    return $lines
}

# Gates that clock the named macro, directly or through the tree's buffers
proc macro_gates {master} {
    set gates {}
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
            set net [get_nets -of_objects $pin]
            while {$net ne ""} {
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {[llength $driver] != 1} {
                    break
                }
                set cell [get_cells -of_objects $driver]
                set ref [get_property $cell ref_name]
                if {[string match ICG* $ref]} {
                    lappend gates [list [get_full_name $cell] $pin]
                    break
                }
                if {![string match BUF* $ref]} {
                    break
                }
                set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            }
        }
    }
    return $gates
}
