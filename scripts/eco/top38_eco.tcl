# Hold and slew ECO on a routed top, by hand: delay buffers at the loads
# that miss hold, and a buffer at the far loads of a net over the slew
# limit, then the routed repair's own route of the changed nets
#
# Reads the flow's frame_extrapolator/eco_flow.odb and final_flow.spef
# (copies that scripts/eco/top38_eco.sh keeps), edits
# only the endpoints and nets that miss, legalizes only the new cells, and
# writes repair_unrouted.odb and repair_nets.txt as flow/repair.tcl does, so
# that scripts/eco/top38_eco.sh can run the flow's later steps. The general
# resizer repair on top-36's database (794 cells, 1,542 nets) left setup
# -2.3 ps and hold -8.6 ps once routed, against +5.1 and -6.6 before it, so
# this one touches nothing else. For one build only, outside the flow and CI.
#
# Usage: FX_BUILD=<flow folder> openroad -exit -no_init -threads 8 scripts/eco/top38_eco.tcl
set level frame_extrapolator
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $build/eco_flow.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$level/rc_correlation.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_flow.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

proc eco_report {when} {
  puts "ECO, $when: slew violations [sta::max_slew_violation_count]"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
eco_report "as routed"
if {[sta::max_slew_violation_count] == 0 && [sta::worst_slack -min] >= 0} {
  error "ECO: no slew or hold miss on this database"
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

proc pin_location {pin_name} {
  return [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY]
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $grt_iterations

# Hold
# Each endpoint below 5 ps gets a delay buffer ahead of its pin, up to
# three in a row, while its setup slack at SS keeps 40 ps.
set delay_cell BUFx2_ASAP7_75t_R
set added 0
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [string match "*/CLK" [get_full_name $pin]]} {
      continue
    }
    lappend endpoints [get_full_name $pin]
  }
  if {$endpoints eq ""} {
    break
  }
  foreach name [lsort -unique $endpoints] {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < 40} {
      puts "ECO: $name misses hold but has $setup ps of setup, left"
      continue
    }
    set xy [pin_location $name]
    set location [list [expr {[lindex $xy 1] / 1000.0}] [expr {[lindex $xy 2] / 1000.0}]]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -location $location \
      -buffer_name eco_hold_${round}_$added -net_name eco_hold_net_${round}_$added
    puts "ECO: hold buffer eco_hold_${round}_$added at $name"
    incr added
  }
  report_worst_slack -min -digits 1
}

# Slew
# The loads over the limit on one net get a buffer of their own, halfway
# between the driver and their centre, so that the driver sees half the
# long wire and one pin.
set slew_cell BUFx6f_ASAP7_75t_SL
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
    error "ECO: $net_name has no driving cell pin"
  }
  set location [list [expr {($x / $count + [lindex $driver_xy 1]) / 2000.0}] \
    [expr {($y / $count + [lindex $driver_xy 2]) / 2000.0}]]
  insert_buffer -buffer_cell $slew_cell -load_pins $far_loads($net_name) -location $location \
    -buffer_name eco_slew_$added -net_name eco_slew_net_$added
  puts "ECO: slew buffer eco_slew_$added for $count loads of $net_name at $location"
  incr added
}
if {$added == 0} {
  error "ECO: no buffer was added"
}
eco_report "after the edits (estimates on changed nets)"

# Only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[info exists routed([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 30}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed($name)] || [lindex $routed($name) 0] ne [$inst getLocation] \
      || [lindex $routed($name) 1] ne [[$inst getMaster] getName]} {
    puts "ECO: cell $name [[$inst getMaster] getName] at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set dirty([$net getName]) 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists routed_pins([$net getName])] || $routed_pins([$net getName]) ne [net_pins $net])} {
    set dirty([$net getName]) 1
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_eco.rpt

puts "ECO: $added cells added; [array size dirty] nets changed"
set file [open $build/repair_nets.txt w]
puts $file [join [lsort [array names dirty]] "\n"]
close $file
write_db $build/repair_unrouted.odb
