# Top clock tree after the tree builder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates far from their tree
# A gate drives its tree's first buffer, which the tree builder puts at the
# centre of the gate's sinks. A gate whose farthest load is still more than
# 20 um away takes the x4 cell, before the balancing reads its delay.
set upsized 0
foreach gate [$block getInsts] {
  set master_name [[$gate getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(.*)$} $master_name -> flavour]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$gate getLocation] x y
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  if {$farthest > 20 * $dbu} {
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
    incr upsized
  }
}
puts "clock gates: $upsized far from their tree take the x4 cell"

# Tile insertion delay
source flow/frame_extrapolator/tile_latency.tcl

# Tile clocks from an upper level of the tree
# The tree builder hangs each tile's clock buffer on a leaf like a register,
# so the tile's own insertion came on top of a leaf's, and the balancing
# padded every other branch up to the tiles: 2,229 chain buffers towards a
# target of 697.5 ps, where the registers' 99th percentile was 559.1 ps (run
# top-14). Each tile's clock buffer is fed instead from the ancestor whose
# arrival, with repeaters along the way, comes closest to the registers'
# 99th percentile less the tile's insertion, from below, so that the
# balancing pads the tile's branch and not the rest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set upper_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" && $arrival > -1e6
      && [string match {SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend upper_arrivals $arrival
  }
}
set upper_arrivals [lsort -real $upper_arrivals]
set upper_registers [lindex $upper_arrivals [expr {int(floor(0.99 * ([llength $upper_arrivals] - 1)))}]]
set upper_spacing 60.0
set upper_repeater_delay 30.0
set upper_repeater BUFx12_ASAP7_75t_L
set upper_count 0

proc upper_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc upper_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ni $hardened_blocks} {
    continue
  }
  set tile_pin [$tile findITerm core_clk]
  set tile_buffer [[upper_driver [$tile_pin getNet]] getInst]
  set buffer_input [$tile_buffer findITerm A]
  lassign [$tile_buffer getLocation] buffer_x buffer_y
  # Delay from the buffer's input to the tile pin, as it is now
  set buffer_delay [expr {[upper_arrival $tile_pin] - [upper_arrival $buffer_input]}]
  set wanted [expr {$upper_registers - [dict get $balance_macro_latency [[$tile getMaster] getName]] - $buffer_delay}]

  # Ancestors from the leaf up, with the arrival that each would give
  set choice ""
  set net [$buffer_input getNet]
  while {$net ne "NULL"} {
    set driver [upper_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set ancestor [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$ancestor getMaster] getName]]} {
      break
    }
    lassign [$ancestor getLocation] x y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    set repeaters [expr {int(floor($distance / $upper_spacing))}]
    set estimate [expr {[upper_arrival $driver] + $repeaters * $upper_repeater_delay}]
    if {$estimate <= $wanted} {
      set choice [list $driver $repeaters $estimate $distance]
      break
    }
    set choice [list $driver $repeaters $estimate $distance]
    set net [[$ancestor findITerm A] getNet]
  }
  if {$choice eq ""} {
    error "tile clocks: no ancestor for [$tile getName]"
  }
  lassign $choice driver repeaters estimate distance
  set ancestor [$driver getInst]
  if {[$driver getNet] eq [$buffer_input getNet]} {
    puts [format "tile clocks: %s stays on %s" [$tile getName] [$ancestor getName]]
    continue
  }

  # Repeaters on the line from the ancestor to the tile's buffer
  lassign [$ancestor getLocation] from_x from_y
  set net [$driver getNet]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set name "tile_clock_$upper_count"
    incr upper_count
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $upper_repeater] "${name}_buffer"]
    set repeater_net [odb::dbNet_create $block $name]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    $repeater setLocation [expr {int($from_x + $fraction * ($buffer_x - $from_x))}] \
      [expr {int($from_y + $fraction * ($buffer_y - $from_y))}]
    $repeater setPlacementStatus PLACED
    set net $repeater_net
  }
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  puts [format "tile clocks: %s from %s (%.1f ps, %.0f um, %d repeaters), wanted %.1f ps at the buffer" \
    [$tile getName] [$ancestor getName] $estimate $distance $repeaters $wanted]

  # Tree buffers left without a load
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [upper_driver $old_net]
    if {$driver eq "NULL"} {
      break
    }
    set dead [$driver getInst]
    set above [[$dead findITerm A] getNet]
    puts "tile clocks: [$dead getName] has no load left and goes"
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $old_net
    set old_net $above
  }
}
puts [format "tile clocks: registers' 99th percentile %.1f ps, %d repeaters" $upper_registers $upper_count]

# Balancing of both clocks
# Every register, SRAM and tile of a clock is padded to one target, the
# reset stages too: their outputs reach the unit clock gates' enables
# through the reset tree, which repair times on the balanced clock.
set balance_clocks {core_clk ring_clk}
set balance_quantile 0.99
set balance_passes 5
set balance_max_chain 16

# Chain buffers, slowest first, with their delay (ps) in a legalized chain
# at SS. They are LVT like the tree, so that the chains track the tree's
# delay at the fast corner. The mix gives steps of a few ps, and a branch
# less early than half the fastest buffer is left.
set balance_buffers {BUFx4_ASAP7_75t_L 27.0 BUFx2_ASAP7_75t_L 22.0 BUFx6f_ASAP7_75t_L 19.0}
set balance_tolerance 9.5
source flow/clock_balance.tcl

# Scan chains by leaf net, now that the leaves are final
source flow/frame_extrapolator/scan_reorder.tcl
