# Detailed route
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
read_db $build/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -droute_end_iter $route_iterations -verbose 1

write_db $build/route.odb
