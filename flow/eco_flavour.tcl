# ============================================================================
# eco_flavour.tcl -- setup repair of a routed design by data-path cell flavour
# ============================================================================
#
# A faster flavour (R -> L -> SL) of a standard cell keeps its footprint and
# pins, so the swap moves no wire and needs no reroute; the extracted net
# parasitics stay valid and only the cell delays change. Each round takes
# the worst path to every failing setup endpoint and moves the cell with the
# largest delay on it that is not yet SL one flavour faster. A round whose
# swaps make a hold endpoint fail (SS or FF, scan enable free, as in the
# stage's own miss list) takes back the swaps that lie on those hold paths
# and keeps those cells out of later rounds. Sourced by flow/eco.tcl, which
# provides vt_swap (flow/skew.tcl).

# Cells on the worst path of a failing endpoint, by their own delay
proc path_cells_by_delay {path_end} {
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lassign $previous previous_pin previous_arrival
      set inst [get_property $pin full_name]
      set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
      set previous_inst [get_property $previous_pin full_name]
      set previous_inst [string range $previous_inst 0 [expr {[string last / $previous_inst] - 1}]]
      if {$inst eq $previous_inst} {
        lappend cells [list $inst [expr {$arrival - $previous_arrival}]]
      }
    }
    set previous [list $pin $arrival]
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# Instances on the failing hold paths (slack below zero, every scene)
proc hold_path_cells {} {
  set cells {}
  unset_case_analysis [get_ports scan_en]
  foreach path_end [find_timing_paths -path_delay min -slack_max -0.01 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      set slash [string last / $name]
      if {$slash > 0} {
        dict set cells [string range $name 0 [expr {$slash - 1}]] 1
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $cells
}

proc hold_miss_count {} {
  unset_case_analysis [get_ports scan_en]
  set count [llength [find_timing_paths -path_delay min -slack_max -0.01 \
                        -group_path_count 100000 -endpoint_path_count 1]]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# Returns the number of cells that end with a faster flavour
proc setup_by_flavour {max_rounds} {
  set block [ord::get_db_block]
  set frozen {}
  set kept {}
  set hold_before [hold_miss_count]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max -0.01 \
                -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "Flavour round $round: no failing setup endpoint"
      break
    }
    set swaps {}
    foreach path_end $ends {
      foreach cell [path_cells_by_delay $path_end] {
        set name [lindex $cell 0]
        if {[dict exists $frozen $name] || [dict exists $swaps $name]} {
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [vt_of [[$inst getMaster] getName]] eq "SL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[vt_swap $inst 1]} {
          dict set swaps $name $master
          break
        }
      }
    }
    if {![dict size $swaps]} {
      puts "Flavour round $round: [llength $ends] failing setup endpoints, no cell left to swap"
      break
    }
    # Swaps that put a new hold miss on their own path are taken back
    set back 0
    if {[hold_miss_count] > $hold_before} {
      set on_hold [hold_path_cells]
      dict for {name master} $swaps {
        if {[dict exists $on_hold $name]} {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
          dict unset swaps $name
          dict set frozen $name 1
          incr back
        }
      }
    }
    dict for {name master} $swaps {
      if {![dict exists $kept $name]} {
        dict set kept $name $master
      }
    }
    puts [format "Flavour round %d: %d failing setup endpoints, %d cells one flavour faster, %d taken back for hold, setup WNS %.1f ps" \
      $round [llength $ends] [dict size $swaps] $back [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]]
  }
  set swapped {}
  dict for {name master} $kept {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
      lappend swapped "$name $master -> $now"
    }
  }
  return $swapped
}
