# ============================================================================
# clock_route.tcl -- late clock branches on global-route estimates
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl
open_stage cts
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
log_step global_route

# ----------------------------------------------------------------------------
# Late clock branches
# ----------------------------------------------------------------------------

# The delay chains of the tree stage were sized on placement estimates. In
# run R2 the crossbar's gated branch, four chain buffers behind its root,
# arrived 160 ps after the earliest registers once routed. A branch whose
# latest register arrives a whole chain stage or more after the median
# register loses that many stages of its own chain, and the design is
# routed again. The edits are made in a session of their own, since the
# resizer refuses its estimates after them (EST-0104).

# Takes out the chain buffer that drives a branch root, if there is one
proc remove_chain_stage {root} {
  set net [[lindex $root 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
    return 0
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach iterm $loads {
    $iterm connect $input
  }
  return 1
}

# Clock cell flavours again, on routed estimates, ahead of the chain edits.
# A swap keeps every footprint and wire, so the routes stay valid.
source flow/skew.tcl
balance_clock_skew clk {SS FF} 40 6 {estimate_parasitics -global_routing}
log_step clock_flavours

estimate_parasitics -global_routing
lassign [clock_branches clk] roots pins
set all_arrivals {}
dict for {key branch_pins} $pins {
  foreach pin $branch_pins {
    lappend all_arrivals [get_property $pin arrival_max_rise]
  }
}
set all_arrivals [lsort -real $all_arrivals]
set median [lindex $all_arrivals [expr {[llength $all_arrivals] / 2}]]
set removed 0
dict for {key branch_pins} $pins {
  set latest 0.0
  foreach pin $branch_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set stages [expr {int(($latest - $median) / $stage_delay)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    if {![remove_chain_stage [dict get $roots $key]]} {
      break
    }
    incr removed
  }
  if {$stages > 0} {
    puts [format "Branch %s: latest %.1f ps against a median of %.1f ps" $key $latest $median]
  }
}
puts [format "Clock sinks %.1f to %.1f ps, %d chain buffers removed" \
  [lindex $all_arrivals 0] [lindex $all_arrivals end] $removed]
log_step late_clock_branches

file mkdir [file dirname [stage_report grt ${design}_clock.odb]]
write_db [stage_report grt ${design}_clock.odb]

