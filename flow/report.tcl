# Placed timing, area and cell figures at the slow corner
set level $::env(FX_LEVEL)
set mode $::env(FX_MODE)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/libraries.tcl
read_db $build/scan.odb
read_sdc constraints/$level.$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

utl::teeFileBegin $build/report.$mode.txt
puts "$level, $mode mode, slow corner, placement parasitics"

# Timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# Cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
set flops 0
set scan_flops 0
set gates 0
set gated 0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr flavour($vt)
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops

    # Behind a clock gate when the clock, traced back through buffers and
    # inverters, passes an ICG before it reaches the port
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq ""} {
        break
      }
      if {[string match ICG* [[$source getMaster] getName]]} {
        incr gated
        break
      }
      set net "NULL"
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
puts [format "core area        %10.1f um2" $core_area]
puts [format "cell area        %10.1f um2 (taps included)" $cell_area]
puts [format "macro area       %10.1f um2" $macro_area]
puts [format "utilization      %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "cells            %10d (taps %d left out)" $cells $taps]
puts [format "flops            %10d (scan %d)" $flops $scan_flops]
puts [format "clock gates      %10d" $gates]
puts [format "flops gated      %10.1f %%" [expr {100.0 * $gated / max(1, $flops)}]]
foreach vt {L R SL} {
  puts [format "%-16s %10.1f %%" "cells ${vt}VT" [expr {100.0 * $flavour($vt) / $cells}]]
}
utl::teeFileEnd
