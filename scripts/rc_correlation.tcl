# ============================================================================
# rc_correlation.tcl -- routed estimates against extraction, net by net
# ============================================================================

# Usage: BUILD_DIR=build/asw openroad -no_init -exit scripts/rc_correlation.tcl

source flow/setup.tcl
read_db [stage_db final]
set_parasitic_model
set ::clock_tree_built 1
read_constraints func

set rc_dir $build_dir/rc
file mkdir $rc_dir
set spef [file rootname [stage_db final]].spef
if {![file exists $spef]} {
  error "$spef is missing, so there is no extraction to compare with"
}

# The final database keeps the guides of global routing, and these give
# the same routed estimate (WNS and TNS) as the global routing stage
if {![grt::have_routes]} {
  error "[stage_db final] holds no global routes"
}

# ----------------------------------------------------------------------------
# Nets, pins and pin capacitance
# ----------------------------------------------------------------------------

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

set scene [sta::find_scene [lindex [sta::scenes] 0]]
set pin_caps {}
proc pin_cap {master mterm} {
  global pin_caps scene
  set key $master/$mterm
  if {![dict exists $pin_caps $key]} {
    set ports [get_lib_pins -quiet */$key]
    set cap 0.0
    if {[llength $ports]} {
      set cap [expr {1e15 * [sta::LibertyPort_capacitance [lindex $ports 0] $scene max]}]
    }
    dict set pin_caps $key $cap
  }
  return [dict get $pin_caps $key]
}

# One line a net: name, kind, then each pin as name, direction and load (fF)
set nets_file $rc_dir/nets.tsv
set channel [open $nets_file w]
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
  set fields [list $name $kind]
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [[$mterm getMaster] getName]
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    lappend fields "[[$iterm getInst] getName]/[$mterm getName]" $direction \
      [format %.5f [pin_cap $master [$mterm getName]]]
  }
  foreach bterm [$net getBTerms] {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "O" : "I"}]
    lappend fields [$bterm getName] $direction 0
  }
  puts $channel [join $fields \t]
  lappend routed_nets $net
}
close $channel
log_step nets

# Global and detailed route length of every net by layer
set lengths_file $rc_dir/wire_length.csv
grt::create_wl_report_file $lengths_file 1
foreach net $routed_nets {
  grt::report_net_wire_length $net 1 1 1 $lengths_file
}
log_step wire_length

# ----------------------------------------------------------------------------
# Setup at SS, one parasitic source at a time
# ----------------------------------------------------------------------------

set timing_file $rc_dir/timing.rpt
set channel [open $timing_file w]
puts $channel [format "%-34s %10s %12s" Parasitics "WNS (ps)" "TNS (ps)"]
close $channel

# Also keeps slack, start point arrival, capture clock latency and data
# arrival (ps)
# of the worst endpoints, to compare them between the parasitic sources
set endpoint_count 5000
set endpoints {}
proc record_timing {label} {
  global timing_file endpoint_count endpoints
  report_worst_slack -max -digits 1
  report_tns -digits 1
  set line [format "%-34s %10.1f %12.1f" $label [sta::worst_slack -max] [sta::total_negative_slack -max]]
  set channel [open $timing_file a]
  puts $channel $line
  close $channel
  puts $line

  # Pin arrivals are read after the loop, because reading them frees the path ends
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
                      -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end startpoint] [get_property $path_end slack] \
      [sta::time_sta_ui [$path_end target_clk_delay]] \
      [sta::time_sta_ui [$path_end data_arrival_time]]]
  }
  foreach row $found {
    lassign $row pin start slack capture arrival
    dict set endpoints $pin $label [list $slack [get_property $start arrival_max_rise] $capture $arrival]
  }
}

# Worst slew at the loads of every signal net, SS (ps)
proc record_slews {file} {
  global routed_nets clock_nets
  set channel [open $file w]
  foreach net $routed_nets {
    set name [$net getName]
    if {[dict exists $clock_nets $name]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    puts $channel "$name\t$worst"
  }
  close $channel
}

proc report_endpoints {labels count} {
  global endpoints timing_file
  set last [lindex $labels end]
  set rows {}
  dict for {pin values} $endpoints {
    if {[dict exists $values $last]} {
      lappend rows [list [lindex [dict get $values $last] 0] $pin]
    }
  }
  set channel [open $timing_file a]
  puts $channel "\nWorst $count endpoints of the last source: slack, start point arrival, capture clock latency, data arrival (ps)\n"
  puts $channel [join [lmap label $labels {format "%-31s" $label}] " | "]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    set pin [lindex $row 1]
    set fields {}
    foreach label $labels {
      if {[dict exists $endpoints $pin $label]} {
        lappend fields [format "%7.1f %7.1f %7.1f %7.1f" {*}[dict get $endpoints $pin $label]]
      } else {
        lappend fields [format "%-31s" "not among the worst"]
      }
    }
    puts $channel "[join $fields " | "]  $pin"
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Estimate with the platform layer RC
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing -spef_file $rc_dir/estimated.spef
record_timing "Estimate, platform layer RC"
log_step estimate

# ----------------------------------------------------------------------------
# Fit against extraction
# ----------------------------------------------------------------------------

set helper [file join [file dirname [info script]] rc_correlation.py]
exec python3 $helper fit --nets $nets_file --lengths $lengths_file \
  --layer-rc $platform_dir/setRC.tcl --estimated $rc_dir/estimated.spef \
  --extracted $spef --report $rc_dir/correlation.rpt --out $rc_dir/layer_rc.tcl \
  >@ stdout 2>@ stderr
log_step fit

# ----------------------------------------------------------------------------
# Estimate with the fitted layer RC
# ----------------------------------------------------------------------------

source $rc_dir/layer_rc.tcl
estimate_parasitics -global_routing -spef_file $rc_dir/estimated_fitted.spef
record_timing "Estimate, fitted layer RC"
record_slews $rc_dir/slew_estimated.tsv

exec python3 $helper check --nets $nets_file --lengths $lengths_file \
  --estimated $rc_dir/estimated_fitted.spef --extracted $spef \
  --report $rc_dir/correlation_fitted.rpt >@ stdout 2>@ stderr
log_step estimate_fitted

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

read_spef $spef
record_timing "Extracted (final SPEF)"
record_slews $rc_dir/slew_extracted.tsv
exec python3 $helper slew --nets $nets_file --lengths $lengths_file \
  --estimated $rc_dir/slew_estimated.tsv --extracted $rc_dir/slew_extracted.tsv \
  --report $rc_dir/slew_correlation.rpt >@ stdout 2>@ stderr
report_endpoints {"Estimate, platform layer RC" "Estimate, fitted layer RC" "Extracted (final SPEF)"} 40
log_step extracted
