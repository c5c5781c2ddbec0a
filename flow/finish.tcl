# Fill, final database, netlist, DEF and parasitics
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
read_db $build/eco.odb

# Fill and decap in each threshold flavour, so that every implant gap closes
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/final.v
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
