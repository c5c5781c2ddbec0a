# ECO on top-31's ECO database: a route of the nets of the route's two
# end-of-line keep-out violations, left since top-30's detailed route
#
# The route stage of top-30 left two Lef58EolKeepOut violations on M4
# between net26986 and the read data pins [52] and [53] of
# g_bank[3].g_set[1].u_splat_ram, and the routed repair's routes of the
# changed nets and of every net left the same two (runs/tile-20.rst).
# The two read data pins drive no load, so their nets carry no wire. This
# script takes the wires off net26986 and the scan enable nets, routes them
# again from their guides with every other wire kept, and fails unless the
# router ends with no violation. It is for top-31's database
# only (build of commit 4df47a4's flow), outside the flow and CI; the run
# record names the commit at which it ran.
#
# Usage: FX_BUILD=<flow folder> openroad -exit -no_init -threads 14 \
#   scripts/eco/top31_route_violations.tcl
# Reads frame_extrapolator/eco.odb, writes frame_extrapolator/eco_rerouted.odb
set level frame_extrapolator
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
read_db $build/eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

foreach name [list {g_bank\[3\].g_set\[1\].u_splat_ram.read_data\[52\]} \
    {g_bank\[3\].g_set\[1\].u_splat_ram.read_data\[53\]}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL" || [llength [$net getITerms]] != 1} {
    error "route violations: $name is not an unloaded, unwired SRAM pin net"
  }
}
set names [list net26986]

# Scan enable nets, and the nets of pins where an earlier attempt stopped
# A first attempt with net26986 alone stopped on DRT-1231 at an untouched
# scan enable pin (u_frame_ctrl.pose_shift[160]/SE), as the routed repair's
# routes did (flow/repair_route.tcl), so every scan enable net is routed
# again with it, and scripts/eco/top31_eco.sh names each pin of a later stop
# in eco_reroute_pins.txt.
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    if {[$net getName] ni $names} {
      lappend names [$net getName]
    }
  }
}
if {[file exists $build/eco_reroute_pins.txt]} {
  set file [open $build/eco_reroute_pins.txt]
  foreach pin_name [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL"} {
      error "route violations: no pin $pin_name"
    }
    if {[set net [$iterm getNet]] ne "NULL" && [$net getWire] ne "NULL" && [$net getName] ni $names} {
      lappend names [$net getName]
    }
  }
  close $file
}
puts "route violations: [llength $names] nets to route again"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route violations: no net $name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "route violations: $name has no wire"
  }
  if {[llength [$net getGuides]] == 0} {
    error "route violations: $name has no guides"
  }
  odb::dbWire_destroy $wire
}

# The first route of net26986 from its guides (with the scan enable nets)
# ended with the same two violations at the same place, so M4 is blocked
# for the route beyond the two pins' ends (x = 238.843 um, the macro's
# edge): 0.2 um out from the edge, 24 nm above and below the two pins. The
# blockage is taken out again before the database is written.
set dbu [$block getDbUnitsPerMicron]
set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] \
  [expr {round(238.843 * $dbu)}] [expr {round(98.016 * $dbu)}] \
  [expr {round(239.043 * $dbu)}] [expr {round(98.136 * $dbu)}]]

detailed_route -output_drc $build/eco_reroute_drc.rpt -output_maze $build/eco_reroute_maze.log \
  -droute_end_iter $route_iterations -verbose 1

odb::dbObstruction_destroy $keepout

set file [open $build/eco_reroute_drc.rpt]
set report [read $file]
close $file
set violations [regexp -all {violation type:} $report]
puts "route violations: $violations violations after the route"
if {$violations > 0} {
  error "route violations: $violations violations left"
}
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "route violations: $name was not routed"
  }
}
write_db $build/eco_rerouted.odb
