# ============================================================================
# config.tcl -- flow settings of the asw block
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design        asw
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/asw"}]
set threads       [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

set macro_masters {fakeregfile_128x64 fakeram_256x64}

# Vt flavours by cell suffix. The first one gives the flops and tie cells.
set vt_suffixes   {L R SL}
set vt_names      {L LVT R RVT SL SLVT}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach suffix $vt_suffixes {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
set macro_lefs    {}
set macro_libs    {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Standard cell Liberty files of one corner (SS, TT or FF)
proc cell_libs {corner} {
  global lib_dir vt_suffixes vt_names
  set files {}
  foreach suffix $vt_suffixes {
    set vt [dict get $vt_names $suffix]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells kept out of mapping and repair. DFFHQx4 and the low-phase and
# asynchronous flops have no scan twin, and the only latches are the scan
# lockups, which the flow places itself.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_corner     SS
set clock_period_ps  841.75
set abc_driver_cell  BUFx2_ASAP7_75t_L
set abc_load_ff      3.898
set tie_high_cell    {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell     {TIELOx1_ASAP7_75t_L L}
set pass_buffer_cell {BUFx2_ASAP7_75t_L A Y}
set slvt_share_limit 0.25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Plain flop to scan twin, by drive strength
set scan_twins     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains    8
set lockup_cell    DLLx1_ASAP7_75t_L
set scan_band      10.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen at RTL freeze. The core is 3:2 and was sized at 56%
# starting utilization. The die is exactly 3:2, so its north margin is
# narrower than the others. The core starts 2.16 um up, where the row grid
# and the M4 tracks meet (macro_y_pitch), so that the window banks sit on
# the core's south edge with their pins on tracks.
set core_width        191.160
set core_height       127.440
set core_margin_x     2.160
set core_margin_south 2.160
set core_margin_north 0.720
set site             asap7sc7p5t
set row_height       0.270
set site_width       0.054

set macro_halo       2.0
set bank_channel     10.0
set bank_pair_gap    2.0
set vector_bank_gap  4.0

# Macro rows sit on multiples of 2.16 um, where the row grid (0.27 um) and
# the M4 tracks (0.048 um) meet, so that every macro pin lands on a track
set macro_y_pitch    2.16

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_clock_span       10.0

set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps over the rows, and a mesh on the power
# layers whose top straps are the block's supply pins
set rail_width       0.018
set rail_pitch       0.54
set row_strap        {layer M5 width 0.12 spacing 0.072 pitch 5.4  offset 0.300}
set mesh_strap       {width 1.6 spacing 0.8 pitch 10.8 offset 2.0}

# SRAM grids, from their M4 supply pins up to the mesh
set macro_straps {
  {layer M5 width 0.12  spacing 0.072 pitch 1.08 offset 0.1}
  {layer M6 width 0.288 spacing 0.096 pitch 2.16 offset 0.5}
  {layer M7 width 0.544 spacing 0.128 pitch 2.72 offset 0.8}
}

# Cut pitches that keep pdngen's via arrays within the V6 and V8 spacing
set v6_cut_pitch     {0.34 0.08}
set v8_cut_pitch     0.114

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' values, in the platform's units.
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.62

# Placed setup slack at SS that the RTL must reach, 5% of the period
set wns_target_ps    -42

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, and M8 and M9 carry power alone
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set power_layers     {M8 M9}
