# ============================================================================
# slew_classes.tcl -- slew misses by class, driver and wire
# ============================================================================

# Usage: BUILD_DIR=build/asw SLEW_STAGE=final SLEW_CORNER=SS \
#          openroad -no_init -exit scripts/slew_classes.tcl
# Reads the stage database and its extraction (<stage>.spef beside it, or
# SLEW_SPEF, or global-route estimates with SLEW_SPEF=global_routing) and
# writes <stage>/slew_classes_<corner>.rpt.

set stage  [expr {[info exists env(SLEW_STAGE)] ? $env(SLEW_STAGE) : "final"}]
set corner [expr {[info exists env(SLEW_CORNER)] ? $env(SLEW_CORNER) : "SS"}]
set timing_corners [list $corner]
source flow/setup.tcl
read_db [stage_db $stage]

# Nets named like an instance (delay chains) get the name that extraction
# gave them, as the final stage does
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
set spef [expr {[info exists env(SLEW_SPEF)] ? $env(SLEW_SPEF) : "[file rootname [stage_db $stage]].spef"}]
set ::clock_tree_built 1
if {$spef eq "global_routing"} {
  set_parasitic_model
  read_constraints func
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  if {![file exists $spef]} {
    error "$spef is missing, so there is no extraction to read"
  }
  read_spef -corner $corner $spef
  read_constraints func
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins over their slew limit
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits
set text [sta::redirect_string_end]

set misses {}
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line \
         -> pin limit slew slack]} {
    dict set misses $pin [list $limit $slew]
  } elseif {[string match *VIOLATED* $line]} {
    error "unparsed slew line: $line"
  }
}
set reported [regexp -all {VIOLATED} $text]
if {$reported != [dict size $misses]} {
  error "parsed [dict size $misses] of $reported slew misses"
}

# ----------------------------------------------------------------------------
# Class, driver, fanout and wire of each miss
# ----------------------------------------------------------------------------

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0.0
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Role of a pin on its net, and class of a net by its driver
proc pin_role {pin_name} {
  if {[string first / $pin_name] < 0} {
    return "port"
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] && [get_property $pin direction] eq "output"} {
    return "driver output"
  }
  if {[lindex [split $pin_name /] end] eq "SI"} {
    return "scan input"
  }
  return "functional input"
}

proc net_class {driver_name} {
  if {[string match u_motion.u_bank_xbar.* $driver_name]} {
    return "crossbar register"
  }
  if {[regexp {^(place|rebuffer|split|input|output|wire|max_length)[0-9]} $driver_name]} {
    return "repair buffer"
  }
  if {$driver_name eq "--"} {
    return "port"
  }
  return "other"
}

set rows {}
set nets {}
dict for {pin_name values} $misses {
  lassign $values limit slew
  set role [pin_role $pin_name]
  set pin [get_pins -quiet $pin_name]
  set net NULL
  if {[llength $pin]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {[set bterm [$block findBTerm $pin_name]] ne "NULL"} {
    set net [$bterm getNet]
  }
  set net_name "--"
  set driver "--"
  set driver_name "--"
  set fanout 0
  set hpwl 0.0
  if {$net ne "NULL"} {
    set net_name [$net getName]
    set output [$net getFirstOutput]
    if {$output ne "NULL"} {
      set driver_name [[$output getInst] getName]
      set driver "$driver_name ([[[$output getInst] getMaster] getName])"
    }
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set hpwl [half_perimeter $net]
  }
  lappend rows [list $role $pin_name $slew $limit $net_name $driver $fanout $hpwl [net_class $driver_name]]
  dict lappend nets $net_name $slew
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [stage_report $stage slew_classes_$corner.rpt]
set channel [open $report w]
puts $channel "Pins over their slew limit at $corner, $stage database, parasitics from [file tail $spef]"
puts $channel "Pins: [dict size $misses], on [dict size $nets] nets"
puts $channel ""
puts $channel "Pins by role"
puts $channel ""
puts $channel [format "%-22s %6s %6s %10s" Role Pins Nets "Worst (ps)"]
foreach role {"driver output" "functional input" "scan input" "port"} {
  set chosen [lsearch -all -inline -index 0 $rows $role]
  if {[llength $chosen]} {
    puts $channel [format "%-22s %6d %6d %10.1f" $role [llength $chosen] \
      [llength [lsort -unique [lmap row $chosen {lindex $row 4}]]] \
      [tcl::mathfunc::max {*}[lmap row $chosen {lindex $row 2}]]]
  }
}
puts $channel ""
puts $channel "Pins by the class of their net's driver"
puts $channel ""
puts $channel [format "%-22s %6s %6s %10s %10s %10s" Class Pins Nets "Worst (ps)" "Fanout med" "HPWL med"]
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
foreach class {"crossbar register" "repair buffer" "other" "port"} {
  set chosen [lsearch -all -inline -index 8 $rows $class]
  if {![llength $chosen]} {
    continue
  }
  set class_nets [lsort -unique [lmap row $chosen {lindex $row 4}]]
  set class_rows [lmap net_name $class_nets {lsearch -inline -index 4 $chosen $net_name}]
  puts $channel [format "%-22s %6d %6d %10.1f %10d %10.1f" $class [llength $chosen] \
    [llength $class_nets] [tcl::mathfunc::max {*}[lmap row $chosen {lindex $row 2}]] \
    [median [lmap row $class_rows {lindex $row 6}]] [median [lmap row $class_rows {lindex $row 7}]]]
}
puts $channel ""
puts $channel "Every net with a miss, worst first: class of its driver, worst slew (ps), pins"
puts $channel "over, fanout, half perimeter of its pins (um), net, driver"
puts $channel ""
set net_rows {}
foreach net_name [dict keys $nets] {
  set row [lsearch -inline -index 4 $rows $net_name]
  lassign $row role pin_name slew limit name driver fanout hpwl class
  lappend net_rows [list $class [tcl::mathfunc::max {*}[dict get $nets $net_name]] \
    [llength [dict get $nets $net_name]] $fanout $hpwl $net_name $driver]
}
foreach row [lsort -real -decreasing -index 1 $net_rows] {
  puts $channel [format "%-20s %6.1f %4d %5d %7.1f  %s  %s" {*}$row]
}
close $channel
puts "Slew misses at $corner: [dict size $misses] pins on [dict size $nets] nets, report $report"
