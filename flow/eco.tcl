# ============================================================================
# eco.tcl -- post-route skew, slew and timing repair of asw
# ============================================================================

set timing_corners {SS FF}
source flow/setup.tcl
source flow/report.tcl
source flow/skew.tcl
source flow/eco_wires.tcl
source flow/eco_flavour.tcl

# A run that stopped after the save and extraction of pass N can go on from
# that save (asw_eco.odb and asw_eco.spef in the stage folder) with
# `make resume-eco PASS=N`, N read from the stopped run's log; the clock
# flavours and the passes up to N are then in the save and are not run again
set resume_pass [expr {[info exists ::env(ECO_RESUME_PASS)] ? $::env(ECO_RESUME_PASS) : 0}]
if {![string is integer -strict $resume_pass] || $resume_pass < 0 || $resume_pass > 2} {
  error "ECO_RESUME_PASS must be 1 or 2, not $resume_pass"
}
if {$resume_pass} {
  set saved_db [stage_db eco]
  set saved_spef [file join [file dirname $saved_db] asw_eco.spef]
  foreach path [list $saved_db $saved_spef] {
    if {![file exists $path]} {
      error "ECO_RESUME_PASS=$resume_pass: $path is missing"
    }
  }
  if {[file mtime $saved_spef] < [file mtime $saved_db]} {
    error "ECO_RESUME_PASS=$resume_pass: $saved_spef is older than $saved_db, so the pass's extraction did not end"
  }
  puts "ECO: continued after pass $resume_pass from $saved_db and $saved_spef"
  open_stage eco
} else {
  open_stage route
}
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

if {$resume_pass} {
  set spef $eco_dir/asw_eco.spef
} else {
  set spef $eco_dir/asw_route.spef
  extract_saved route $spef
  log_step extraction
}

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
if {!$resume_pass} {
  balance_clock_skew clk {SS FF} 72 6
  log_step clock_flavours
  report_corner_timing eco
}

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

# Count of the violations in a router report, the nets that they name and
# their boxes (dbu)
proc report_violations {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set in [open $report]
  set text [read $in]
  close $in
  set names {}
  foreach {line srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[string match net:* $src]} {
        dict set names [string range $src 4 end] 1
      }
    }
  }
  set boxes {}
  set number {(-?[0-9.]+)}
  foreach {line x0 y0 x1 y1} [regexp -all -inline -line \
      "bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
    lappend boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                     [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  set count [regexp -all {violation type:} $text]
  if {[llength $boxes] != $count} {
    error "router report $report: $count violations but [llength $boxes] boxes read"
  }
  return [list $count [dict keys $names] $boxes]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Signal nets with wire shapes within a distance (um) of any of the boxes
# (dbu), nets in skip left out; with layers, only shapes on those layers
# and vias from them count
proc nets_near_boxes {boxes distance skip {layers {}}} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $distance]
  set bin [ord::microns_to_dbu 2.0]
  set grid {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend grid $i,$j $area
      }
    }
  }
  set near {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    odb::dbWirePathItr_begin $itr [$net getWire]
    set hit 0
    while {!$hit && [odb::dbWirePathItr_getNextPath $itr $path]} {
      while {!$hit && [odb::dbWirePathItr_getNextShape $itr $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[llength $layers]} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$shape getTechLayer] getName]
          }
          if {$layer ni $layers} {
            continue
          }
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set i [expr {$sx0 / $bin}]} {!$hit && $i <= $sx1 / $bin} {incr i} {
          for {set j [expr {$sy0 / $bin}]} {!$hit && $j <= $sy1 / $bin} {incr j} {
            if {![dict exists $grid $i,$j]} {
              continue
            }
            foreach area [dict get $grid $i,$j] {
              lassign $area x0 y0 x1 y1
              if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend near [$net getName]
    }
  }
  odb::delete_dbWirePathShape $piece
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $itr
  return $near
}

# Boxes (dbu) of the clock nets' shapes on M1 and M2 and of their vias from
# M1 and M2, binned by 1 um
proc clock_shape_grid {clock_nets} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 1.0]
  set grid {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  foreach name [dict keys $clock_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWirePathItr_begin $itr [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
          for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
            dict lappend grid $i,$j $box
          }
        }
      }
    }
  }
  odb::delete_dbWirePathShape $piece
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $itr
  return $grid
}

# Boxes (dbu) of a cell's signal pins other than clock pins, widened by
# 30 nm each side in x, where an access via lands
proc pin_areas {inst} {
  set margin [ord::microns_to_dbu 0.03]
  set areas {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || [$iterm isClocked]} {
      continue
    }
    set box [$iterm getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [$box yMin] \
                     [expr {[$box xMax] + $margin}] [$box yMax]]
  }
  return $areas
}

proc boxes_hit_grid {areas grid} {
  set bin [ord::microns_to_dbu 1.0]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![dict exists $grid $i,$j]} {
          continue
        }
        foreach box [dict get $grid $i,$j] {
          lassign $box bx0 by0 bx1 by1
          if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# New and reshaped cells whose signal pins lie under a clock net's M1 or M2
# wires or vias move to the nearest free sites, within 10 um and two rows,
# where none do. In run E7 the access vias of twelve new hold buffers could
# land only on held clock wires, and the router of the stage's own session
# moved those clock wires instead (run E1). The pass's own cells only: an
# unchanged cell stays.
proc clear_eco_cells {pass names clock_nets} {
  set block [ord::get_db_block]
  set grid [clock_shape_grid $clock_nets]
  set blocked {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [boxes_hit_grid [pin_areas $inst] $grid]} {
      lappend blocked $inst
    }
  }
  if {![llength $blocked]} {
    puts "ECO pass $pass: no new or reshaped cell has a pin under a clock wire"
    return 0
  }
  # Rows by their y, and the cells in each row as x spans
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
                        [$row getSpacing] [$row getOrient]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend spans $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set reach [ord::microns_to_dbu 10.0]
  set moved 0
  foreach inst $blocked {
    set name [$inst getName]
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set best {}
    foreach dy {0 1 -1 2 -2} {
      set y [expr {[$box yMin] + $dy * $row_height}]
      if {![dict exists $rows $y]} {
        continue
      }
      lassign [dict get $rows $y] row_x0 row_x1 step orient
      for {set k 0} {$k <= $reach / $step} {incr k} {
        foreach sign {1 -1} {
          set x [expr {$x0 + $sign * $k * $step}]
          set x [expr {$row_x0 + (($x - $row_x0) / $step) * $step}]
          set cost [expr {abs($x - $x0) + abs($dy) * $row_height}]
          if {$best ne "" && $cost >= [lindex $best 0]} {
            continue
          }
          if {$x < $row_x0 || $x + $width > $row_x1} {
            continue
          }
          set free 1
          foreach span [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] {
            lassign $span sx0 sx1 other
            if {$other ne $name && $sx1 > $x && $sx0 < $x + $width} {
              set free 0
              break
            }
          }
          if {!$free} {
            continue
          }
          $inst setOrient $orient
          $inst setLocation $x $y
          set clear [expr {![boxes_hit_grid [pin_areas $inst] $grid]}]
          $inst setOrient $orient0
          $inst setLocation $x0 $y0
          if {$clear} {
            set best [list $cost $x $y $orient]
          }
        }
      }
    }
    if {$best eq ""} {
      puts "  cell $name: no free site within reach keeps its pins off the clock wires"
      continue
    }
    lassign $best cost x y orient
    # The spans of the rows that it leaves and enters
    for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
      set kept {}
      foreach span [dict get $spans $row_y] {
        if {[lindex $span 2] ne $name} {
          lappend kept $span
        }
      }
      dict set spans $row_y $kept
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
      dict lappend spans $row_y [list [$box xMin] [$box xMax] $name]
    }
    incr moved
    puts [format "  cell %s moved off clock wires by %.3f um, %.3f um" $name \
      [ord::dbu_to_microns [expr {$x - $x0}]] [ord::dbu_to_microns [expr {$y - $y0}]]]
  }
  puts "ECO pass $pass: [llength $blocked] new or reshaped cells with pins under clock wires, $moved moved"
  return $moved
}

# The touched nets routed in scratch sessions with every other net held, at
# most five attempts; returns the held nets that had to be freed, or
# "failed"
proc held_route {pass touched clock_nets eco_cells} {
  global threads eco_dir
  set dir $eco_dir/route_$pass
  file delete -force $dir
  file mkdir $dir
  write_def $dir/in.def
  # The held signal nets whose M1 or M2 wires or vias lie on the pins of the
  # pass's own cells are freed from the start: new cells sit in free sites
  # under wires that the router would otherwise have to move (40 of run
  # E7's 64 violations after five iterations were of this kind)
  set block [ord::get_db_block]
  set areas {}
  foreach name $eco_cells {
    lappend areas {*}[pin_areas [$block findInst $name]]
  }
  set freed {}
  foreach name [nets_near_boxes $areas 0.0 [dict merge $touched $clock_nets] {M1 M2}] {
    dict set freed $name 1
  }
  puts "ECO pass $pass: [dict size $freed] held nets with wires on the pins of [llength $eco_cells] new, reshaped or moved cells freed"
  set attempts 5
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set work $dir/attempt_$attempt
    file mkdir $work
    file link -symbolic $work/in.def ../in.def
    set names [lsort [concat [dict keys $touched] [dict keys $freed]]]
    write_text $work/route_nets.txt "[join $names \n]\n"
    set settings [list ECO_ROUTE_DIR=$work NUM_CORES=$threads]
    lappend settings ECO_ROUTE_END_ITER=[expr {$attempt == 1 ? 5 : 20}]
    set start [clock seconds]
    if {[catch {exec env {*}$settings openroad -no_init -exit flow/eco_route.tcl \
                  > $work/route.log 2>@1} message]} {
      puts "ECO pass $pass, held route attempt $attempt: the scratch session failed: $message"
      return failed
    }
    set in [open $work/status.txt]
    set status [string trim [read $in]]
    close $in
    set in [open $work/held.txt]
    set held [string trim [read $in]]
    close $in
    puts [format "ECO pass %d, held route attempt %d: %d nets routed, %s, %d s, %s" \
      $pass $attempt [llength $names] $held [expr {[clock seconds] - $start}] $status]
    set more {}
    if {$status eq "routed"} {
      lassign [report_violations $work/route_drc.rpt] count nets boxes
      puts "ECO pass $pass, held route attempt $attempt: $count violations"
      if {$count == 0} {
        set scratch [odb::dbDatabase_create]
        odb::read_db $scratch $work/out.odb
        copy_wires [[$scratch getChip] getBlock] $names
        set entries [check_copied_wires [[$scratch getChip] getBlock] $names]
        odb::dbDatabase_destroy $scratch
        puts "ECO pass $pass, held route attempt $attempt: wires of [llength $names] nets copied, $entries entries equal to the scratch session's"
        return [dict keys $freed]
      }
      foreach name $nets {
        set net [find_net $name]
        if {$net eq "NULL"} {
          puts "  violation net $name: not found in the database"
          continue
        }
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $touched $name] || [dict exists $freed $name]} {
          continue
        }
        if {[dict exists $clock_nets $name]} {
          puts "  violation against held clock net $name, which stays held"
          continue
        }
        dict set more $name 1
      }
      # The held neighbours of each violation are freed with the nets that
      # it names, so that the router has room to move them apart
      set skip [dict merge $touched $freed $clock_nets $more]
      set near [nets_near_boxes $boxes 0.3 $skip]
      puts "ECO pass $pass, held route attempt $attempt: [dict size $more] held nets in the violations, [llength $near] more within 0.3 um of them"
      foreach name $near {
        dict set more $name 1
      }
    } else {
      set in [open $work/route.log]
      set log [read $in]
      close $in
      foreach {line pin_name} [regexp -all -inline -line \
                                 {DRT-1231\] Pin (\S+) does not have access point} $log] {
        set iterm [find_iterm $pin_name]
        if {$iterm eq "NULL"} {
          puts "  stopped pin $pin_name: not found in the database"
          continue
        }
        set skip [dict merge $touched $freed $clock_nets]
        set cell [[$iterm getInst] getBBox]
        set near [nets_near_boxes [list [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]] \
                    1.0 $skip]
        puts "  stopped pin $pin_name: cell [[[$iterm getInst] getMaster] getName], [llength $near] held signal nets within 1 um: [lrange $near 0 9]"
        foreach name $near {
          dict set more $name 1
        }
      }
    }
    if {![dict size $more]} {
      puts "ECO pass $pass, held route attempt $attempt: no held signal net to free"
      if {$attempt == $attempts || $status ne "routed"} {
        return failed
      }
      continue
    }
    puts "ECO pass $pass, held route attempt $attempt: [dict size $more] held nets freed: [lrange [dict keys $more] 0 19]"
    set freed [dict merge $freed $more]
  }
  return failed
}

# The touched nets routed in this session (run E1). A route that stops on a
# pin without an access point (DRT-1231, met on scan-enable pins of
# untouched cells in runs K4 and E2) writes the stopped pins to the log and
# the database as it was to eco/, frees the stopped pins' nets and runs
# again once. Should it stop a second time, every signal net loses its
# wires and the whole design is routed again along the kept global routes,
# the untouched clock nets still keeping theirs.
proc own_session_route {pass touched_name clock_nets placed} {
  global block
  upvar $touched_name touched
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
    # Upright reach to the ends of the pin channels, as at global route
    detailed_placement -max_displacement {27 40}
  }
  dict for {name was} $status {
    [$block findInst $name] setPlacementStatus $was
  }
  log_step "legalization $pass"

  # The pass's own cells: new, reshaped or moved
  set eco_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [dict exists $clock_cells $name]} {
      continue
    }
    if {![dict exists $placed $name]} {
      lappend eco_cells $name
      continue
    }
    lassign [dict get $placed $name] master location orient
    if {[footprint [[$inst getMaster] getName]] ne [footprint $master]
        || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend eco_cells $name
    }
  }
  # The legalizer keeps its own map of the rows, which the filler placement
  # below reads: a run with every cell held reads the moves into it
  if {[clear_eco_cells $pass $eco_cells $clock_nets]} {
    set status {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
      }
    }
    detailed_placement
    dict for {name was} $status {
      [$block findInst $name] setPlacementStatus $was
    }
  }
  log_step "clock wire clearance $pass"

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

  # Only the touched nets lose their wires and are routed again, in a
  # scratch session (flow/eco_route.tcl) where every other routed net is
  # held as a special net, so that the router can change no wire outside
  # its list; their wires are then copied into this database. The router
  # of the stage's own session rips up untouched neighbours, clock trunks
  # among them (eight clock nets in run E1). An attempt that ends with
  # violations against held nets frees those nets (clock nets never) for the
  # next one; an attempt that stops on a pin without an access point
  # (DRT-1231) frees the signal nets whose wires lie near that pin. The first
  # attempt ends after five iterations, since a violation against a held net
  # does not clear with more, and the router's first stubborn-tiles
  # iteration (the eighth) took 12.6 minutes and 35 GB (run E7). Later ones
  # end after twenty: with five, the second attempt of run E7 was still
  # converging (211, 85, 26 violations) when it ended. Should no attempt route clean, the touched nets are
  # routed in this session as in run E1, and the wire check fails on any
  # clock net that this moves.
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO pass $pass: [dict size $touched] touched nets routed again"
  # A net that the repair took apart and made again with the same pins has
  # no wires but is not touched by the test above; the route in this session
  # routed such nets unseen, the held route needs them named (run E7)
  set bare 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
      incr bare
    }
  }
  puts "ECO pass $pass: $bare more nets without wires routed"
  set freed [held_route $pass $touched $clock_nets $eco_cells]
  if {$freed eq "failed"} {
    set freed {}
    own_session_route $pass touched $clock_nets $placed
  }
  write_text [stage_report eco touched_$pass.txt] "[join [lsort [dict keys $touched]] \n]\n"
  write_text [stage_report eco freed_$pass.txt] "[join [lsort $freed] \n]\n"
  log_step "detailed_route $pass"
  if {![design_is_routed -verbose]} {
    error "ECO pass $pass left unrouted nets"
  }
}

# Repair, reroute and extraction, until nothing fails or nothing new
# fails, three passes at most
set misses [open_misses]
set passes $resume_pass
for {set pass [expr {$resume_pass + 1}]} {$pass <= 3 && [llength $misses] > 0} {incr pass} {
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
  # Setup misses alone are taken by data-path cell flavour, which moves no
  # wire: in run R6 the second pass's reroute of 279 nets met violations
  # against held clock nets and had not ended after three attempts (over an
  # hour), for six endpoints at -7.4 ps
  if {[llength $left] && [llength [lsearch -all -inline -not -glob $left "setup *"]] == 0} {
    set swapped [setup_by_flavour 30]
    puts "ECO pass $pass: [llength $swapped] data-path cells one flavour faster"
    write_text [stage_report eco flavour_$pass.txt] \
      "Cells that ECO pass $pass moved one or more flavours faster for setup\n\n[join $swapped \n]\n"
    save_stage eco
    report_corner_timing eco
    report_electrical_misses "after flavour repair $pass"
    log_step "flavour repair $pass"
    set left [open_misses]
  }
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
