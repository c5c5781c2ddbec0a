# Clock tree trial on the scan database: the tree alone, without repair,
# and the clock arrival at every register, SRAM and tile clock pin at SS
# FX_CTS_OPTIONS adds options to clock_tree_synthesis, and FX_CLONE_GATES=1
# clones the top's clock gates before the tree is built. FX_BALANCE=1 runs
# the level's own pass after the tree (cts_after.tcl).
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $build/scan.odb
set ::clock_tree_built 0
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
if {[file exists flow/$level/sram_clock_buffers.tcl]} {
  source flow/$level/sram_clock_buffers.tcl
}
if {[info exists ::env(FX_CLONE_GATES)] && $::env(FX_CLONE_GATES)} {
  source flow/$level/clock_gate_clones.tcl
}
set options [expr {[info exists ::env(FX_CTS_OPTIONS)] ? $::env(FX_CTS_OPTIONS) : ""}]

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$options
if {[info exists ::env(FX_BALANCE)] && $::env(FX_BALANCE)} {
  source flow/$level/cts_after.tcl
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals by kind of clock pin
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  dict lappend arrivals register [get_property $pin arrival_max_rise]
}
foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk] [get_pins -hierarchical */clk]] {
  dict lappend arrivals sram [get_property $pin arrival_max_rise]
}
foreach pin [get_pins -hierarchical */core_clk] {
  dict lappend arrivals tile [get_property $pin arrival_max_rise]
}
dict for {kind values} $arrivals {
  set values [lsort -real $values]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "probe %-8s %6d pins  min %6.1f  1%% %6.1f  mean %6.1f  99%% %6.1f  max %6.1f ps" $kind $count \
    [lindex $values 0] [lindex $values [expr {$count / 100}]] [expr {$sum / $count}] \
    [lindex $values [expr {$count - 1 - $count / 100}]] [lindex $values end]]
}
set delay_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match delaybuf* [$inst getName]]} {
    incr delay_buffers
  }
}
puts "probe delay buffers $delay_buffers"
