# -----------------------------------------------------------------------------
# pdn.tcl : top power grid, M8 and M9 over the die
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

read_db $build/floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Spine and die grid
# ------------------------------------------------------------------
# Rails and the M5, M6 and M7 straps cover the core, which is the spine. M8
# and M9 run over the whole die. Each rail has one M9 strap per bump pitch,
# and these straps are the top's supply pins, where the chip's bumps feed it.
define_pdn_grid -name spine -voltage_domains CORE -pins M9

add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.120 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.300
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset 1.000

# Strap offsets count from the core's lower edge and the pattern runs only
# upwards from there, so M8 starts whole pitches lower to cover the south
# slices as well.
set block      [ord::get_db_block]
set core_south [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set m8_offset  [expr {2.0 - ceil($core_south / $strap_pitch) * $strap_pitch}]

add_pdn_stripe -grid spine -layer M8 -width 1.600 -spacing 1.600 -pitch $strap_pitch -offset $m8_offset \
    -extend_to_boundary -allow_out_of_core
add_pdn_stripe -grid spine -layer M9 -width 1.600 -spacing 1.600 -pitch $bump_pitch -offset 10.000 \
    -extend_to_boundary -allow_out_of_core

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M7 M8}

# The default via arrays above M6 break the cut rules (V6 at 34 nm where the
# deck asks for 45, and V8 arrays on the wide straps), so both get a wider
# cut pitch.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------
# The slices bring their supply out as M7 straps. The top only drops its M8
# onto them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
    -orient {R0 MX} -grid_over_boundary
add_pdn_connect -grid slices -layers {M7 M8}

# ------------------------------------------------------------------
# Page SRAM grid
# ------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars across their width. M5 straps of their
# own pick them up and meet the spine's M6 over the column.
define_pdn_grid -name page_srams -voltage_domains CORE -macro -cells $sram_master \
    -orient $sram_orients -halo [lrepeat 4 $sram_halo]
add_pdn_stripe  -grid page_srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid page_srams -layers {M4 M5}
add_pdn_connect -grid page_srams -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build/pdn.odb
write_def $build/pdn.def
