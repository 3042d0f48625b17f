# ============================================================================
# route.tcl -- global routing and routed-estimate timing of asw
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
read_db [stage_report grt ${design}_clock.odb]
set_parasitic_model
set_cell_restrictions
set cells_before [llength [[ord::get_db_block] getInsts]]
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layers M2 to M7, a quarter of each held back
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [stage_report grt congestion.rpt]
log_step global_route

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# The long wires from the fetch unit to the south bank row are longer
# routed than placed, so setup is repaired again here, with a margin for
# the step to extracted parasitics (-11 ps here, -38 ps extracted in G4).
# Hold is repaired with the scan enable free, for the shift paths.
estimate_parasitics -global_routing
report_corner_timing grt

global_route -start_incremental

# Slew on routed estimates. The crossbar's bank word registers drive 50 to
# 80 um to the SAD elements, and an x1 scan flop leaves those edges over the
# limit. Scan flops are kept out of mapping, so repair may size them here.
# Extracted slew ran up to 23% over these estimates on R4's routed database,
# hence the 25% margin (run G1).
set scan_flop_sizes [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
unset_dont_use $scan_flop_sizes
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_dont_use $scan_flop_sizes
log_step repair_design
report_corner_timing grt

repair_timing -setup -repair_tns 100 -setup_margin 20
log_step repair_setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
log_step repair_hold

# Should a cell find no site within the legalizer's reach (27 um), the
# reach is raised to 40 um upright, where the pin channels end
if {[catch {detailed_placement} message]} {
  puts "Legalization within the default reach: $message"
  detailed_placement -max_displacement {27 40}
}
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_report grt congestion_repaired.rpt]
connect_supplies
check_supplies grt
log_step incremental_route

# ----------------------------------------------------------------------------
# Timing on routed estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
check_constraints
report_corner_timing grt
report_stage_timing grt
report_cells grt
puts "Cells added: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
log_step timing

save_stage grt
write_guides [stage_report grt asw_grt.guide]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

save_layout_image grt

gui::set_heatmap Routing rebuild
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1200.0}] \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  [stage_report grt asw_grt_congestion.png]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules and the library has no
# diode, so this check can only confirm that nothing needs repair
check_antennas -report_file [stage_report grt antennas.rpt]
