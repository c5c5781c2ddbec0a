# SRAM clock pins off the tree builder
# The tree builder puts SRAMs and tiles on one macro tree and balances the
# SRAM pins against the tiles' insertion delay, which clocks them well
# before the registers around them. We take the SRAM pins off the clock
# net here and hang them on the register tree once it is built.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "lane_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "sram clocks: [llength $sram_clock_pins] SRAM clock pins taken off the tree"
