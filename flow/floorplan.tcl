# ============================================================================
# floorplan.tcl -- outline, macros, pins and taps of asw
# ============================================================================

source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl

open_netlist $build_dir/synth/${design}_synth.v
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Plain flops become their scan twins ahead of placement
swap_scan_flops

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + $core_margin_south + $core_margin_north}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_south \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_south + $core_height}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Core:       %.3f x %.3f um" $core_width $core_height]
puts [format "Die:        %.3f x %.3f um" $die_width $die_height]
report_cells floorplan

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Window banks
# ----------------------------------------------------------------------------

# Eight banks along the south edge in facing pairs. The west bank of each
# pair is mirrored so that both pin edges face the shared channel.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 8} {
  error "expected 8 window banks, found [llength $banks]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]

set x $core_left
foreach {west east} $banks {
  place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
  set x [snap [expr {$x + $bank_width + $bank_channel}] $site_width]
  place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0
  set x [snap [expr {$x + $bank_width + $bank_pair_gap}] $site_width]
}
set bank_row_right [expr {$x - $bank_pair_gap}]

# ----------------------------------------------------------------------------
# Vector banks
# ----------------------------------------------------------------------------

# Stacked at the east edge and centred on the core, pins facing west
set vector_banks [macros_of fakeram_256x64]
if {[llength $vector_banks] != 2} {
  error "expected 2 vector banks, found [llength $vector_banks]"
}
set vector_master [[lindex $vector_banks 0] getMaster]
set vector_width  [expr {[$vector_master getWidth] / double($dbu)}]
set vector_height [expr {[$vector_master getHeight] / double($dbu)}]

set x [expr {floor(($core_right - $vector_width) / $site_width) * $site_width}]
set stack_height [expr {2 * $vector_height + $vector_bank_gap}]
set y [snap [expr {$core_bottom + ($core_top - $core_bottom - $stack_height) / 2}] $macro_y_pitch]
foreach bank $vector_banks {
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
  set y [snap [expr {$y + $vector_height + $vector_bank_gap}] $macro_y_pitch]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach bank [concat $banks $vector_banks] {
  odb::dbBox_create $bank $halo $halo $halo $halo
  $bank setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

set die_middle [expr {$die_width / 2}]
set clock_west [expr {$die_middle - $pin_clock_span / 2}]
set clock_east [expr {$die_middle + $pin_clock_span / 2}]

# Read master in the north-west, write master in the north-east
set_io_pin_constraint -region top:0-$clock_west \
  -pin_names [ports_matching m_axi_rd_*]
set_io_pin_constraint -region top:$clock_east-$die_width \
  -pin_names [ports_matching m_axi_wr_*]

# Core clock and reset at the north centre
set_io_pin_constraint -region top:$clock_west-$clock_east \
  -pin_names [ports_matching {clk rst_n}]

# Register port, strobe and interrupt on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [ports_matching {s_axil_* field_strobe lite_clk lite_rst_n irq}]

# Scan ports on the south edge, clear of the bank row
set_io_pin_constraint -region bottom:[expr {$bank_row_right + $macro_halo}]-$die_width \
  -pin_names [ports_matching {scan_*}]

set unassigned [ports_matching *]
foreach pattern {m_axi_rd_* m_axi_wr_* clk rst_n s_axil_* field_strobe lite_clk lite_rst_n irq scan_*} {
  set unassigned [lsearch -all -inline -not -glob $unassigned $pattern]
}
if {[llength $unassigned]} {
  error "ports without a side: $unassigned"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Overlaps are left to check_placement once the cells are placed
foreach bank [concat $banks $vector_banks] {
  set box [$bank getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$bank getName] lies outside the core"
  }
}

save_stage floorplan
