# The worst setup path of each group through the gather's carried candidate
# at SS, on one database: placement estimates with ideal clocks on a scan
# database (FX_STAGE=scan, the func constraints as flow/report.tcl reads
# them), or propagated clocks with the design's probe set-up on a later one
# (placement estimates after the tree with FX_STAGE=cts, global route
# estimates on a database with guides, SPEF where given).
#   FX_BUILD=build/flow FX_LEVEL=frame_extrapolator FX_DATABASE=.../scan.odb FX_STAGE=scan \
#   openroad -exit -no_init -threads 4 scripts/probes/gather_paths.tcl
# A group without a path is an error: its register names have changed.
if {[info exists ::env(FX_STAGE)] && $::env(FX_STAGE) eq "scan"} {
  set level $::env(FX_LEVEL)
  source flow/$level/settings.tcl
  source flow/libraries.tcl
  read_db $::env(FX_DATABASE)
  read_sdc constraints/$level.func.sdc
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
} else {
  source scripts/probes/design.tcl
  if {[info exists ::env(FX_STAGE)] && $::env(FX_STAGE) eq "cts"} {
    estimate_parasitics -placement
  } elseif {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)
    }
  } else {
    estimate_parasitics -global_routing
  }
}
proc worst {label args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "gather paths: no path for $label"
  }
  set path [lindex $paths 0]
  puts [format "%-28s %8.1f ps  %s -> %s" $label [expr {[$path slack] * 1e12}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set gather u_gather_seq
worst "above_depth -> carry_depth" -from [get_cells $gather.above_depth*] -to [get_cells $gather.carry_depth*]
worst "any -> lanes_less" -to [get_cells $gather.lanes_less*]
worst "above_depth -> lanes_less" -from [get_cells $gather.above_depth*] -to [get_cells $gather.lanes_less*]
worst "lanes_less -> any" -from [get_cells $gather.lanes_less*]
worst "running_left -> carry_depth" -from [get_cells $gather.running_left*] -to [get_cells $gather.carry_depth*]
worst "any -> carry_depth" -to [get_cells $gather.carry_depth*]
