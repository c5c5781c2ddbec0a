# Flow checks on the placed database: constraints of one mode, macros, supplies
set level $::env(FX_LEVEL)
set mode $::env(FX_MODE)
set build $::env(FX_BUILD)/$level
source flow/$level/settings.tcl
source flow/libraries.tcl
read_db $build/scan.odb
set failures {}

# Every name in the constraints matches
# OpenSTA only warns on a get_* that matches nothing, so any warning while
# the file is read fails the check.
utl::teeStringBegin
read_sdc constraints/$level.$mode.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    lappend failures "constraints: $line"
  }
}

# Every endpoint constrained
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every gated register would look unclocked. Here the shift value moves
# from the port to the flops' own SE pins, and the gates stay transparent.
if {$mode eq "shift"} {
  set flops [get_cells -hierarchical * -filter "ref_name =~ SDFH*"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "name == SE"]
  set_input_delay 0 -clock core_clk [get_ports scan_en]
}
source $platform/setRC.tcl
estimate_parasitics -placement
check_setup -verbose > $build/check_setup.$mode.txt
set report [open $build/check_setup.$mode.txt]
set setup_messages [read $report]
close $report
foreach line [split $setup_messages "\n"] {
  if {[string match Warning* $line]} {
    lappend failures "setup check: $line"
  }
}
report_checks -unconstrained -format end -group_path_count 1 > $build/unconstrained.$mode.txt

# Macros inside the core, on the site grid, apart and in a legal orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
  set orientation [$inst getOrient]
  set symmetric_x [[$inst getMaster] getSymmetryX]
  set symmetric_y [[$inst getMaster] getSymmetryY]
  if {($orientation in {MX R180} && !$symmetric_x) || ($orientation in {MY R180} && !$symmetric_y)
      || $orientation ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation $orientation, which its master does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Every supply pin on a net of its kind, and every net on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "checks: $level $mode, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
