# ============================================================================
# place.tcl -- placement, scan stitching and placed timing of asw
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl
open_stage power
read_constraints func

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The pin channels between facing window banks must later take the tree's
# hold buffers for the bank inputs (about 700 a channel) and the repairs at
# global route. Placed at the full density they were left 93 to 99% full
# after the tree, and legalization at global route then found no site for
# some cells. A strip along each pin edge is kept empty while the cells are
# spread, so that the bank output registers settle in the band above the row.
set pin_edge_reserve 1.5
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reserve [expr {round(($macro_halo + $pin_edge_reserve) * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set reserve_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {[$box xMax] + $reserve}]
  } else {
    set x0 [expr {[$box xMin] - $reserve}]
    set x1 [expr {[$box xMin] - $halo}]
  }
  lappend reserve_blockages [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
}
puts "Pin edge strips kept empty in global placement: [llength $reserve_blockages]"

global_placement -density $place_density -timing_driven
foreach blockage $reserve_blockages {
  odb::dbBlockage_destroy $blockage
}
log_step global_placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains
log_step scan_chains

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is held at 0 in func mode, and buffer_ports and
# repair_design leave a constant net alone. It is freed while they run so
# that the scan enable of every flop hangs on a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
log_step repair_design

# The paths that need repair point at RTL stages that are too deep
estimate_parasitics -placement
report_unit_paths place 200 paths_before_repair.rpt
repair_timing -setup
log_step repair_timing

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies place
log_step legalization

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints
report_stage_timing place
report_cells place

save_stage place
save_layout_image place
