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

global_placement -density $place_density -timing_driven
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
