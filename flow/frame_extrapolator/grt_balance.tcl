# Clock balancing on the first route's parasitics
# The tree stage balances on placement estimates, which give every clock
# wire the resistance of M5 along a Steiner tree. On the global route's
# parasitics the two halves of top-17's H-tree were 65 ps apart (673.0 and
# 607.9 ps mean register arrival at SS under clkbuf_1_0_0 and clkbuf_1_1_0),
# and 92 ps apart once routed, while each level-3 branch kept a spread of
# about 45 ps (5th to 95th percentile). The same chains are therefore laid
# again here, on the route's parasitics, before any repair reads the clock.
set balance_clocks {core_clk}
set balance_quantile 0.99
set balance_passes 3
set balance_max_chain 16
set balance_buffers {BUFx4_ASAP7_75t_L 27.0 BUFx2_ASAP7_75t_L 22.0 BUFx6f_ASAP7_75t_L 19.0}
set balance_tolerance 9.5
source flow/frame_extrapolator/tile_latency.tcl

# Each pass's chains are routed in the router's incremental mode. Their
# database edits leave nets marked invalid in the estimator, which only a
# placement estimate clears, so that comes first. Without it repair_design
# stopped on them (EST-0104, also seen with one buffer on the tile).
proc balance_estimate {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
proc balance_before_changes {} {
  global_route_stock -start_incremental
}
proc balance_after_changes {inserted} {
  set path $::build/congestion_balance.rpt
  file delete -force $path
  if {$inserted} {
    detailed_placement_stock -max_displacement {120 60}
  }
  global_route_stock -end_incremental -congestion_report_file $path -allow_congestion
  grt_overflow $path
}
source flow/clock_balance.tcl

# The port budgets count from the register nearest the new mean
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
balance_estimate

# The balanced tree is kept as it is
# The timing repairs below swapped the threshold of the trunk, the chains
# and a gate on one branch (run top-27: 18 cells to SLVT, from clkbuf_0 to
# a leaf of the frame control and the read feeder's gate), which left that
# branch about 100 ps early and the stage at -87.2 ps. Marking the clock
# cells dont_touch stopped repair_design, which then could not buffer the
# scan enable nets before the gates' SE pins (RSZ-3006). So every buffer,
# inverter and clock gate on the clock nets keeps the cell it has now, and
# the stage's repair_timing puts back any that it changed.
set clock_cell_masters {}
set clock_drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$drives_clock && [regexp {^(BUF|INV|HB|ICG)} $master]} {
    incr clock_drivers
  }
  if {($drives_clock && [regexp {^(BUF|INV|HB|ICG)} $master]) || [string match ICG* $master]} {
    dict set clock_cell_masters [$inst getName] $master
  }
}
if {$clock_drivers == 0} {
  error "clock balance: no buffer or gate drives a clock net, so the tree was not found"
}
puts "clock balance: [dict size $clock_cell_masters] clock cells keep their cells through the repairs"

proc clock_cells_restore {} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name master} $::clock_cell_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock balance: clock cell $name was removed by a repair"
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "clock balance: $restored clock cells put back to their cells after the repair"
}
