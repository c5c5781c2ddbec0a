# lane_tile abstract and timing model for the top, from the placed tile
source flow/lane_tile/settings.tcl
source flow/libraries.tcl
set build $::env(FX_BUILD)/lane_tile
read_db $build/scan.odb
read_sdc constraints/lane_tile.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The top routes only above the tile, so every layer the tile uses is
# blocked over its whole outline.
write_abstract_lef -bloat_occupied_layers $build/lane_tile.lef

# The top mirrors the south row, which the abstract must allow
set file [open $build/lane_tile.lef]
set lef [read $file]
close $file
set file [open $build/lane_tile.lef w]
puts -nonewline $file [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $lef]
close $file
write_timing_model -library_name lane_tile_slow $build/lane_tile.lib
