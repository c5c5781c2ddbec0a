top-10: the top's first pass to GDS and sign-off
================================================

This run carries the top from the balanced clock tree of ``top-08`` through
its global route stage, then to detailed route, ECO, fill, GDS and
sign-off. It also reads the routes of the worst setup paths from the first
route's database. The route stages ran at 14 threads from the same
``cts.odb``.

First route
-----------

The stage started with the two fixes of ``top-09`` and a hook that wrote the
first route's database (``grt_first.odb``). The first route was the same as
in ``top-08`` and ``top-09`` (52 minutes in the router):

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1846953   684812     37.08%      1 /  0 /  3
   M3       2797026  1179853     42.18%      0 /  0 /  0
   M4       2183947   858214     39.30%      1 /  0 /  5
   M5       2282023   785490     34.42%      0 /  0 /  0
   M6       1800237   510460     28.36%      1 /  0 /  4
   M7       1633152   109870      6.73%      0 /  0 /  0
   Total wirelength: 2603188 um
   global route: 7 GCells over capacity, 2 of them with zero capacity

Why setup is 600 ps worse on the route than on the estimate
------------------------------------------------------------

On the first route's parasitics (``estimate_parasitics -global_routing``
on ``grt_first.odb``, before any repair of the stage) setup is -608.5 ps,
TNS -346,220 ps; the placement estimate of the same database gives -72.9
ps. Every one of the 20 worst endpoints is a segment input of a tile in
the two west columns (lanes 0 to 3), driven from the broadcast register
``u_gather_seq.seg_texels`` through a chain of four or five buffers of
about 120 um each. The worst path:

.. code-block:: text

   u_gather_seq.seg_texels[96] (launch clock 672.4 ps)
     _092480_   INVx4    82.6 ps
     place28977 BUFx6f   47.3
     place28976 BUFx6f  152.8
     place28974 BUFx6f  528.1    <- net28973
     place28972 BUFx6f  236.2
   g_lane[0].u_lane_tile/seg_texels[96] at 1865.4 ps, slack -608.5 ps

The guides of the buffered nets, read with a scratch script that is not
committed (guide boxes summed by layer, an over-count of a few GCells per
via), show the detours:

.. code-block:: text

   net        HPWL (um)  guides (um)  by layer
   net28974     125.9      208.6      M2 48  M3 59  M4 86  M5 15
   net28973     121.9      432.6      M2 218 M3 207 M4 6
   net28971     121.7      264.5      M2 119 M3 83  M4 9  M5 52
   net28570     123.9      448.0      M2 182 M3 217 M4 21 M5 18 M6 5 M7 3
   net33426     123.8      469.1      M2 184 M3 222 M4 22 M5 23 M6 15

``net28973`` runs from its buffer in the band (275.5, 60.5 um) down the
channel between tile columns 1 and 2 to the die's south edge, west along
the 2.16 um strip below the south row on M2 for 110 um, and up the channel
between columns 0 and 1 to its loads: the band had no horizontal room on
its way. Over the whole first route 4,313 nets have guides in the strips
between the tile rows and the die's north and south edges (63,827 um of
guide), and 2,421 nets cross the band at x = 240 um. The long nets are on
M2 and M3, the most resistive layers (46 and 36 ohm/um against 12 on M6).

The 1,024-bit broadcast bus ``seg_texels`` goes from one register at the
east end to the same pin of all eight tiles; every bit crosses the band
between every column, and its buffers sit in the band, where the splat
buffers close M1 to M4 along its middle. The placement estimate routes it
straight on the average layer.

Router options tried from the same ``cts.odb`` (scratch runs, the same
script, first route only):

.. code-block:: text

   options                      overflow          WNS (ps)   TNS (ps)
   (as the stage)               7 GCells, 12      -608.5    -346,220
   -critical_nets_percentage 10 7 GCells, 12      -608.5    -346,220 (identical totals)
   -resistance_aware            7 GCells, 12      -614.0    -260,619

The resistance-aware route moves wire to M7 (10.3% against 6.7%) and cuts
TNS by a quarter but leaves the detours of the worst nets as they were.
Neither option is taken into the stage.

Repair on the route's parasitics, and why the stage no longer makes it
----------------------------------------------------------------------

The same start went on through the stage's repairs with a bound meant to
end them in a known time (``-max_iterations 10`` for setup and 100 for
hold, with ``-verbose``):

- ``repair_design``, its legalization and the incremental reroute took
  about 95 minutes together: 1,424 buffers on 984 nets, 77 resized, the
  largest move 59.7 um, and no GCell over capacity after the reroute, as in
  the third start of ``top-09``.
- Setup repair did not stop at 10 iterations: the option does not bound
  the passes over the endpoints, and the counter passed 2,000. It took about
  18 minutes and ended at WNS -461.3 ps, TNS -27,125 ps and 1,491 violating
  endpoints, from -425.5 ps, -53,169 ps and 2,289 (297 buffers removed, 46
  inserted, 1,750 cells resized of which 1,410 threshold swaps, 14 clones).
  The WNS rose from -325 ps to -557 ps near the 800th iteration, while the
  TNS kept falling.
- Hold repair found 3,347 endpoints with hold violations and printed no
  iteration in 30 minutes. A stack read with ``gdb`` showed where:

.. code-block:: text

   grt::FastRouteCore::getOverflow2D
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairHold::makeHoldDelay
   rsz::RepairHold::repairEndHold

Each hold buffer reroutes its nets through the router's negotiation over
the whole grid. The start was stopped. The top's stage now ends with its
first route (``grt_repair 0`` in the hook): the repairs of the clock tree
stage, made on the placement estimate, stand; the post-route ECO swaps
thresholds against extracted parasitics; every miss goes to the pending
list. The tile's stage, which shares the script, still repairs.

Where this run's stage database comes from
------------------------------------------

To leave time for the detailed route in the same session, the stage was
not run again through make with the new hook. Its database was written by
a script kept with this record (``runs/top-10-grt_from_first.tcl``) from
``grt_first.odb`` of the stopped start with the steps
that the new hook takes after the first route: the 24 pocket blockages
removed, ``check_placement`` (passed), ``global_connect``, the stage's
reports and ``write_db``; the stage's input hash was then set to the new
hook's, so that make went on from it. The first route has been the same in
every start of ``top-08``, ``top-09`` and this run (12 overflow in 7
GCells, 2,603,188 um). A clean build runs the new hook itself; that run
has not been made. The stage's reports on the route's parasitics:

.. code-block:: text

   worst slack max -608.5
   tns max -346219.8
   worst slack min -146.9

Detailed route
--------------

``make top-final`` then routed the stage's database at 14 threads in 47
minutes (2,843 s), with no violation left after ten iterations:

.. code-block:: text

   violations after each iteration: 53,082  11,724  9,299  675  89  39  22  18  18  0
   total wire length 2,367,478 um: M2 366,870  M3 672,505  M4 515,402
                                   M5 450,419  M6 298,367  M7 63,913
   vias 1,332,961

The route stage has no antenna repair of its own, at either level.

ECO, fill and GDS
-----------------

The first ECO stopped on its own check that every cell keeps its place and
width: ``repair_timing`` with the threshold swap as its only move had sized
42 cells up in its last gasp phase. With ``-skip_last_gasp`` (the tile's
ECO made the same swaps and the same database again) it ran to its end:

.. code-block:: text

   before the ECO   worst slack max -634.7   tns max -478796.7   worst slack min -169.5
   [INFO RSZ-0051] Resized 4276 instances: 0 up, 0 up match, 0 down, 4276 VT
   eco: 2661 slew violations left

Fill, the final database and extraction took 70 s, and the GDS merge of the
top with the tile's GDS a few minutes. The flow's own routed report
(``final.func.txt``, extracted parasitics):

.. code-block:: text

   func    worst slack max -541.3   tns max -295632.8   worst slack min -142.0   tns min -29185.4
   shift   worst slack max 5464.7   tns max 0.0         worst slack min -52.2    tns min -596.3
   Design area 76993 um^2 59% utilization.

Sign-off
--------

``signoff run signoff/frame_extrapolator.toml --record`` took 35 to 40 minutes.
The first run found the crossings and the fixed AXI fields unlisted in the
top's configuration, which had never reached a final netlist before; the
entries were written from the RTL and the final netlist and checked with
``--only crossings`` (8 of 8) and ``--only structure`` (7 of 7). The
second full run is the one recorded in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  size         cells: 61380 cells (at most 51000), buffers and ties aside; 34000 planned
   FAIL  rtl          registers: 2180 of 17054 registers' next states differ from the RTL
                      macros: 8 of 13546 macro inputs differ from the RTL (win_x[2] of every lane)
   FAIL  ir           drop/VDD: 23.514 % (at most 2), 165 mV at g_bank[0].g_set[1].u_splat_ram.u_macro
   FAIL  drc          M4.AUX.3 14, M4.S.1 2 (tile inputs at y 155.04), M6.W.2 368,
                      V7.M7.EN.1 33 (over the splat buffers), V4.S.1 1; 282 of 1,408 windows
   FAIL  lvs          shorts: 17 shorts, among them core_clk to net35066 to net35067 to net35068
   FAIL  slack        setup/func/SS: -0.54127 ns, 2941 of 47934 endpoints miss
                      hold/func/SS: -0.14399 ns; hold/func/FF: -0.11733 ns, 1342 endpoints
   FAIL  clocks       port_skew/func/SS/core_clk: 0.12957 ns (at most 0.047059)
                      slew/func/TT: 149.32 ps (at most 60), 100 of 17642 pins over
   FAIL  electrical   slew/func/SS: 2582 pins over, worst 1.313 ns; capacitance: 10 pins over
   PASS  lock, placement, bench, design, structure, equiv, crossings,
         coverage, gatesim, grid, parasitics, macros, corners, power, mutants,
         exceptions, constrained, sdc, routing, goals
   OPEN  levels       lane_tile: build/signoff/lane_tile/report.json says OPEN
   SIGNOFF FAIL frame_extrapolator (not signed off): 20 passed; failed: size, rtl,
         ir, drc, lvs, slack, clocks, electrical; open: levels

The DRC markers fall where the stage's known weak spots are: the M4
markers at the two zero-capacity GCells at tile inputs, and the M6 and V7
markers over the splat buffers, where the global route hook removes the
supply via stacks. The IR drop is the same removal's cost: each splat
buffer's M5 columns reach M8 only outside it. The ``rtl`` check's
differing registers include the crossbar FIFOs' slots, whose ``count``
registers leave synthesis without their names (yosys extracts and recodes
FSMs in the synthesis script); the tile inputs ``win_x[2]`` were not traced.

The project's own scripts on the final databases and netlists:

.. code-block:: text

   scan shift    208 chains, 38,774 flops, 0 mismatches           PASS
   clock gates   99.5% of 17,642 flops (tile 98.3%)                PASS
   SLVT share    8.4% of 99,986 cells (tile 14.5%)                 PASS
   utilization   58.8% (start 56%)                                 PASS
   clock skew    core_clk 443.1 ps at SS (tile 63.9 ps)            FAIL (60 ps)
   power (TT)    idle 5.56 mW 4.2%, quarter 49.46 mW 37.6%,
                 full 131.55 mW, standard cells                    PASS
   flat timing   both levels' final netlists and SPEF in one session FAIL (0 ps)
                 mode   corner  setup WNS    setup TNS   hold WNS     hold TNS   ps
                 func   slow       -564.7    -246657.5     -123.4     -12848.1
                 func   fast       -219.2     -15064.6     -117.3     -30214.1
                 shift  slow       5464.7          0.0      -18.1        -37.4
                 shift  fast       5610.4          0.0      -52.2       -169.6

Across the hierarchy the worst setup path is again the broadcast, from
``u_gather_seq.seg_texels[291]`` to a texel register of tile 0's filter
(-564.7 ps).
