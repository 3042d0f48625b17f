# ============================================================================
# cts.tcl -- clock trees and post-tree repair of asw
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
open_stage place
read_constraints func

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Clock nets are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers, which costs hold buffers on every SRAM input. The SRAM
# clock pins leave the net before the tree is built and join the register
# tree after it.
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# Dummy loads are left out because the gated branches are balanced below
# by delay chains, which need no load cells.
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
  -dont_use_dummy_load
log_step clock_tree_synthesis

# The tree builder left some buffers of the gated trees up to 90 um from
# their loads (the crossbar's output clock, the minimum tree's levels), and
# after routing those branches arrived 80 ps after the rest. Each clock
# buffer moves to the centre of its loads, leaves first, so that every
# parent follows its children.
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {$loads} {
      $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    }
  }
}
detailed_placement
log_step clock_buffer_placement

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the ungated clk tree that drive flip-flops, found by
# following buffers from the port
set leaf_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match *DF* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && [$net getFirstOutput] ne "NULL"} {
    lappend leaf_nets $net
  }
}

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the net one level above the nearest leaf. Hung on the leaf directly, a
# pin 20 to 40 um away arrived 80 ps late with a slow edge, which cost
# setup on the bank writes and hold buffers on every bank input.
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set sram_buffers 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach net $leaf_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  set parent [[[[$best_net getFirstOutput] getInst] findITerm A] getNet]
  set name sram_clock_buffer_$sram_buffers
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr sram_buffers
  puts [format "%s hangs on %s through %s" [$iterm getName] [$parent getName] $name]
}
log_step sram_clock_pins

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched by placement before the tree existed, so most
# hops joined flops on different leaves and each needed a hold buffer
restitch_scan_chains_by_leaf

# A lockup latch opens on the falling edge of clk and the lite_clk flop after
# it samples half a clk period later, so the latch moves beside that flop
# and onto the nearest clk leaf that drives flops, ahead of the balancing
# below. Left where stitching put it, behind a clock gate across the die, it
# missed that half period by 80 ps.
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  set load [lindex [loads_through_buffers [[$latch findITerm Q] getNet]] 0]
  lassign [[$load getInst] getLocation] load_x load_y
  set best_net NULL
  set best_distance inf
  foreach net $leaf_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  set clock_pin [$latch findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $best_net
  $latch setLocation $load_x $load_y
  puts "[$latch getName] moves beside [[$load getInst] getName] on [$best_net getName]"
}
log_step scan_restitch

source flow/clock.tcl

# ----------------------------------------------------------------------------
# clk skew
# ----------------------------------------------------------------------------

# The tree builder leaves the branches behind the clock gates up to 180 ps
# apart, and the short ones then need a hold buffer on most paths. Every
# branch is brought up to the latest one instead, and a second pass tops up
# the branches that the first left short. A gated branch is delayed
# at its gate's clock pin, and the ungated registers of a leaf net behind a
# chain of their own, which leaves the gates on that leaf where they are.
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  lassign [clock_branches clk] roots pins
  set arrivals {}
  dict for {key branch_pins} $pins {
    dict set arrivals $key [mean_arrival $branch_pins]
  }
  if {$pass == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set added 0
  dict for {key arrival} $arrivals {
    set stages [expr {round(($latest - $arrival) / $stage_delay)}]
    if {$stages > 0} {
      delay_clock_pins [dict get $roots $key] $stages
      incr added $stages
    }
  }
  puts [format "Skew pass %d: %d branches up to %.1f ps, %d delay buffers" \
    $pass [dict size $arrivals] $latest $added]
}
log_step clock_skew

# Branch roots come in whole chain stages, so the flavour of each clock cell
# trims what the stages leave, down to a few ps
source flow/skew.tcl
balance_clock_skew clk {SS FF} 40 6 {estimate_parasitics -placement}
log_step clock_flavours

# ----------------------------------------------------------------------------
# lite_clk insertion delay
# ----------------------------------------------------------------------------

proc clock_pin_of {pin} {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock]
}

# Registers at both ends of every path between clk and lite_clk
estimate_parasitics -placement
set crossing {clk {} lite_clk {}}
foreach {launch capture} {clk lite_clk lite_clk clk} {
  foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach {clock side} [list $launch startpoint $capture endpoint] {
      set pin [clock_pin_of [get_property $path $side]]
      if {[llength $pin]} {
        dict lappend crossing $clock $pin
      }
    }
  }
}
foreach clock {clk lite_clk} {
  dict set crossing $clock [lsort -unique [dict get $crossing $clock]]
}

# The lite_clk tree is much smaller than the clk tree, so a chain at its
# root brings its crossing registers to the clk latency. Without it every
# crossing path would carry the difference as skew. Both are measured from
# their port, so the source latency of lite_clk does not count.
proc tree_latency {clock pins} {
  set root [get_property [lindex [get_pins -of_objects [get_nets $clock]] 0] arrival_max_rise]
  return [expr {[mean_arrival $pins] - $root}]
}
set core_latency [tree_latency clk [dict get $crossing clk]]
set lite_latency [tree_latency lite_clk [dict get $crossing lite_clk]]
set stages [expr {round(($core_latency - $lite_latency) / $stage_delay)}]
if {$stages > 0} {
  delay_clock_pins [[[ord::get_db_block] findNet lite_clk] getITerms] $stages
}
estimate_parasitics -placement
puts [format "lite_clk: %d delay buffers, crossing registers at %.1f ps, clk at %.1f ps" \
  $stages [tree_latency lite_clk [dict get $crossing lite_clk]] $core_latency]
log_step lite_clk_delay

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the tree has moved
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_corner_timing cts
log_step constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The restitched scan nets are new wires, some of them long. Routed and
# extracted, the crossbar's register outputs came out up to 250 ps over
# the 320 ps slew limit where placement estimated them inside it (run R2),
# so slew and capacitance are repaired with a margin of a fifth.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
log_step repair_design

repair_timing -setup -repair_tns 100
log_step repair_setup

# Hold is repaired with the scan enable free, so that the shift paths along
# the chains get their buffers too. A margin of 5 ps covers the step to
# extracted parasitics, and a wider one buffers most scan hops, which pass
# by only a few ps.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
log_step repair_hold

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
connect_supplies
check_supplies cts
log_step legalization

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints
report_corner_timing cts
report_stage_timing cts

set clock_report [stage_report cts clocks.rpt]
report_clock_skew -setup -digits 1 > $clock_report
report_clock_skew -hold -digits 1 >> $clock_report
report_clock_latency -digits 1 >> $clock_report
report_cts -out_file [stage_report cts cts.rpt]
puts "Cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
report_cells cts
save_layout_image cts
