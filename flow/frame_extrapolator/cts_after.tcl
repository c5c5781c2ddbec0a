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
# The routed tile's slow-corner model gives the earliest and the latest
# clock arrival at its registers as the clock pin's min and max clock tree
# paths. A tile's clock pin counts with their middle.
set balance_macro_latency [dict create]
foreach name $hardened_blocks {
  set file [open $::env(FX_BUILD)/$name/${name}_slow.lib]
  set model [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $model -> value]} {
      error "clock balance: no $kind clock tree path in the $name model"
    }
    lappend paths $value
  }
  dict set balance_macro_latency $name [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  puts [format "clock balance: %s clock tree paths %.1f to %.1f ps" $name {*}$paths]
}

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
