# Scan chains reordered by leaf cluster, after the clock tree
# The scan stage stitches each chain by placement, before the tree exists,
# so neighbours in a chain often hang on different leaf buffers. A shift
# path from one flop's QN to the next flop's SI is a few ps long, and where
# the two clocks part near the root, the 5% on-chip variation on the
# unshared branches alone exceeds it: in a trial on the frozen RTL 8,848 of
# 15,365 hold buffers sat on scan inputs (run top-13). Here each chain keeps
# its flops and its ports, and its flops are taken leaf net by leaf net, the
# leaf nets in the order in which the chain first reaches them and the flops
# of one leaf in their old order, so that most shift paths start and end on
# one leaf net. A flop whose D is the previous flop's output (a
# synchronizer's second stage, or a shift register) stays right behind it,
# so no chain ends on a synchronizer's first stage and such a stage still
# drives only its second. The chains are traced in the database, so the
# stage gives the same order when it runs again, and the new order replaces
# the scan stage's list of the chains.
set block [ord::get_db_block]

# The clock of each chain, from the scan stage's list
set file [open $build/scan_chains.txt]
set reorder_clock {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain scan_in\[(\d+)\] to scan_out\[\d+\] clock (\S+) flops} $line -> port clock]} {
    dict set reorder_clock $port $clock
  }
}
close $file

proc reorder_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Loads of a net: the scan flop whose SI it drives, through buffers
proc reorder_next_flop {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [reorder_is_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match scan_end_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [reorder_next_flop [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# The flop that drives a net, through buffers and inverters
proc reorder_source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[reorder_is_flop $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set reorder_chains {}
foreach end_buffer [$block getInsts] {
  if {![regexp {^scan_end_(\d+)_buffer$} [$end_buffer getName] -> port]} {
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  if {$scan_in eq "NULL"} {
    error "scan reorder: no scan_in\[$port\] for [$end_buffer getName]"
  }
  # From the port through its buffer to the first flop
  set net [$scan_in getNet]
  set first [reorder_next_flop $net 0]
  if {$first eq ""} {
    error "scan reorder: scan_in\[$port\] reaches no scan flop"
  }
  set head_net [[$first findITerm SI] getNet]
  set end_net [[$end_buffer findITerm A] getNet]
  set flops {}
  set flop $first
  while {1} {
    lappend flops $flop
    if {[llength $flops] > 100000} {
      error "scan reorder: chain $port does not end"
    }
    set qn [[$flop findITerm QN] getNet]
    if {$qn eq $end_net} {
      break
    }
    set flop [reorder_next_flop $qn 0]
    if {$flop eq ""} {
      error "scan reorder: chain $port breaks after [[lindex $flops end] getName]"
    }
  }
  lappend reorder_chains [list $port $head_net $end_buffer $flops]
}
if {[llength $reorder_chains] == 0} {
  error "scan reorder: no chain found"
}

set reorder_links_before 0
set reorder_links_after 0
set reorder_kept 0
set reorder_removed 0
set report_lines {}
foreach chain [lsort -integer -index 0 $reorder_chains] {
  lassign $chain port head_net end_buffer flops
  # Units: a flop fed from the previous flop stays behind it
  set units {}
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [reorder_source_flop [[$flop findITerm D] getNet]] eq $previous} {
      set unit [lindex $units end]
      lappend unit $flop
      lset units end $unit
      incr reorder_kept
    } else {
      lappend units [list $flop]
    }
    set previous $flop
  }
  # Leaf nets in the order the chain first reaches them
  set leaves {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $unit
  }
  set order {}
  dict for {leaf members} $leaves {
    foreach unit $members {
      lappend order {*}$unit
    }
  }
  # Shift links within one leaf net, before and after
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[[[lindex $flops $index] findITerm CLK] getNet] eq [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr reorder_links_before
    }
    if {[[[lindex $order $index] findITerm CLK] getNet] eq [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr reorder_links_after
    }
  }
  # Restitch: the old links go, buffers left without a load go with them
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  [$end_buffer findITerm A] disconnect
  set net $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }
  [$end_buffer findITerm A] connect $net
  foreach old $old_nets {
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$loads > 0 || $driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr reorder_removed
      set old $input
    }
  }
  lappend report_lines "chain scan_in\[$port\] to scan_out\[$port\] clock [dict get $reorder_clock $port] flops [llength $order]"
  foreach flop $order {
    lappend report_lines "  [$flop getName]"
  }
}
puts [format "scan reorder: %d chains, shift links on one leaf net %d before, %d after; %d flops kept behind their source, %d buffers left without a load removed" \
  [llength $reorder_chains] $reorder_links_before $reorder_links_after $reorder_kept $reorder_removed]
set file [open $build/scan_chains.txt w]
puts $file [join $report_lines "\n"]
close $file
