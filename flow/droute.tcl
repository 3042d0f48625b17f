# ============================================================================
# droute.tcl -- detailed routing of asw
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
open_stage grt
set ::clock_tree_built 1
read_constraints func

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill, largest first, with decap cells ahead of plain fillers
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Every gap in the rows is filled before routing, decap cells first, so
# that the router sees their shapes and nothing is placed under its wires
filler_placement $fill_cells
check_placement -verbose
connect_supplies
log_step fill

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Signals on M2 to M7 (set_routing_layers), as in global routing. The guides
# come with the global-route database.
detailed_route -output_drc [stage_report route route_drc.rpt] \
  -output_maze [stage_report route maze.log] \
  -drc_report_iter_step 5 -verbose 1
log_step detailed_route

# ASAP7's technology LEF states no antenna rules and the library has no
# diode, so this confirms only that nothing can be found
check_antennas -report_file [stage_report route antennas.rpt]

# Stops on any net that the router left open
if {![design_is_routed]} {
  error "detailed routing left unrouted nets"
}

save_stage route
