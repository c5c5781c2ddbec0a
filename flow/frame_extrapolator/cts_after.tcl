# SRAM clock pins onto the register tree
# Each pin joins the nearest net of the ungated tree that feeds clock gates
# or registers, so that it sees about the arrival of the clock gates next
# to it.
set block [ord::get_db_block]

# A net reached from the clock port through buffers alone, with no clock
# gate on the way
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set feeds_sinks 0
  foreach load [$net getITerms] {
    set name [[[$load getInst] getMaster] getName]
    if {[string match ICG* $name] || [string match SDFH* $name] || [string match DFF* $name]} {
      set feeds_sinks 1
      break
    }
  }
  if {$feeds_sinks && [ungated $net]} {
    lassign [$inst getLocation] x y
    lappend leaf_drivers [list $x $y $net]
  }
}
if {[llength $leaf_drivers] == 0} {
  error "sram clocks: no leaf net of the register tree found"
}
foreach entry $sram_clock_pins {
  lassign $entry iterm original
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach driver $leaf_drivers {
    lassign $driver x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "sram clocks: %s/%s on %s, %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
