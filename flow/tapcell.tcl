# Well taps and row end caps
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
read_db $build/floorplan.odb

set macro_options {}
if {[info exists macro_halo]} {
  set macro_options [list -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width]
}
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L {*}$macro_options

write_db $build/tapcell.odb
