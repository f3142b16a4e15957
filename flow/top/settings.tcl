# -----------------------------------------------------------------------------
# settings.tcl : top flow settings by stage
# -----------------------------------------------------------------------------

set design    rqp_top
set platform  $::env(PLATFORM_DIR)
set build     $::env(FLOW_BUILD)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $::env(SLICE_LEF)]

source flow/libraries.tcl

# The page SRAM has a typical view only, which serves every corner.
set sram_liberty $platform/lib/NLDM/fakeram_256x128.lib

set liberty_files      [concat [cell_liberty_files SS] $sram_liberty $::env(SLICE_SLOW_LIB)]
set fast_liberty_files [concat [cell_liberty_files FF] $sram_liberty $::env(SLICE_FAST_LIB)]

set corner_libraries [dict create slow $liberty_files fast $fast_liberty_files]

# Only the hand-off views take the typical corner. Other scripts that read
# these settings are given no typical slice view, so it stays optional.
if {[info exists ::env(SLICE_TYPICAL_LIB)]} {
    dict set corner_libraries typical \
        [concat [cell_liberty_files TT] $sram_liberty $::env(SLICE_TYPICAL_LIB)]
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

set sdc_func $::env(FLOW_SDC)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
set site           asap7sc7p5t
set row_height     0.270
set site_width     0.054

# Slices: west and east copies a channel apart, the spine between the rows
set slice_master   rqp_slice
set slice_channel  8.0
set spine_height   112.0
set slice_keepout  1.08

# Slice pins lie on M3 and M5 tracks in the slice's own frame, so every copy
# stands on a multiple of both pitches and of the site width.
set slice_grid     0.432

# Page SRAMs: one upright column of two pairs, pin edges of a pair facing.
# Their pins are on M4, so they stand on the M4 pitch.
set sram_master    fakeram_256x128
set sram_channel   10.0
set sram_gap       10.0
set sram_halo      1.0
set sram_grid_y    0.048
set sram_orients   {R0 MY}

set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
set pin_layers     {M4 M6}
set corner_keepout 2.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# M1 holds the cells' pins and rails, so routing starts on M2. M8 and M9
# carry only the supply.
set signal_layers  M2-M7
set clock_layers   M4-M7

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
set strap_pitch    10.8
set bump_pitch     40.5
set bump_size      16.0

# Drop estimate: supply at the slow corner, budgeted power of each block
set supply_voltage 0.63
set slice_power    0.040
set sram_power     0.005

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set place_density  0.60

# Port buffers of the functional inputs, which hold at FF binds
set delayed_inputs    {in_* desc_* hw_* cpl_*}
set input_delay_cell  HB4xp67_ASAP7_75t_R

# The strips above and below the page SRAM column carry the spine's west-east
# wires on M2 and M4, which cell pins would take, and the column's flanks feed
# them. Both are held to densities (in percent) under the spine's.
set strip_density  20
set flank_density  40
set flank_width    15.0

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer   M5
set clock_max_skew     25

# A macro's clock gate adds its own delay after a leaf of the tree. A gate
# that lands later than this window is also tried one level nearer the root,
# and every gate at each of these sizes, with the buffer that the tree puts
# behind it at each of the buffer sizes.
set macro_gate_window  {-15 5}
set macro_gate_trims   {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set macro_buffer_trims {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# The tree builder is given less than the routed tree may have. Asked for
# 25 ps, it left 26.7 ps over the registers and SRAM clock pins after
# routing (slow corner), with the slices' registers 13 to 14 ps late. Asked
# for 18 ps, it left 20.4 ps, with the slices within 6 ps of the top's mean.
set clock_tree_skew    18

# Left to the room in the rows, the builder made 399 to 639 leaves of the
# same registers in trial placements, the more the smaller. At most 32 sinks
# a leaf gave 415 leaves of BUFx8 and BUFx12 (top-route-4).
set clock_leaf_sinks   32
set scan_leaf_band     10.0

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
set setup_margin   0
# Flat timing counts the ports from the top's own reference register, and
# reads hold at the descriptor inputs 3.3 ps below the top alone (11.8 against
# 15.1 ps at FF). On the routed top of release 1.1, sign-off's parasitics read
# hold at FF at most 4.8 ps below the flow's at the same ends (1st percentile
# 2.5 ps), so 10 ps leaves about 2 ps after both.
set hold_margin    10

# Hold repair may use the kit's delay cells, which the platform bars
# elsewhere. One takes the place of two or three buffers.
set hold_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------
set route_adjustment 0.25
set filler_cells     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rules_file       $platform/rcx_patterns.rules
