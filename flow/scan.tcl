# ============================================================================
# scan.tcl -- scan flop swap and chain stitching for asw
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Every plain flop is rebuilt as its scan twin with the same name and nets.
# dbInst::swapMaster refuses masters with more pins, so the instance is
# destroyed and created again.
proc swap_scan_flops {} {
  global scan_twins
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set port  [$block findBTerm scan_en]
  set enable [$port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $port connect $enable
  }
  set count 0

  foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr count
  }

  set plain_left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain_left
    }
  }
  if {$plain_left} {
    error "$plain_left flops have no scan twin"
  }
  puts "Scan swap: $count flops replaced by scan flops"
  return $count
}

# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

# The clock port that reaches a clock pin, through clock gates and buffers
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Serpentine order through horizontal bands, so that neighbours in a chain
# are neighbours on the die
proc serpentine {flops band_pitch} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / $band_pitch)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Removes the pass buffer and the tie cell that held an output port low. A
# tie cell that still drives other loads is kept.
proc remove_constant_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 1} {
    error "[$net getName] is not driven by a tie-off alone"
  }
  set inst [$driver getInst]
  set source NULL
  if {[$inst findITerm A] ne "NULL"} {
    set source [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst

  if {$source ne "NULL" && [llength [$source getITerms]] == 1 && ![llength [$source getBTerms]]} {
    odb::dbInst_destroy [[driver_of $source] getInst]
    odb::dbNet_destroy $source
  }
}

# Stitches every scan flop into the chains by placement. Each chain takes
# consecutive flops of one serpentine order, clk flops ahead of lite_clk
# flops, so at most one chain changes domain. A lockup latch, open while the
# launching clock is low, holds the last clk bit for half a cycle there.
proc stitch_scan_chains {} {
  global scan_chains scan_band lockup_cell pass_buffer_cell
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set pitch [expr {int($scan_band * [$block getDbUnitsPerMicron])}]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend domains [clock_port_of [$inst findITerm CLK]] $inst
  }
  foreach domain [dict keys $domains] {
    if {$domain ni {clk lite_clk}} {
      error "scan flops on an unknown clock source '$domain'"
    }
  }

  set order {}
  foreach domain {clk lite_clk} {
    if {[dict exists $domains $domain]} {
      lappend order {*}[serpentine [dict get $domains $domain] $pitch]
    }
  }

  set total  [llength $order]
  set latch_master [$db findMaster $lockup_cell]
  set buffer_master [$db findMaster [lindex $pass_buffer_cell 0]]
  set lockups 0
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set flops [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set previous_domain ""
    set previous_flop NULL

    foreach flop $flops {
      set domain [clock_port_of [$flop findITerm CLK]]
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        set output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm Q] connect $output
        $latch setLocation {*}[$previous_flop getLocation]
        $latch setPlacementStatus PLACED
        set previous $output
        incr lockups
      }
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_domain $domain
      set previous_flop $flop
    }

    # Chain output, through a port buffer that replaces the tie-off
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    remove_constant_driver $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous_flop getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "Scan chain %d: %5d flops" $chain $length]
  }
  puts "Scan chains: $scan_chains chains, $total flops, $lockups lockup latches"
}
