# Placement of the gather's carried-candidate compares
# Each of the eight compares (g_left_compare[0] to [6] and u_running_compare
# in u_gather_seq) takes one lane's group candidate depth and the shared
# register above_depth, and its result goes through lane 7's pick to
# carry_depth, beside above_depth. The timing-driven global placement put
# each compare beside its lane's candidate register, which stand along the
# band: in run top-30 the compares of lanes 0 to 3 lay at x = 132 to 192 um
# and above_depth at x = 294 to 312 um, so the path from above_depth went out
# to the compare and back to carry_depth (222.6 ps of wire delay on the
# fanout net to the compares at up to 449 ps of slew, setup -80.0 ps after
# the ECO of run top-31), while the candidate registers' paths through the
# same compares kept +10.9 to +91.8 ps. With the compares beside above_depth
# the candidate's path crosses the band once, as it did, and the path from
# above_depth no longer does.
#
# After the global placement each compare's cells are therefore moved to
# above_depth's centroid, each compare on its own spot of a 4 x 2 grid
# around it, their spread about their own centroid scaled down; the scan
# stage's repair then buffers the candidate nets and legalizes. Moved alone
# (run top-32's first placement), the compares left lane 7's pick, which
# takes their results, where it was: at the scan stage, on ideal clocks and
# placement estimates, the path from above_depth read -65.2 ps against
# +16.7 ps before, with 26 fF on a compare's OAI21x1 output.
# The top's settings wrap global_placement with this step, since the place
# stage's script is shared with the tile.
set compare_grid_pitch {6.0 4.0}
set compare_spread_scale 0.3

proc compare_centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_gather_compares {} {
  set block [ord::get_db_block]
  set above {}
  array set compares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_gather_seq\.above_depth\\?\[\d+\\?\]} $name]} {
      lappend above $inst
    } elseif {[regexp {^u_gather_seq\.g_left_compare\\?\[(\d)\\?\]\.u_compare/} $name -> source]} {
      lappend compares($source) $inst
    } elseif {[string match u_gather_seq.u_running_compare/* $name]} {
      lappend compares(7) $inst
    }
  }
  if {[llength $above] != 16} {
    error "compare placement: [llength $above] above_depth registers found, 16 expected"
  }
  if {[array size compares] != 8} {
    error "compare placement: [array size compares] compares found, 8 expected"
  }
  lassign [compare_centroid $above] target_x target_y
  set dbu [$block getDbUnitsPerMicron]
  lassign $::compare_grid_pitch pitch_x pitch_y
  set core [$block getCoreArea]
  set moved 0
  foreach source [lsort -integer [array names compares]] {
    set insts $compares($source)
    lassign [compare_centroid $insts] from_x from_y
    set spot_x [expr {$target_x + (($source % 4) - 1.5) * $pitch_x * $dbu}]
    set spot_y [expr {$target_y + (($source / 4) - 0.5) * $pitch_y * $dbu}]
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set x [expr {round($spot_x + ($x - $from_x) * $::compare_spread_scale)}]
      set y [expr {round($spot_y + ($y - $from_y) * $::compare_spread_scale)}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
    puts [format "compare placement: compare %d, %d cells, from (%.1f, %.1f) to (%.1f, %.1f) um" $source \
      [llength $insts] [expr {$from_x / $dbu}] [expr {$from_y / $dbu}] [expr {$spot_x / $dbu}] [expr {$spot_y / $dbu}]]
  }
  puts "compare placement: $moved cells moved beside above_depth"
}

# The cells around the compares then settle to their new place
# (compare_settle): "incremental" holds the compares where they were put and
# runs the global placement again from the placed cells; "cone" moves the
# combinational cells behind each compare's result, up to the registers,
# beside them as well.
if {![info exists compare_settle]} {
  set compare_settle cone
}
set compare_cone_depth 5

proc compare_cone {insts} {
  set cone {}
  array set seen {}
  foreach inst $insts {
    set seen([$inst getName]) 1
  }
  set front $insts
  for {set depth 0} {$depth < $::compare_cone_depth} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set other [$load getInst]
          set master [$other getMaster]
          if {[info exists seen([$other getName])] || [$master isBlock]
              || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} {
            continue
          }
          set seen([$other getName]) 1
          lappend next $other
          lappend cone $other
        }
      }
    }
    set front $next
  }
  return $cone
}

proc settle_gather_compares {args} {
  set block [ord::get_db_block]
  set compares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_gather_seq\.g_left_compare\\?\[\d\\?\]\.u_compare/} $name]
        || [string match u_gather_seq.u_running_compare/* $name]} {
      lappend compares $inst
    }
  }
  if {$::compare_settle eq "incremental"} {
    foreach inst $compares {
      $inst setPlacementStatus LOCKED
    }
    global_placement_stock -incremental {*}$args
    foreach inst $compares {
      $inst setPlacementStatus PLACED
    }
    puts "compare placement: [llength $compares] compares held, the rest placed again incrementally"
  } elseif {$::compare_settle eq "cone"} {
    set cone [compare_cone $compares]
    lassign [compare_centroid $compares] target_x target_y
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {15.0 * $dbu}]
    lassign [compare_centroid $cone] from_x from_y
    set moved 0
    foreach inst $cone {
      lassign [$inst getLocation] x y
      if {abs($x - $target_x) + abs($y - $target_y) < $near} {
        continue
      }
      $inst setLocation [expr {round($target_x + ($x - $from_x) * $::compare_spread_scale)}] \
        [expr {round($target_y + ($y - $from_y) * $::compare_spread_scale)}]
      incr moved
    }
    puts "compare placement: $moved of [llength $cone] cells behind the compares moved beside them"
  } else {
    error "compare placement: compare_settle $::compare_settle is neither incremental nor cone"
  }
}

if {[info commands global_placement] ne "" && [info commands global_placement_stock] eq ""} {
  rename global_placement global_placement_stock
  proc global_placement {args} {
    global_placement_stock {*}$args
    place_gather_compares
    settle_gather_compares {*}$args
  }
}
