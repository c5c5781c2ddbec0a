# SRAM clock buffers
# The tree builder puts SRAMs and tiles on one macro tree and balances the
# SRAM pins against the tiles' insertion delay, which clocks them well
# before the registers around them. Each SRAM gets a clock buffer of its
# own beside its pins instead. The tree builder takes the buffer's input as
# a sink of the register tree, like a clock gate's, and the SRAM then sees
# about the arrival of a gated branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "lane_tile"} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set clock_net [[lindex $pins 0] getNet]
  set name "sram_clock_$buffered"
  set buffer [odb::dbInst_create $block $clock_buffer "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $clock_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }

  # West of the macro, where its pins are
  set box [$inst getBBox]
  $buffer setLocation [expr {[$box xMin] - 3 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
puts "sram clocks: $buffered SRAMs behind a clock buffer of their own"
