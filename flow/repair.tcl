# Repair on the routed database: slew, capacitance, setup and hold
# The placement estimate puts long nets on the platform's mean layer, while
# the detailed router lays some of them on thin lower metal. The routed top
# of run top-11 had a 1,085 ps slew at a tile's sample_depth pin behind a
# BUFx3 of the placement's repair (-163.6 ps setup) and 757 slew
# violations, which threshold swaps alone cannot mend. This stage repairs
# against the extracted parasitics with buffering, sizing and hold buffers,
# and legalizes only the new and changed cells.
#
# The changed nets are then routed again from new guides, which the
# incremental global route lays for them (flow/repair_route.tcl).
#
# A level with repair_on_route 0 in its settings gets no timing repair here,
# and its database passes on unchanged unless slew or capacitance misses or
# its repair settings (flow/<level>/repair_settings.tcl) ask for setup
# repair by threshold swaps and sizing in place (size_on_route 1,
# flow/size_in_place.tcl).
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $build/route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# A level's wire estimates correlated with its extracted parasitics, for
# the nets that the repair changes
if {[file exists flow/$level/rc_correlation.tcl]} {
  source flow/$level/rc_correlation.tcl
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
# The port budgets name the register nearest the mean clock arrival, which
# the constraints pick when they are read, so they are read once the
# extracted parasitics are in. Read before them, the pick came from a tree
# without wires: the ECO stage of run top-14 read -4.2 ps of hold where the
# final report, which reads the parasitics first, read -64.4 ps on the same
# database, at scan input ports whose budget counts from that register.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
proc repair_report {when} {
  puts "$when: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
repair_report "as routed"

# A level without timing repair here still mends slew and capacitance,
# which the ECO's threshold swaps alone cannot: the routed tile of run
# tile-12 had a BUFx10 net of 22 loads at 330 ps of slew at FF.
set size_on_route 0
if {[file exists flow/$level/repair_settings.tcl]} {
  source flow/$level/repair_settings.tcl
}
if {!$repair_on_route && !$size_on_route && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "repair: none at this level, the routed database passes on unchanged"
  file delete -force $build/repair_nets.txt
  write_db $build/repair.odb
  exit
}

# Cells and nets as routed
set block [ord::get_db_block]
array set routed {}
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc repair_net_pins {net} {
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
    set routed_pins([$net getName]) [repair_net_pins $net]
  }
}

# Repair, with the global router following every change
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $grt_iterations
# A level's repair settings may define repair_begin, run here once the
# incremental global route has started, and repair_after_legalization, run
# once the new and changed cells are legal
if {[info procs repair_begin] ne ""} {
  repair_begin
}
repair_design -slew_margin 5 -cap_margin 5
if {$size_on_route} {
  # Threshold swaps first, which keep every footprint, then stronger cells
  # where they fit in their rows
  repair_timing -setup -setup_margin $size_margin -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -skip_last_gasp
  source flow/size_in_place.tcl
  size_in_place $size_margin 8
}
if {$repair_on_route} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
}
repair_report "after repair (routed parasitics, estimates on changed nets)"

# Only new and changed cells move in legalization
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && [lindex $routed($name) 0] eq [$inst getLocation] \
      && [lindex $routed($name) 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moved $inst
  }
}
detailed_placement -max_displacement {120 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[info procs repair_after_legalization] ne ""} {
  repair_after_legalization
}
check_placement
global_connect

# Nets whose pins changed or whose cells moved, for the log
set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed($name)] || [lindex $routed($name) 0] ne [$inst getLocation] \
      || [lindex $routed($name) 1] ne [[$inst getMaster] getName]} {
    incr cells_moved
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
  if {![info exists routed_pins($name)] || $routed_pins($name) ne [repair_net_pins $net]} {
    set dirty($name) 1
  }
}
# New guides for the changed nets, before any wire goes, so that the
# incremental route sees only the repair's changes
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_repair.rpt

puts "repair: $cells_moved cells new, resized or moved; [array size dirty] nets changed"
set file [open $build/repair_nets.txt w]
puts $file [join [lsort [array names dirty]] "\n"]
close $file
write_db $build/repair_unrouted.odb
