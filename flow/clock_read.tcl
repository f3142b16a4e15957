# -----------------------------------------------------------------------------
# clock_read.tcl : the top's clk tree as built, node by node and sink by sink
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

set corner      $::env(CLOCK_READ_CORNER)
set parasitics  $::env(CLOCK_READ_PARASITICS)
set out         $::env(CLOCK_READ_OUT)

read_corners $corner
read_db $::env(CLOCK_READ_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/top/slice_models.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# Parasitics: placement or global estimates, or a SPEF file. With the rules
# file read, the estimates foretell extraction.
if {[info exists ::env(CLOCK_READ_RULES)] && $::env(CLOCK_READ_RULES)} {
    set_extraction_rules_file $rules_file
}
switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global    { global_route -verbose; estimate_parasitics -global_routing }
    default   { read_spef -corner $corner $parasitics }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc late_rise {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        return nan
    }
    format %.2f $arrival
}

# Routed wire length of a net (the layers are read from the DEF)
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return 0
    }
    return [$wire getLength]
}

# ------------------------------------------------------------------
# Walk the tree from the clk pin
# ------------------------------------------------------------------
# One table row for each tree cell and one for each clock pin it reaches.
# Arrivals are the late rising ones that check-clock reads.
set nodes  [open $out.nodes w]
set sinks  [open $out.sinks w]
puts $nodes [join {cell master x_um y_um level parent fanout in_ps out_ps net_cap_ff wire_um net} "\t"]
puts $sinks [join {pin kind x_um y_um arrival_ps leaf level path} "\t"]

set clock_masters {}
set queue [list [list [[$block findBTerm clk] getNet] 0 clk {}]]
set count_nodes 0
set count_sinks 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level parent path
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name   [$inst getName]
        lassign [$inst getLocation] x y
        set pin "$name/[[$iterm getMTerm] getName]"
        # Clock buffers, inverters and gates pass the clock on
        if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            set output ""
            foreach o [$inst getITerms] {
                if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
                    set output $o
                }
            }
            if {$output eq ""} {
                continue
            }
            set onet [$output getNet]
            set fanout 0
            foreach load [$onet getITerms] {
                if {[$load isInputSignal]} {
                    incr fanout
                }
            }
            set total [wire_length $onet]
            set opin "$name/[[$output getMTerm] getName]"
            set cap [format %.2f [expr {1e15 * [[sta::find_net [$onet getName]] capacitance [sta::cmd_scene] max]}]]
            puts $nodes [join [list $name $master [um $x] [um $y] [expr {$level + 1}] $parent $fanout \
                [late_rise $pin] [late_rise $opin] $cap [um $total] [$onet getName]] "\t"]
            incr count_nodes
            lappend queue [list $onet [expr {$level + 1}] $name [concat $path $name]]
            continue
        }
        # A sink: a register, a page SRAM or a slice
        if {$master eq $slice_master} {
            set kind slice
        } elseif {$master eq $sram_master} {
            set kind sram
        } else {
            set kind register
        }
        puts $sinks [join [list $pin $kind [um $x] [um $y] [late_rise $pin] $parent $level [join $path >]] "\t"]
        incr count_sinks
    }
}
close $nodes
close $sinks
puts "clock read $corner $parasitics: $count_nodes tree cells, $count_sinks sinks"
