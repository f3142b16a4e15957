# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed slice against its floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/slice/settings.tcl

read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------
set measured_width  [microns [$die dx]]
set measured_height [microns [$die dy]]
if {abs($measured_width - $die_width) > 0.001 || abs($measured_height - $die_height) > 0.001} {
    fail [format "outline %.3f x %.3f um is not the frozen %.2f x %.2f um" \
        $measured_width $measured_height $die_width $die_height]
}

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set measured  [expr {$used / $core_area}]
puts [format "utilization %.1f%% (target %.1f%%)" [expr {100 * $measured}] [expr {100 * $utilization}]]
if {$measured < $utilization - 0.01 || $measured > $utilization + 0.04} {
    fail [format "utilization %.1f%% is off the floorplan's %.1f%%" \
        [expr {100 * $measured}] [expr {100 * $utilization}]]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Legal orientation, inside the core, fixed, not overlapping, and each pin
# edge facing the pin edge of its partner across the channel.
if {[llength $macros] != 6} {
    fail "[llength $macros] macros, expected six register files"
}
set pin_edges {}
foreach macro $macros {
    set name   [$macro getName]
    set orient [$macro getOrient]
    set box    [$macro getBBox]
    if {$orient ni $macro_orients} {
        fail "$name stands in $orient, allowed are $macro_orients"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$macro getPlacementStatus])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    # Signal pins sit on the master's west edge; MY and R180 turn them east.
    if {$orient in {MY R180}} {
        lappend pin_edges [list $name [microns [$box xMax]] east]
    } else {
        lappend pin_edges [list $name [microns [$box xMin]] west]
    }
}
foreach edge $pin_edges {
    lassign $edge name x side
    set partner ""
    foreach other $pin_edges {
        lassign $other other_name other_x other_side
        if {$side eq "east" && $other_side eq "west" && abs($other_x - $x - $pin_channel) < 0.5} {
            set partner $other_name
        }
        if {$side eq "west" && $other_side eq "east" && abs($x - $other_x - $pin_channel) < 0.5} {
            set partner $other_name
        }
    }
    if {$partner eq ""} {
        fail "$name has no partner whose pin edge faces it across a $pin_channel um channel"
    }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 \
                && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells stand in the halo of a macro"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Signal pins on the south edge on the pin layers, supply pins on M7.
proc pin_box {term} {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return {}
}

array set pin_x {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set box  [pin_box $term]
    if {![llength $box]} {
        fail "$name has no pin shape"
        continue
    }
    lassign $box layer x0 y0 x1 y1
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
                    fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {$y0 != [$die yMin]} {
        fail "$name is not on the south edge"
    }
    if {$layer ni $pin_layers} {
        fail "$name is on $layer, outside $pin_layers"
    }
    set pin_x($name) [expr {($x0 + $x1) / 2}]
}

# Frozen positions: the pins in floorplan order, each on the track nearest
# its place along the edge, alternating between the pin layers.
set ordered [lsort -real -stride 2 -index 1 [array get pin_x]]
if {[llength $ordered] / 2 != $pin_count} {
    fail "[expr {[llength $ordered] / 2}] signal pins against the frozen $pin_count"
}
set index 0
foreach {name x} $ordered {
    set expected [expr {$corner_keepout + $index * $pin_pitch}]
    if {abs([microns $x] - $expected) > 0.05} {
        fail [format "%s stands at %.3f um, off its frozen place at %.3f um" $name [microns $x] $expected]
    }
    incr index
}

# Lane order: each byte lane west of the next, lanes 0 to 31 west and
# 32 to 63 east of every control pin.
set control_west Inf
set control_east -Inf
foreach name [array names pin_x] {
    if {![regexp {^(in_data|hw_data|hw_be)\[} $name]} {
        set control_west [expr {min($control_west, $pin_x($name))}]
        set control_east [expr {max($control_east, $pin_x($name))}]
    }
}
set previous_east -Inf
for {set lane 0} {$lane < 64} {incr lane} {
    set bits [list "hw_be\[$lane\]"]
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend bits "in_data\[$bit\]" "hw_data\[$bit\]"
    }
    set west Inf
    set east -Inf
    foreach bit $bits {
        if {![info exists pin_x($bit)]} {
            fail "lane $lane has no pin $bit"
            continue
        }
        set west [expr {min($west, $pin_x($bit))}]
        set east [expr {max($east, $pin_x($bit))}]
    }
    if {$west <= $previous_east} {
        fail "lane $lane is not east of lane [expr {$lane - 1}]"
    }
    if {$lane < 32 && $east >= $control_west} {
        fail "lane $lane reaches into the control group"
    }
    if {$lane >= 32 && $west <= $control_east} {
        fail "lane $lane reaches into the control group"
    }
    set previous_east $east
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type eq "POWER" && [$iterm getNet] ne [$block findNet VDD]} {
            incr floating
        }
        if {$type eq "GROUND" && [$iterm getNet] ne [$block findNet VSS]} {
            incr floating
        }
    }
}
if {$floating} {
    fail "$floating supply pins are not on VDD or VSS"
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# Every flop is a scan cell whose enable is scan_en. Stitched chains run from
# scan_in[k] to scan_out[k] and hold every flop once; before stitching each
# scan input reads its own flop, and the check says so. Repair may have put
# buffers and inverter pairs on any of these nets, so each net is traced back
# to the net that feeds the buffer tree, with its polarity.
proc net_root {net} {
    set parity 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {^(CK)?INV} [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set parity [expr {1 - $parity}]
        } else {
            break
        }
    }
    list $net $parity
}

set scan_enable [list [[$block findBTerm scan_en] getNet] 0]
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match {DFF*} $master]} {
        fail "[$inst getName] is a flop without scan ($master)"
    }
    if {[string match {SDF*} $master]} {
        lappend flops $inst
        if {[net_root [[$inst findITerm SE] getNet]] ne $scan_enable} {
            fail "[$inst getName] has its scan enable off scan_en"
        }
    }
}

set unstitched 0
array set reader {}
foreach flop $flops {
    set source [net_root [[$flop findITerm SI] getNet]]
    if {$source eq [list [[$flop findITerm QN] getNet] 0]} {
        incr unstitched
    }
    lappend reader($source) $flop
}
if {$unstitched == [llength $flops]} {
    puts "scan: [llength $flops] flops, chains not stitched yet"
} else {
    set reached 0
    foreach k {0 1} {
        set source [list [[$block findBTerm "scan_in\[$k\]"] getNet] 0]
        set length 0
        while {[info exists reader($source)]} {
            if {[llength $reader($source)] != 1} {
                fail "chain $k forks after $length flops"
                break
            }
            set flop [lindex $reader($source) 0]
            set source [list [[$flop findITerm QN] getNet] 0]
            incr length
            if {$length > [llength $flops]} {
                fail "chain $k loops"
                break
            }
        }
        if {[net_root [[$block findBTerm "scan_out\[$k\]"] getNet]] ne $source} {
            fail "chain $k does not end at scan_out\[$k\]"
        }
        puts "scan: chain $k holds $length flops"
        incr reached $length
    }
    if {$reached != [llength $flops]} {
        fail "chains hold $reached of [llength $flops] flops"
    }
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
set top_layer [lindex [split $signal_layers -] 1]
set tech [[ord::get_db] getTech]
if {[[$tech findLayer $top_layer] getRoutingLevel] > [[$tech findLayer $top_signal] getRoutingLevel]} {
    fail "signals may route up to $top_layer, above $top_signal"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
        if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_signal] getRoutingLevel]} {
            fail "[$net getName] routes on $layer"
        }
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if {[llength $failures]} {
    error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: pass"
