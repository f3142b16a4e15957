# -----------------------------------------------------------------------------
# settings.tcl : slice flow settings by stage
# -----------------------------------------------------------------------------

set design    rqp_slice
set platform  $::env(PLATFORM_DIR)
set build     $::env(FLOW_BUILD)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]

source flow/libraries.tcl

# The register file has a typical view only, which serves every corner.
set register_file_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set liberty_files         [concat [cell_liberty_files SS] $register_file_liberty]
set fast_liberty_files    [concat [cell_liberty_files FF] $register_file_liberty]
set typical_liberty_files [concat [cell_liberty_files TT] $register_file_liberty]

set corner_libraries [dict create slow $liberty_files fast $fast_liberty_files typical $typical_liberty_files]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

set sdc_func  constraints/rqp_slice_func.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The outline and pins were frozen with the RTL. A netlist that no longer
# fits the outline at the starting utilization stops the floorplan.
set die_width      156.06
set die_height     78.03
set utilization    0.53
set aspect_ratio   2.0
set core_margin    1.08
set site           asap7sc7p5t
set row_height     0.270
set site_width     0.054

# Register files: pin edges of a pair face a shared channel
set macro_master   fakeregfile_128x64
set macro_halo     2.0
set pin_channel    18.0
set back_gap       2.0
set macro_orients  {R0 MX MY R180}

set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
set pin_layers     {M3 M5}
set pin_count      1576
set corner_keepout 2.0
set pin_pitch      [expr {(156.06 - 2 * 2.0) / (1576 - 1)}]

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# M1 holds the cells' pins and rails, so routing starts on M2.
set signal_layers  M2-M6
set clock_layers   M4-M6
set top_signal     M6

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
set supply_pin_layer M7
set strap_pitch      5.4
set macro_grid_halo  0.5

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set place_density  0.62

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer   M5
set clock_max_skew     25

# The tree builder is given less than the slice may have. Asked for 25 ps
# with the macro clock gates in place, it left 20.8 ps, and the spread of the
# slice's registers lowered its views' shortest clock-to-output at FF by up
# to 24 ps, so the top needed 2,384 hold buffers. Asked for 15 ps, it left
# 4.6 ps, and the top needed 884 (gate-place-1).
set clock_tree_skew    15
set scan_leaf_band     10.0

# A macro's clock gate adds its own delay after a leaf of the tree. A gate
# that lands later than this window is also tried one level nearer the root,
# and every gate at each of these sizes.
set macro_gate_window  {-15 5}
set macro_gate_trims   {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
# Hold is kept 10 ps over the limit inside the slice, because flat timing
# across both levels reads hold a few picoseconds worse than the slice alone.
set setup_margin   0
set hold_margin    10

# ------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------
set route_adjustment 0.25
set filler_cells     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rules_file       $platform/rcx_patterns.rules
