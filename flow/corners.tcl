# Slow and fast corners for the stages from the clock tree on
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast

foreach {corner code} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*] 0]
    }
  }

  # SRAMs have a typical view only, which stands in at both corners
  foreach macro $sram_macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach block $hardened_blocks {
    read_liberty -corner $corner $::env(FX_BUILD)/$block/${block}_$corner.lib
  }
}
