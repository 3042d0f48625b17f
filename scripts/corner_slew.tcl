# ============================================================================
# corner_slew.tcl -- slew and capacitance misses of a stage at one corner
# ============================================================================

# SLEW_STAGE names the stage database and SLEW_SPEF its extracted
# parasitics; SLEW_CORNER is SS, TT or FF
set timing_corners [list $::env(SLEW_CORNER)]
source flow/setup.tcl
open_stage $::env(SLEW_STAGE)
set ::clock_tree_built 1

# Nets named like an instance get the names that the extraction gave them
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
read_spef -corner $::env(SLEW_CORNER) $::env(SLEW_SPEF)
read_constraints func
read_spef -corner $::env(SLEW_CORNER) $::env(SLEW_SPEF)
unset_case_analysis [get_ports scan_en]

# Misses and the worst pins
foreach check {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -violators -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  set misses 0
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr misses
    }
  }
  puts "Corner $::env(SLEW_CORNER), stage $::env(SLEW_STAGE): $misses $check misses"
}
report_check_types -max_slew -max_count 3 -no_line_splits
