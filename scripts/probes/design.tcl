# A probe's design: the level's settings, libraries and database, its
# common constraints on the built tree, and the platform's wire values
# (FX_LEVEL, FX_DATABASE); FX_RC_CORRELATION=1 scales them as the level's
# flow does since e0dbceb
set level $::env(FX_LEVEL)
source flow/$level/settings.tcl
source flow/corners.tcl
read_db $::env(FX_DATABASE)
set clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(FX_RC_CORRELATION)]} {
  if {![file exists flow/$level/rc_correlation.tcl]} {
    error "probe: FX_RC_CORRELATION is set, but flow/$level/rc_correlation.tcl does not exist"
  }
  source flow/$level/rc_correlation.tcl
}
