# Cells of a placed database: standard cells with a signal pin, physical-only
# cells (taps, fill, decaps) and blocks (SRAMs, tiles), from FX_DATABASE
read_db $::env(FX_DATABASE)

set logic 0
set physical {}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {[$master isBlock]} {
    dict incr blocks [$master getName]
  } elseif {$signals == 0} {
    dict incr physical [$master getName]
  } else {
    incr logic
  }
}
puts "placed cells: $logic standard cells with a signal pin"
dict for {name count} $physical {
  puts "placed physical-only: $name $count"
}
dict for {name count} $blocks {
  puts "placed block: $name $count"
}
