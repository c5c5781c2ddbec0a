# Wire estimates of the top, correlated with its extracted parasitics
# The platform's layer values come from other designs. On top-20's routed
# database, 2,641 sampled signal nets read against the global route's
# estimate on the same guides (runs/top-23.rst, Correlation): the nets of
# 10 to 50 fF carried 1.119 and 1.165 times the estimated wire capacitance
# once extracted (median), and their wire delay was 1.245 and 1.320 times
# the estimate, which puts the resistance at about 1.144 times. Those nets
# set the slew and the long paths that the routed repair and the ECO had
# to mend (-38.7 ps at the global route, -88.5 ps as routed). The tree,
# global route and routed repair stages of the top therefore estimate with
# every routing layer's capacitance 1.12 and resistance 1.10 times the
# platform's, and the placement estimate's mean wire alike.
set rc_capacitance_scale 1.12
set rc_resistance_scale 1.10
set file [open $platform/setRC.tcl]
set scaled 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[0-9]+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer resistance capacitance]} {
    if {$layer eq "M1"} {
      continue
    }
    set_layer_rc -layer $layer -resistance [expr {$resistance * $rc_resistance_scale}] \
      -capacitance [expr {$capacitance * $rc_capacitance_scale}]
    incr scaled
  } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> resistance capacitance]} {
    set_wire_rc -signal -resistance [expr {$resistance * $rc_resistance_scale}] \
      -capacitance [expr {$capacitance * $rc_capacitance_scale}]
    incr scaled
  }
}
close $file
# M2 to M7 and the signal mean
if {$scaled != 7} {
  error "wire estimates: $scaled of the platform's 7 signal layer and wire values found to scale"
}
puts [format "wire estimates: capacitance x%.2f, resistance x%.2f on M2 to M7 and the signal mean" \
  $rc_capacitance_scale $rc_resistance_scale]
