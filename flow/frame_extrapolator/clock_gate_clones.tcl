# Clock gate clones
# A unit's clock gate can feed several hundred registers spread over the
# band, and the tree below it then takes most of the insertion delay, so the
# gate's enable has to arrive far ahead of the registers' clock. Each gate
# with more than the cluster of sinks is cloned, and its sinks, sorted west
# to east, are shared out among the clones, each placed at its sinks'
# centre. Every clone takes the original's clock, enable and test enable.
set cluster 48
set cloned 0

# A gate stands at its sinks' centre, or, where that falls on a macro, at
# the sink nearest to it. The sinks of one clone at the east end lay north
# and south of a color SRAM; legalized off the SRAM, the clone stood 112 um
# from its tree and drove it at 260 ps of slew (run top-08).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc gate_site {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set halo [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach box $::macro_boxes {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set best ""
      foreach member $members {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set site [lrange $member 0 1]
        }
      }
      return $site
    }
  }
  return [list $x $y]
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {$iterm ne $output} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups [expr {int(ceil(double([llength $sinks]) / $cluster))}]
  if {$groups < 2} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$group"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone_$group"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[gate_site $members]
    $clone setPlacementStatus PLACED
    incr cloned
  }

  # The original moves to the sinks it keeps
  $gate setLocation {*}[gate_site [lrange $sinks 0 [expr {$size - 1}]]]
}
global_connect
puts "clock gates: $cloned clones"
