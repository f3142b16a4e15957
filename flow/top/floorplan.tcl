# -----------------------------------------------------------------------------
# floorplan.tcl : top outline, slices, page SRAMs, taps and pins
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# Two slices and the channel give the width, two slices and the spine the
# height, both rounded up to whole sites and rows. The core is the spine, one
# keep-out inside the slices' pin edges, so rows, rails and the lower straps
# stay in it. The slices stand outside the core, as pads would.
set slice        [$db findMaster $slice_master]
set slice_width  [expr {[$slice getWidth]  / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

set east_x      [snap_up [expr {$slice_width + $slice_channel}] $slice_grid]
set die_width   [snap_up [expr {$east_x + $slice_width}] $site_width]
set spine_rows  [expr {round(($spine_height - 2.0 * $slice_keepout) / $row_height)}]
set spine_south [snap_up [expr {$slice_height + $slice_keepout}] $row_height]
set spine_north [expr {$spine_south + $spine_rows * $row_height}]
set die_height  [snap_up [expr {$spine_north + $slice_keepout + $slice_height}] $row_height]
set north_y     [expr {$die_height - $slice_height}]

puts [format "outline: die %.3f x %.3f um, spine %.3f to %.3f um, channel %.3f um" \
    $die_width $die_height $slice_height $north_y [expr {$east_x - $slice_width}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $spine_south $die_width $spine_north]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------
# North copies R0 and south copies MX, so every slice's pin edge faces the
# spine with lane 0 at its west end. The macro placer keeps to the core, so
# the slices are placed in the database, at the lower-left corner of their
# outline as in DEF.
set slice_places [dict create \
    u_slice0 [list 0       $north_y R0] \
    u_slice1 [list $east_x $north_y R0] \
    u_slice2 [list 0       0        MX] \
    u_slice3 [list $east_x 0        MX]]

set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
    error "expected four instances of $slice_master, found [llength $slices]"
}
foreach inst $slices {
    set name [$inst getName]
    if {![dict exists $slice_places $name]} {
        error "unexpected slice instance $name"
    }
    lassign [dict get $slice_places $name] x y orientation
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s at %.3f %.3f to %.3f %.3f, %s" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

# ------------------------------------------------------------------
# Page SRAMs
# ------------------------------------------------------------------
# One upright column centred on the die: banks 0 and 1 west of the centre gap,
# 2 and 3 east of it. Pin edges of a pair face their shared channel, so the
# west bank of each pair is mirrored. The page mux sits in the centre gap.
set sram        [$db findMaster $sram_master]
set sram_width  [expr {[$sram getWidth]  / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set column_width [expr {4 * $sram_width + 2 * $sram_channel + $sram_gap}]
set column_x     [expr {($die_width - $column_width) / 2.0}]
set spine_centre [expr {($slice_height + $north_y) / 2.0}]
set sram_y       [snap_up [expr {$spine_centre - $sram_height / 2.0}] $sram_grid_y]

# Each bank starts on a site at least the channel or gap from the one before.
set bank_x {}
set x [snap_up $column_x $site_width]
foreach space [list $sram_channel $sram_gap $sram_channel {}] {
    lappend bank_x $x
    if {$space ne {}} {
        set x [snap_up [expr {$x + $sram_width + $space}] $site_width]
    }
}
set bank_orients {MY R0 MY R0}

set srams [instances_of $sram_master]
if {[llength $srams] != 4} {
    error "expected four instances of $sram_master, found [llength $srams]"
}
foreach inst $srams {
    if {![regexp {u_page([0-3])[./]} [$inst getName] -> bank]} {
        error "page SRAM [$inst getName] names no bank"
    }
    place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $bank] $sram_y] \
        -orientation [lindex $bank_orients $bank] -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Rows, keep-outs and taps
# ------------------------------------------------------------------
# The halo cuts the rows around each SRAM, so no cell stands in it. Above and
# below it, one more row goes, since the first rail beyond the SRAM grid's halo
# would otherwise find no strap to drop from.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $sram_halo \
    -halo_width_y   [expr {$sram_halo + $row_height}]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Ports enter the spine's two ends. Both ends run in the slices' lane order,
# lanes 0 to 31 south of the control group and 32 to 63 north of it, with the
# clock near the spine's centre line where its trunk starts. The descriptor
# port takes the south end of the west edge and APB the north end.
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

proc lane_bits {buses lane} {
    set bits {}
    foreach bus $buses {
        if {$bus eq "hw_be"} {
            lappend bits "hw_be\[$lane\]"
            continue
        }
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend bits "$bus\[[expr {8 * $lane + $bit}]\]"
        }
    }
    return $bits
}

proc edge_order {before lane_buses middle after} {
    set order {}
    foreach bus $before {
        lappend order {*}[bus_bits $bus]
    }
    for {set lane 0} {$lane < 32} {incr lane} {
        lappend order {*}[lane_bits $lane_buses $lane]
    }
    foreach bus $middle {
        lappend order {*}[bus_bits $bus]
    }
    for {set lane 32} {$lane < 64} {incr lane} {
        lappend order {*}[lane_bits $lane_buses $lane]
    }
    foreach bus $after {
        lappend order {*}[bus_bits $bus]
    }
    return $order
}

set west_order [edge_order \
    {desc_valid desc_ready desc_data} \
    {in_data} \
    {in_valid in_ready scan_en scan_in scan_out rst_n clk in_side} \
    {pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr apb_addr apb_wdata apb_rdata}]

set east_order [edge_order \
    {} \
    {hw_data hw_be} \
    {hw_valid hw_ready hw_addr cpl_valid cpl_ready cpl_count cpl_queue cpl_data} \
    {}]

set placed [lsort [concat $west_order $east_order]]
set all    [lsort [lmap term [$block getBTerms] {$term getName}]]
if {[llength [lsort -unique $placed]] != [llength $placed] || $placed ne $all} {
    error "pin order does not hold every port exactly once"
}

# Horizontal tracks of the pin layers, from the platform's track script
set track_offset(M4) 0.012
set track_pitch(M4)  0.048
set track_offset(M6) 0.016
set track_pitch(M6)  0.064

set first [expr {$slice_height + $corner_keepout}]
set span  [expr {$north_y - $slice_height - 2.0 * $corner_keepout}]
foreach {x order} [list 0 $west_order $die_width $east_order] {
    set step  [expr {$span / ([llength $order] - 1)}]
    set index 0
    foreach name $order {
        set layer [lindex $pin_layers [expr {$index % 2}]]
        set y     [expr {$first + $index * $step}]
        set track [expr {round(($y - $track_offset($layer)) / $track_pitch($layer))}]
        set y     [expr {$track_offset($layer) + $track * $track_pitch($layer)}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "pins at x = %.3f um: %d at %.3f um" $x [llength $order] $step]
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------
write_db  $build/floorplan.odb
write_def $build/floorplan.def
