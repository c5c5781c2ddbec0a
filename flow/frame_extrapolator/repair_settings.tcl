# frame_extrapolator settings of the routed repair (flow/repair.tcl) and of
# the closing ECO rounds (flow/close.tcl)
# Kept apart from flow/frame_extrapolator/settings.tcl, which every stage
# reads, so that a change here reruns the top from its routed repair on.
#
# Estimates of the changed nets
# The repair reads the routed database's extracted parasitics. The resizer
# estimates a net that it changes only from a parasitics source that
# estimate_parasitics sets, and none was set: the nets of its new and resized
# cells were timed with no wire at all, which is why the routed repair's
# estimates were 40 to 50 ps better than the route of its changed nets gave
# (top-36: +5.0 ps estimated, -45.7 ps routed; top-39: -8.2 and -35.8 ps).
# repair_begin sets the placement estimate as the source and then reads
# the extracted parasitics again over every net, so that unchanged nets keep
# their extracted values and a changed net is estimated on its Steiner tree
# with the correlated layer values (flow/frame_extrapolator/rc_correlation.tcl).
# The incremental global route as the source stopped repair_design on the
# routed tile (RSZ-0074: its routes, made from the routed database, missed
# pins of 70-pin nets).
#
# Legalization moves the new and resized cells up to 120 um from where the
# resizer timed them (tile-20: 20 um for a +6.4 ps estimate that read
# -43.5 ps once routed). repair_after_legalization reads the timing again
# with their nets estimated at their legal places, repairs what that shows
# and legalizes the cells of this second pass.
set size_on_route 0
set size_margin 10

# repair_report is the calling script's (flow/repair.tcl, flow/close.tcl).

# The extracted parasitics of this session: route.spef in the routed repair,
# a round's own extraction in the closing ECO (::repair_spef)
proc repair_spef_file {} {
  if {[info exists ::repair_spef]} {
    return $::repair_spef
  }
  return $::build/route.spef
}

proc repair_begin {} {
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [repair_spef_file]
  }
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
  # The extracted values must stand again on every net
  if {abs($setup_after - $setup_before) > 0.05 || abs($hold_after - $hold_before) > 0.05} {
    error "repair: the extracted parasitics read again give setup [format %.2f $setup_after] and hold [format %.2f $hold_after] ps, against [format %.2f $setup_before] and [format %.2f $hold_before] before the estimates"
  }
  puts "repair: changed nets are estimated on their Steiner trees; extracted parasitics on the rest"
}

# New and changed cells are legalized, every other cell locked where it was
# routed (the array ::routed holds each routed cell's place and master)
proc repair_legalize {displacement} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::routed($name)] && [lindex $::routed($name) 0] eq [$inst getLocation] \
        && [lindex $::routed($name) 1] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc repair_after_legalization {} {
  repair_report "after legalization (estimates on changed nets at their legal places)"
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 20
  repair_legalize {60 30}
  repair_report "after the second pass, legalized"
}
