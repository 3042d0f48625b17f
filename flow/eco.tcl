# ============================================================================
# eco.tcl -- timing repair on the routed asw
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
open_stage route
set ::clock_tree_built 1
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

proc read_extracted_parasitics {name} {
  global platform_dir timing_corners
  set spef [stage_report eco $name.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
read_extracted_parasitics before
read_constraints func
report_corner_timing eco
file rename -force [stage_report eco corners.rpt] [stage_report eco corners_before.rpt]
report_checks -path_delay min -group_path_count 20 -format end -corner FF > [stage_report eco hold_before.rpt]
report_checks -path_delay min -group_path_count 20 -format end -corner SS >> [stage_report eco hold_before.rpt]
report_checks -path_delay max -group_path_count 20 -format end -corner SS > [stage_report eco setup_before.rpt]
log_step extraction

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill comes out so that new and resized cells find room, and goes back
# after detailed placement
remove_fillers
global_route -start_incremental

repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 2
set_case_analysis 0 [get_ports scan_en]
log_step repair

detailed_placement
check_placement -verbose
global_route -end_incremental
log_step incremental_route

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
connect_supplies

detailed_route -output_drc [stage_report eco route_drc.rpt] -verbose 1
log_step detailed_route

if {![design_is_routed]} {
  error "detailed routing left unrouted nets"
}
check_placement -verbose
check_supplies eco
puts "Cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
save_stage eco
