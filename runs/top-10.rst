top-10: the top's global route stage to its end, and why the route is slow
========================================================================

This run carries the top from the balanced clock tree of ``top-08`` through
``make top-grt`` with the two fixes of ``top-09`` and a bound on the timing
repair, and reads the routes of the worst setup paths from the first
route's database. The stage ran at 14 threads from the same ``cts.odb``.

Bounded timing repair
---------------------

Setup repair on the route's parasitics printed no progress row in 37
minutes in ``top-09``: every move reroutes the nets it changes. The hook
(``flow/frame_extrapolator/grt_before.tcl``) now gives ``repair_timing``
10 setup and 100 hold iterations, each printed with ``-verbose``, so that
the stage ends in a known time; the misses left go to the post-route ECO
and the pending list. The hook also writes the first route's database
(``grt_first.odb``) for reading the routes.

First route
-----------

The first route was the same as in ``top-08`` and ``top-09`` (52 minutes
in the router):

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

The guides of the buffered nets (``build/scratch`` script
``net_layers.tcl``, guide boxes summed by layer, an over-count of a few
GCells per via) show the detours:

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
