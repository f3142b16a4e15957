# -----------------------------------------------------------------------------
# port_reference.tcl : register clock references in flat timing
# -----------------------------------------------------------------------------

# Clock arrival of each rising-edge register under a hierarchy prefix, midway
# between early and late, as {pin latency}. The top's part is every register
# outside the slices. Macros and clock gates are no sinks of the tree.
proc register_latencies {clock part} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set inside [regexp {^u_slice\d/} $name]
        if {$part eq "top" ? $inside : ![string match $part/* $name]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($late) > 1e20} {
            continue
        }
        lappend found $pin [expr {($early + $late) / 2.0}]
    }
    if {![llength $found]} {
        error "no clocked register of $clock in $part"
    }
    return $found
}

proc mean_latency {latencies} {
    set sum 0.0
    foreach {pin latency} $latencies {
        set sum [expr {$sum + $latency}]
    }
    expr {$sum / ([llength $latencies] / 2)}
}

# The register nearest the mean, ties broken by name
proc reference_pin {latencies} {
    set mean [mean_latency $latencies]
    set ranked {}
    foreach {pin latency} $latencies {
        lappend ranked [list [expr {abs($latency - $mean)}] [get_full_name $pin]]
    }
    lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1
}

# The register that the top's own session takes as its ports' reference,
# named before the constraints are read; they create the clock again.
proc name_top_reference {} {
    create_clock -name clk -period 1000 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set ::port_reference_pin(clk) [reference_pin [register_latencies clk top]]
}
