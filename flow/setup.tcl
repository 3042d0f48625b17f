# ============================================================================
# setup.tcl -- common start of the openroad stages of asw
# ============================================================================

source flow/config.tcl
set_thread_count $threads
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# SS alone, unless the stage names its corners before sourcing this file
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc stage_db {stage} {
  global build_dir design
  return $build_dir/$stage/${design}_$stage.odb
}

proc stage_report {stage name} {
  global build_dir
  return $build_dir/$stage/$name
}

proc set_parasitic_model {} {
  global platform_dir m8_resistance m9_resistance signal_layers clock_layers
  source $platform_dir/setRC.tcl

  # Signal layers fitted net by net to the extracted parasitics of run R2
  # (scripts/rc_correlation.tcl). The platform's values overstated short
  # M2 nets and understated long nets on M5 and M7.
  set_layer_rc -layer M2 -resistance 3.80116E-02 -capacitance 1.54965E-01
  set_layer_rc -layer M3 -resistance 3.59204E-02 -capacitance 1.62541E-01
  set_layer_rc -layer M4 -resistance 1.99936E-02 -capacitance 1.88534E-01
  set_layer_rc -layer M5 -resistance 1.93239E-02 -capacitance 1.98306E-01
  set_layer_rc -layer M6 -resistance 1.11116E-02 -capacitance 1.76720E-01
  set_layer_rc -layer M7 -resistance 1.26673E-02 -capacitance 1.95450E-01

  # M8 and M9 carry no signal, so only their resistance matters
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc set_cell_restrictions {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc open_netlist {netlist} {
  global tech_lef cell_lefs macro_lefs design
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
  set_cell_restrictions
}

proc open_stage {stage} {
  read_db [stage_db $stage]
  set_parasitic_model
  set_cell_restrictions
}

proc log_step {step} {
  global stage_start
  puts [format "Step %s: %d s into the stage" $step [expr {[clock seconds] - $stage_start}]]
}

proc save_stage {stage} {
  global stage_start
  file mkdir [file dirname [stage_db $stage]]
  write_db [stage_db $stage]
  puts [format "Stage %s: %d s" $stage [expr {[clock seconds] - $stage_start}]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads one mode's SDC and stops on any object query that matched nothing,
# because OpenSTA only warns and then drops the constraint.
proc read_constraints {mode} {
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/asw_$mode.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints/asw_$mode.sdc: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(not found|no valid objects).*$} $log]
  if {[llength $unmatched]} {
    error "constraints/asw_$mode.sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Stops on unconstrained endpoints, unclocked registers, missing port delays,
# combinational loops and clocks without a source.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    error "check_setup found problems in the constraints"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Stops on a supply pin left off both nets, and on grid shapes or cells
# that the grid does not reach
proc check_supplies {stage} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, e.g. [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [stage_report $stage unconnected_$net.rpt]
  }
}
