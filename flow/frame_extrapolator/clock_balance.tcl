# Top clock tree balancing by delay buffers
# The tree builder builds a separate tree under each clock gate and does
# not balance them against each other, so the core clock reaches the top's
# registers over a spread of 300 to 500 ps at SS (run top-07). This pass
# walks the built tree from the clock port and, bottom up, pads every
# branch that is early against its siblings with a chain of buffers at its
# input, so that each net's loads lead to sinks of one arrival. A tile's
# clock pin counts with the tiles' own insertion delay added, so that the
# tile's registers and the top's are clocked together. The reset stages
# outside every clock gate are left at the root's arrival. The arrivals are
# read at SS with placement parasitics; the pass repeats on the new
# arrivals, since a chain's delay is only estimated when it is inserted.
#
# Variables (from the caller):
#   balance_clocks        clock ports to balance, one after the other
#   balance_tile_latency  tile clock insertion at SS (ps)
#   balance_quantile      sinks later than this quantile are not padded to
#   balance_tolerance     a branch this much early or less is left (ps)
#   balance_unit_delay    estimated delay of one chain buffer (ps)
#   balance_passes        passes
#   balance_buffer        master of the chain buffers
#   balance_strong_buffer master of the chain buffer that drives a macro
#   balance_max_chain     most buffers one branch gets in a pass
#   balance_early_registers  name patterns of ungated registers left early

set balance_block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $balance_buffer]
set balance_strong_master [[ord::get_db] findMaster $balance_strong_buffer]
if {$balance_master eq "NULL" || $balance_strong_master eq "NULL"} {
  error "clock balance: no master $balance_buffer or $balance_strong_buffer"
}
set ::balance_count 0

proc balance_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival (ps, SS, max rise) of every clock pin that can be a sink or a gate
proc balance_arrivals {} {
  set arrivals [dict create]
  set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk] \
    [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk] [get_pins -hierarchical */core_clk]]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    dict set arrivals [balance_key $iterm] $arrival
  }
  return $arrivals
}

proc balance_is_early {name} {
  foreach pattern $::balance_early_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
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

# Bottom up over the loads of one net: the effective arrival of the branch
# at each load, and the pads the loads need. Returns the net's arrival.
proc balance_net {net arrivals cap depth {gated 0}} {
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
      # SRAM or tile
      if {![dict exists $arrivals $key]} {
        lappend missing $key
        continue
      }
      set arrival [dict get $arrivals $key]
      if {$name eq "lane_tile"} {
        set arrival [expr {$arrival + $::balance_tile_latency}]
      }
      lappend sinks $arrival
      lappend ::balance_late [list $key $arrival]
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set arrival [balance_net $out $arrivals $cap [expr {$depth + 1}] 1]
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
      set arrival [balance_net [$output getNet] $arrivals $cap [expr {$depth + 1}] $gated]
      if {$arrival eq ""} {
        continue
      }
    } else {
      # A register's clock pin (a data pin on the clock net would be an error)
      if {![dict exists $arrivals $key]} {
        lappend missing $key
        continue
      }
      if {!$gated && [balance_is_early [$inst getName]]} {
        # A reset stage keeps the root's early clock and sets no target
        continue
      }
      set arrival [dict get $arrivals $key]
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

# A chain of buffers between a load and its net, placed at the load
# A macro's clock pin (a tile's or an SRAM's) is a heavy load, on which the
# weak chain buffer took several times its estimated delay (the probe
# before this rule), so the buffer next to a macro is a strong one.
proc balance_insert {iterm count} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set heavy [[[$iterm getInst] getMaster] isBlock]
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_balance_$::balance_count"
    incr ::balance_count
    set master [expr {$heavy && $i == 0 ? $::balance_strong_master : $::balance_master}]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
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

foreach balance_clock $balance_clocks {
  set clock_net [[$balance_block findBTerm $balance_clock] getNet]
  set cap ""
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals [balance_arrivals]

    # The first walk finds the cap from the sinks' arrivals
    set pads {}
    set sinks {}
    set missing {}
    set ::balance_late {}
    balance_net $clock_net $arrivals 1e9 0
    if {[llength $missing] > 0} {
      error "clock balance: no arrival at [llength $missing] clock pins, first [lindex $missing 0]"
    }
    set sorted [lsort -real $sinks]
    puts [format "clock balance %s pass %d: %d sinks, min %.1f, 1%% %.1f, 99%% %.1f, max %.1f ps" \
      $balance_clock $pass [llength $sorted] [lindex $sorted 0] [balance_quantile_of $sorted 0.01] \
      [balance_quantile_of $sorted 0.99] [lindex $sorted end]]
    if {$cap eq ""} {
      set cap [balance_quantile_of $sorted $balance_quantile]
      puts [format "clock balance %s: target %.1f ps" $balance_clock $cap]
    }
    if {$pass > $balance_passes - 1 && $pass > 1} {
      foreach sink [lrange [lsort -real -decreasing -index 1 $::balance_late] 0 4] {
        puts [format "clock balance: late sink %s at %.1f ps" {*}$sink]
      }
      break
    }

    set pads {}
    set sinks {}
    balance_net $clock_net $arrivals $cap 0
    set inserted 0
    foreach pad $pads {
      lassign $pad iterm early
      # Rounded down, since no buffer is taken out again: legalizing the
      # chains adds wire, and rounding up in the first pass left the 99th
      # percentile 48 ps over the target (run top-08).
      set count [expr {min($::balance_max_chain, int(floor($early / $balance_unit_delay)))}]
      if {$count > 0} {
        balance_insert $iterm $count
        incr inserted $count
      }
    }
    puts "clock balance $balance_clock pass $pass: [llength $pads] branches early, $inserted buffers"
    if {$inserted == 0} {
      break
    }

    # The chains are legalized before the next pass reads their delay
    detailed_placement
  }
}
global_connect
puts "clock balance: $::balance_count buffers in all"
