# Global route, then repair against its parasitics
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists flow/$level/grt_before.tcl]} {
  source flow/$level/grt_before.tcl
}

# Route
# After each repair the whole design is routed again. The incremental mode
# gave up on a few crowded GCells (GRT-0232) that a full route clears.
pin_access
global_route -congestion_iterations $grt_iterations -congestion_report_file $build/congestion_first.rpt -verbose

# The constraints are read on the route's parasitics, since their port
# budgets pick the register nearest the mean clock arrival when they are
# read (flow/repair.tcl).
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[file exists flow/$level/grt_balance.tcl]} {
  source flow/$level/grt_balance.tcl
}

# Repair
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
global_route -congestion_iterations $grt_iterations -congestion_report_file $build/congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
global_route -congestion_iterations $grt_iterations -congestion_report_file $build/congestion.rpt -verbose
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1

write_db $build/grt.odb
