# ============================================================================
# eco_held_route.tcl -- routing of an ECO pass's nets with every other net held
# ============================================================================
#
# Not part of the flow yet: tried in run E6 (record of runs E6), where its
# first attempt had not ended clean when it was stopped.
#
# A scratch session for the ECO stage. It reads the pass's DEF (the repaired,
# legalized and filled design, with the wires of the nets to route already
# removed), turns every other routed net into a special net whose shapes
# are special wires, routes the listed nets globally and in detail, and
# writes its database. The ECO stage then copies the listed nets' wires
# back into its own database; nothing else of this session is kept.
#
# The router rips up regular nets near its violations, clock trunks too,
# and wire types and dont_touch do not stop it; special wires it leaves as
# they are. Held so, no net outside the list can change. Read from the
# database rather than the DEF, the held nets stopped the router (DRT-1231,
# then DRT-0218 once their global routes were restored, runs H1, E3, E5).
#
# Environment: ECO_ROUTE_DIR, a folder holding in.def and route_nets.txt
# (one net name a line); the session writes out.odb, route_drc.rpt and
# held.txt (the count of nets and shapes held) there.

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
# rectangles with their extensions, vias as vias at their points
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
        set x [$point getX]
        set y [$point getY]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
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
set missing 0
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

set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt
puts "Scratch route: global route, [elapsed] s"
detailed_route -output_drc $dir/route_drc.rpt -output_maze $dir/maze.log \
  -drc_report_iter_step 5 -verbose 1
puts "Scratch route: detailed route, [elapsed] s"
write_db $dir/out.odb
