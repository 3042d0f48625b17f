# ============================================================================
# power.tcl -- power grid of asw
# ============================================================================

source flow/setup.tcl
open_stage floorplan
connect_supplies

proc strap {settings} {
  return [list -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset]]
}

# Via arrays through V6 or V8 need a wider cut pitch than pdngen's default
proc cut_pitch {lower upper} {
  global v6_cut_pitch v8_cut_pitch
  set low  [string range $lower 1 end]
  set high [string range $upper 1 end]
  if {$low <= 8 && $high >= 9} {
    return [list -cut_pitch $v8_cut_pitch]
  }
  if {$low <= 6 && $high >= 7} {
    return [list -cut_pitch $v6_cut_pitch]
  }
  return {}
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

lassign $power_layers mesh_bottom mesh_top
set row_layer [dict get $row_strap layer]

define_pdn_grid -name core -voltage_domains CORE -pins $mesh_top

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $row_layer {*}[strap $row_strap]
add_pdn_stripe -grid core -layer $mesh_bottom {*}[strap $mesh_strap]
add_pdn_stripe -grid core -layer $mesh_top {*}[strap $mesh_strap]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $row_layer]
add_pdn_connect -grid core -layers [list $mesh_bottom $mesh_top] {*}[cut_pitch $mesh_bottom $mesh_top]

# The stack from the row straps to the mesh leaves M6 and M7 patches as tall
# as the via array, and M6 may be at most 0.64 um wide across its direction.
# A full array under a 1.6 um strap gave 1.55 um (M6.W.2), so it keeps six
# rows of cuts.
add_pdn_connect -grid core -layers [list $row_layer $mesh_bottom] \
  {*}[cut_pitch $row_layer $mesh_bottom] -max_rows 6

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 straps under M1 to M4 obstructions, so each
# SRAM is reached from the mesh through its own M5 to M7 straps.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]

set lower M4
foreach settings $macro_straps {
  set layer [dict get $settings layer]
  add_pdn_stripe -grid sram -layer $layer {*}[strap $settings]
  add_pdn_connect -grid sram -layers [list $lower $layer] {*}[cut_pitch $lower $layer]
  set lower $layer
}
add_pdn_connect -grid sram -layers [list $lower $mesh_bottom] {*}[cut_pitch $lower $mesh_bottom]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies power
save_stage power
