# ============================================================================
# eco_route.tcl -- detailed route of an ECO pass's nets, every other net held
# ============================================================================
#
# A scratch session of the ECO stage (flow/eco.tcl runs it). It reads the
# pass's DEF (the repaired, legalized and filled design), removes the wires
# of the nets to route, turns every other routed net into a special net
# whose shapes become special wires, routes the listed nets globally and in
# detail, and writes its database. The ECO stage copies the listed nets'
# wires back into its own database; nothing else of this session is kept.
#
# The router rips up regular nets near its violations, clock trunks too, and
# wire types and dont_touch do not stop it (run E1); special wires it leaves
# as they are. Held so, no net outside the list can change. Held in the
# stage's own session, from its database rather than a DEF, the router
# stopped (DRT-1231, then DRT-0218, runs H1, E3 and E5).
#
# Environment:
#   ECO_ROUTE_DIR       folder with in.def and route_nets.txt (a net name a
#                       line); the session writes held.txt, status.txt,
#                       route_drc.rpt and out.odb there
#   ECO_ROUTE_END_ITER  last detailed-route iteration (optional)
#
# status.txt holds "routed" when the route ended, or "stopped" and the
# router's message when it stopped; the session's log has the router's
# lines.

source flow/config.tcl
set_thread_count $threads
set dir $::env(ECO_ROUTE_DIR)
set start [clock seconds]
proc elapsed {} {
  global start
  return [expr {[clock seconds] - $start}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $dir/in.def
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
puts "Scratch route: design read, [elapsed] s"

set route {}
set in [open $dir/route_nets.txt]
foreach name [split [read $in] \n] {
  if {$name ne ""} {
    dict set route $name 1
  }
}
close $in

# Each shape of a held net's wire becomes a special box: wire segments as
# rectangles with their extensions, vias as vias at their points, and the
# router's patches as rectangles
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  set shapes 0
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $piece]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::delete_dbWirePathShape $piece
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $itr
  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $route $name]} {
    dict unset route $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  incr held_shapes [hold_net $net]
  incr held_nets
}
if {[dict size $route]} {
  error "nets to route that the DEF does not have: [lrange [dict keys $route] 0 9]"
}
set out [open $dir/held.txt w]
puts $out "$held_nets nets held, $held_shapes shapes"
close $out
puts "Scratch route: $held_nets nets held as special nets ($held_shapes shapes), [elapsed] s"

global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt
puts "Scratch route: global route, [elapsed] s"

set options [list -output_drc $dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
  lappend options -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
file delete $dir/route_drc.rpt
set out [open $dir/status.txt w]
if {[catch {detailed_route {*}$options} message]} {
  puts $out "stopped $message"
  close $out
  puts "Scratch route: detailed route stopped, [elapsed] s: $message"
  exit 0
}
puts $out routed
close $out
puts "Scratch route: detailed route, [elapsed] s"
write_db $dir/out.odb
