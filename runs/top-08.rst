top-08: the top's clock tree balanced by hand
==============================================

The clock tree stage of ``top-07`` left the top's register clocks spread
over 300 to 500 ps at SS, because the tree builder builds a separate tree
under each clock gate and does not balance them. This run adds a pass after
the tree builder (``flow/frame_extrapolator/cts_after.tcl`` and
``clock_balance.tcl``) and reruns ``make top-cts`` four times as the causes
below were found. The placement was rerun first, since the common SDC had
changed since the last clock tree stage; it came out the same (the tree
builder's arrivals matched the earlier trial to 0.1 ps).

The balancing pass
------------------

The pass walks the built tree from ``core_clk`` and, bottom up, gives every
branch that is early against its latest sibling a chain of ``BUFx2`` cells
at its input, estimated at 22 ps each. A tile's clock pin counts with
290 ps added, the middle of the tile's own insertion of 252 to 322 ps at SS
(``tile-06``), so that the tiles' registers and the top's are clocked
together. Sinks later than the 99th percentile set no target. Each pass
reads the arrivals at SS with placement parasitics, inserts, and legalizes,
and the next pass mends what is left.

Arrivals of the core clock at the gated sinks (registers, SRAMs, tiles with
their insertion) at SS, from the stage log:

.. code-block:: text

   tree builder alone       min 341.6   1% 452.6   99% 665.2   max 747.2 ps
   after five passes        min 622.5   1% 637.3   99% 694.1   max 815.8 ps
   2,445 chain buffers

The five latest sinks (792 to 816 ps) sit under one clone of a clock gate,
see below.

Four stage runs
---------------

.. list-table::
   :header-rows: 1

   * - run of ``make top-cts``
     - setup before and after repair (SS)
     - hold before and after repair
     - hold buffers
   * - A: balancing, clones placed at their sinks' centre and not legalized
       before the tree
     - -440.6, then -74.8 ps (a unit gate's enable)
     - -202.4, then -142.6 ps
     - 9,084
   * - B: as A, clones legalized before the tree, every register outside
       the clock gates left early
     - -237.3, then -119.2 ps
     - -282.6 ps, 14,145 endpoints (stopped)
     - not reached
   * - C: clones legalized, only the reset stages left early, chains
       rounded down
     - -239.0, then -25.1 ps
     - -170.2, then -115.6 ps
     - 12,139
   * - D: as C, and a clock gate far from its tree takes the x4 cell
     - -239.0, then -24.4 ps (SRAM ``wen_in``), TNS -271.2 ps
     - -143.4, then -115.7 ps
     - 12,144

In A the worst setup path ran from the core reset stage, padded by 13
chain buffers to 742 ps, through the reset fanout to a unit clock gate's
enable, which is clocked at the root's latency (about 330 ps). The reset
stages (``u_core_reset.*``, ``u_ring_reset.*``) now keep the root's clock.
Leaving every ungated register early instead (B) broke the scan chains
that mix them with gated registers.

The worst hold path in A and C ran to a register under one clone of a stage
clock gate at the east end. Its sinks lay north and south of a color SRAM,
so the clone's centre fell beside the SRAM; legalizing the balancing chains
pushed it 112 um from its tree's first buffer, and it drove 20.5 fF at
260.9 ps of slew, 230 ps after its sibling clone. D gives any clock gate
whose farthest load is more than 20 um away the x4 cell (one gate); its
branch was still the latest during balancing.

After D, a count of the hold misses on ``cts.odb`` (placement parasitics)
found 360 at SS and 833 at FF, most of them between -20 and 0 ps. The worst
are in the register ring (``ring_clk``, whose tree is not balanced: an
ungated synchronizer at 163 ps feeds a gated register at 291 ps at FF,
-76.5 ps) and at the tiles' inputs at FF (16 below -50 ps).

Trial global route
------------------

A trial route of the placed top with the lighter cuts of the global route
stage (0.3 on M2, 0.15 on M3 to M7; ``global_route -congestion_iterations
40 -allow_congestion``, 26 minutes at 8 threads, no clock tree) left 22
overflow in 9 GCells, all of zero capacity:

.. code-block:: text

   Layer   Usage    Overflow
   M2      34.73%   0
   M3      40.65%   7
   M4      37.85%   0
   M5      32.52%   1
   M6      28.24%   14
   M7       7.94%   0

Eight GCells lie over the splat buffers of banks 3 and 4 (M6, 14
overflow), where M6 is the only horizontal layer. The ninth (M3 and M5, 8
overflow) is at the north-east corner of tile 3. Rip-up cannot clear a
GCell without capacity, which would explain why the route of ``top-07``
did not converge.

Reading the router's capacity from the block's GCell grid after a route of
two nets, and four trial routes of the placed top at 2 threads, found both
causes:

- Where an M5 supply column meets an M8 strap over a splat buffer, the
  stacked vias and the M6 fill shape (``DRCFILL``, 0.054 x 1.536 um) that
  the grid generator adds beside each stack close M6 across the GCell
  edge. Removing only the vias, as the first version of the stage did,
  left M6 at 1,802,939 tracks; removing vias and fill gave 1,804,835 and 7
  free M6 tracks in the reported GCell.
- The tile's obstruction ends 0.456 um into a GCell column. That column
  has no vertical capacity beside the tile but stays open to the east, and
  eight broadcast nets detoured down it into the row under the tile's top
  edge, over the closed edge.

.. list-table::
   :header-rows: 1

   * - change before the trial route (placed top, 40 iterations)
     - overflow left
     - iterations
     - time (2 threads)
   * - none
     - 22 in 9 GCells
     - 40
     - 27 min
   * - stacks over the splat buffers removed with their fill
     - 8 in 1 GCell (tile corner)
     - 40
     - 24 min
   * - as above, and blockages on M2, M4 and M6 over the tile-blocked part
       of each tile's last GCell column
     - 0
     - 17
     - 13 min
   * - the blockages only
     - 0
     - 32
     - 22 min

The global route stage now does both: it removes the 96 stacks over the
splat buffers (288 vias and 96 fill shapes; each M5 column still reaches
M8 at the two crossings outside the buffers, and no drop analysis has run
on the change), closes the 8 pockets with 24 blockages that it deletes
after its last route, keeps what is left after 25 iterations, and fails
above 40 GCells over capacity. The router also gives M7 zero capacity over
every tile, since it blocks the top routing layer wherever the layer below
is blocked, although the abstract leaves M7 open.

Global route stage
------------------

The stage then ran on the clock tree of D with 20 overflow iterations and
the supply via stacks removed (``make top-grt``, 14 threads for pin
access, the router itself on one). Pin access and the first route took 17
minutes, and each overflow iteration about two and a half. After 19
iterations the router took the non-default rule off one clock net and
started 20 iterations again, and after those it did the same with another
net:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 19/20
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__056600__clone_6
   [INFO GRT-0102] Start extra iteration 1/20
   ...
   [INFO GRT-0102] Start extra iteration 19/20
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__056469_
   [INFO GRT-0102] Start extra iteration 1/20

The run was stopped after 90 minutes, with no overflow figure, since the
router prints its table only at the end. The top's tree is now built
without non-default rules (``-apply_ndr none``), so that the router ends
after its iterations, and the register ring's clock is balanced as well.

Clock tree stage E
------------------

With the ring clock balanced as well (721 sinks from 237.7 to 436.0 ps at
SS before, 309 chain buffers) and no non-default rule, the stage ends at:

.. code-block:: text

   setup   -238.4 ps before repair, -24.4 ps after (TNS -271.6 ps, SS)
   hold    -142.9 ps before repair, -66.1 ps after, 11,656 hold buffers
           (worst at a tile's scan input)

The core clock's arrivals did not change with the rule.

A global route stage on the tree of E with the first, via-only removal was
stopped during pin access once the causes above were found, and the stage
was started again with both changes.

Global route stage with both changes
------------------------------------

On the tree of E, with the stacks removed and the pockets closed
(``make top-grt``), the first route took 55 minutes and ended after all 25
iterations with 12 overflow in 7 GCells:

.. code-block:: text

   Layer   Usage    Overflow
   M2      37.08%   3
   M3      42.18%   0
   M4      39.30%   5
   M5      34.42%   0
   M6      28.36%   4
   M7       6.73%   0
   global route: 7 GCells over capacity, 2 of them with zero capacity

Five GCells, one to three tracks short, lie in the band at the mouth of the
channel between tile columns 1 and 2 (x 241.7 to 242.8 um, y 58.1 to
75.8 um), beside the corner of tile 3 where the pocket was closed. The two
of zero capacity sit on the south edges of tiles 4 and 6, in the GCell
column where their obstruction begins (x 251.9 and 370.5 um). None lies
over a splat buffer any more.

The stage then stopped, because the router's incremental mode had been
started right after the route, which drops the routes that the parasitic
estimate reads:

.. code-block:: text

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   Error: grt.tcl, 25 EST-0005

The incremental mode now starts after each estimate, as in the stock flow,
and the stage has to run again. The tiles' west ends and the channel mouth
at tile 3 are the next places to look.
