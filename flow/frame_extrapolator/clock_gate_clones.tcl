# Clock gate clones
# A unit's clock gate can feed several hundred registers spread over the
# band, and the tree below it then takes most of the insertion delay, so the
# gate's enable has to arrive far ahead of the registers' clock. Each gate
# with more than the cluster of sinks is cloned, and its sinks, sorted west
# to east, are shared out among the clones, each placed at its sinks'
# centre. Every clone takes the original's clock, enable and test enable.
set cluster 48
set cloned 0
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
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr cloned
  }

  # The original moves to the centre of the sinks it keeps
  set sum_x 0
  set sum_y 0
  foreach member [lrange $sinks 0 [expr {$size - 1}]] {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  $gate setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
}
global_connect
puts "clock gates: $cloned clones"
