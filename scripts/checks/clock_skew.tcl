# Clock arrival at every register of a level at both corners, run by clock_skew.py
set level $::env(FX_LEVEL)
set database $::env(FX_DATABASE)
source flow/$level/settings.tcl

# Both corners from the flow's library set
source flow/corners.tcl
read_db $database

# Functional constraints on the built tree
set clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# A SPEF beside the database serves the corner it names, or both corners.
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wires are far more resistive than M4 to M6, so the
# tree is estimated on M5, as in the clock tree stage.
set_wire_rc -clock -layer M5
set spefs {}
foreach corner {slow fast} {
  foreach candidate [list [file rootname $database].$corner.spef [file rootname $database].spef] {
    if {[file exists $candidate]} {
      dict set spefs $corner $candidate
      break
    }
  }
}
if {[dict size $spefs] == 2} {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
    puts "parasitics $corner $spef"
  }
} elseif {$guided} {
  estimate_parasitics -global_routing
  puts "parasitics global route estimate"
} else {
  estimate_parasitics -placement
  puts "parasitics placement estimate"
}
report_worst_slack -max -digits 1

# Active clock edge of each register cell
proc active_edge {cell} {
  global edges
  set name [get_name $cell]
  if {![info exists edges($name)]} {
    set edges($name) rise
    set library_cell [$cell liberty_cell]
    if {$library_cell ne "NULL"} {
      foreach arcs [$library_cell timing_arc_sets] {
        if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
          set edges($name) [[lindex [$arcs timing_arcs] 0] from_edge_name]
          break
        }
      }
    }
  }
  return $edges($name)
}

# Arrival at each register clock pin
# We take the mean of the early and the late arrival, which undoes the
# derates of the constraints, and count it from the source edge of the clock.
set ideal 0
set macros 0
foreach pin [all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {![string match asap7sc7p5t* [get_name [[$cell liberty_cell] liberty_library]]]} {
    incr macros
    continue
  }
  set edge [active_edge $cell]
  set vertex [lindex [$pin vertices] 0]
  array unset found
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        incr ideal
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      lappend found([list $clock $corner]) $time
    }
    $paths finish
  }
  foreach key [array names found] {
    set times $found($key)
    set arrival [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    lappend arrivals($key) [sta::time_sta_ui $arrival]
  }
}

# One line per clock and corner
foreach key [lsort [array names arrivals]] {
  set times $arrivals($key)
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "arrival %s %s %d %.2f %.2f %.2f" {*}$key [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
puts "ideal $ideal"
puts "macros $macros"
