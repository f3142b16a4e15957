# -----------------------------------------------------------------------------
# macro_gates.tcl : macro clock gates taken up the clock tree
# -----------------------------------------------------------------------------

# A macro's clock gate is a leaf of the tree, so the macro is clocked one gate
# delay after the registers that feed it, and its hold paths need that much
# more delay. Each gate that lands later than the window's end is moved onto
# the net one buffer nearer the root, unless that takes it earlier than the
# window's start. Times are from the registers' mean arrival at the slow
# corner. An early macro clock costs only setup into the macro, which has
# room to spare, and helps its hold and its read data.

proc gate_offset {gate corner mean} {
    set text ""
    with_output_to_variable text {report_arrival -scene $corner [get_full_name [lindex $gate 1]]}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2.0 - $mean}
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

# A gate moved up lands early by about a buffer's delay less its own. Its
# size then sets how much of that it takes back: each trim cell is tried and
# the one nearest the mean kept.
proc trim_macro_gate {gate mean offset trims} {
    set inst [[ord::get_db_block] findInst [lindex $gate 0]]
    set kept [[$inst getMaster] getName]
    set best_cell $kept
    set best $offset
    foreach cell $trims {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set trimmed [gate_offset $gate slow $mean]
        if {abs($trimmed) < abs($best)} {
            set best $trimmed
            set best_cell $cell
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_cell]
    estimate_parasitics -placement
    return [list $best $best_cell]
}

# Each gate is {instance macro_clock_pin}; returns one line a gate
proc balance_macro_gates {gates window trims} {
    lassign $window earliest latest
    set block [ord::get_db_block]
    set lines {}
    foreach gate $gates {
        set inst [$block findInst [lindex $gate 0]]
        set clock_term [$inst findITerm CLK]
        estimate_parasitics -placement
        set mean [mean_clock_arrival clk slow]
        set before [gate_offset $gate slow $mean]
        set offset $before
        set moves 0
        while {$offset > $latest} {
            set net [$clock_term getNet]
            set parent [tree_parent $net]
            if {$parent eq ""} {
                break
            }
            $clock_term disconnect
            $clock_term connect $parent
            estimate_parasitics -placement
            set moved [gate_offset $gate slow $mean]
            if {$moved < $earliest} {
                $clock_term disconnect
                $clock_term connect $net
                estimate_parasitics -placement
                break
            }
            set offset $moved
            incr moves
        }
        set trim [[$inst getMaster] getName]
        if {$moves > 0 && $offset < -$latest} {
            lassign [trim_macro_gate $gate $mean $offset $trims] offset trim
        }
        lappend lines [format "macro gate %-32s %+6.1f ps -> %+6.1f ps from the registers' mean (slow), %d moves, %s" \
            [lindex $gate 0] $before $offset $moves $trim]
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
