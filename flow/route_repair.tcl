# ============================================================================
# route_repair.tcl -- detailed-route repair of the ECO stage's routed design
# ============================================================================
#
# The ECO stage routes the nets that a pass touched in a scratch session
# where every other routed net is a special net (flow/eco_route.tcl). The
# router there does not apply the corner spacing and end-of-line rules
# between its wires and special wires, so wires that it ends clean can
# break those rules against the held nets once they are regular nets again
# (run R6: 758 corner spacing and 121 end-of-line violations between
# rerouted and held nets in the sign-off routing check, none in the scratch
# session's own report). This stage runs the detailed router once more in
# the design's own session, on the complete routed design: every wire stays
# as a starting point and the router works only around the violations that
# it finds. A route that stops on a pin without an access point (DRT-1231)
# frees the wires of the stopped pins' nets and runs again, five times at
# most. The nets whose wires changed are listed in the stage's report, clock
# nets apart. Before the route, nets whose extracted wires break the slew
# limit have their loads split (flow/slew_split.tcl).

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
source flow/slew_split.tcl
open_stage eco
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

read_constraints func
foreach corner $timing_corners {
  read_spef -corner $corner [file join [file dirname [stage_db eco]] asw_eco.spef]
}
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set split [split_slew_nets $fill_cells]
puts "Slew split: [llength $split] nets lose their wires: [lsort $split]"
log_step slew_split

# A wire's entry count and the sum of its entries' data, to tell which nets
# the router changed
proc wire_keys {} {
  set keys {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set count [$wire length]
    set sum 0
    for {set entry 0} {$entry < $count} {incr entry} {
      incr sum [$wire getData $entry]
    }
    dict set keys [$net getName] [list $count $sum]
  }
  return $keys
}

# A pin by the name that the router prints, whose instance part keeps its
# escapes in the database
proc find_iterm {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

set before [wire_keys]
set freed {}
set options [list -output_drc [stage_report repair route_drc.rpt] \
  -output_maze [stage_report repair maze.log] -drc_report_iter_step 5 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$options} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    puts "Route repair attempt $attempt: routed"
    break
  }
  puts "Route repair attempt $attempt stopped: $message"
  set stuck {}
  foreach {line pin_name} [regexp -all -inline -line \
                             {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set iterm [find_iterm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      error "route repair: stopped pin $pin_name has no signal net to free"
    }
    set net [$iterm getNet]
    puts "  stopped pin $pin_name: net [$net getName] freed"
    dict set stuck [$net getName] $net
  }
  if {![dict size $stuck] || $attempt == 5} {
    error "route repair: detailed routing stopped: $message"
  }
  foreach net [dict values $stuck] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set freed [dict merge $freed $stuck]
}
log_step detailed_route

if {![design_is_routed -verbose]} {
  error "route repair left unrouted nets"
}

# Which nets the repair changed
set after [wire_keys]
set changed {}
set clock_changed {}
dict for {name key} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $key} {
    lappend changed $name
    if {[string match clknet_* $name]} {
      lappend clock_changed $name
    }
  }
}
puts [format "Route repair: %d nets changed, %d of them clock-tree nets (clknet_*), %d freed for DRT-1231" \
  [llength $changed] [llength $clock_changed] [dict size $freed]]
set out [open [stage_report repair changed.txt] w]
puts $out "Nets whose wires the route repair changed ([llength $changed]; clock-tree nets: [llength $clock_changed])\n"
puts $out [join [lsort $changed] \n]
close $out

check_antennas -report_file [stage_report repair antennas.rpt]
save_stage repair
