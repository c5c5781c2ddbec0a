# Every endpoint that misses setup at SS on one database, with its worst
# path's startpoint and the number of MAJ cells on it, to OUT; a database
# with guides is timed on the global route's estimate, one with SPEF on the
# extracted parasitics. setup_groups.py sums them by register group.
#   FX_BUILD=build/flow FX_LEVEL=frame_extrapolator FX_DATABASE=.../grt.odb [SPEF=...] [FX_RC_CORRELATION=1] \
#   OUT=/tmp/setup.txt openroad -exit -no_init -threads 2 scripts/probes/setup_groups.tcl
source scripts/probes/design.tcl
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
set out [open $::env(OUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set majority 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst ne "NULL" && [$pin is_driver] && [string match MAJ* [get_name [$inst cell]]]} {
      incr majority
    }
  }
  puts $out [format "%.1f %s %s %d" [expr {[$path_end slack] * 1e12}] $start $end $majority]
  incr count
}
close $out
puts "setup groups: $count endpoints below zero"
