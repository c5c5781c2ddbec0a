top-21: clock balancing on the global route's parasitics (trial)
=================================================================

A trial of the top's global route stage alone, run on the tree stage's
database of ``top-19`` (commit ``26d8bc3``, the tile of ``tile-14``) with
the stage's files as committed in ``49eb62f``. Nothing after the global
route was run, so routed timing, sign-off and power are not known.

Cause
-----

On ``top-17``'s databases the registers' clock arrivals at SS were grouped
by the H-tree's nodes. The tree stage had balanced them on placement
estimates, but on the first global route the two halves of the tree were
65 ps apart, and routing widened that to 92 ps:

.. list-table::
   :header-rows: 1

   * - mean arrival at SS (ps)
     - registers
     - global route
     - routed
   * - under ``clkbuf_1_0_0_core_clk``
     - 8,256
     - 673.0
     - 692.3
   * - under ``clkbuf_1_1_0_core_clk``
     - 10,926
     - 607.9
     - 599.9

The late half is slower at every level of the trunk. In a hold report at
SS on the global route's parasitics, ``clkbuf_1_0_1``, ``clkbuf_1_0_2`` and
``clkbuf_2_0_0`` took 54.1, 62.9 and 52.5 ps, and the buffers at the same
levels of the other half (``clkbuf_1_1_1``, ``clkbuf_1_1_2``,
``clkbuf_2_3_0``) 35.9, 39.9 and 37.3 ps. Within each level-3 branch
the registers spread about 45 ps (5th to 95th percentile), and from the
global route to the routed database each register moved by -28 to +34 ps
(standard deviation 15.8 ps), the early ones earlier and the late ones
later. On ``top-19``'s tree, whose clock gates drive their clusters alone,
the halves were 17 ps apart at the global route (627.0 and 609.8 ps).

Fix
---

``flow/frame_extrapolator/grt_balance.tcl`` runs the tree stage's chain
balancing again after the first global route, on that route's parasitics,
for ``core_clk``: three passes, each followed by legalization and an
incremental route. The first two attempts of the trial stopped in the
repair after it, ``[ERROR EST-0104] inconsistent parasitics state``. A
one-buffer case on the tile's tree database showed that the database edits
leave nets marked invalid, which a placement estimate clears and a global
route estimate does not, so each pass now estimates on placement and then
on the global route.

.. code-block:: text

   clock balance core_clk pass 1: 19228 sinks, min 593.1, 1% 603.2, 99% 662.4, max 666.1 ps
   clock balance core_clk: target 662.4 ps
   clock balance core_clk pass 1: 552 branches early, 54 buffers
   clock balance core_clk pass 2: 531 branches early, 35 buffers
   clock balance core_clk pass 3: 511 branches early, 511 buffers
   clock balance core_clk pass 4: 19228 sinks, min 611.1, 1% 623.1, 99% 666.8, max 671.7 ps
   global route: 0 GCells over capacity, 0 of them with zero capacity

Result
------

.. list-table::
   :header-rows: 1

   * - at the end of the global route stage
     - ``top-19``
     - ``top-21``
   * - halves of the H-tree (mean, SS)
     - 627.0 / 609.8 ps
     - 629.5 / 632.8 ps
   * - core_clk skew at SS (``clock_skew.py``)
     - 68.0 ps
     - 60.1 ps
   * - core_clk skew at FF
     - 66.3 ps
     - 43.9 ps
   * - setup (WNS / TNS)
     - -38.7 ps / -0.27 ns
     - -15.7 ps / -0.75 ns
   * - hold
     - -33.3 ps
     - -22.2 ps
   * - chain buffers laid here
     - none
     - 600

The worst setup path is now inside the gather sequencer
(``group_candidate[199]`` to ``above_depth[12]``); the window valid's path
to lane 0 no longer leads. The skew check still fails by 0.1 ps at SS. The
last pass rounds 511 branches up by one buffer, which overshoots the
branches that were only 10 to 19 ps early, and the chains add clock power
that the power check has not measured. TNS is worse than in ``top-19``.
The stage took 66 minutes beside a routing run.
