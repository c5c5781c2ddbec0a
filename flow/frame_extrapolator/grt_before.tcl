# Global route set-up at the top

# Wire estimates correlated with the extracted parasitics
source flow/frame_extrapolator/rc_correlation.tcl

# Layer adjustments
# The stage takes the shares of the level's settings (grt.tcl). Runs top-08
# to top-13 set 0.3 on M2 and 0.15 above here; the revised RTL overflowed
# with them (run top-13).

# Supply via stacks over the splat buffers
# The stacks where the M5 supply columns meet the M8 straps over the splat
# buffers stay. Their M6 landings close some of the router's GCells over the
# buffers (zero capacity, which rip-up cannot clear, run top-08), and run
# top-10 removed them to open those GCells: the buffers' supply then reached
# M8 only outside them, and sign-off read a static drop of 23.5% on VDD and
# 22.2% on VSS at a splat buffer, with 368 M6 width and 33 V7 enclosure
# markers where the stacks had been. The detailed router settles the
# GCells that the stacks close.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pockets at the tiles' east ends
# A tile's obstruction ends 0.456 um into a GCell column of the router's
# 0.57 um grid. That column then has no vertical capacity beside the tile
# but stays open to the east, and eight broadcast nets detoured through it
# and overflowed there (run top-08). Blockages on the horizontal layers
# over the part of that column which the tile already blocks close the
# pocket; they remove no real track and go again after the last route.
set tech [ord::get_db_tech]
set gcell 570
set pockets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "lane_tile"} {
    continue
  }
  foreach master_box [$master getObstructions] {
    if {[[$master_box getTechLayer] getName] eq "M2"} {
      set obstruction $master_box
    }
  }
  set box [$inst getBBox]
  set east [expr {[$box xMin] + [$obstruction xMax]}]
  switch [$inst getOrient] {
    R0 {
      set bottom [expr {[$box yMin] + [$obstruction yMin]}]
      set top [expr {[$box yMin] + [$obstruction yMax]}]
    }
    MX {
      set bottom [expr {[$box yMax] - [$obstruction yMax]}]
      set top [expr {[$box yMax] - [$obstruction yMin]}]
    }
    default {
      error "global route set-up: tile [$inst getName] in [$inst getOrient]"
    }
  }
  set left [expr {($east / $gcell) * $gcell}]
  if {$left == $east} {
    continue
  }
  foreach layer {M2 M4 M6} {
    lappend pockets [odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $east $top]
  }
}
puts "global route set-up: [llength $pockets] blockages close the pockets at the tiles' east ends"

# Overflow left in GCells of zero capacity, and incremental reroutes
# The router's rip-up cannot clear a GCell without capacity, so the top's
# routes keep what is left after the iterations, and the detailed router
# settles those GCells. Every route writes its overflow to the log, and
# the stage fails when more than a few GCells are left. After the clock
# tree's hold buffers an overflow iteration took two and a half minutes (run
# top-08), so only the first route is a full one: the stage's later routes
# reroute the nets that the repairs changed, in the router's incremental
# mode. The repair commands keep the routes of the nets they change in an
# incremental mode of their own, so the stage starts the router's only
# around each legalization, as the stock flow does: started before the
# estimate, it dropped the routes that the estimate needs (run top-08), and
# started before repair_timing, the two modes together left an edge's usage
# below zero (GRT-0229, usage 65535, run top-09).
set grt_iterations 25
set grt_overflow_limit 40

# Repair on the route's parasitics at the top
# Slew and setup are repaired on the global route's parasitics, with the
# router following each change in its incremental mode. Run top-10 had
# stopped this at the top: with the grid then over capacity, repair_design
# took 60 to 70 minutes and setup repair 20 more. Since top-14 the first
# route ends without overflow, and on a trial at commit 1f64cc0 (run top-18)
# the two repairs took about 10 minutes and left setup at +0.9 ps, where the
# stage without them had left -154.7 ps (run top-16). Hold stays with the
# routed repair: hold repair here had not printed its first iteration after
# 30 minutes on 3,347 endpoints, spent in the router's update for each
# hold buffer (run top-10).
set grt_repair 1
set grt_hold 0
set grt_calls 0
rename global_route global_route_stock
proc grt_overflow {path} {
  set report ""
  if {[file exists $path]} {
    set file [open $path]
    set report [read $file]
    close $file
  }
  set cells [regexp -all {violation type} $report]
  set zero [regexp -all {capacity:0 } $report]
  puts "global route: $cells GCells over capacity, $zero of them with zero capacity"
  if {$cells > $::grt_overflow_limit} {
    error "global route: $cells GCells over capacity, more than $::grt_overflow_limit"
  }
}
proc global_route {args} {
  incr ::grt_calls
  set index [lsearch -exact $args -congestion_report_file]
  if {$index < 0} {
    error "global route: no congestion report file"
  }
  # The router writes the report only when overflow is left
  set path [lindex $args [expr {$index + 1}]]
  file delete -force $path
  if {$::grt_calls == 1} {
    global_route_stock {*}$args -allow_congestion -congestion_report_iter_step 5
  } elseif {$::grt_repair} {
    global_route_stock -end_incremental -congestion_report_file $path -allow_congestion
  } else {
    puts "global route: call $::grt_calls skipped, the stage makes no repair at the top"
    return
  }
  grt_overflow $path
  if {$::grt_calls == 1} {
    # The first route, kept for reading the routes of the worst paths
    write_db $::build/grt_first.odb
  }
  if {$::grt_calls == 3 || ($::grt_calls == 1 && !$::grt_repair)} {
    foreach pocket $::pockets {
      odb::dbObstruction_destroy $pocket
    }
  }
}

# Legalization of repair buffers
# repair_design puts wire buffers on the estimated Steiner tree, which
# crosses the tiles and the SRAMs, where the top has no rows. Four such
# buffers lay further from a row than the legalizer's default reach of 500
# sites and 100 rows (27 um each way), and the stage stopped (DPL-0036, run
# top-09). The tiles, 110.6 x 56.2 um, are the largest blocks on the die,
# so the stage's legalizations may move a cell up to 120 um along the rows
# and 60 um across them.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
  if {!$::grt_repair} {
    puts "detailed_placement: skipped, the stage makes no repair at the top"
    return
  }
  if {$::grt_calls < 3} {
    global_route_stock -start_incremental
  }
  detailed_placement_stock -max_displacement {120 60} {*}$args
}

# The repair commands, which a level without repair here skips
rename repair_design repair_design_stock
proc repair_design {args} {
  if {$::grt_repair} {
    return [repair_design_stock {*}$args]
  }
  puts "repair_design: skipped, the stage makes no repair at the top"
}
rename repair_timing repair_timing_stock
proc repair_timing {args} {
  if {"-hold" in $args && !$::grt_hold} {
    puts "repair_timing $args: skipped, hold is repaired on the routed database"
    return
  }
  if {$::grt_repair} {
    set result [repair_timing_stock {*}$args]
    if {[info exists ::clock_cell_masters]} {
      clock_cells_restore
    }
    return $result
  }
  puts "repair_timing $args: skipped, the stage makes no repair at the top"
}
