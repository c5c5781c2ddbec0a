# ECO on top-36's ECO database: slew and hold, by the resizer on the
# extracted parasitics, then the routed repair's own route of the changed
# nets
#
# top-36's final reports (make at commit 3d9c045's RTL) read setup +5.1 ps
# but hold -6.6 ps at FF in func, at two paths from a splat buffer's
# test_entry registers to its SRAM's write data, and 8 pins over the
# 320 ps slew limit, all on one scan enable net (net49820) that a BUFx4f
# drives 120 um west to the gather's gate clones. This script reads the
# flow's ECO database with its extracted parasitics, repairs slew (a 25%
# margin, since the route of the routed repair's changed nets had left
# these pins over the limit on its 5% margin) and hold, legalizes only the
# new and changed cells, and writes repair_unrouted.odb and repair_nets.txt
# as flow/repair.tcl does, so that flow/repair_route.sh, flow/eco.tcl,
# flow/eco_apply.tcl and the final steps can follow (scripts/eco/top36_eco.sh).
# For top-36's build only, outside the flow and CI; the run record names
# the commit at which it ran.
#
# Usage: FX_BUILD=<flow folder> openroad -exit -no_init -threads 8 scripts/eco/top36_eco.tcl
# Reads frame_extrapolator/eco.odb and final.spef
set level frame_extrapolator
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $build/eco.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$level/rc_correlation.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
proc eco_report {when} {
  puts "top-36 ECO, $when: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
eco_report "as routed"
if {[sta::max_slew_violation_count] == 0 && [sta::worst_slack -min] >= 0} {
  error "top-36 ECO: no slew or hold miss on this database, so it is not top-36's"
}

# Cells and nets as routed
set block [ord::get_db_block]
array set routed {}
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set routed_pins([$net getName]) [net_pins $net]
  }
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $grt_iterations
repair_design -slew_margin 25 -cap_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
eco_report "after the repair (estimates on changed nets)"

# Only new and changed cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && [lindex $routed($name) 0] eq [$inst getLocation] \
      && [lindex $routed($name) 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement -max_displacement {120 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed($name)] || [lindex $routed($name) 0] ne [$inst getLocation] \
      || [lindex $routed($name) 1] ne [[$inst getMaster] getName]} {
    incr cells_changed
    puts "top-36 ECO: cell $name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set dirty([$net getName]) 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists routed_pins($name)] || $routed_pins($name) ne [net_pins $net]} {
    set dirty($name) 1
  }
}
if {$cells_changed == 0} {
  error "top-36 ECO: the repair changed no cell"
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_top36_eco.rpt

puts "top-36 ECO: $cells_changed cells new, resized or moved; [array size dirty] nets changed"
set file [open $build/repair_nets.txt w]
puts $file [join [lsort [array names dirty]] "\n"]
close $file
write_db $build/repair_unrouted.odb
