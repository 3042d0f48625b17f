# ============================================================================
# views.tcl -- hand-off views of the final asw at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source flow/setup.tcl
read_db [stage_db final]
read_spef -corner $corner [stage_report final ${design}_final.spef]
set ::clock_tree_built 1

# The top level drives the ports with its own cells, so the timing model
# leaves the SDC's input driver out; with it, every arc carried the driver's
# delay
set views_dir $build_dir/views
file mkdir $views_dir
set channel [open constraints/asw_func.sdc]
set sdc [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $sdc {} sdc
set view_sdc $views_dir/asw_func_views.sdc
set channel [open $view_sdc w]
puts $channel $sdc
close $channel
read_sdc $view_sdc

write_timing_model -library_name asw_$corner $views_dir/asw_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/asw.lef
}
