# Timing ECO on the repaired, routed database
# Setup is repaired in functional mode, as sign-off times it, against
# extracted parasitics at both corners by threshold swaps alone, which keep
# every cell's footprint and pins, so the routing stays as it is. The repair
# stage before it (flow/repair.tcl) buffers, sizes and fixes hold, and routes
# the nets it changed again; this stage reads its database freshly
# extracted. On the routed tile a repair that also resized, buffered and
# moved cells in one session with the extraction left the detailed router
# with hundreds of broken nets (run tile-07), which is why extraction and
# repair now run in sessions of their own.
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $build/repair.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Extracted timing before the ECO
# The constraints are read after the parasitics, since their port budgets
# pick the register nearest the mean clock arrival when they are read
# (flow/repair.tcl).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
puts "before the ECO"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Cells as routed
set block [ord::get_db_block]
array set routed {}
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getWidth] [[$inst getMaster] getName]]
}

# Threshold swaps
# The global router watches every change of master and crashes when it has
# no routing of its own, so it routes once in incremental mode around the
# swaps. Its guides are not used afterwards.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $grt_iterations
# The last gasp phase sizes cells up even with the threshold swap as the only
# move (42 cells at the top, run top-10), so it is skipped.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
  -skip_last_gasp

# Slew by threshold swaps of the drivers
# A few high-fanout nets end just over the 320 ps limit. Their drivers go
# to the SLVT twin, which has the same footprint and drives harder.
for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && [regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        puts "eco: [$inst getName] to ${base}_ASAP7_75t_SL for slew"
      }
    }
  }
}
puts "eco: [sta::max_slew_violation_count] slew violations left"

# Every cell must keep its place and width
set swaps [open $build/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed($name)] || [lindex $routed($name) 0] ne [$inst getLocation] || [lindex $routed($name) 1] != [[$inst getMaster] getWidth]} {
    error "eco: $name was added, moved or resized"
  }
  if {[lindex $routed($name) 2] ne [[$inst getMaster] getName]} {
    puts $swaps [list $name [[$inst getMaster] getName]]
  }
}
close $swaps
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}
puts "after the ECO"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
