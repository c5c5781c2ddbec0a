top-15: the gather sequencer's retiming and the port budgets on wired timing
==========================================================================

``make signoff`` from a clean clone of commit ``0b0a6f4`` beside the
project's lock, with the build folder empty, started at 13:56. At 14:17,
while the top was being placed, the checkout was moved on to ``f7dadcc``,
which changes only the top's tree stage script
(``flow/frame_extrapolator/cts_after.tcl``) and the plan, before the
top's tree stage read it. Every stage therefore ran on the contents of
``f7dadcc``; the make of the flow read its makefiles once, at the start,
and ``flow.mk`` is the same in both commits. The tile of this run is
``tile-12``.

What changed since ``top-14``
-----------------------------

- The gather sequencer's carried candidates are read from registers beside
  the group register, the left candidates of all eight lanes are picked at
  once, and the group register's load is a register of its own (plan,
  Gather). ``top-14`` missed setup by 163.7 ps through the 16-way choice
  of a row's carried candidate and the lane-after-lane pick, and by
  125.7 ps on the load's enable to the gate clones. The change keeps every
  cycle: the testbench asserts each new register against the expression it
  replaces, each assertion was seen to fail on a broken copy, and
  ``make formal`` proves them by k-induction (design review, rows 28 to
  30).
- The routed repair, the ECO and the global route stage read the
  constraints after the parasitics. The port budgets name the register
  nearest the mean clock arrival, which is picked when the constraints are
  read; read before the parasitics, the pick came from a tree without
  wires. On ``top-14``'s database the ECO had read -4.2 ps of hold where
  the final report read -64.4 ps, at scan input ports.
- The routed repair's route of the changed nets is tried again with the
  net of each pin that stops it on DRT-1231 (``flow/repair_route.sh``), up
  to three times, before every net is routed again.
- Each tile's clock buffer is fed from the tree node whose arrival, with
  repeaters, comes closest below the registers' 99th percentile less the
  tile's insertion, instead of from a leaf. On ``top-14``'s scan database
  the tree stage's balance target fell from 697.5 to 618.4 ps, the first
  pass's chain buffers from 2,229 to 1,993 and the hold buffers from
  13,348 to 11,789 (setup -49.4 to -42.0 ps, hold +4.7 to +5.2 ps).

The run
-------

.. code-block:: text

   lane_tile           synthesis 71 s, place 126 s, scan 22 s, cts 178 s,
                       grt 254 s, route 1,549 s, repair 12 s, eco 70 s,
                       finish 11 s, views 189 s
   frame_extrapolator  synthesis 118 s, place 1,030 s, scan 84 s, cts 961 s,
                       grt 948 s, route 3,119 s, repair_extract 102 s,
                       repair 760 s, repair_route 4,754 s (changed nets,
                       second attempt), eco 524 s, eco_apply 34 s, finish
                       144 s, final_func 181 s, final_shift 166 s
   flow: 14,203 s

From 14:40 a second top run (``top-16``) and several trials shared the
machine, so the stage times from the tree stage on are longer than the
work alone would take; at 17:06 ``top-16`` was paused until this run's
route of the changed nets had finished.

The tile (``tile-12``) came out at setup +7.8 ps and hold +4.2 ps in the
flow's final report (``tile-09``: +10.3 and +4.1 ps); only its global route
stage changed, which now reads the constraints on the route's parasitics.

Clock tree
~~~~~~~~~~

.. code-block:: text

   tile clocks: g_lane\[2\].u_lane_tile from clkbuf_3_0_0_core_clk (271.3 ps, 59 um, 0 repeaters),
     wanted 280.5 ps at the buffer
   tile clocks: registers' 99th percentile 585.0 ps, 10 repeaters
   clock balance core_clk pass 1: 19228 sinks, min 371.7, 1% 466.0, 99% 604.4, max 635.2 ps
   clock balance core_clk pass 1: 734 branches early, 2109 buffers
   clock balance core_clk pass 6: 19228 sinks, min 594.6, 1% 601.5, 99% 644.1, max 653.5 ps
   clock balance: 2579 buffers in all
   [INFO RSZ-0046] Found 6282 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10433 hold buffers.
   worst slack max -45.8, tns max -679.4, worst slack min 7.3

.. list-table:: Clock tree stage (placement parasitics, SS for setup)
   :header-rows: 1

   * - figure
     - ``top-14``
     - ``top-15``
   * - balance target of core_clk, chain buffers of both clocks
     - 697.5 ps, 2,837
     - 635.2 ps, 2,579
   * - hold endpoints found, hold buffers inserted
     - 6,642, 13,348
     - 6,282, 10,433
   * - setup, hold after the stage
     - -49.4 ps, +4.7 ps
     - -45.8 ps, +7.3 ps

The tiles now hang on the trunk, and the target fell by 62 ps, but the
chain buffers only by 9%: the registers themselves spread from 466 to
604 ps (1st to 99th percentile) before balancing, because the tree builder
builds a tree of its own under every gate and clone and does not balance
those against each other. The worst setup path at the stage is still the
``axi_wr_wready`` port into the write path's gate clones (-45.8 ps).

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

The first global route needed 11 extra iterations (entries in the
congestion reports after 5 and 10 iterations: 106 and 9) and ended with no
GCell over capacity. The detailed route left no violation.

.. code-block:: text

   worst slack max -171.8, tns max -61718.0, worst slack min -68.4 (global route parasitics)

Repair, ECO and final timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   as routed: slew violations 849, capacitance violations 1
   worst slack max -219.7, tns max -88299.8, worst slack min -87.5, tns min -7637.6
   [INFO RSZ-0034] Found 347 slew violations.
   [INFO RSZ-0038] Inserted 220 buffers in 314 nets.
   [INFO RSZ-0046] Found 1449 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3091 hold buffers.
   after repair (routed parasitics, estimates on changed nets): slew violations 146
   worst slack max -66.2, tns max -1229.0, worst slack min 10.0
   repair: 3808 cells new, resized or moved; 7321 nets changed
   repair route, first attempt: [ERROR DRT-1231] Pin u_read_feeder.even_data\[290\]$_DFFE_PP_/D
     does not have access point
   repair route, second attempt with that pin's net: 0 violations left
   before the ECO: worst slack max -180.9, tns max -19409.2, worst slack min -18.4
   eco: 327 threshold swaps, 68 for slew, 147 slew violations left
   after the ECO: worst slack max -75.0, tns max -1848.6, worst slack min -18.4
   final report (func): setup -75.0 ps (TNS -1,848.6 ps), hold -18.4 ps (TNS -42.4 ps);
     design area 78,971 um2, 60% utilization

.. list-table:: Routed top, flow's reports (SS setup, both corners' hold)
   :header-rows: 1

   * - figure
     - ``top-14``
     - ``top-15``
   * - as routed: setup, hold, slew pins
     - -212.0 ps, -64.9 ps, 590
     - -219.7 ps, -87.5 ps, 849
   * - hold buffers of the routed repair
     - 4,280
     - 3,091
   * - route after the repair
     - every net, 3,982 s
     - changed nets, second attempt
   * - before the ECO (extracted)
     - -304.3 ps, TNS -68.9 ns
     - -180.9 ps, TNS -19.4 ns
   * - final report: setup, TNS, hold
     - -163.7 ps, -28.0 ns, -64.4 ps
     - -75.0 ps, -1.85 ns, -18.4 ps

The gather sequencer no longer appears among the failing paths. The
worst setup paths now all run from the ``axi_wr_wready`` port, whose
budget is 470 ps, through the write path's pop logic to the clones of the
clock gate of its 256 data registers (``_115172__clone_*``), whose clock
arrives well before the registers' mean. With the constraints read after
the parasitics, the repair and the ECO saw the scan input ports' hold
misses that sign-off sees (-87.5 ps as routed), and the final hold is
-18.4 ps (``top-14``: -64.4 ps).

Sign-off and the project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile (``tile-12``) failed sign-off on electrical alone, 26 checks
passed:

.. code-block:: text

   fail slew/func/FF: 22 pins over; worst _40107_/B 0.3299 ns (at most 0.32)
   SIGNOFF FAIL lane_tile (not signed off): 26 passed; failed: electrical

The 22 pins are the loads of one net, whose BUFx10 driver the ECO had
already swapped to SLVT; the tile's routed stage made no repair, so
nothing could buffer it. Its global route stage, which now reads the
constraints on the route's parasitics, repaired differently and left that
net over the limit (``tile-11`` passed with the same RTL). The routed
repair now gives such a level slew and capacitance repair and a route of
the changed nets (commit ``086df1d``). Run again from the tile's route on
this build (``tile-13``), it found 30 slew misses as routed and mended
them with 5 buffers in 4 nets (no miss left on its estimate); its route of
the changed nets stopped on DRT-1231 at
``u_transform.back_ty[4]/D`` and routed clean with that pin's net on the
second attempt (3,962 s for both, on the shared machine). The ECO left no
slew miss, and the final report read setup +6.0 ps and hold +4.4 ps.
``signoff run`` on that tile (workspace at ``086df1d``, not ``make
signoff``) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off at SS, TT and FF:

.. code-block:: text

   fail setup/func/SS: -0.079922 ns (at least 0), axi_wr_wready to _115172__clone_6/ENA;
     83 of 53781 endpoints miss, by 1.966 ns in all
   fail hold/func/SS: -0.007292 ns, u_crossbar.g_bank[5].entry[20]$_DFFE_PP_/QN to
     u_crossbar.g_bank[4].valid$_SDFF_PN0_/SI; 1 of 53159 endpoints miss
   fail hold/func/TT: -0.01493 ns; 3 of 53159 endpoints miss
   fail hold/func/FF: -0.018432 ns; 3 of 53159 endpoints miss
   fail slew/func/SS: 142 pins over; worst place25749/A 0.495 ns (at most 0.32)
   fail slew/func/TT: 116 pins over; fail slew/func/FF: 116 pins over
   PASS lock, size, placement, design, structure, bench, grid, crossings, equiv,
     coverage, mutants (2 survivors), parasitics, corners, macros, lvs, gatesim,
     power, rtl, ir

When this record was written (19:10), the top's sign-off was still
running its routing, DRC, clocks, constraint and goal checks, so the top
has no verdict and no port-register skew figure here; ``make signoff``
was still in its power step (building the netlist simulation), with the
views step after it. The pending row for the clocks keeps ``top-14``'s
figures.

The mutation check's two survivors at the top are a splat bank's clock
gate test enable (equivalent at RTL) and the carried candidates' store
write condition (``rtl/fx_gather_seq.sv``, ``carry_write && group_row ==
row`` inverted, in the valid bits' logic). No run of the bench had a row
whose carried candidate must be invalid while its next tile's row needs
one; the ``black_rows`` case now has one for every row (commit
``ffb2f44``), and a valid-bit mutation of any store row fails it. The
mutation check itself was not run again.

The project's own checks of the build:

.. code-block:: text

   PASS clock gates: frame_extrapolator final.odb, 99.5% of 19904 flops behind a clock gate
   PASS SLVT share: frame_extrapolator final.odb, 4.0% of 107334 cells SLVT, at most 28%
   PASS utilization: frame_extrapolator final.odb, 60.0% (start 56%), at most 70%
   core_clk   slow       19182    604.7    770.8    666.4    166.1
   FAIL clock skew: frame_extrapolator final.odb, core_clk 166.1 ps at slow, at most 60 ps
   FAIL clock skew: lane_tile final.odb, core_clk 63.7 ps at slow, at most 60 ps
   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS   ps
   func   slow       -103.7      -3620.1       -7.3         -7.3
   func   fast         82.3          0.0      -18.4        -42.4
   shift  slow       5443.4          0.0       27.0          0.0
   shift  fast       5620.9          0.0       10.1          0.0
   across a tile, setup func slow: -92.83 ps from u_splat_issue.sample_valid$_SDFF_PN0_
     to g_lane[1].u_lane_tile/u_root_gate.u_icg
   FAIL flat timing: worst slack -103.7 ps (setup func slow)
   scan: PASS (shift simulation on both levels' final netlists)

The four-state check failed: Icarus could not elaborate the bench check
of the retimed gather sequencer (a variable index into a packed array
inside a loop), and the rule then found no simulation to run, since the
build was new. In the workspace the same rule had run the last simulation
it built, of the RTL before the retiming, and passed; the rule now fails
on a failed compile (commit ``1f1e3e5``), and the rewritten check
elaborates and passes.

Clock arrivals on the global route's parasitics
-----------------------------------------------

The top's own skew grew from 138.9 ps (``top-14``) to 166.1 ps after
routing, while the tree stage balanced the registers to within 59 ps on
placement estimates. The cause was read on the tree stage's database of
the tile clocks trial (``top-14``'s scan database): routed globally and
estimated on the route's parasitics, the registers' arrivals spread from
624.0 to 774.3 ps (1st to 99th percentile), against 598.6 to 634.6 ps on
the placement estimate. The late registers are whole regions (the splat
banks of columns 4 and 5, the segment stage, part of the crossbar), about
130 to 160 ps late, and the path of one of them shows where:

.. code-block:: text

   stage (delay to the buffer's output)     placement    global route
   clkbuf_1_0_2_core_clk                       44.9            47.4
   clock_balance_1990_buffer                   34.5            67.8
   clkbuf_2_1_0_core_clk                       41.7            33.7
   clock_balance_2157_buffer                   36.1           102.1
   clkbuf_leaf_7_core_clk                      41.5            42.2

The two chain buffers follow the H-tree's long level-2 net (12 loads over
about 108 by 77 um, routed on M4, M5 and M6), whose wire to them the
placement estimate (M5 resistance for every clock wire) puts at a third
of what the global route gives. Balancing on the global route's
parasitics, or a wider rule for the trunk's nets, is the next step; both
were not tried.
