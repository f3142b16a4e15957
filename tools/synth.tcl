# -----------------------------------------------------------------------------
# synth.tcl : gate synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count 8

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# RVT first, since the first library sets the units; LVT as the faster twin.
# The macros' typical views come last.
set libs {}
foreach vt {RVT LVT} {
    foreach group {AO OA SIMPLE} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
    lappend libs $platform/lib/NLDM/$macro.lib
}

# Flops without a scan twin stay out, so that every register can be swapped
# for an SDFH cell after the floorplan. Scan cells come only from that swap.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF*
}
read_liberty -dont_use $dont_use {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# ------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------
# Registers keep their RTL names and polarity, so the register-by-register
# checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
synthesize -stages $out/stages

report_results              > $out/results.txt
report_cell_usage -flat     > $out/cells.txt
report_design_area          > $out/area.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/synth.v
