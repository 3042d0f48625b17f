# ============================================================================
# slew_split.tcl -- load split of buffered nets whose routed wires break the
# slew limit
# ============================================================================
#
# The ECO stage repairs slew with placement estimates for the nets it
# changes, and leaves a net whose routed wires alone make the slew at its far
# loads: in run R8 one scan-enable net of 58 loads, driven by a BUFx24 in the
# pin channel of the window banks, reached 337.2 ps at FF against 320 ps on
# its extracted wires after both passes, and its repair_design saw nothing.
# Here each such net, on the extracted parasitics of the ECO stage and with
# scan_en left free as the shift mode drives it, keeps the half of its loads
# nearest its driver; the farther half moves to a new buffer of the driver's
# own cell, placed at their centre and fed from the driver's input. Only the
# new buffers are legalized, every other cell being held, and the changed
# nets lose their wires and get new global routes; the detailed route of the
# route repair stage then routes them.

# Pins over the slew limit at any loaded corner, by net
proc slew_miss_nets {} {
  global timing_corners
  set block [ord::get_db_block]
  set nets {}
  unset_case_analysis [get_ports scan_en]
  foreach corner $timing_corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner -max_count 1000000 -no_line_splits
    foreach line [split [sta::redirect_string_end] \n] {
      if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "slew split: violating pin $pin_name not found"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        error "slew split: violating pin $pin_name has no net"
      }
      dict set nets [get_full_name $net] $corner,$pin_name 1
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $nets
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits each net with slew misses; returns the nets whose connections
# changed, or stops where a net's driver is not a buffer
proc split_slew_nets {fill_cells} {
  set block [ord::get_db_block]
  set misses [slew_miss_nets]
  puts "Slew split: [dict size $misses] nets with pins over the slew limit"
  if {![dict size $misses]} {
    return {}
  }
  global_route -start_incremental
  remove_fillers
  set changed {}
  set added {}
  set index 0
  dict for {net_name pins} $misses {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
      error "slew split: net $net_name not found in the database"
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
      error "slew split: net [$net getName] is not driven by a cell alone"
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {![string match BUF* [$master getName]]} {
      error "slew split: net [$net getName] is driven by [$master getName], not a buffer"
    }
    set input NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set input_net [$input getNet]
    lassign [inst_centre $driver_inst] dx dy
    set ranked {}
    foreach iterm $loads {
      lassign [inst_centre [$iterm getInst]] x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sx 0
    set sy 0
    foreach pair $far {
      lassign [inst_centre [[lindex $pair 1] getInst]] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    while {[$block findInst slew_split_$index] ne "NULL" || [$block findNet slew_split_${index}_net] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master slew_split_$index]
    set new_net [odb::dbNet_create $block slew_split_${index}_net]
    $new_net setSigType SIGNAL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $new_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $input_net
      }
    }
    foreach pair $far {
      set iterm [lindex $pair 1]
      $iterm disconnect
      $iterm connect $new_net
    }
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "Slew split: net %s (%s, %d loads, %d pins over): %d loads moved to slew_split_%d at (%.2f, %.2f) um, fed from %s" \
      [$net getName] [$master getName] [llength $loads] [dict size $pins] [llength $far] $index \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [$input_net getName]]
    lappend added $inst
    foreach changed_net [list $net $new_net $input_net] {
      dict set changed [$changed_net getName] $changed_net
    }
    incr index
  }

  # Only the new buffers look for sites
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "Slew split: %s legalized at (%.3f, %.3f) um" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  filler_placement $fill_cells
  check_placement -verbose
  connect_supplies

  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return [dict keys $changed]
}
