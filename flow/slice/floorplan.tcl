# -----------------------------------------------------------------------------
# floorplan.tcl : slice outline, register files, taps and pins
# -----------------------------------------------------------------------------

source flow/slice/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# Every flop is counted at the area of its scan twin, since the swap comes
# after the floorplan and the core must hold them at the starting utilization.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.)$} $name -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set rows        [expr {int(round(($die_height - 2.0 * $core_margin) / $row_height))}]
set sites       [expr {int(round(($die_width - 2.0 * $core_margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Taps: one per row at each end and one every tap distance, in alternate rows
set tap_master [$db findMaster $tap_cell]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set taps       [expr {$rows * (2 + $core_width / $tap_distance / 2.0)}]
set filled     [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% filled" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $filled}]]
if {$filled > $utilization + 0.01} {
    error [format "the netlist fills %.1f%% of the frozen core, over the starting %.0f%%" \
        [expr {100 * $filled}] [expr {100 * $utilization}]]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------
# One row along the north edge of the core, centred behind the control group.
# Queue-state macros take the middle pair, completion macros the outer pairs.
# In each pair the west macro is mirrored (MY), so both pin edges face the channel.
set state_macros {}
set record_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    if {[$inst getMaster] ne [$db findMaster $macro_master]} {
        error "unexpected macro [$inst getName]"
    }
    if {[string match *state* [$inst getName]]} {
        lappend state_macros $inst
    } else {
        lappend record_macros $inst
    }
}
if {[llength $state_macros] != 2 || [llength $record_macros] != 4} {
    error "expected two queue-state and four completion macros"
}
set pairs [list [lrange $record_macros 0 1] $state_macros [lrange $record_macros 2 3]]

set macro_width  [expr {[[$db findMaster $macro_master] getWidth]  / double($dbu)}]
set macro_height [expr {[[$db findMaster $macro_master] getHeight] / double($dbu)}]
set row_width    [expr {6 * $macro_width + 3 * $pin_channel + 2 * $back_gap}]
set x            [expr {$core_margin + ($core_width - $row_width) / 2.0}]
set x            [expr {round($x / $site_width) * $site_width}]
# The placer puts macros on the M4 track grid, so round down onto it to keep
# the row inside the core.
set y            [expr {$core_margin + $core_height - $macro_height}]
set y            [expr {floor($y / 0.048) * 0.048}]

foreach pair $pairs {
    lassign $pair west east
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $macro_width + $pin_channel}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $macro_width + $back_gap}]
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Rows, keep-outs and taps
# ------------------------------------------------------------------
# The halo cuts the rows around each macro, so no cell stands in it.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# All pins on the south edge, facing the spine. Byte lanes 0 to 31 run west of
# the control group and 32 to 63 east of it; each lane keeps its in_data,
# hw_data and hw_be bits together. The layers alternate between M3 and M5.
proc bus_bits {name} {
    set bits [get_ports -quiet "${name}\[*\]"]
    if {![llength $bits]} {
        set bits [get_ports -quiet $name]
    }
    set names [lmap port $bits {get_full_name $port}]
    lsort -command {apply {{a b} {
        regexp {\[(\d+)\]$} $a -> i
        regexp {\[(\d+)\]$} $b -> j
        expr {$i - $j}
    }}} $names
}

proc lane_bits {lane} {
    set bits {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend bits "in_data\[[expr {8 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend bits "hw_data\[[expr {8 * $lane + $bit}]\]"
    }
    lappend bits "hw_be\[$lane\]"
    return $bits
}

set control_group {
    in_valid in_ready in_side in_page
    cfg_valid cfg_cmd cfg_queue cfg_wdata cfg_rvalid cfg_rdata cfg_rerr
    scan_en scan_in scan_out rst_n clk
    hw_valid hw_ready hw_addr
    cpl_valid cpl_ready cpl_queue cpl_count cpl_data
}

set pin_order {}
for {set lane 0} {$lane < 32} {incr lane} {
    lappend pin_order {*}[lane_bits $lane]
}
foreach bus $control_group {
    lappend pin_order {*}[bus_bits $bus]
}
for {set lane 32} {$lane < 64} {incr lane} {
    lappend pin_order {*}[lane_bits $lane]
}

set placed [lsort $pin_order]
set all    [lsort [lmap term [$block getBTerms] {$term getName}]]
if {[llength [lsort -unique $pin_order]] != [llength $pin_order] || $placed ne $all} {
    error "pin order does not hold every port exactly once"
}

# Vertical tracks of the pin layers, from the platform's track script
set track_offset(M3) 0.009
set track_pitch(M3)  0.036
set track_offset(M5) 0.012
set track_pitch(M5)  0.048

if {[llength $pin_order] != $pin_count} {
    error "[llength $pin_order] ports against the frozen $pin_count pins"
}
set index 0
foreach name $pin_order {
    set layer  [lindex $pin_layers [expr {$index % 2}]]
    set x      [expr {$corner_keepout + $index * $pin_pitch}]
    set track  [expr {round(($x - $track_offset($layer)) / $track_pitch($layer))}]
    set x      [expr {$track_offset($layer) + $track * $track_pitch($layer)}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------
write_db  $build/floorplan.odb
write_def $build/floorplan.def
