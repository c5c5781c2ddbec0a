# Scan chains stitched by placement, then repair and legal placement
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/libraries.tcl
read_db $build/place.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Weak kit drives stay out of repair, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set block [ord::get_db_block]

# Net tracing through buffers and inverters (and clock gates on clock nets)
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_back {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domains {}
foreach flop $flops {
  lassign [trace_back [[$flop findITerm CLK] getNet]] kind clock
  if {$kind ne "port"} {
    error "scan: [$flop getName] has no clock port"
  }
  set domain($flop) $clock
  dict lappend domains $clock $flop
}

# Synchronizer pairs
# A flop fed straight from a flop of the other clock is a synchronizer's
# first stage. Its second stage follows it in the chain, so that the first
# stage drives nothing else and never ends a chain.
set follower {}
foreach flop $flops {
  lassign [trace_back [[$flop findITerm D] getNet]] kind source
  if {$kind eq "cell" && [info exists domain($source)] && $domain($source) eq $domain($flop)} {
    dict lappend follower $source $flop
  }
}
set second_stage {}
foreach flop $flops {
  lassign [trace_back [[$flop findITerm D] getNet]] kind source
  if {$kind eq "cell" && [info exists domain($source)] && $domain($source) ne $domain($flop)} {
    if {[dict exists $follower $flop] && [llength [dict get $follower $flop]] == 1} {
      dict set second_stage $flop [dict get $follower $flop]
      set is_second([dict get $follower $flop]) 1
    }
  }
}

# Chain ports
# The RTL ties off the scan_out bits that the flow stitches, directly or
# through a port buffer. At the top the other bits already carry the tiles'
# chains. The pin that the tie drives is the one the chain's end takes over.
proc tied_pin {bterm} {
  set driver [driver_of [$bterm getNet]]
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getInst] getMaster]
  if {[string match TIE* [$master getName]]} {
    return $bterm
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  set source [driver_of [[lindex $inputs 0] getNet]]
  if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
    return [lindex $inputs 0]
  }
  return ""
}
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [tied_pin $bterm] ne ""} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]

# Chains per domain
# Every domain gets the chains its length limit needs, and the rest go one at
# a time to the domain with the longest chains.
set chain_count [llength $chain_ports]
set chains_of {}
set assigned 0
dict for {clock members} $domains {
  set count [expr {max(1, int(ceil(double([llength $members]) / $scan_chain_limit)))}]
  dict set chains_of $clock $count
  incr assigned $count
}
if {$assigned > $chain_count} {
  error "scan: the limit of $scan_chain_limit flops a chain needs $assigned chains, the level has $chain_count"
}
while {$assigned < $chain_count} {
  set longest ""
  dict for {clock members} $domains {
    set length [expr {double([llength $members]) / [dict get $chains_of $clock]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr assigned
}

# Chain order by placement
# A domain is cut into columns west to east, each of an equal share of the
# flops left, which never exceeds the limit. A synchronizer pair that would
# cross a cut with one place left gives that place to the next single flop
# east of it, so that the share is met exactly and no later chain runs over.
# Each chain climbs the west half of its column and comes back down the east
# half, so it starts and ends near the south edge.
set chains {}
foreach clock [lsort [dict keys $domains]] {
  set units {}
  foreach flop [dict get $domains $clock] {
    if {[info exists is_second($flop)]} {
      continue
    }
    set members [list $flop]
    if {[dict exists $second_stage $flop]} {
      lappend members [dict get $second_stage $flop]
    }
    set x [[$flop getBBox] xMin]
    set y [[$flop getBBox] yMin]
    lappend units [list $x $y $members]
  }
  set units [lsort -integer -index 0 $units]
  set columns [dict get $chains_of $clock]
  set remaining [llength [dict get $domains $clock]]
  set share [expr {int(ceil(double($remaining) / $columns))}]
  set current {}
  set filled 0
  set index 0
  while {$index < [llength $units]} {
    set unit [lindex $units $index]
    set size [llength [lindex $unit 2]]
    if {$columns > 1 && $filled + $size > $share} {
      if {$filled < $share} {
        for {set later [expr {$index + 1}]} {$later < [llength $units]} {incr later} {
          if {[llength [lindex $units $later 2]] == 1} {
            lappend current [lindex $units $later]
            incr filled
            set units [lreplace $units $later $later]
            break
          }
        }
      }
      lappend chains [list $clock $current]
      incr remaining -$filled
      incr columns -1
      set share [expr {int(ceil(double($remaining) / $columns))}]
      set current {}
      set filled 0
      continue
    }
    lappend current $unit
    incr filled $size
    incr index
  }
  lappend chains [list $clock $current]
}
foreach chain $chains {
  set length 0
  foreach unit [lindex $chain 1] {
    incr length [llength [lindex $unit 2]]
  }
  if {$length > $scan_chain_limit} {
    error "scan: a chain of [lindex $chain 0] holds $length flops, over the limit of $scan_chain_limit"
  }
}

# Chains take their ports in the same west-to-east order
set placed_chains {}
foreach chain $chains {
  set sum 0.0
  foreach unit [lindex $chain 1] {
    set sum [expr {$sum + [lindex $unit 0]}]
  }
  lappend placed_chains [list [expr {$sum / max(1, [llength [lindex $chain 1]])}] $chain]
}
set placed_ports {}
foreach port $chain_ports {
  lappend placed_ports [list [[[$block findBTerm "scan_out\[$port\]"] getBBox] xMin] $port]
}
set chains {}
foreach entry [lsort -real -index 0 $placed_chains] {
  lappend chains [lindex $entry 1]
}
set chain_ports {}
foreach entry [lsort -integer -index 0 $placed_ports] {
  lappend chain_ports [lindex $entry 1]
}

# Where the level puts chain pins on both long edges (the top), every
# second chain climbs down its west half and back up its east half, so that
# its ends lie near the north edge and the pins of the chains split between
# the two edges.
proc chain_path {units index} {
  global chain_pin_layer
  set half [expr {[llength $units] / 2}]
  set down [expr {[info exists chain_pin_layer] && $index % 2 == 1}]
  set west [lsort -integer {*}[expr {$down ? "-decreasing" : ""}] -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set east [lsort -integer {*}[expr {$down ? "" : "-decreasing"}] -index 1 [lrange $units $half end]]
  return [concat $west $east]
}

set report [open $build/scan_chains.txt w]
set index 0
foreach chain $chains port $chain_ports {
  lassign $chain clock units
  set path [chain_path $units $index]
  incr index
  set order {}
  foreach unit $path {
    lappend order {*}[lindex $unit 2]
  }

  # Stitch from scan_in through every flop's QN to scan_out
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }

  # The chain's last flop takes over the pin that the tie drove
  # At the top the last flop's output also feeds functional logic, and the
  # repair of that tree left the port at the far end of a repeater chain, so
  # a buffer beside the flop takes the chain out first.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set pin [tied_pin $scan_out]
  $pin disconnect
  if {[info exists chain_pin_layer]} {
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_end_${port}_buffer"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_end_$port"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
  if {[info exists chain_pin_layer] && $pin ne $scan_out} {
    # The tie's buffer stays where the tie was placed, far from the chain,
    # so it goes, and the port buffer of the next step takes its place.
    set tie_buffer [$pin getInst]
    set old_net [$scan_out getNet]
    odb::dbInst_destroy $tie_buffer
    $scan_out disconnect
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    $scan_out connect $net
  } else {
    $pin connect $net
  }
  puts $report "chain scan_in\[$port\] to scan_out\[$port\] clock $clock flops [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "scan: [llength $flops] flops in [llength $chains] chains"

# Chain pins beside the chain ends
# At the top the level's own flops sit in the band and the east end, far
# from the edges, so each chain's pins move to the nearest free M7 track
# off the tiles, on whichever long edge gives the shorter path from the
# chain's first or last flop. A track next to a taken one stays free, so
# that every pin keeps an access track on either side.
proc free_track {taken covered x} {
  global chain_pin_offset chain_pin_pitch die_width
  set track [expr {round(($x - $chain_pin_offset) / $chain_pin_pitch)}]
  for {set step 0} {$step < 20000} {incr step} {
    set candidate [expr {$track + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
    set along [expr {$chain_pin_offset + $candidate * $chain_pin_pitch}]
    set free [expr {$along > 0.5 && $along < $die_width - 0.5}]
    foreach range $covered {
      if {$along > [lindex $range 0] - 0.2 && $along < [lindex $range 1] + 0.2} {
        set free 0
      }
    }
    if {$free && ![dict exists $taken $candidate] && ![dict exists $taken [expr {$candidate - 1}]] && ![dict exists $taken [expr {$candidate + 1}]]} {
      return $candidate
    }
  }
  error "scan: no free track near x = $x"
}

if {[info exists chain_pin_layer]} {
  set dbu [$block getDbUnitsPerMicron]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set moved {}
  foreach port $chain_ports {
    lappend moved "scan_in\[$port\]" "scan_out\[$port\]"
  }
  set taken {south {} north {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $moved} {
      continue
    }
    set box [$bterm getBBox]
    set track [expr {round((double([$box xMin] + [$box xMax]) / 2 / $dbu - $chain_pin_offset) / $chain_pin_pitch)}]
    if {[$box yMin] == 0} {
      dict set taken south $track 1
    } elseif {[$box yMax] == [[$block getDieArea] yMax]} {
      dict set taken north $track 1
    }
  }
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      lappend covered [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
    }
  }
  set pin_report [open $build/scan_pins.txt w]
  set index 0
  foreach chain $chains port $chain_ports {
    lassign $chain clock units
    set path [chain_path $units $index]
    incr index
    set ends [list "scan_in\[$port\]" [lindex $path 0] "scan_out\[$port\]" [lindex $path end]]
    foreach {name unit} $ends {
      set x [expr {double([lindex $unit 0]) / $dbu}]
      set y [expr {double([lindex $unit 1]) / $dbu}]
      set best ""
      foreach edge {south north} across [list 0.096 [expr {$die_height - 0.096}]] {
        set candidate [free_track [dict get $taken $edge] $covered $x]
        set along [expr {$chain_pin_offset + $candidate * $chain_pin_pitch}]
        set distance [expr {abs($along - $x) + abs($across - $y)}]
        if {$best eq "" || $distance < [lindex $best 4]} {
          set best [list $edge $candidate $along $across $distance]
        }
      }
      lassign $best edge candidate along across distance
      dict set taken $edge $candidate 1
      place_pin -pin_name $name -layer $chain_pin_layer -location [list $along $across] \
        -pin_size [list $chain_pin_width 0.192] -force_to_die_boundary
      puts $pin_report [format "%s %s %.3f end flop %.3f %.3f distance %.1f" $name $edge $along $x $y $distance]
    }
  }
  close $pin_report
}

# Ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Port buffers
# Every port meets a buffer of its own before any logic, so that the load
# behind a pin and the drive in front of it are the flow's, not the
# neighbour's. The clock ports keep their trees.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# A chain pin in a tile channel, which has no rows, gets its buffer at the
# nearest row, at the channel's mouth in the band.
if {[info exists chain_pin_layer]} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach name $moved {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      set x [expr {min(max($pin_x, $x0), $x1 - $dbu)}]
      set y [expr {min(max($pin_y, $y0), $y1)}]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setLocation [lindex $best 0] [lindex $best 1]
    }
  }
}

# Electrical and setup repair
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -repair_tns 100

# Threshold recovery
# The speed script maps much of the logic to SLVT, above its 28% share. Every
# SLVT cell whose output keeps more than the margin of slack goes back to its
# LVT twin, which has the same footprint and pins, from the widest margin
# down until the share is met.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}
foreach margin $vt_margins {
  if {[slvt_share] <= $slvt_target} {
    break
  }
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::get_port_pin_error pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
    if {$slack > $margin} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    }
  }
  estimate_parasitics -placement
  puts [format "threshold recovery: margin %d ps, SLVT %.1f%%" $margin [expr {100 * [slvt_share]}]]
}

# Legal placement
detailed_placement
check_placement
global_connect

write_db $build/scan.odb
