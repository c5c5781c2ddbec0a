# Detailed route of the nets that the repair changed
# FX_ROUTE_NETS=changed takes the wires off the changed nets only and keeps
# every other wire. A detailed route of a routed block can stop with
# DRT-1231 on a pin that no change touched (run tile-07's trial; run top-14
# at u_read_feeder.skid_data[167]/SE), so make then names each such pin in
# repair_route_pins.txt and runs the stage again, which takes the wires off
# those pins' nets as well, up to eight times, before FX_ROUTE_NETS=all
# routes every net from the guides (66 minutes at the top, run top-14).
# FX_ROUTE_STEP names the step whose changes are routed (repair, the
# default, or a round of the closing ECO): it reads <step>_unrouted.odb
# and <step>_nets.txt and writes <step>.odb.
set level $::env(FX_LEVEL)
set build $::env(FX_BUILD)/$level
set step [expr {[info exists ::env(FX_ROUTE_STEP)] ? $::env(FX_ROUTE_STEP) : "repair"}]
source flow/$level/settings.tcl
if {![file exists $build/${step}_nets.txt]} {
  puts "repair route: nothing to route at this level"
  exit
}
read_db $build/${step}_unrouted.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set scope $::env(FX_ROUTE_NETS)
if {$scope eq "changed"} {
  set file [open $build/${step}_nets.txt]
  set names [split [string trim [read $file]] "\n"]
  close $file
  if {[file exists $build/${step}_route_pins.txt]} {
    set file [open $build/${step}_route_pins.txt]
    foreach pin_name [split [string trim [read $file]] "\n"] {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL"} {
        error "repair route: no pin $pin_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
        puts "repair route: the net of $pin_name is routed again too"
      }
    }
    close $file
  }

  # Scan enable nets
  # Five of the top's six stops (runs top-17 and top-20) were at scan
  # enable pins of untouched nets, and a net routed again from its guides
  # never stopped again, so every scan enable net goes with the changed
  # ones (537 nets in top-20, 24 of them changed).
  set scan_enable_nets 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {![info exists listed([$net getName])]} {
      set listed([$net getName]) 1
      lappend names [$net getName]
      incr scan_enable_nets
    }
  }
  puts "repair route: $scan_enable_nets scan enable nets are routed again too"
} else {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
}
set unwired 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "repair route ($scope): wires taken off $unwired of [llength $names] nets"

detailed_route -output_drc $build/${step}_drc.rpt -output_maze $build/${step}_maze.log \
  -droute_end_iter $route_iterations -verbose 1

# Violations that the route stage did not leave fail the stage, so that
# make routes every net instead. Those it did leave stay for sign-off's
# DRC: run top-30's route left two end-of-line keep-out violations on M4
# between net26986 and two SRAM read data pins, and its repair's route of
# the changed nets and of every net left the same two.
proc violations_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    lappend found [string trim [regsub -all {\s+} $block " "]]
  }
  return $found
}
set route_violations [violations_of $build/route_drc.rpt]
set new_violations 0
set violations [violations_of $build/${step}_drc.rpt]
foreach violation $violations {
  if {$violation ni $route_violations} {
    incr new_violations
    puts "repair route ($scope): not left by the route: $violation"
  }
}
puts "repair route ($scope): [llength $violations] violations left, $new_violations of them not left by the route"
if {$new_violations > 0} {
  error "repair route ($scope): $new_violations violations that the route did not leave"
}

write_db $build/${step}.odb
