# Scan flops in place of plain flops

# SDFH has the pins of DFFHQN plus SE and SI, so odb can't swap the master in
# place. Each flop is rebuilt under its own name with the same nets.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Clock gates added in synthesis have SE tied low, and must open in shift
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  foreach iterm [[$test_enable getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr joined
      break
    }
  }
}
puts "scan swap: $joined clock gates joined to scan_en"
