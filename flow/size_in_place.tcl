# Setup repair on the routed database by sizing cells where they stand
# The resizer's repair on a routed database estimates each change at the
# cell's place, but legalization then moves a wider cell to the nearest free
# sites: in run tile-20 the routed repair upsized the window origin's input
# buffer and moved it 20 um from its pin (1.4, 1.1 um to 3.0, 21.1 um), and a
# MAJ of the carry chain 16.5 um, so its +6.4 ps estimate read -43.5 ps once
# the nets were routed. Here a cell on a failing path takes a stronger cell
# of its kind only where the wider cell fits in free sites of its own row
# around it, and each change is kept only if the worst slack or the total
# negative slack improves, read on the routed parasitics (the changed cell's
# own pin capacitance and drive count at once; its nets are routed again
# afterwards by the routed repair's route).
#
# Usage: size_in_place margin rounds (margin in ps: paths below it are
# repaired)

proc size_family {master_name} {
  if {[regexp {^([A-Z0-9a-z]+?)x(\d+f?)_ASAP7_75t_(SL|L|R)$} $master_name -> base drive vt]} {
    return [list $base $vt]
  }
  return {}
}

# Stronger masters of the same kind and threshold, weakest first
proc size_candidates {master} {
  lassign [size_family [$master getName]] base vt
  if {$base eq ""} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$name eq [$master getName] || [size_family $name] ne [list $base $vt]} {
        continue
      }
      if {[string match *x1p* $name] || [string match *xp* $name]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set lib_cell [get_lib_cells -quiet */$name]
      if {$lib_cell eq ""} {
        continue
      }
      lappend found $other
    }
  }
  # By drive, read from the name (x2 < x3 < x4 < x4f < x6f ...)
  set keyed {}
  foreach other $found {
    regexp {x(\d+)(f?)_ASAP7} [$other getName] -> drive fast
    lappend keyed [list $other [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]]
  }
  regexp {x(\d+)(f?)_ASAP7} [$master getName] -> drive fast
  set own [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]
  set stronger {}
  foreach entry [lsort -real -index 1 $keyed] {
    if {[lindex $entry 1] > $own} {
      lappend stronger [lindex $entry 0]
    }
  }
  return $stronger
}

# Instances of each row, as intervals
proc size_row_index {} {
  array unset ::size_rows
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    lappend ::size_rows([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

proc size_row_update {inst} {
  set name [$inst getName]
  set box [$inst getBBox]
  set y [$box yMin]
  set kept {}
  foreach interval $::size_rows($y) {
    if {[lindex $interval 2] ne $name} {
      lappend kept $interval
    }
  }
  lappend kept [list [$box xMin] [$box xMax] $name]
  set ::size_rows($y) $kept
}

# Room in the cell's row for the wider master: the cell keeps its left
# edge and its neighbours on the right slide right into the first gaps, or
# it keeps its right edge and its neighbours on the left slide left,
# whichever moves fewer cells, each neighbour by at most size_reach (um).
# Fixed cells (taps) and the row ends stop a slide. Returns the moves as
# {instance x} pairs, the cell's own first, or "" where neither side has
# room.
set size_reach 1.0
proc size_row_of {inst} {
  set box [$inst getBBox]
  set row_box ""
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] == [$box yMin] && [$bbox xMin] <= [$box xMin] && [$bbox xMax] >= [$box xMax]} {
      return [list [$bbox xMin] [$bbox xMax]]
    }
  }
  return ""
}

proc size_fit {inst master} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set y [$box yMin]
  set grow [expr {[$master getWidth] - [$box getDX]}]
  set row [size_row_of $inst]
  if {$row eq ""} {
    return ""
  }
  lassign $row row_min row_max
  set reach [expr {round($::size_reach * [$block getDbUnitsPerMicron])}]
  set own [$inst getName]
  set intervals [lsort -integer -index 0 $::size_rows($y)]
  set index [lsearch -exact -index 2 $intervals $own]
  set best ""
  # To the right
  set moves [list [list $own [$box xMin]]]
  set edge [expr {[$box xMax] + $grow}]
  set ok 1
  foreach interval [lrange $intervals [expr {$index + 1}] end] {
    lassign $interval a b name
    if {$a >= $edge} {
      break
    }
    set shift [expr {$edge - $a}]
    set other [$block findInst $name]
    if {$shift > $reach || [$other isFixed]} {
      set ok 0
      break
    }
    lappend moves [list $name [expr {$a + $shift}]]
    set edge [expr {$b + $shift}]
  }
  if {$ok && $edge <= $row_max} {
    set best $moves
  }
  # To the left
  set moves [list [list $own [expr {[$box xMin] - $grow}]]]
  set edge [expr {[$box xMin] - $grow}]
  set ok 1
  foreach interval [lreverse [lrange $intervals 0 [expr {$index - 1}]]] {
    lassign $interval a b name
    if {$b <= $edge} {
      break
    }
    set shift [expr {$b - $edge}]
    set other [$block findInst $name]
    if {$shift > $reach || [$other isFixed]} {
      set ok 0
      break
    }
    lappend moves [list $name [expr {$a - $shift}]]
    set edge [expr {$a - $shift}]
  }
  if {$ok && $edge >= $row_min && ($best eq "" || [llength $moves] < [llength $best])} {
    set best $moves
  }
  return $best
}

# Moves applied, and the old places returned for the way back
proc size_apply {moves} {
  set block [ord::get_db_block]
  set back {}
  foreach move $moves {
    lassign $move name x
    set inst [$block findInst $name]
    lassign [$inst getLocation] old_x y
    lappend back [list $name $old_x]
    $inst setLocation $x $y
  }
  return $back
}

# Worst slack and total negative slack at setup (ps)
proc size_score {} {
  return [list [worst_slack -max] [total_negative_slack -max]]
}

proc size_better {after before} {
  lassign $after wns tns
  lassign $before old_wns old_tns
  return [expr {$wns > $old_wns + 0.05 || ($wns >= $old_wns - 0.01 && $tns > $old_tns + 0.05)}]
}

set size_verbose 0
proc size_in_place {margin rounds} {
  set block [ord::get_db_block]
  size_row_index
  set changes 0
  set tried {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {$inst_name ni $cells} {
          lappend cells $inst_name
        }
      }
    }
    set round_changes 0
    foreach inst_name $cells {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
        continue
      }
      if {[dict exists $tried $inst_name,[$master getName]]} {
        continue
      }
      dict set tried $inst_name,[$master getName] 1
      set before [size_score]
      set best ""
      set best_score $before
      foreach candidate [size_candidates $master] {
        set moves [size_fit $inst $candidate]
        if {$moves eq ""} {
          if {$::size_verbose} {
            puts "size in place: $inst_name [$candidate getName] does not fit"
          }
          continue
        }
        $inst swapMaster $candidate
        set back [size_apply $moves]
        set score [size_score]
        if {[size_better $score $best_score]} {
          set best [list $candidate $moves]
          set best_score $score
        }
        $inst swapMaster $master
        size_apply $back
      }
      if {$best ne ""} {
        lassign $best candidate moves
        $inst swapMaster $candidate
        size_apply $moves
        foreach move $moves {
          size_row_update [$block findInst [lindex $move 0]]
        }
        incr changes
        incr round_changes
        puts [format "size in place: %s %s to %s (%d neighbours slid), worst slack %.1f ps, TNS %.1f ps" $inst_name \
          [$master getName] [$candidate getName] [expr {[llength $moves] - 1}] [lindex $best_score 0] [lindex $best_score 1]]
      }
    }
    puts [format "size in place: round %d, %d paths below %.1f ps, %d cells changed" $round [llength $paths] $margin $round_changes]
    if {$round_changes == 0} {
      break
    }
  }
  puts "size in place: $changes cells changed"
}
