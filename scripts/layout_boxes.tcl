# Instance boxes of a level for its layout picture: die, macros, cells
set block [ord::get_db_block]
set out [open $::env(FX_BOXES) w]
set die [$block getDieArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]
puts $out "die [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind [expr {[string match fake* [$master getName]] ? "sram" : "tile"}]
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]"
}
close $out
