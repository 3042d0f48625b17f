# ============================================================================
# report.tcl -- stage reports of asw: timing, cells and pictures
# ============================================================================

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Unit of a pin: the first two levels of its instance path
proc unit_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  set levels [split [lindex [split $pin_name /] 0] .]
  if {[llength $levels] < 2} {
    return top
  }
  return [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
}

# Start point, end point and units of each path, worst first
proc unit_rows {paths} {
  set rows {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    lappend rows [list [get_property $path slack] [unit_of $start] [unit_of $end] $start $end]
  }
  return [lsort -real -index 0 $rows]
}

# Failing endpoints by start and end unit, and the worst paths in a list
proc report_unit_paths {stage count file} {
  set failing [unit_rows [find_timing_paths -path_delay max -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max 0]]
  set worst [unit_rows [find_timing_paths -path_delay max -group_path_count $count \
                          -endpoint_path_count 1]]

  set pairs {}
  foreach row $failing {
    lassign $row slack start_unit end_unit
    set key [list $start_unit $end_unit]
    if {[dict exists $pairs $key]} {
      lassign [dict get $pairs $key] wns endpoints
      dict set pairs $key [list $wns [incr endpoints]]
    } else {
      dict set pairs $key [list $slack 1]
    }
  }

  set channel [open [stage_report $stage $file] w]
  puts $channel "Failing setup endpoints by start and end unit, SS, func mode"
  puts $channel ""
  puts $channel [format "%10s  %9s  %-26s  %-26s" "WNS (ps)" Endpoints "Start unit" "End unit"]
  dict for {key value} $pairs {
    puts $channel [format "%10.1f  %9d  %-26s  %-26s" {*}$value {*}$key]
  }
  puts $channel [format "%10s  %9d  %s" "" [llength $failing] "in all"]
  puts $channel ""
  puts $channel "Worst $count endpoints"
  puts $channel ""
  puts $channel [format "%10s  %-26s  %-26s  %s" "Slack (ps)" "Start unit" "End unit" "Start point -> end point"]
  foreach row [lrange $worst 0 [expr {$count - 1}]] {
    lassign $row slack start_unit end_unit start end
    puts $channel [format "%10.1f  %-26s  %-26s  %s -> %s" $slack $start_unit $end_unit $start $end]
  }
  close $channel
}

proc report_stage_timing {stage} {
  global wns_target_ps
  set file [stage_report $stage timing.rpt]
  report_tns -digits 1 > $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_unit_paths $stage 200 paths_by_unit.rpt

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "Timing %s: WNS %.1f ps against %.1f ps, TNS %.1f ps" $stage $wns $wns_target_ps $tns]
  return $wns
}

# Setup and hold WNS and TNS at each loaded corner, in ps
proc report_corner_timing {stage} {
  set channel [open [stage_report $stage corners.rpt] w]
  set header [format "%-7s %-6s %10s %12s" Corner Check "WNS (ps)" "TNS (ps)"]
  puts $channel $header
  puts $header
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set wns [expr {1e12 * [sta::worst_slack_scene $scene $min_max]}]
      set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
      set line [format "%-7s %-6s %10.1f %12.1f" $corner $check $wns $tns]
      puts $channel $line
      puts $line
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc report_cells {stage} {
  global slvt_share_limit
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set counts {cells 0 slvt 0 flops 0 gates 0 buffers 0 taps 0}
  set cell_area 0.0
  set macro_area 0.0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[string match SDFH* $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set slvt_share [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]

  set channel [open [stage_report $stage cells.rpt] w]
  foreach {label value} [list \
      "Cells, taps aside"   [dict get $counts cells] \
      "Scan flops"          [dict get $counts flops] \
      "Clock gates"         [dict get $counts gates] \
      "Buffers"             [dict get $counts buffers] \
      "Taps and end caps"   [dict get $counts taps] \
      "SLVT share"          [format "%.1f%%" [expr {100 * $slvt_share}]] \
      "Cell area (um2)"     [format "%.1f" $cell_area] \
      "Macro area (um2)"    [format "%.1f" $macro_area] \
      "Core area (um2)"     [format "%.1f" $core_area] \
      "Utilization"         [format "%.1f%%" [expr {100 * $utilization}]]] {
    puts $channel [format "%-20s %s" $label $value]
    puts [format "%-20s %s" $label $value]
  }
  close $channel

  if {$slvt_share > $slvt_share_limit} {
    error [format "SLVT share %.1f%% is over the limit" [expr {100 * $slvt_share}]]
  }
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

proc save_layout_image {stage} {
  global design
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} \
    [stage_report $stage ${design}_$stage.png]
}
