# Global route set-up at the top

# Layer adjustments
# With 0.25 on M3 to M7 the trial route of the placed top left 42 overflow
# after 30 extra iterations of nearly three minutes each, in single GCells
# at the mouth of the tile channel between columns 1 and 2 and beside the
# splat buffers, while no layer was more than 49% used. With the lighter
# cut below, 22 overflow were left after 40 iterations (run top-08), all
# in GCells of zero capacity, which rip-up cannot change.
foreach {layer adjustment} {M2 0.3 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Supply via stacks over the splat buffers
# A splat buffer blocks M1 to M4, so M6 is the only horizontal layer over
# it, and the stacked vias from the M5 columns up to the M8 straps block M6
# where they cross. Those GCells held 14 of the 22 overflow. The M5 columns
# reach M8 outside the buffers at two crossings each, so the stacks over the
# buffers go.
set block [ord::get_db_block]
set buffer_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend buffer_boxes [$inst getBBox]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M5 M6 M7}} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach buffer $buffer_boxes {
        if {$x > [$buffer xMin] && $x < [$buffer xMax] && $y > [$buffer yMin] && $y < [$buffer yMax]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "global route set-up: $removed supply vias from M5 to M8 over the splat buffers removed"

# Overflow left in GCells of zero capacity, and incremental reroutes
# The router's rip-up cannot clear a GCell without capacity, so the top's
# routes keep what is left after the iterations, and the detailed router
# settles those GCells. Every route writes its overflow to the log, and
# the stage fails when more than a few GCells are left. After the clock
# tree's 12,144 hold buffers an overflow iteration took two minutes (run
# top-08), so only the first route is a full one: the stage's later routes
# reroute the nets that the repairs changed, in the router's incremental
# mode.
set grt_iterations 30
set grt_overflow_limit 40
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
  } else {
    global_route_stock -end_incremental -congestion_report_file $path -allow_congestion
  }
  grt_overflow $path
  if {$::grt_calls < 3} {
    global_route_stock -start_incremental
  }
}
