# -----------------------------------------------------------------------------
# pdn.tcl : slice power grid, supply pins on M7
# -----------------------------------------------------------------------------

source flow/slice/settings.tcl

read_db $build/floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps, and M7 straps that are the slice's
# supply pins, where the top's grid lands. The top's M8 meets each M7 strap
# only every 10.8 um, so the M7 straps stand at half the M6 pitch to keep the
# static drop inside the slice's share. They can't be made wider instead,
# since the rules allow M7 no wider than 0.64 um.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# The pitch leaves the top 4.8 um of the core, where the register files'
# channels end, fed only down the M5 straps. One more pair runs there, since
# clock buffers at those channel ends read the slice's worst drop.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 74.600 \
    -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {$strap_pitch / 2}] -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart where the rules ask for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------
# Register file grid
# ------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width. Straps of their own
# at a finer pitch pick them up, whatever the macro's place on the core grid.
# Their grid reaches less far than the row keep-out, so the core straps still
# cross the last rail beside each macro. The macros draw most of the slice's
# current, all of it through the vias from these straps to M6, so the straps
# are wide and close.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells $macro_master -orient $macro_orients -halo $macro_grid_halo
add_pdn_stripe  -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 0.900 -offset 1.000
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build/pdn.odb
write_def $build/pdn.def
