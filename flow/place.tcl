# Timing-driven global placement
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/libraries.tcl
read_db $build/grid.odb
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Weak kit drives stay out of repair, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

global_placement -timing_driven -routability_driven -density $place_density

write_db $build/place.odb
