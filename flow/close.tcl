# One round of the closing ECO on a routed database (flow/close.sh)
# Reads close_<n-1>.odb (close_0.odb is the threshold-swap ECO's result),
# extracts it and times it on those parasitics with the flow constraints,
# whose scan enable is free, so that hold covers shift as well. When setup
# and hold meet and no pin is over its slew or capacitance limit, the round
# writes "closed" to close_<n-1>.status and stops. Otherwise, in its fix
# step, it mends what misses and only that:
#
# - setup: threshold swaps, then stronger cells where they fit in their own
#   rows (flow/size_in_place.tcl), both read on the extracted parasitics of
#   the cells' own nets; then, if a path still misses, the resizer's repair
#   with the changed nets estimated on their Steiner trees
#   (flow/<level>/repair_settings.tcl);
# - hold: each endpoint below hold_target gets a delay buffer ahead of its
#   pin while its setup keeps setup_room, up to three in a row;
# - slew: the loads over the limit on one net get a buffer of their own,
#   halfway between the driver and their centre.
#
# New and changed cells alone are legalized, and close_<n>_unrouted.odb and
# close_<n>_nets.txt go to the route of changed nets (flow/repair_route.sh
# with FX_ROUTE_STEP=close_<n>), whose result the next round reads.
#
# FX_CLOSE_STEP: extract (a session of its own, since extraction drops the
# detailed router's patches from the session's database; flow/repair_extract.tcl),
# then measure (time and write the status) or fix (time, and mend if open).
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
set round $::env(FX_CLOSE_ROUND)
set step $::env(FX_CLOSE_STEP)
set input close_[expr {$round - 1}]
set repair_spef $build/$input.spef
source flow/$level/settings.tcl
read_db $build/$input.odb
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $repair_spef
  exit
}
if {$step ni {measure fix}} {
  error "close: unknown step $step"
}
if {[file exists flow/$level/repair_settings.tcl]} {
  source flow/$level/repair_settings.tcl
}
source flow/corners.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[file exists flow/$level/rc_correlation.tcl]} {
  source flow/$level/rc_correlation.tcl
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

foreach corner {slow fast} {
  read_spef -corner $corner $repair_spef
}
# Port budgets are picked when the constraints are read, after the
# parasitics (flow/repair.tcl)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

proc repair_report {when} {
  puts "close: $when: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

proc close_state {} {
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

repair_report "round $round, as routed ($input)"
lassign [close_state] setup setup_tns hold hold_tns slews caps
set closed [expr {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0}]
set file [open $build/$input.status w]
puts $file [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew and %d capacitance violations" \
  [expr {$closed ? "closed" : "open"}] $setup $setup_tns $hold $hold_tns $slews $caps]
close $file
if {$closed || $step eq "measure"} {
  puts "close: $input [expr {$closed ? {closes} : {is left open}}]"
  exit
}

# Targets (ps)
set setup_target $setup_margin
set hold_target 5
set setup_room 40
set delay_cell BUFx2_ASAP7_75t_R
set slew_cell BUFx6f_ASAP7_75t_SL

# Cells and nets as routed
set block [ord::get_db_block]
array set routed {}
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc close_net_pins {net} {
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
    set routed_pins([$net getName]) [close_net_pins $net]
  }
}
proc pin_location {pin_name} {
  return [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY]
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $grt_iterations

# Setup
if {$setup < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -skip_last_gasp
  repair_report "after threshold swaps"
  source flow/size_in_place.tcl
  size_in_place $setup_target 8
  repair_report "after sizing in place"
  if {[sta::worst_slack -max] < 0} {
    if {[info procs repair_begin] ne ""} {
      repair_begin
    }
    repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_last_gasp
    repair_report "after the resizer's setup repair (estimates on changed nets)"
  }
}

# Hold
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [string match "*/CLK" [get_full_name $pin]]} {
      continue
    }
    lappend endpoints [get_full_name $pin]
  }
  set buffered 0
  foreach name [lsort -unique $endpoints] {
    set room [get_property [get_pins $name] slack_max]
    if {$room < $setup_room} {
      puts "close: $name misses hold with $room ps of setup, left"
      continue
    }
    set xy [pin_location $name]
    set location [list [expr {[lindex $xy 1] / 1000.0}] [expr {[lindex $xy 2] / 1000.0}]]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -location $location \
      -buffer_name close_${round}_hold_$added -net_name close_${round}_hold_net_$added
    puts "close: hold buffer close_${round}_hold_$added at $name"
    incr added
    incr buffered
  }
  if {$buffered == 0} {
    break
  }
}

# Slew
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
array set far_loads {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  lappend far_loads([get_full_name [get_nets -of_objects $pin]]) $pin_name
}
foreach net_name [array names far_loads] {
  set x 0
  set y 0
  foreach name $far_loads($net_name) {
    set xy [pin_location $name]
    set x [expr {$x + [lindex $xy 1]}]
    set y [expr {$y + [lindex $xy 2]}]
  }
  set count [llength $far_loads($net_name)]
  set driver_xy {}
  foreach iterm [[sta::sta_to_db_net [get_nets $net_name]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [$iterm getAvgXY]
    }
  }
  if {$driver_xy eq ""} {
    error "close: $net_name has no driving cell pin"
  }
  set location [list [expr {($x / $count + [lindex $driver_xy 1]) / 2000.0}] \
    [expr {($y / $count + [lindex $driver_xy 2]) / 2000.0}]]
  insert_buffer -buffer_cell $slew_cell -load_pins $far_loads($net_name) -location $location \
    -buffer_name close_${round}_slew_$added -net_name close_${round}_slew_net_$added
  puts "close: slew buffer close_${round}_slew_$added for $count loads of $net_name"
  incr added
}
repair_report "after the edits (estimates on changed nets)"

# Only new and changed cells move in legalization
if {[info procs repair_legalize] ne ""} {
  repair_legalize {60 30}
} else {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists routed($name)] && [lindex $routed($name) 0] eq [$inst getLocation] \
        && [lindex $routed($name) 1] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {60 30}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed($name)] || [lindex $routed($name) 0] ne [$inst getLocation] \
      || [lindex $routed($name) 1] ne [[$inst getMaster] getName]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set dirty([$net getName]) 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists routed_pins([$net getName])] || $routed_pins([$net getName]) ne [close_net_pins $net])} {
    set dirty([$net getName]) 1
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/close_${round}_congestion.rpt
repair_report "after legalization (estimates on changed nets)"
if {$changed == 0} {
  puts "close: round $round changed no cell; $input is left open"
  exit
}
puts "close: round $round: $changed cells new, resized or moved; $added buffers; [array size dirty] nets changed"
set file [open $build/close_${round}_nets.txt w]
puts $file [join [lsort [array names dirty]] "\n"]
close $file
write_db $build/close_${round}_unrouted.odb
