# ============================================================================
# finish.tcl -- final database, netlist, DEF and routed timing of asw
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
open_stage repair
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

connect_supplies
check_supplies final

# A net that shares its name with an instance (the clock-tree stage's delay
# chains) stops Verilator on the netlist, so such nets are renamed
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# The database and the DEF are written ahead of extraction, which drops the
# router's patches
save_stage final
set final_dir [file dirname [stage_db final]]
write_def $final_dir/${design}_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
        || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/${design}_final.v
log_step views

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/${design}_final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $final_dir/${design}_final.spef
}
log_step extraction

read_constraints func
check_constraints
report_corner_timing final
report_stage_timing final
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner FF >> [stage_report final timing.rpt]
report_cells final

set clock_report [stage_report final clocks.rpt]
report_clock_skew -setup -digits 1 > $clock_report
report_clock_skew -hold -digits 1 >> $clock_report
report_clock_latency -digits 1 >> $clock_report

log_step timing

# Shift mode is timed by the sign-off run alone

save_layout_image final
