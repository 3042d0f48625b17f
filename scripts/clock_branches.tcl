# ============================================================================
# clock_branches.tcl -- clk sink arrivals by branch and gated subtree
# ============================================================================

# Usage: BUILD_DIR=build/asw BRANCH_STAGE=final BRANCH_CORNER=SS \
#          openroad -no_init -exit scripts/clock_branches.tcl
# Reads the stage database with its extraction (<stage>.spef beside it, or
# BRANCH_SPEF) and writes <stage>/clock_branches_<corner>.rpt.

set stage  [expr {[info exists env(BRANCH_STAGE)] ? $env(BRANCH_STAGE) : "final"}]
set corner [expr {[info exists env(BRANCH_CORNER)] ? $env(BRANCH_CORNER) : "SS"}]
set timing_corners [list $corner]
source flow/setup.tcl
source flow/clock.tcl
read_db [stage_db $stage]

# Nets named like an instance (delay chains) get the name that extraction
# gave them, as the final stage does
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
set spef [expr {[info exists env(BRANCH_SPEF)] ? $env(BRANCH_SPEF) : "[file rootname [stage_db $stage]].spef"}]
if {![file exists $spef]} {
  error "$spef is missing, so there is no extraction to read"
}
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_constraints func

# The SDC asks the timer for the mean clock arrival while it is read, so the
# parasitics are read again once it is in
read_spef -corner $corner $spef
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Chain buffers and clock buffers between the port and a branch root
proc root_stages {root} {
  set chain 0
  set buffers 0
  set net [[lindex $root 0] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match clock_delay_* [$inst getName]]} {
      incr chain
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
    } else {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $chain $buffers]
}

lassign [clock_branches clk] roots pins
set rows {}
set all {}
dict for {key branch_pins} $pins {
  set arrivals [lmap pin $branch_pins {get_property $pin arrival_max_rise}]
  lappend all {*}$arrivals
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set early_pin [lindex $branch_pins [lsearch -exact -real $arrivals $earliest]]
  set late_pin [lindex $branch_pins [lsearch -exact -real $arrivals $latest]]
  lassign [root_stages [dict get $roots $key]] chain buffers
  lappend rows [list [lindex $key 0] [lindex $key 1] [llength $branch_pins] $earliest \
    [expr {$sum / [llength $arrivals]}] $latest [expr {$latest - $earliest}] $chain \
    [get_full_name $early_pin] [get_full_name $late_pin]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set sum 0.0
foreach arrival $all {
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $all]}]
set report [stage_report $stage clock_branches_$corner.rpt]
set channel [open $report w]
puts $channel "clk sinks by branch at $corner, $stage database, parasitics from [file tail $spef]"
puts $channel [format "Sinks %d, earliest %.1f ps, mean %.1f ps, latest %.1f ps, spread %.1f ps" \
  [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts $channel ""
puts $channel "A gate branch is rooted at its clock gate, a leaf branch holds the ungated"
puts $channel "sinks of one leaf net. Chain: delay chain stages between the port and the root."
puts $channel ""
puts $channel [format "%-5s %6s %8s %8s %8s %7s %5s  %-44s %s" Kind Sinks "Early" "Mean" "Late" \
  Spread Chain Branch "Earliest sink / latest sink"]
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row kind name count earliest average latest spread chain early_pin late_pin
  puts $channel [format "%-5s %6d %8.1f %8.1f %8.1f %7.1f %5d  %-44s %s / %s" $kind $count \
    $earliest $average $latest $spread $chain $name $early_pin $late_pin]
}
close $channel
puts "Clock branches at $corner: [llength $rows] branches, report $report"
