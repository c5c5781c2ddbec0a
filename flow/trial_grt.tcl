# Trial global route of a placed level, to read its congestion
# The router stops after a few overflow iterations and keeps what is left,
# so the map shows where the demand is, not whether it can be met.
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
read_db $build/scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations [expr {[info exists ::env(FX_TRIAL_ITERATIONS)] ? $::env(FX_TRIAL_ITERATIONS) : 5}] -allow_congestion -verbose \
  -congestion_report_file $build/trial_congestion.rpt

