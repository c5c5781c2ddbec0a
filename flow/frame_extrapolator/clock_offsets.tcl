# Intended clock offsets added at the tree and global route stages
# The top's settings give the balancing its offsets (balance_offsets); this
# file adds those that came after, so that the placement stages, which read
# the settings, keep their inputs.
#
# The gather's carried candidates (u_gather_seq.carry_depth) capture the
# compare of the row above (above_depth) through lane 7's pick, the top's
# worst path in every run since top-22. Their launch and capture registers
# straddle the clock tree's first split, so the 5% derates cost about 60 ps
# on a 650 ps tree with 10 ps of common path credited back (top-30's global
# route: launch 741.9 ps, capture 622.1 ps, -71.5 ps). The paths that start
# at carry_depth, into the 16-way choice of above_depth and here_depth, kept
# +422.6 ps in top-31's final database, so the carried candidates are
# clocked 70 ps after the target; hold into them is repaired with the rest.
dict set ::balance_offsets core_clk [concat [dict get $::balance_offsets core_clk] \
  {u_gather_seq.carry_depth*/CLK 70.0}]
