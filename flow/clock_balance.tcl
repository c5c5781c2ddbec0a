# Clock tree balancing by buffer chains, after the tree builder

set balance_block [ord::get_db_block]
foreach {name delay} $balance_buffers {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "clock balance: no master $name"
  }
}

# Chain buffers are numbered on from those of an earlier balancing
set ::balance_count 0
foreach inst [$balance_block getInsts] {
  if {[regexp {^clock_balance_(\d+)_buffer$} [$inst getName] -> number]} {
    set ::balance_count [expr {max($::balance_count, $number + 1)}]
  }
}

# Parasitics and legalization
# The tree stage balances on placement estimates and legalizes after each
# pass. A later stage can give its own parasitics and steps around the
# changes.
if {[info procs balance_estimate] eq ""} {
  proc balance_estimate {} {
    estimate_parasitics -placement
  }
}
if {[info procs balance_before_changes] eq ""} {
  proc balance_before_changes {} {}
}
if {[info procs balance_after_changes] eq ""} {
  proc balance_after_changes {inserted} {
    if {$inserted} {
      detailed_placement
    }
  }
}

proc balance_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival (ps, SS, max rise) at every register, clock gate and macro clock pin
proc balance_arrivals {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pins [concat $pins [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"]]
    }
  }
  set arrivals [dict create]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || $arrival < -1e6} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    dict set arrivals [balance_key $iterm] $arrival
  }
  return $arrivals
}

# Intended offsets: balance_offsets gives for a clock a list of key
# patterns and offsets (ps). A register of that clock whose key matches is
# balanced that much later than the target, by counting its arrival that
# much earlier. Each pattern must match a sink.
if {![info exists ::balance_offsets]} {
  set ::balance_offsets {}
}
set ::balance_clock_offsets {}
proc balance_offset {key} {
  foreach {pattern offset} $::balance_clock_offsets {
    if {[string match $pattern $key]} {
      dict incr ::balance_offset_count $pattern
      return $offset
    }
  }
  return 0.0
}

proc balance_is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Bottom up over the loads of one net: the arrival of the branch at each
# load and the pads the loads need. Returns the net's arrival.
proc balance_net {net arrivals cap depth} {
  upvar 1 pads pads
  upvar 1 sinks sinks
  upvar 1 missing missing
  if {$depth > 64} {
    error "clock balance: tree deeper than 64 at [$net getName]"
  }
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set key [balance_key $iterm]
    if {[$master isBlock]} {
      if {![dict exists $arrivals $key]} {
        lappend missing $key
        continue
      }
      set arrival [dict get $arrivals $key]
      if {[dict exists $::balance_macro_latency $name]} {
        set arrival [expr {$arrival + [dict get $::balance_macro_latency $name]}]
      }
      lappend sinks $arrival
      lappend ::balance_late [list $key $arrival]
      lappend ::balance_macros $arrival
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set arrival [balance_net $out $arrivals $cap [expr {$depth + 1}]]
      if {$arrival eq ""} {
        continue
      }
    } elseif {[balance_is_buffer $master] || [[$iterm getMTerm] getName] ne "CLK"} {
      # A buffer or inverter of the tree, or one of the tree builder's dummy
      # loads, whose output is left open
      set output [balance_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set arrival [balance_net [$output getNet] $arrivals $cap [expr {$depth + 1}]]
      if {$arrival eq ""} {
        continue
      }
    } else {
      if {![dict exists $arrivals $key]} {
        lappend missing $key
        continue
      }
      set arrival [expr {[dict get $arrivals $key] - [balance_offset $key]}]
      lappend sinks $arrival
      lappend ::balance_late [list $key $arrival]
    }
    lappend branches [list $iterm $arrival]
  }
  if {[llength $branches] == 0} {
    return ""
  }
  set latest [lindex [lsort -real -index 1 $branches] end 1]
  set target [expr {min($latest, $cap)}]
  foreach branch $branches {
    lassign $branch iterm arrival
    set early [expr {$target - $arrival}]
    if {$early > $::balance_tolerance} {
      lappend pads [list $iterm $early]
    }
  }
  return $target
}

# The chain of buffers whose delays add up closest to the delay wanted
# Before the last pass a chain never goes over, since no buffer is taken
# out again and legalizing a chain adds wire. Rounding up in the first pass
# left the 99th percentile 48 ps over the target (run top-08).
proc balance_chain {early last} {
  lassign $::balance_buffers slow slow_delay middle middle_delay fast fast_delay
  set best {}
  set best_error 1e9
  for {set count 1} {$count <= $::balance_max_chain} {incr count} {
    if {$count * $fast_delay > $early + $fast_delay} {
      break
    }
    for {set slows 0} {$slows <= $count} {incr slows} {
      for {set middles 0} {$slows + $middles <= $count} {incr middles} {
        set fasts [expr {$count - $slows - $middles}]
        set delay [expr {$slows * $slow_delay + $middles * $middle_delay + $fasts * $fast_delay}]
        set error [expr {abs($early - $delay)}]
        if {(!$last && $delay > $early) || $error >= $best_error} {
          continue
        }
        set best_error $error
        set best [concat [lrepeat $slows $slow] [lrepeat $middles $middle] [lrepeat $fasts $fast]]
      }
    }
  }
  return $best
}

# A chain of buffers between a load and its net, placed at the load
proc balance_insert {iterm masters} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  foreach master $masters {
    set name "clock_balance_$::balance_count"
    incr ::balance_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $new_net
      }
    }
    $iterm disconnect
    $iterm connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $new_net
  }
}

proc balance_quantile_of {values quantile} {
  set values [lsort -real $values]
  return [lindex $values [expr {int(floor($quantile * ([llength $values] - 1)))}]]
}

# Passes
# Each pass reads the arrivals at SS on the stage's parasitics, walks the
# tree from the clock port and gives every branch that is early against its
# latest sibling a chain at its input. A chain's delay is only estimated
# when it is inserted, so the passes repeat on the new arrivals. A macro's
# clock pin counts with the latency that balance_macro_latency gives its
# master (a tile's own insertion).
foreach balance_clock $balance_clocks {
  set clock_net [[$balance_block findBTerm $balance_clock] getNet]
  set cap ""
  for {set pass 1} {$pass <= $balance_passes + 1} {incr pass} {
    set_propagated_clock [all_clocks]
    balance_estimate
    set arrivals [balance_arrivals]

    # Sinks, and the target from the first walk
    set pads {}
    set sinks {}
    set missing {}
    set ::balance_late {}
    set ::balance_macros {}
    set ::balance_offset_count {}
    set ::balance_clock_offsets {}
    if {[dict exists $::balance_offsets $balance_clock]} {
      set ::balance_clock_offsets [dict get $::balance_offsets $balance_clock]
    }
    balance_net $clock_net $arrivals 1e9 0
    if {[llength $missing] > 0} {
      error "clock balance: no arrival at [llength $missing] clock pins, first [lindex $missing 0]"
    }
    if {$pass == 1} {
      foreach {pattern offset} $::balance_clock_offsets {
        if {![dict exists $::balance_offset_count $pattern]} {
          error "clock balance: no sink of $balance_clock matches the offset pattern $pattern"
        }
        puts [format "clock balance %s: offset +%.1f ps at %d sinks matching %s" $balance_clock $offset \
          [dict get $::balance_offset_count $pattern] $pattern]
      }
    }
    set sorted [lsort -real $sinks]
    puts [format "clock balance %s pass %d: %d sinks, min %.1f, 1%% %.1f, 99%% %.1f, max %.1f ps" \
      $balance_clock $pass [llength $sorted] [lindex $sorted 0] [balance_quantile_of $sorted 0.01] \
      [balance_quantile_of $sorted 0.99] [lindex $sorted end]]

    # A macro stands for many registers (a tile's whole tree), so a late
    # macro sets the target too.
    if {$cap eq ""} {
      set cap [tcl::mathfunc::max [balance_quantile_of $sorted $balance_quantile] {*}$::balance_macros]
      puts [format "clock balance %s: target %.1f ps" $balance_clock $cap]
    }
    if {$pass > $balance_passes} {
      foreach sink [lrange [lsort -real -decreasing -index 1 $::balance_late] 0 4] {
        puts [format "clock balance: late sink %s at %.1f ps" {*}$sink]
      }
      foreach sink [lrange [lsort -real -increasing -index 1 $::balance_late] 0 4] {
        puts [format "clock balance: early sink %s at %.1f ps" {*}$sink]
      }
      break
    }

    # Chains
    set pads {}
    set sinks {}
    balance_net $clock_net $arrivals $cap 0
    set inserted 0
    set last [expr {$pass == $balance_passes}]
    balance_before_changes
    foreach pad $pads {
      lassign $pad iterm early
      set masters [balance_chain $early $last]
      if {[llength $masters] > 0} {
        balance_insert $iterm $masters
        incr inserted [llength $masters]
      }
    }
    puts "clock balance $balance_clock pass $pass: [llength $pads] branches early, $inserted buffers"
    balance_after_changes [expr {$inserted > 0 || $last}]
  }
}
global_connect
puts "clock balance: $::balance_count buffers numbered"
