top-16: gate clones without trees below them
============================================

A top run in the workspace at commit ``5acbf57``, started at 14:59 from
``top-15``'s placed and scan-stitched top, whose stages up to the scan
stage it reused (their inputs' contents are the same; synthesis and the
floorplan ran again on the simulation-only change to the gather
sequencer's checks and wrote the same netlist and floorplan). It differs
from ``top-15`` in the top's tree stage alone, and it shared the machine
with ``top-15``, so its stage times say little.

Why
---

The power check of ``top-14`` split the top's clock network by kind of
cell. The trees that the tree builder puts under every gate and gate clone
(a root buffer and a level below it for at most 20 registers) took
9.9 mW of the 59.8 mW at quarter load and 14.9 mW at full load, and the
balance chains on the ungated branches 6.9 mW at both. Quarter load was
41.4% of full load, against at most 40%. The subtrees also open every
gate's clock about 55 ps ahead of its registers, which the gates' enable
paths lose (``top-14``: 125.7 ps on the gather's load, 49.4 ps on
``axi_wr_wready`` at the tree stage).

Trials on ``top-14``'s scan database
------------------------------------

Each trial ran the top's tree stage alone (4 threads) on ``top-14``'s scan
database with the tile clocks change of ``top-15``. The clock slew is the
worst at a register's clock pin at SS with placement parasitics; sign-off's
limit is 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - tree stage
     - tile clocks only
     - gates drive clusters of 20 alone
     - gates drive clusters of 10 alone
   * - gate clones
     - 1,281
     - 1,281
     - 2,568
   * - balance target, core_clk
     - 618.4 ps
     - 625.8 ps
     - 600.8 ps
   * - hold endpoints, hold buffers
     - 6,359, 11,789
     - 5,164, 10,825
     - 4,973, 8,567
   * - setup (TNS), hold
     - -42.0 ps (-423.5), +5.2 ps
     - -21.7 ps (-221.2), +6.6 ps
     - -13.1 ps (-106.1), +4.8 ps
   * - worst register clock slew, pins over 60 ps
     - 28.3 ps, none
     - 71.7 ps, 4,227
     - 45.9 ps, none

With clusters of 20 an x4 gate gave up to 72 ps of slew, so the clusters
of the gate clones were halved (10 sinks within 16 um), and the tree
builder's own leaf clusters stay at 20 within 24 um. In both trials
without gated trees some SRAM clock pins read up to 124 ps of slew at SS
(22 pins, against 6 with the trees), behind the SRAMs' own clock buffers;
this run was started to see them routed.

The run
-------

.. code-block:: text

   clock gates: 2767 clones
   clock gates: 3010 drive their clusters alone, 0 gated nets to SRAMs get a tree
   tile clocks: registers' 99th percentile 540.9 ps, 16 repeaters
   clock balance core_clk pass 1: 19228 sinks, min 397.4, 1% 448.9, 99% 570.2, max 607.5 ps
   clock balance core_clk pass 6: 19228 sinks, min 563.5, 1% 574.6, 99% 607.4, max 617.1 ps
   clock balance: 2463 buffers in all
   [INFO RSZ-0046] Found 5568 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9403 hold buffers.
   worst slack max -35.6, tns max -688.2, worst slack min 6.8 (tree stage)
   worst slack max -154.7, tns max -19690.5, worst slack min -66.1 (global route parasitics)
   as routed: slew violations 993, capacitance violations 2
   worst slack max -206.6, tns max -66884.5, worst slack min -64.6, tns min -5093.1
   [INFO RSZ-0034] Found 327 slew violations.
   [INFO RSZ-0038] Inserted 204 buffers in 286 nets.
   [INFO RSZ-0046] Found 1178 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1908 hold buffers.
   after repair (routed parasitics, estimates on changed nets): slew violations 137
   worst slack max -64.8, tns max -1592.1, worst slack min 10.0
   repair: 2549 cells new, resized or moved; 5066 nets changed

No gated net reaches an SRAM's clock pin directly, since every SRAM sits
behind a clock buffer of its own, so the rule that keeps a tree for such
nets found none. Against ``top-15`` the tree stage ended 10 ps better in
setup, with 11% fewer hold endpoints and 10% fewer hold buffers, and the global route's
parasitics gave a third of the TNS (-19.7 against -61.7 ns), with the
worst path moved to the gather's left candidates (-154.7 ps).

The routed repair needed 1,908 hold buffers (``top-15``: 3,091) and left
an estimate of -64.8 ps (``top-15``: -66.2 ps). The route of the changed
nets was still running, at the lowest priority behind ``top-15``'s
sign-off, when this record was written: the run has no ECO, final report,
power figure or sign-off yet, so whether its quarter-load power meets the
limit is not known.
