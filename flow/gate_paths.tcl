# -----------------------------------------------------------------------------
# gate_paths.tcl : macro clock gates, enable setup and macro hold
# -----------------------------------------------------------------------------

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl

read_corners slow fast
read_db $::env(GATE_DATABASE)
if {$level eq "top"} {
    set macro_master $sram_master
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Before the tree the clocks are ideal, so only the enable and hold slacks
# mean anything there.
set tree [expr {[info exists ::env(GATE_TREE)] && $::env(GATE_TREE)}]
set sdc_shift constraints/${design}_shift.sdc

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------
proc end_slack {args} {
    with_output_to_variable text {report_checks {*}$args -format end -group_path_count 1}
    if {![regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
        return "none"
    }
    return [format %+.1f $slack]
}

proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc read_mode {mode} {
    global level sdc_func sdc_shift tree
    if {$tree} {
        set ::clock_tree_built 1
    }
    if {$mode eq "func"} {
        set ::scan_enable 0
        read_sdc $sdc_func
        unset ::scan_enable
    } else {
        read_sdc $sdc_shift
    }
    if {$level eq "top"} {
        source flow/top/slice_models.tcl
    }
}

# ------------------------------------------------------------------
# Gates in front of macro clock pins
# ------------------------------------------------------------------
source flow/macro_gates.tcl
set gates [lmap gate [macro_gates $macro_master] {
    lassign $gate name pin
    list $name [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]]
}]
puts "macro clock gates: [llength $gates]"

estimate_parasitics -placement

# ------------------------------------------------------------------
# Slacks and arrivals by mode
# ------------------------------------------------------------------
foreach mode {func shift} {
    read_mode $mode
    if {$tree} {
        set mean_slow [mean_clock_arrival clk slow]
        set mean_fast [mean_clock_arrival clk fast]
    }
    foreach gate $gates {
        lassign $gate name clock_pin macro
        set enable_setup [end_slack -to $name/ENA -path_delay max -scenes slow]
        set data_pins [get_pins -of_objects [get_cells $macro] -filter "direction == input && is_clock == 0"]
        set macro_hold [end_slack -to $data_pins -path_delay min -scenes fast]
        set line [format "%-5s %-44s enable setup slow %7s ps, macro hold fast %7s ps" \
            $mode $clock_pin $enable_setup $macro_hold]
        if {$tree} {
            set slow [rise_arrival $clock_pin slow]
            set fast [rise_arrival $clock_pin fast]
            if {$slow eq "" || $fast eq ""} {
                append line ", clock not timed"
            } else {
                append line [format ", clock %+6.1f / %+6.1f ps from the registers' mean (slow / fast)" \
                    [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
            }
        }
        puts $line
    }
}

if {$tree} {
    read_mode func
    report_clock_skew
    report_clock_skew -hold
}
