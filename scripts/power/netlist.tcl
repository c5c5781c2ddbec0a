# Netlist of a placed level with placement parasitics, for development runs
set level $::env(FX_LEVEL)
source flow/$level/settings.tcl
source flow/libraries.tcl
read_db $::env(FX_POWER_DB)

# Fill, decap and taps carry no signal and have no simulation model
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(FX_POWER_NETLIST)

# Parasitics
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $::env(FX_POWER_SPEF)
