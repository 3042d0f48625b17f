# ============================================================================
# skew.tcl -- clk skew balancing by clock cell Vt flavour
# ============================================================================

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Buffers and clock gates of a clock net's tree, each with its depth, its
# input and output pins and the clock sinks below it
proc clock_network {net_name} {
  set block [ord::get_db_block]
  set cells {}
  set sinks {}
  set pending [list [list [$block findNet $net_name] 0 {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth above
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set name [$inst getName]
        dict set cells $name [list $depth $above [$iterm getName] [[$inst findITerm $output] getName]]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$depth + 1}] [concat $above [list $name]]]
        }
      } else {
        set pin [$iterm getName]
        dict set sinks $pin $above
      }
    }
  }
  return [list $cells $sinks]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrival of each sink at one corner (ps). The pin property gives the
# worst over all corners, so the corner's own path is taken from the
# vertex, whose tag names it.
proc late_arrival {pin corner} {
  get_property $pin arrival_max_rise
  set iterator [sta::Vertex_path_iterator [lindex [sta::Pin_vertices $pin] 0] rise max]
  set arrival ""
  while {[sta::VertexPathIterator_has_next $iterator]} {
    set path [sta::VertexPathIterator_next $iterator]
    if {[lindex [sta::Path_tag $path] 1] eq $corner} {
      set value [expr {1e12 * [sta::Path_arrival $path]}]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  sta::VertexPathIterator_finish $iterator
  if {$arrival eq ""} {
    error "no $corner arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc sink_arrivals {sinks corner} {
  set arrivals {}
  foreach pin_name [dict keys $sinks] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "clock sink $pin_name matches [llength $pin] timing pins"
    }
    dict set arrivals $pin_name [late_arrival $pin $corner]
  }
  return $arrivals
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ----------------------------------------------------------------------------
# Vt moves
# ----------------------------------------------------------------------------

# Flavours from slow to fast. The footprint and pins stay, so a swap
# changes no wire.
set vt_order {R L SL}

proc vt_of {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  return $vt
}

proc vt_swap {inst step} {
  global vt_order
  set master [[$inst getMaster] getName]
  set index [expr {[lsearch $vt_order [vt_of $master]] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return 0
  }
  regsub {_(R|L|SL)$} $master _[lindex $vt_order $index] name
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL"} {
    return 0
  }
  $inst swapMaster $new
  return 1
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Clock cells move one flavour faster where every sink below them is late
# enough to take the gain without becoming the earliest, and one flavour
# slower where every sink below is early enough, at each corner. Higher
# cells go first, since they move the most sinks. The change of a cell's
# delay is taken as a share of its present delay, by flavour and direction
# (low and high bounds measured on BUFx4 to BUFx12 at SS and FF). The low
# bound judges what a move achieves and the high bound guards the earliest
# and latest sinks. The timer measures the result after each pass, and a
# pass that widens the spread at any corner is taken back.
set vt_change {
  R,1   {0.22 0.36}
  L,1   {0.08 0.20}
  L,-1  {0.30 0.50}
  SL,-1 {0.08 0.22}
}

proc cell_delays {cells corner} {
  set delays {}
  dict for {name cell} $cells {
    lassign $cell depth above input output
    set delay [expr {[late_arrival [get_pins $output] $corner]
                     - [late_arrival [get_pins $input] $corner]}]
    dict set delays $name [expr {max($delay, 0.0)}]
  }
  return $delays
}

proc balance_clock_skew {net_name corners window max_passes {refresh {}}} {
  global vt_change
  set block [ord::get_db_block]
  lassign [clock_network $net_name] cells sinks
  set below {}
  dict for {pin above} $sinks {
    foreach name $above {
      dict lappend below $name $pin
    }
  }
  set order [lsort -integer -index 1 [lmap name [dict keys $below] {
    list $name [lindex [dict get $cells $name] 0]
  }]]
  puts [format "Clock %s: %d cells, %d sinks" $net_name [dict size $cells] [dict size $sinks]]

  set history {}
  for {set pass 0} {$pass <= $max_passes} {incr pass} {
    uplevel #0 $refresh
    foreach corner $corners {
      dict set arrivals $corner [sink_arrivals $sinks $corner]
      dict set delays $corner [cell_delays $cells $corner]
      dict set spreads $corner [spread [dict get $arrivals $corner]]
    }
    puts "Skew pass $pass: [join [lmap corner $corners {format "%s %.1f ps" $corner [dict get $spreads $corner]}] {, }]"

    # A pass that widened the spread at any corner is taken back
    if {$pass > 0} {
      set worse 0
      foreach corner $corners {
        if {[dict get $spreads $corner] > [dict get $previous $corner] + 0.5} {
          set worse 1
        }
      }
      if {$worse} {
        foreach move [lreverse [lindex $history end]] {
          lassign $move name step
          vt_swap [$block findInst $name] [expr {-$step}]
        }
        uplevel #0 $refresh
        set history [lrange $history 0 end-1]
        set spreads $previous
        puts "Skew pass $pass widened the spread and is taken back"
        break
      }
    }
    set done 1
    foreach corner $corners {
      if {[dict get $spreads $corner] > $window} {
        set done 0
      }
    }
    if {$done || $pass == $max_passes} {
      break
    }
    set previous $spreads

    # Window of each corner, held at its earliest or latest sink
    set moves {}
    set lowest $arrivals
    set highest $arrivals
    foreach corner $corners {
      set values [dict values [dict get $arrivals $corner]]
      dict set low $corner [tcl::mathfunc::min {*}$values]
      dict set high $corner [tcl::mathfunc::max {*}$values]
    }
    foreach entry $order {
      set name [lindex $entry 0]
      set pins [dict get $below $name]
      set inst [$block findInst $name]
      set vt [vt_of [[$inst getMaster] getName]]
      foreach step {1 -1} {
        if {![dict exists $vt_change $vt,$step]} {
          continue
        }
        lassign [dict get $vt_change $vt,$step] share_low share_high
        set allowed 1
        set useful 0
        foreach corner $corners {
          set delay [dict get $delays $corner $name]
          set earliest [tcl::mathfunc::min {*}[lmap pin $pins {dict get $lowest $corner $pin}]]
          set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $highest $corner $pin}]]
          if {$step > 0} {
            set allowed [expr {$allowed && $earliest - $share_high * $delay >= [dict get $low $corner]}]
            set useful [expr {$useful || $latest - $share_low * $delay > [dict get $low $corner] + $window}]
          } else {
            set allowed [expr {$allowed && $latest + $share_high * $delay <= [dict get $high $corner]}]
            set useful [expr {$useful || $earliest + $share_low * $delay < [dict get $high $corner] - $window}]
          }
        }
        if {!$allowed || !$useful || ![vt_swap $inst $step]} {
          continue
        }
        lappend moves [list $name $step]
        set early_share [expr {$step > 0 ? $share_high : $share_low}]
        set late_share [expr {$step > 0 ? $share_low : $share_high}]
        foreach corner $corners {
          set delay [dict get $delays $corner $name]
          foreach pin $pins {
            dict set lowest $corner $pin [expr {[dict get $lowest $corner $pin] - $step * $early_share * $delay}]
            dict set highest $corner $pin [expr {[dict get $highest $corner $pin] - $step * $late_share * $delay}]
          }
        }
        break
      }
    }
    puts "Skew pass $pass: [llength $moves] clock cells change flavour"
    if {![llength $moves]} {
      break
    }
    lappend history $moves
  }

  set swapped 0
  foreach moves $history {
    incr swapped [llength $moves]
  }
  puts [format "Clock %s: %d flavour changes, spread %s" $net_name $swapped \
    [join [lmap corner $corners {format "%s %.1f ps" $corner [dict get $spreads $corner]}] {, }]]
  return $spreads
}
