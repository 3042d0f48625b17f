# ============================================================================
# eco.tcl -- post-route timing and slew repair of asw
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
open_stage route
set ::clock_tree_built 1
set block [ord::get_db_block]
set eco_dir [file dirname [stage_db eco]]
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

# A net named like an instance (the clock-tree stage's delay chains) turns
# its SPEF nodes into pins of that instance, which the reader then drops.
# Such nets get the name that the final stage would give them.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
}

# Extraction rewrites the wires and drops the router's patches, so each
# saved database is extracted by a session of its own
proc extract_saved {stage spef} {
  global threads platform_dir
  file delete $spef
  exec openroad -no_init -threads $threads << "
    proc rename_clashing_nets {} {[info body rename_clashing_nets]}
    if {\[catch {
      read_db [stage_db $stage]
      rename_clashing_nets
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
    } message\]} {
      puts \$message
      exit 1
    }
    exit
  " > [file rootname $spef]_extraction.log 2>@1
}

proc read_parasitics {spef} {
  global timing_corners
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

set route_spef $eco_dir/asw_route.spef
extract_saved route $route_spef
log_step extraction

rename_clashing_nets
read_parasitics $route_spef

# Pins over the slew and capacitance limits, at each corner
proc report_electrical_misses {when} {
  global timing_corners
  foreach corner $timing_corners {
    set counts {}
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -violators -scenes $corner -max_count 1000000 -no_line_splits
      lappend counts [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    puts [format "Misses %s, %s: %d slew, %d capacitance" $when $corner {*}$counts]
  }
}

# The SDC places its port delays at the mean clock arrival, which it asks
# the timer for, so the SPEF is read again once the SDC is in
read_constraints func
read_parasitics $route_spef
report_corner_timing eco
report_electrical_misses "before repair"
log_step timing_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

# Masters, places and pins before repair, to find what it touched
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set connected {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}

# The incremental session restores the global routes from the guides in
# the database, and some of those miss pins (GRT-0304). Repair that
# estimates from them stops with RSZ-0074 on such a net, so it reads the
# extracted parasitics instead. Nets that it makes or splits have none until
# the final extraction (EST-0027), hence the margins.
global_route -start_incremental

# Slew is not repaired here. On R2's database repair_design put a long-wire
# buffer ahead of 79 loads, whose new nets have no parasitics until the
# final extraction, and the path through it then missed setup by 25.6 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100
log_step repair_setup

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
log_step repair_hold

report_corner_timing eco

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells may move, so every other placed cell is locked
# for the legalizer and released after it
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep a site clear on each side, so that they block
# no pin of a routed neighbour (DRT-1231 in run K4 without it)
set moving {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![$inst isFixed]} {
    lappend moving [$inst getName]
  }
}
if {[llength $moving]} {
  set_placement_padding -instances [get_cells $moving] -left 1 -right 1
}
detailed_placement
if {[llength $moving]} {
  set_placement_padding -instances [get_cells $moving] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
log_step detailed_placement

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# A swap between Vt flavours keeps the footprint and the pins, so its wires
# stay. Any other change of master, a move or a change of pins on a net
# frees that net's wires for the router.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] master location orient
  set master_now [[$inst getMaster] getName]
  if {$master_now ne $master} {
    incr resized
  }
  if {[footprint $master_now] ne [footprint $master]
      || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}

proc free_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

free_wires [dict values $touched]
puts [format "ECO: %d cells added, %d resized, %d moved or reshaped, %d nets to reroute" \
  [expr {[llength [$block getInsts]] - [dict size $placed]}] $resized $moved [dict size $touched]]

global_route -end_incremental -congestion_report_file [stage_report eco congestion.rpt]
log_step incremental_route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The fill list of the detailed-routing stage, placed ahead of the router
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies
log_step fill

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Rerouting only the touched nets stopped with DRT-1231 (a pin without an
# access point) on scan-enable pins of cells that the ECO had not touched,
# one cell after another (run K4). The guides restored from the database
# also miss pins on some nets (GRT-0304). The design is therefore routed
# globally again, as in the global-route stage, and every signal net loses
# its wires before the detailed route.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file [stage_report eco congestion_full.rpt]
log_step global_route

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
detailed_route -output_drc [stage_report eco route_drc.rpt] \
  -output_maze [stage_report eco maze.log] \
  -drc_report_iter_step 5 -verbose 1
log_step detailed_route

check_antennas -report_file [stage_report eco antennas.rpt]

if {![design_is_routed]} {
  error "the ECO route left unrouted nets"
}

save_stage eco

# ----------------------------------------------------------------------------
# Timing after repair
# ----------------------------------------------------------------------------

set eco_spef $eco_dir/asw_eco.spef
extract_saved eco $eco_spef
read_parasitics $eco_spef
log_step final_extraction

check_constraints
report_corner_timing eco
report_stage_timing eco
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner FF >> [stage_report eco timing.rpt]
report_cells eco
report_electrical_misses "after repair"
log_step timing_after
