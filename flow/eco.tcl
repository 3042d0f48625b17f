# ============================================================================
# eco.tcl -- post-route skew, slew and timing repair of asw
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
source flow/skew.tcl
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

# Pins over the slew and capacitance limits at each corner
proc electrical_misses {} {
  global timing_corners
  set misses {}
  foreach corner $timing_corners {
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -violators -scenes $corner -max_count 1000000 -no_line_splits
      foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
          dict set misses $corner $check $pin 1
        }
      }
      if {![dict exists $misses $corner $check]} {
        dict set misses $corner $check {}
      }
    }
  }
  return $misses
}

proc report_electrical_misses {when} {
  dict for {corner checks} [electrical_misses] {
    puts [format "Misses %s, %s: %d slew, %d capacitance" $when $corner \
      [dict size [dict get $checks max_slew]] [dict size [dict get $checks max_capacitance]]]
  }
}

# Failing setup endpoints, hold endpoints (with the scan enable free, for
# the shift paths) and pins over the slew and capacitance limits, by name
proc open_misses {} {
  set misses {}
  dict for {corner checks} [electrical_misses] {
    dict for {check pins} $checks {
      foreach pin [dict keys $pins] {
        lappend misses "$check $corner $pin"
      }
    }
  }
  foreach path [find_timing_paths -path_delay max -slack_max -0.01 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses "setup [get_full_name [get_property $path endpoint]]"
  }
  unset_case_analysis [get_ports scan_en]
  foreach path [find_timing_paths -path_delay min -slack_max -0.01 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses "hold [get_full_name [get_property $path endpoint]]"
  }
  set_case_analysis 0 [get_ports scan_en]
  return [lsort -unique $misses]
}

set spef $eco_dir/asw_route.spef
extract_saved route $spef
log_step extraction

# The SDC places its port delays at the mean clock arrival, which it asks
# the timer for, so the SPEF is read again once the SDC is in
rename_clashing_nets
read_parasitics $spef
read_constraints func
read_parasitics $spef
report_corner_timing eco
report_electrical_misses "before repair"
log_step timing_before

# ----------------------------------------------------------------------------
# Clock cell flavours
# ----------------------------------------------------------------------------

# A flavour swap keeps every footprint and wire, and the extracted
# parasitics stay with the nets, so the tree is balanced on them before any
# other change
balance_clock_skew clk {SS FF} 72 6
log_step clock_flavours
report_corner_timing eco

# ----------------------------------------------------------------------------
# Repair passes
# ----------------------------------------------------------------------------

proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

proc write_text {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# Names of every net of the clock network, sinks' nets excluded
proc clock_net_names {} {
  set names {}
  foreach net [sta::find_all_clk_nets] {
    dict set names [$net getName] 1
  }
  return $names
}

# The database terminal of a pin named as the router names it
proc find_iterm {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

proc repair_pass {pass spef} {
  global block fill_cells
  remove_fillers

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set connected {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connected [$net getName] [net_pins $net]
    }
  }

  # Nets that repair makes or changes are estimated from placement, while
  # the rest keep their extracted parasitics. Estimates from the global
  # routes that the routed database restores stop on nets whose routes miss
  # a pin (RSZ-0074). Steiner estimates run short on long nets, hence the
  # slew margin. After a pass the resizer still holds the nets that its
  # legalization and reroute changed, and a repair refuses to start while it
  # holds any (EST-0104 in run R4). Estimating every net clears them, and
  # the pass's extraction then replaces the estimates.
  if {$pass > 1} {
    estimate_parasitics -placement
    read_parasitics $spef
  }
  est::set_parasitics_src placement
  global_route -start_incremental

  # The margins cover legalization and the reroute, which the repair does
  # not see: in run R4 a pass repaired hold to +5 ps and the rerouted
  # design had -2.0 ps at FF
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  log_step "repair_design $pass"
  repair_timing -setup -setup_margin 20 -repair_tns 100
  log_step "repair_setup $pass"
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 8
  set_case_analysis 0 [get_ports scan_en]
  log_step "repair_hold $pass"

  # Legalization keeps the clock tree where it is: every cell that drives
  # a clock net (tree buffers, delay buffers and clock gates) stays fixed,
  # so that a clock net is touched only where the repair changed one of its
  # pins. In run R5 legalization moved a leaf buffer by one row, its trunk
  # net was routed again and came out 10 ps faster. Cells that the pass left
  # unchanged are held too, so that only new and resized cells look for
  # sites (the core is under 60% placed); should that find no site for one,
  # the other cells are freed again and may move, the clock tree still held.
  set clock_nets [clock_net_names]
  set clock_cells {}
  foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set held {}
  set status {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if {[dict exists $clock_cells $name]} {
      $inst setPlacementStatus FIRM
    } elseif {[dict exists $placed $name]
              && [footprint [[$inst getMaster] getName]] eq [footprint [lindex [dict get $placed $name] 0]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts [format "ECO pass %d: %d clock tree cells and %d unchanged cells held in legalization" \
    $pass [dict size $clock_cells] [llength $held]]
  if {[catch {detailed_placement} message]} {
    puts "Legalization of the new and resized cells alone: $message"
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
  dict for {name was} $status {
    [$block findInst $name] setPlacementStatus $was
  }
  log_step "legalization $pass"

  # What the pass changed, for the log. A swap between flavours keeps the
  # footprint and pins and counts as no change.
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
  set added 0
  set moved 0
  set shifted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      incr added
      continue
    }
    lassign [dict get $placed $name] master location orient
    if {[footprint [[$inst getMaster] getName]] ne [footprint $master]
        || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      if {[$inst getLocation] ne $location} {
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        lappend shifted [format "%-60s %-24s %8.3f %8.3f" $name [[$inst getMaster] getName] \
          [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts [format "ECO pass %d: %d cells added, %d moved or reshaped, %d nets touched" \
    $pass $added $moved [dict size $touched]]
  puts [format "ECO pass %d: %d cells moved by legalization" $pass [llength $shifted]]
  write_text [stage_report eco moved_$pass.rpt] \
    "Cells that ECO pass $pass moved (cell, master, dx and dy in um)\n\n[join $shifted \n]\n"
  set touched_clocks {}
  foreach name [dict keys $touched] {
    if {[dict exists $clock_nets $name]} {
      lappend touched_clocks $name
    }
  }
  puts [format "ECO pass %d: %d clock nets touched: %s" $pass [llength $touched_clocks] \
    [lrange [lsort $touched_clocks] 0 19]]
  global_route -end_incremental -congestion_report_file [stage_report eco congestion_$pass.rpt]
  log_step "incremental_route $pass"

  filler_placement $fill_cells
  check_placement -verbose
  connect_supplies

  # Only the touched nets lose their wires and are routed again, along the
  # global routes that the incremental global route above made for them.
  # The router still rips up a few untouched neighbours to clear its
  # violations (eight clock nets in run E1). A route that stops on a pin
  # without an access point (DRT-1231, met on scan-enable pins of untouched
  # cells in runs K4 and E2) writes the stopped pins to the log and the
  # database as it was to eco/, frees the stopped pins' nets and runs again
  # once. Should it stop a second time, every
  # signal net loses its wires and the whole design is routed again along
  # the kept global routes, the untouched clock nets still keeping theirs.
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO pass $pass: [dict size $touched] touched nets routed again"

  set route_options [list -output_drc [stage_report eco route_drc_$pass.rpt] \
    -output_maze [stage_report eco maze_$pass.log] -drc_report_iter_step 5 -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    puts "ECO pass $pass, route attempt $attempt stopped: $message"
    set stuck {}
    foreach {line pin_name} [regexp -all -inline -line \
                               {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [find_iterm $pin_name]
      if {$iterm eq "NULL"} {
        puts "  stopped pin $pin_name: not found in the database"
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set net [$iterm getNet]
      set moved_cell [expr {[dict exists $placed $name]
        && [lindex [dict get $placed $name] 1] ne [$inst getLocation]}]
      puts [format "  stopped pin %s: cell %s at %s, %s, net %s, %s" $pin_name \
        [[$inst getMaster] getName] [$inst getLocation] \
        [expr {$moved_cell ? "moved by legalization" : "not moved"}] \
        [expr {$net eq "NULL" ? "none" : [$net getName]}] \
        [expr {$net ne "NULL" && [dict exists $touched [$net getName]] ? "touched" : "untouched"}]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set stuck [$net getName] $net
      }
    }
    if {![dict size $stuck]} {
      error "ECO pass $pass: detailed routing stopped: $message"
    }
    write_db [file join [file dirname [stage_db eco]] asw_eco_stop_${pass}_$attempt.odb]
    if {$attempt < 2} {
      foreach net [dict values $stuck] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] $net
      }
      puts "ECO pass $pass, route attempt $attempt: [dict size $stuck] stopped nets routed again"
    } else {
      set kept 0
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
          continue
        }
        if {[dict exists $clock_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
          incr kept
          continue
        }
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO pass $pass: every signal net routed again, $kept clock nets keep their wires"
      detailed_route {*}$route_options
      break
    }
  }
  write_text [stage_report eco touched_$pass.txt] "[join [lsort [dict keys $touched]] \n]\n"
  log_step "detailed_route $pass"
  if {![design_is_routed]} {
    error "ECO pass $pass left unrouted nets"
  }
}

# Repair, reroute and extraction, until nothing fails or nothing new
# fails, three passes at most
set misses [open_misses]
set passes 0
for {set pass 1} {$pass <= 3 && [llength $misses] > 0} {incr pass} {
  puts "ECO pass $pass: [llength $misses] misses at the start"
  repair_pass $pass $spef
  incr passes
  save_stage eco
  set spef $eco_dir/asw_eco.spef
  extract_saved eco $spef
  read_parasitics $spef
  report_corner_timing eco
  report_electrical_misses "after pass $pass"
  log_step "extraction $pass"
  set left [open_misses]
  set new 0
  foreach miss $left {
    if {[lsearch -sorted -exact $misses $miss] < 0} {
      incr new
    }
  }
  puts "ECO pass $pass: [llength $left] misses at the end, $new of them new"
  foreach miss [lrange $left 0 19] {
    puts "  $miss"
  }
  if {$new == 0} {
    break
  }
  set misses $left
}
if {$passes == 0} {
  save_stage eco
  file copy -force $eco_dir/asw_route.spef $eco_dir/asw_eco.spef
}
check_antennas -report_file [stage_report eco antennas.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_constraints
report_corner_timing eco
report_stage_timing eco
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner FF >> [stage_report eco timing.rpt]
report_cells eco
report_electrical_misses "after repair"
log_step reports
