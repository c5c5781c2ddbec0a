# The balancing chains of one database at SS on placement estimates: count
# and delay by master, their power with the clocks' own activity, and the
# spread of core_clk at the register clock pins.
#   FX_BUILD=build/flow FX_LEVEL=frame_extrapolator FX_DATABASE=.../cts.odb FX_RC_CORRELATION=1 \
#   openroad -exit -no_init -threads 2 scripts/probes/clock_chains.tcl
source scripts/probes/design.tcl
estimate_parasitics -placement

set chains [get_cells clock_balance_*]
if {[llength $chains] == 0} {
  error "clock chains: no chain cell in $::env(FX_DATABASE)"
}
set corner [sta::find_scene slow]
set delays {}
set power 0.0
foreach inst $chains {
  set master [get_property [get_property $inst liberty_cell] name]
  set name [get_full_name $inst]
  set input [get_property [get_pins $name/A] arrival_max_rise]
  set output [get_property [get_pins $name/Y] arrival_max_rise]
  if {![string is double -strict $input] || ![string is double -strict $output]} {
    error "clock chains: no arrival at $name"
  }
  dict lappend delays $master [expr {$output - $input}]
  set power [expr {$power + [lindex [sta::instance_power $inst $corner] 3]}]
}
dict for {master values} $delays {
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "clock chains: %s %d, delay median %.1f, 10%% %.1f, 90%% %.1f ps" $master $count \
    [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count / 10}]] [lindex $values [expr {9 * $count / 10}]]]
}
puts [format "clock chains: %d cells, %.2f mW at SS" [llength $chains] [expr {$power * 1e3}]]

set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "clock chains: core_clk at %d register clock pins, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" $count \
  [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count / 2}]] \
  [lindex $arrivals [expr {99 * $count / 100}]] [lindex $arrivals end]]
