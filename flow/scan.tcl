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

# ----------------------------------------------------------------------------
# Restitching by clock leaf
# ----------------------------------------------------------------------------

# Loads of a net, followed through buffers
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] &&
          ![string match scan_out_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Elements of one chain in shift order: scan flops and lockup latches,
# then the scan-out buffer
proc chain_elements {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]) ||
          ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
          ($pin eq "A" && [$inst getName] eq "scan_out_buffer_$chain")} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      error "scan chain $chain: [llength $next] successors after [llength $elements] elements"
    }
    set inst [lindex $next 0]
    lappend elements $inst
    if {[$inst getName] eq "scan_out_buffer_$chain"} {
      return $elements
    }
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set net [[$inst findITerm $output] getNet]
  }
}

# Position of every clock net in a depth-first walk of the trees from the
# clock ports, through buffers, delay chains and clock gates
proc clock_tree_order {} {
  set block [ord::get_db_block]
  set order {}
  set index 0
  foreach port {clk lite_clk} {
    set stack [list [[$block findBTerm $port] getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $order [$net getName]]} {
        continue
      }
      dict set order [$net getName] [incr index]
      set children {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
          if {$output ne "NULL"} {
            lappend children $output
          }
        }
      }
      lappend stack {*}[lreverse $children]
    }
  }
  return $order
}

# Net that drives the buffer or gate of a clock leaf
proc leaf_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL"} {
      return [$input getNet]
    }
  }
  return ""
}

# Flops in the order of their clock leaves in the tree, so that neighbours
# in a chain share as much of their clock path as the tree allows, and the
# flops of each leaf by nearest neighbour from the last one placed
proc leaf_order {flops tree_order x y} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaves {}
  foreach leaf [dict keys $groups] {
    if {![dict exists $tree_order $leaf]} {
      error "clock net $leaf is not on a clock tree"
    }
    lappend leaves [list [dict get $tree_order $leaf] $leaf]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $leaves] {
    set members [dict get $groups [lindex $entry 1]]
    while {[llength $members]} {
      set index 0
      set best_distance inf
      for {set i 0} {$i < [llength $members]} {incr i} {
        lassign [[lindex $members $i] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set index $i
          set best_distance $distance
        }
      }
      set flop [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend ordered $flop
      lassign [$flop getLocation] x y
    }
  }
  return $ordered
}

# Removes buffers left without loads, and the nets between them
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# After the clock tree, each chain keeps its flops, its lockup latch and its
# ends, and is ordered again by clock leaf within each clock domain. A hop
# between two leaves carries the derated difference of two clock paths as
# hold pessimism, and a hop inside one leaf almost none.
proc restitch_scan_chains_by_leaf {} {
  global scan_chains
  set block [ord::get_db_block]
  set tree_order [clock_tree_order]
  set hops_before 0
  set hops_after 0
  set hops_apart 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [chain_elements $chain]
    set scan_out [lindex $elements end]

    # Runs of flops between the chain's input, lockup latches and output
    set runs {}
    set run {}
    set previous_leaf ""
    foreach inst [lrange $elements 0 end-1] {
      if {[string match scan_lockup_* [$inst getName]]} {
        lappend runs $run [list $inst]
        set run {}
        set previous_leaf ""
        continue
      }
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_before
      }
      set previous_leaf $leaf
      lappend run $inst
    }
    lappend runs $run

    set start [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
    set start_y [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
    set order {}
    set x $start
    set y $start_y
    foreach run $runs {
      if {[llength $run] == 1 && [string match scan_lockup_* [[lindex $run 0] getName]]} {
        lappend order [lindex $run 0]
        continue
      }
      set run [leaf_order $run $tree_order $x $y]
      lappend order {*}$run
      lassign [[lindex $run end] getLocation] x y
    }

    # Reconnect: each element's scan input hangs on the output net of the
    # one before it, and the first one on the chain's port buffer
    set first [lindex $elements 0]
    set first_pin [expr {[string match scan_lockup_* [$first getName]] ? "D" : "SI"}]
    set previous [[$first findITerm $first_pin] getNet]
    set previous_leaf ""
    foreach inst $order {
      if {[string match scan_lockup_* [$inst getName]]} {
        set input [$inst findITerm D]
        set output [$inst findITerm Q]
        set previous_leaf ""
      } else {
        set input [$inst findITerm SI]
        set output [$inst findITerm QN]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
          incr hops_after
          if {[leaf_parent $leaf] ne [leaf_parent $previous_leaf]} {
            incr hops_apart
          }
        }
        set previous_leaf $leaf
      }
      $input disconnect
      $input connect $previous
      set previous [$output getNet]
    }
    set input [$scan_out findITerm A]
    $input disconnect
    $input connect $previous
  }
  set removed [remove_unloaded_buffers]
  puts "Scan restitch: hops between clock leaves $hops_before before, $hops_after after\
        ($hops_apart of them between leaves of different parents); $removed unloaded buffers removed"
  return $hops_after
}
