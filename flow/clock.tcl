# ============================================================================
# clock.tcl -- clock branch measurement and delay chains
# ============================================================================

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Moves clock pins of one net behind a chain of delay buffers, the last
# one stronger where it drives a whole leaf
set chain_prefix clock_delay
set chain_count  0
proc delay_clock_pins {iterms stages} {
  global chain_prefix chain_count
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set master BUFx4_ASAP7_75t_R
    if {$stage == $stages - 1 && [llength $iterms] > 4} {
      set master BUFx8_ASAP7_75t_R
    }
    set name ${chain_prefix}_${chain_count}_$stage
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr chain_count
}

# Late arrival at SS, ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay of one BUFx4 stage in a chain at SS, wire included
set stage_delay 35.0

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# Clock pins of a clock's registers by branch: a gated branch is keyed by
# its gate and rooted at the gate's clock pin, the ungated registers by
# their leaf net
proc clock_branches {clock} {
  set roots {}
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set key [list leaf [$net getName]]
    set root {}
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] eq $net} {
        lappend root $other
      }
    }
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set key [list gate [$inst getName]]
        set root [$inst findITerm CLK]
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {[lindex $key 0] eq "gate"} {
      dict set roots $key [list $root]
    } else {
      dict lappend roots $key {*}$root
    }
    dict lappend pins $key $pin
  }
  return [list $roots $pins]
}
