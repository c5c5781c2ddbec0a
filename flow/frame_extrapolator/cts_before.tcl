# Top clock tree set-up

# Wire estimates correlated with the extracted parasitics, the tree's M5
# estimate too (flow/frame_extrapolator/rc_correlation.tcl)
source flow/frame_extrapolator/rc_correlation.tcl
set_wire_rc -clock -layer M5

source flow/frame_extrapolator/sram_clock_buffers.tcl
# Gate clones drive their clusters without a tree, in clusters of at most
# 10 sinks within 16 um
set cts_leaf_fanout 10
set cts_leaf_size 16
source flow/frame_extrapolator/clock_gate_clones.tcl
set cts_leaf_fanout 20
set cts_leaf_size 24

# Gated nets without a tree of their own
# The tree builder had put a root buffer and a level below it under every
# gate and clone: 4,317 buffers, 9.9 mW of the top's 59.8 mW at quarter
# load, and clock gate enables that closed about 55 ps ahead of their
# registers' clock (run top-14). The tree builder now gets the two clock
# nets and the gated nets that reach an SRAM, whose clock pin needs a
# buffer beside it, and every other gate drives its cluster alone, in the
# x4 cell where it has more than 4 sinks and the x2 elsewhere.
set tree_nets {core_clk ring_clk}
set gates_alone 0
foreach gate [$block getInsts] {
  if {![regexp {^ICGx\d+_ASAP7_75t_(.*)$} [[$gate getMaster] getName] -> flavour]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  set reaches_macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set reaches_macro 1
      }
    }
  }
  $gate swapMaster [[ord::get_db] findMaster [expr {$sinks > 4 ? "ICGx4_ASAP7_75t_$flavour" : "ICGx2_ASAP7_75t_$flavour"}]]
  if {$reaches_macro} {
    lappend tree_nets [$net getName]
  } else {
    incr gates_alone
  }
}
lappend cts_options -clk_nets $tree_nets
puts "clock gates: $gates_alone drive their clusters alone, [expr {[llength $tree_nets] - 2}] gated nets to SRAMs get a tree"


# The clones and the SRAM clock buffers are legalized before the tree is
# built, so that the tree starts from where they stay.
detailed_placement
