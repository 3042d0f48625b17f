# ============================================================================
# views.tcl -- hand-off views of asw, one corner and mode
# ============================================================================

set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set timing_corners [list $corner]
source flow/setup.tcl
read_db [stage_db final]
set spef [stage_report final ${design}_final.spef]
read_spef -corner $corner $spef
set ::clock_tree_built 1

set views_dir $build_dir/views
set work_dir  $build_dir/views_work
file mkdir $views_dir $work_dir

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Constraints and timing model
# ----------------------------------------------------------------------------

# The top level drives the ports with its own cells, so the timing model
# leaves the SDC's input driver out; with it, every arc carried the driver's
# delay. The driver is put back afterwards for the clock arrival, which the
# block's own SDC measures with it.
if {$mode eq "func"} {
  set sdc [read_text constraints/asw_func.sdc]
  set drivers [regexp -all -line -inline {^set_driving_cell .*$} $sdc]
  regsub -all -line {^set_driving_cell .*$} $sdc {} sdc
  write_text $work_dir/asw_func_model.sdc $sdc
  read_sdc $work_dir/asw_func_model.sdc

  set library_file $views_dir/asw_$corner.lib
  write_timing_model -library_name asw_$corner $library_file

  # The model gives the supply ports as input pins, which the top level
  # would take for signals, so they are rewritten as pg_pin groups at the
  # corner's voltage
  set library [read_text $library_file]
  if {![regexp {\n\s*nom_voltage\s*:\s*([\d.]+)\s*;} $library -> voltage]} {
    error "$library_file has no nom_voltage"
  }
  set voltage_maps ""
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND} || ![llength [$net getBTerms]]} {
      continue
    }
    set name [$net getName]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    if {![regsub "\n(\\s*)pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $library \
            "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}" library]} {
      error "$library_file has no pin $name"
    }
  }
  if {![regsub {\n(\s*voltage_unit\s*:[^\n]*\n)} $library "\n\\1$voltage_maps" library]} {
    error "$library_file has no voltage_unit"
  }
  write_text $library_file $library

  write_text $work_dir/asw_func_drivers.sdc "[join $drivers \n]\n"
  read_sdc $work_dir/asw_func_drivers.sdc
} else {
  read_constraints $mode
}

# The SDC asks the timer for the mean clock arrival while it is read, so the
# parasitics are read again once it is in, as for the skew measurement
read_spef -corner $corner $spef

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Early and late latency of the active edge at every clock pin, by clock.
# Both clocks keep the default waveform, so a falling edge leaves the port
# half a period after the rising one. A pin that the active edge does not
# reach in this mode is left out of the mean and counted.
set register_latency {}
set sink_latency {}
set sram_latency {}
set unreached 0
foreach {type edge} {-edge_triggered rise -edge_triggered fall -level_sensitive rise -level_sensitive fall} {
  foreach pin [all_registers $type -${edge}_clock [all_clocks] -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property $clocks period] / 2}]
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {abs($early) > 1e20 || abs($late) > 1e20} {
      incr unreached
      continue
    }
    set latency [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      dict lappend register_latency [get_name $clocks] $latency
    }
  }
}

# Every clock pin of the SRAMs, whose write clocks are no register clock
# pins to the timer. The registers and the SRAMs together are the sinks of
# the core skew, each taken at the rising edge of its clock, so that a
# lockup latch's falling edge is not compared with rising ones.
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      dict lappend sink_latency [get_name $clock] \
        [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
foreach master $macro_masters {
  foreach inst [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1} {
        set latency [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        dict lappend sram_latency [get_name $clocks] $latency
      }
    }
  }
}

# Least, mean and greatest of one column of latencies
proc spread {latencies column} {
  set values [lmap latency $latencies {lindex $latency $column}]
  return [list [tcl::mathfunc::min {*}$values] \
               [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
               [tcl::mathfunc::max {*}$values]]
}

# The SRAMs are no registers, so the mean leaves them out
set arrival {}
set arrival_table [format "#   %-10s %10s %9s %9s %9s" Clock Registers Early Late Midway]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {![dict exists $register_latency $clock]} {
    error "clock $clock reaches no register"
  }
  set latencies [dict get $register_latency $clock]
  set early [lindex [spread $latencies 0] 1]
  set late  [lindex [spread $latencies 1] 1]
  dict set arrival $clock [list early $early late $late]
  append arrival_table \n [format "#   %-10s %10d %9.1f %9.1f %9.1f" $clock [llength $latencies] \
                             $early $late [expr {($early + $late) / 2}]]
}
puts "Mean clock arrival at the registers, $corner, $mode mode (ps)"
puts $arrival_table
puts "Clock pins that the active edge does not reach: $unreached"

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set header [format "%-10s %-12s %6s %-6s %8s %8s %8s %8s" Clock Sinks Count Timing Least Mean Greatest Spread]
  set rows [list $header [string repeat - [string length $header]]]
  foreach clock [dict keys $arrival] {
    set srams [expr {[dict exists $sram_latency $clock] ? [dict get $sram_latency $clock] : {}}]
    set rises [expr {[dict exists $sink_latency $clock] ? [dict get $sink_latency $clock] : {}}]
    foreach {sinks latencies} [list registers [dict get $register_latency $clock] SRAMs $srams \
                                 "skew sinks" [concat $rises $srams]] {
      if {![llength $latencies]} {
        continue
      }
      foreach {timing column} {early 0 late 1} {
        lassign [spread $latencies $column] least mean greatest
        lappend rows [format "%-10s %-12s %6d %-6s %8.1f %8.1f %8.1f %8.1f" $clock $sinks [llength $latencies] \
                        $timing $least $mean $greatest [expr {$greatest - $least}]]
      }
    }
  }
  set clock_report $views_dir/asw_clocks_$corner.rpt
  write_text $clock_report "Clock latency of the active edge at each sink, $corner, $mode mode (ps)\n\n[join $rows \n]\n\n"
  report_clock_latency -digits 1 >> $clock_report
  report_clock_skew -setup -digits 1 >> $clock_report
  report_clock_skew -hold -digits 1 >> $clock_report
}

# ----------------------------------------------------------------------------
# Standalone SDC
# ----------------------------------------------------------------------------

# The block's SDC counts its port budgets from a register near the mean
# clock arrival, which it finds with the sign-off's own Tcl. The written
# copy keeps every constraint ahead of the port budgets as it stands and
# gives the budgets against the clock at the port, with the mean arrival
# added as a number.
set source_sdc [read_text constraints/asw_$mode.sdc]
if {![regexp -indices {\n# -+\n# Port budgets\n} $source_sdc heading]} {
  error "constraints/asw_$mode.sdc has no Port budgets section"
}
set head [string range $source_sdc 0 [lindex $heading 0]]
set tail [string range $source_sdc [lindex $heading 0] end]
foreach command [regexp -all -inline {\m(?:set|create|remove)_\w+|\mgroup_path\M} $tail] {
  if {$command ni {set_input_delay set_output_delay}} {
    error "the Port budgets section of constraints/asw_$mode.sdc holds $command, which the standalone copy would lose"
  }
}
regsub -line "^# asw_$mode\\.sdc -- (.*)\$" $head "# asw_${mode}_$corner.sdc -- \\1 at $corner" head

# Port delays as OpenSTA holds them, without their reference register
set dump $work_dir/asw_${mode}_$corner.dump.sdc
write_sdc -no_timestamp -digits 4 $dump
set groups {}
foreach line [split [read_text $dump] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{[^\}]*\}\])? \[get_ports \{(\S+)\}\]$} \
          $line -> direction budget clock side port]} {
    error "unexpected port delay in $dump: $line"
  }
  if {[string first . $budget] >= 0} {
    set budget [string trimright [string trimright $budget 0] .]
  }
  dict lappend groups [list $clock $direction $side $budget] $port
}

set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

# Ports of one group, whole buses as bus[*], one line of names at a time
proc port_list {ports} {
  global bus_width
  set bits {}
  set names {}
  foreach port $ports {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      dict incr bits $bus
    } else {
      lappend names $port
    }
  }
  dict for {bus count} $bits {
    if {$count == [dict get $bus_width $bus]} {
      lappend names "$bus\[*\]"
    } else {
      foreach port $ports {
        if {[string match "$bus\\\[*" $port]} {
          lappend names $port
        }
      }
    }
  }
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 72} {
      lappend lines $line
      set line ""
    }
    set line [string trim "$line $name"]
  }
  lappend lines $line
  return "\n    [join $lines "\n    "]"
}

set budgets ""
foreach clock [dict keys $arrival] {
  foreach direction {input output} {
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    foreach key [lsort -index 3 -real -decreasing [dict keys $groups [list $clock $direction *]]] {
      lassign $key clock direction side budget
      set offset [expr {$side eq "max" ? "late" : "early"}]
      append budgets [format "set_%s_delay -clock %s -%s \[expr {%s %s \$%s_%s}\] \[get_ports {%s}\]\n\n" \
                        $direction $clock $side $budget $sign $clock $offset [port_list [dict get $groups $key]]]
    }
  }
}

set means ""
dict for {clock mean} $arrival {
  append means [format "set %-16s %8.3f\n" ${clock}_early [dict get $mean early]]
  append means [format "set %-16s %8.3f\n" ${clock}_late [dict get $mean late]]
}

set unreached_note ""
if {$unreached} {
  set unreached_note "\n#\n# The active edge reaches $unreached register clock pins in no path of this\n# mode, so they are not counted either."
}

set rule "# [string repeat - 76]"
set standalone $views_dir/asw_${mode}_$corner.sdc
write_text $standalone "$head$rule
# Clock trees
$rule

# The trees are built, so the clocks are propagated
set_propagated_clock \[all_clocks\]

$rule
# Port budgets
$rule

# Mean arrival of each clock at its registers, early and late, in the final
# database with its SPEF at $corner ($mode mode, ps). The SRAM clock pins are
# not counted.$unreached_note
#
$arrival_table
#
# Each delay is the block's budget counted from that arrival, which input
# delays add and output delays subtract. A -max delay takes the late
# arrival and a -min delay the early one, as OpenSTA times a budget given
# against a register that arrives at the mean.

$means
[string trimright $budgets]\n"
puts "Standalone SDC: $standalone"

# ----------------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/asw.lef
  }

  # The kit has one extraction model, so the final SPEF serves every corner
  file copy -force $spef $views_dir/asw_$corner.spef
}
