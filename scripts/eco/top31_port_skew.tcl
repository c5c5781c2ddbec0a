# ECO on top-31's database after its route violations' ECO: one clock
# buffer to its SLVT twin for a late port register
#
# Sign-off of top-31 read the port register u_crossbar.g_lane[7].u_fifo.
# slot_entry[149] at 735.8 ps at SS in func, 49.7 ps after the port
# registers' mean of 686.1 ps, against a window of 47.1 ps. Its clock comes
# from the clone _116902__clone_1 of the FIFO's enable gate, behind the
# balancing chain buffer clock_balance_3242_buffer (BUFx6f, LVT), which
# drives that gate alone; the gate clocks ten slot_entry registers of the
# same FIFO. The buffer goes to its SLVT twin, which has the same footprint
# and pins, so no wire changes. The ten registers' clocks come earlier by
# the buffer's gain; setup into them and hold from them are read again in
# the final reports and in sign-off. For top-31's database only, outside
# the flow and CI; the run record names the commit at which it ran.
#
# Usage: FX_BUILD=<flow folder> openroad -exit -no_init \
#   scripts/eco/top31_port_skew.tcl
# Reads frame_extrapolator/eco_rerouted.odb, writes frame_extrapolator/eco_fixed.odb
set level frame_extrapolator
set build $::env(FX_BUILD)/$level
read_db $build/eco_rerouted.odb
set block [ord::get_db_block]

set buffer [$block findInst clock_balance_3242_buffer]
if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
  error "port skew: clock_balance_3242_buffer is not the LVT BUFx6f of top-31"
}
set gate [$block findInst _116902__clone_1]
set driven {}
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend driven [[$load getInst] getName]
      }
    }
  }
}
if {$gate eq "NULL" || $driven ne [list [$gate getName]]} {
  error "port skew: clock_balance_3242_buffer drives {$driven}, not _116902__clone_1 alone"
}
set registers {}
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend registers [[$load getInst] getName]
      }
    }
  }
}
if {[lsearch -exact $registers {u_crossbar.g_lane\[7\].u_fifo.slot_entry\[149\]$_DFFE_PP_}] < 0} {
  error "port skew: _116902__clone_1 does not clock slot_entry\[149\]"
}
puts "port skew: _116902__clone_1 clocks [llength $registers] registers: [join $registers {, }]"
$buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
puts "port skew: clock_balance_3242_buffer to BUFx6f_ASAP7_75t_SL"
write_db $build/eco_fixed.odb
