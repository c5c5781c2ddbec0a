# The global route stage database of run top-10, from the first route that the
# stopped start saved, with the steps that the hook takes after its first route
set level frame_extrapolator
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $build/grt_first.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set obstructions [$block getObstructions]
puts "obstructions: [llength $obstructions]"
foreach o $obstructions { puts "  [[[$o getBBox] getTechLayer] getName]" }
if {[llength $obstructions] != 24} { error "expected the 24 pocket blockages" }
foreach o $obstructions { odb::dbObstruction_destroy $o }
estimate_parasitics -global_routing
check_placement
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
write_db $build/grt.odb
