top-14: the revised top routed, from a clean checkout
=====================================================

``make signoff`` from a clean clone of commit ``f22c095`` beside the
project's lock, with the build folder empty, started at 08:34 and run on
the machine's 15 cores beside a few trial routes. Both levels were built
from their sources; the tile of this run is ``tile-11``. The run is the
candidate for release 1.0 (``doc/release.rst``).

What changed since ``top-13``
-----------------------------

Three changes, each judged on a trial route of the placed top (five
overflow iterations with the stage's layer shares) before the run:

- Placement density. The standard cells take 21.6% of the free core,
  and at a target density of 0.70 the placer packed the crossbar and the
  band register's neighbourhood into the middle of the band. The revised
  RTL's placement left 435 GCells over capacity in the trial (the frozen
  RTL's 77), at 0.50 372 and at 0.40 358. Setup after the scan stage's
  repair was +0.4 ps at 0.70, -32.9 ps at 0.50 and -45.4 ps at 0.40, all on
  the gather sequencer's carried candidate compare, so the target is
  0.55.
- Layer shares held back for the detailed router. The trial routes that
  traced the congestion (cuts across the band at x 160 to 320 um) showed
  the revision adding about 10 to 30% to the horizontal demand across the
  band's middle: the crossbar's own logic crossing x = 200 um in 379 nets
  against 153 on the frozen RTL, the gather sequencer's carried
  candidates, the pose chain and the column resets. At every cut through
  a splat buffer only M6 crosses the buffer. With 0.2 of M2 and 0.1 of M3
  to M7 held back (0.3 and 0.15 before) the trial left 5 GCells at 0.40
  and 55 at 0.70, and 196 on top-13's tree stage (727 before).
- Scan chains reordered by leaf net after the clock tree (plan, Scan).

The run
-------

.. code-block:: text

   lane_tile           synthesis 86 s, place 117 s, scan 23 s, cts 169 s,
                       grt 369 s, route 1,536 s, repair 13 s, eco 61 s,
                       finish 9 s, views 145 s
   frame_extrapolator  synthesis 95 s, place 803 s, scan 79 s, cts 893 s,
                       grt 1,023 s, route 2,919 s, repair_extract 80 s,
                       repair 502 s, repair_route 3,982 s (every net), eco
                       538 s, eco_apply 22 s, finish 112 s, final_func
                       169 s, final_shift 127 s
   make -j2 tile-final top-final: 12,922 s

The tile came out as ``tile-09`` to the figure (setup +10.3 ps, hold
+4.1 ps in the flow's final report; 1,270 hold endpoints and 1,504 hold
buffers at its tree stage).

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

Setup after the scan stage's repair was +2.7 ps (placement parasitics). A
trial route of the placed top left 4 GCells over capacity after five
iterations.

.. code-block:: text

   macro clocks: 30 SRAMs and tiles behind a clock buffer of their own
   clock gates: 1281 clones
   clock balance core_clk pass 1: 19159 sinks, min 298.1, 1% 384.8, 99% 559.1, max 697.5 ps
   clock balance core_clk pass 1: 633 branches early, 2229 buffers
   clock balance core_clk pass 6: 19159 sinks, min 670.0, 1% 678.8, 99% 711.0, max 715.0 ps
   scan reorder: 80 chains, shift links on one leaf net 5077 before, 13688 after;
     655 flops kept behind their source, 14 buffers left without a load removed
   [INFO RSZ-0046] Found 6642 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13348 hold buffers.
   worst slack max -49.4, tns max -591.8, worst slack min 4.7

.. list-table:: Clock tree stage (placement parasitics, SS for setup)
   :header-rows: 1

   * - figure
     - ``top-13``
     - ``top-14``
   * - hold endpoints found, hold buffers inserted
     - 13,059, 16,668 (the 20% limit)
     - 6,642, 13,348
   * - hold after the stage
     - -37.9 ps
     - +4.7 ps
   * - setup after the stage
     - -27.4 ps (TNS -241.7 ps)
     - -49.4 ps (TNS -591.8 ps)

Reordering the chains halved the hold endpoints and let the hold repair
finish within its limit, but the repair still put in thousands of
buffers, two for each endpoint on average: the balancing pads every
top-level branch with its own buffer chain up to the tiles' insertion
(the target is the latest macro, 697.5 ps, against 559.1 ps for the 99th
percentile of the registers), and the 5% on-chip variation on those
unshared chains is what the remaining shift and functional paths between
leaves, and the input ports, lose.

The worst setup path at the stage runs from the ``axi_wr_wready`` port
(470 ps of input delay, the AXI budget) through the write path's enable
logic to the 14 clones of a second-level clock gate
(``_114223__clone_12``). The logic sits at x 503 um beside the
``axi_wr_wvalid`` register, while the port is at x 626 um and the clones
at x 550 to 600 um, and the clones' clock arrives 166 ps before the
registers' mean, which the port budget counts from.

Global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   congestion after 5, 10 iterations: 85, 6 GCells; none after 13
   M2   2057244   686162   33.35%   0 / 0 / 0
   M4   2169717   854120   39.37%   0 / 0 / 0
   M6   2033833   676391   33.26%   0 / 0 / 0
   Total           3855399  28.89%   0 / 0 / 0
   global route: 0 GCells over capacity, 0 of them with zero capacity
   worst slack max -153.8, tns max -123518.0, worst slack min -79.7 (global route parasitics)

The detailed route took 2,919 s at 14 threads and left no violation.

Repair, ECO and final timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   as routed: slew violations 590, capacitance violations 0
   worst slack max -212.0, tns max -152932.7, worst slack min -64.9, tns min -18713.3
   [INFO RSZ-0046] Found 1875 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4280 hold buffers.
   after repair (routed parasitics, estimates on changed nets): slew violations 130
   worst slack max -148.8, tns max -15315.7, worst slack min 10.0
   repair route (changed): [ERROR DRT-1231] Pin u_read_feeder.skid_data\[167\]$_DFFE_PP_/SE
     does not have access point (40% into the first iteration)
   repair route (all): wires taken off 99863 of 113599 nets, 0 violations left, 3,982 s
   before the ECO: worst slack max -304.3, tns max -68874.1, worst slack min -4.2
   eco: 1,325 threshold swaps (VTSwapSpeed), 66 cells resized for slew, 141 slew violations left
   after the ECO: worst slack max -163.7, tns max -32223.9, worst slack min -4.2
   final report (func, each corner's SPEF): setup -163.7 ps (TNS -28,024.8 ps),
     hold -64.4 ps (TNS -1,361.6 ps); design area 79,114 um2, 60% utilization

The changed nets' route stopped on a pin that no repair had touched
(DRT-1231), as the stage's comment expects, and every net was routed
again. The next step for the stage is to add the reported pin's net to
the changed ones and run the changed nets again before falling back to
every net.

The worst setup path after routing runs inside the gather sequencer, from
``group_address[2]`` to ``running_left[1]``: the row's carried candidate
(a 16-way choice by ``group_row``, fanout 59 on the address bit) and then
the eight lanes' candidate chain, whose cells follow the lanes' entries
along the band. At the route stage three of its nets alone cost 170.7,
178.6 and 158.1 ps, one of them 162.7 um long (HPWL) into an ``AO21x1``.
The placement estimate had passed this path (+2.7 ps after the scan stage,
and the tree stage's worst was elsewhere). It is a one-cycle path across
the band that the revision lengthened at its start; pipelining it is an
RTL change, not made here.

Sign-off and the project's own scripts
--------------------------------------

``tile-11``: SIGNOFF PASS, 27 checks passed (setup +10.3 ps, hold +4.1 ps,
5.55 mW on the workload; not applicable: frozen, macros, antenna, rebuilt,
levels, faults, record), as ``tile-09``.

``top-14`` (``signoff run signoff/frame_extrapolator.toml --record``):

.. code-block:: text

   PASS  lock, size, placement, design, bench, structure, equiv, grid,
         coverage, mutants, macros, parasitics, corners, power, gatesim,
         lvs, rtl, routing, exceptions, constrained, sdc, levels, goals
   FAIL  crossings    6 of 8 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        35 of 42 items passed
   FAIL  ir           2 of 3 items passed (only the pending row: nothing fails under it)
   OPEN  clocks       13 of 16 items passed
   FAIL  drc          3 of 4 items passed (only the pending row: nothing fails under it)
   SIGNOFF FAIL frame_extrapolator (not signed off): 23 passed; failed: crossings, ir, drc;
     open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures (``runs/signoff.csv``): 73,489 synthesized cells,
cell area 16,366.1 um2, wire length 2.244 m, 108,050 timed endpoints, and
233.2 mW of workload power (``top-12``: 219.8 mW).

- Crossings: two unlisted crossings, the out-of-reset flags of the revised
  RTL (``u_config_core.core_alive`` into the ring's synchronizer and
  ``u_ring_reset.rst_n_sync`` into the core's), and the entry written for
  the frozen RTL's flag registers matched nothing. The top's sign-off had
  not run on the revised RTL before (``top-13`` stopped at global route,
  and CI runs only the function checks). The entry now names the revised
  sources (commit ``526ed77``); ``signoff run ... --only crossings`` on this
  build with it: ``PASS crossings 8 of 8 items passed``.
- Slack: setup -163.7 ps at SS in func (398 of 53,438 endpoints, 28.04 ns
  in all), the gather sequencer path above; hold -65.4 ps at SS (34
  endpoints), -51.4 ps at TT (52) and -49.0 ps at FF (68), in both modes,
  from ``scan_in[136]`` into a crossbar FIFO flop's SI and from
  ``scan_in[94]`` into lane 5's scan input.
- Electrical: 122 pins over the 320 ps slew limit at SS (worst 397.5 ps at
  ``u_gather_seq.u_gate.u_icg_clone_44/SE``, on the scan enable's tree),
  104 at TT and 117 at FF (worst 415 ps at ``clone52449/A``); no
  capacitance miss.
- Static IR drop: 1.83% on VDD and 1.88% on VSS (at most 2%), from the
  check's ``VDD.log`` and ``VSS.log``; ``top-12`` read 3.92% and 4.06% on
  the old grid. The check fails only because the pending row for it was
  still listed; the row goes.
- DRC: no marker outside the classes that stock blocks break too, on the
  282 of 1,408 windows that the deck ran on (``top-12``: 406 M6.W.2 on the
  supply stacks' M6 landings and 31 V7.M7.EN.1 over the east end). The
  check fails only on its stale pending row, which goes.
- Clocks: port-register skew of ``core_clk`` 83.8 ps at SS (at most
  47.1 ps; 62 of 1,549 port registers over, the worst a crossbar FIFO flop
  at 810.8 ps against the mean of 726.9 ps), 71.3 ps at TT and 62.6 ps at
  FF (17 over each). Clock slew passes at every corner (``top-12``: 173.5
  ps at TT on 189 pins).
- Routing, levels (both levels' limits), size and the die-area goal pass.

.. code-block:: text

   PASS clock gates: frame_extrapolator final.odb, 99.5% of 19835 flops behind a clock gate
   PASS SLVT share: frame_extrapolator final.odb, 8.6% of 110715 cells SLVT
   PASS utilization: frame_extrapolator final.odb, 60.1% (start 56%), at most 70%
   FAIL clock skew: lane_tile final.odb, core_clk 62.9 ps at slow, at most 60 ps
   FAIL clock skew: frame_extrapolator final.odb, core_clk 138.9 ps at slow, at most 60 ps
     core_clk slow 19113 registers, 672.5 to 811.5 ps, mean 726.9 ps; fast 400.4 to 512.4 ps
   FAIL flat timing: worst slack -163.7 ps (setup func slow)
     func slow setup -163.7 (TNS -29249.8), hold -50.2; func fast hold -34.3;
     shift slow and fast pass
     across a tile, setup func slow: -98.11 ps from u_gather_seq.gather_valid to
       g_lane[0].u_lane_tile/u_root_gate.u_icg
     across a tile, hold func fast: -34.3 ps from scan_in[94] to
       g_lane[5].u_lane_tile/u_filter.texel10[22]

The scan shift simulation passed on both levels' final netlists
(``make scan``), with the top's chains in their new order, and so did the
four-state check. The power step (idle, quarter and full load from the
testbench on the final netlists) failed in the run itself: the benches
passed on the netlists, but OpenSTA's ``read_saif`` stopped at the first
name holding a '/' (``POWER FAIL``, ``power: sta failed``). The splat
banks' key compare is kept as a module, and its 704 nets and their cells
keep names such as ``u_key_compare/_088_`` in the flattened netlist. The
power script now leaves such nets and cells out of the activity (commit
``96a9848``; escaping the '/' did not help).

``make power`` was then run again on this build's final netlists and
parasitics with that script (commit ``7b1ad29``, 394 s). All three benches
passed on the netlists, 99.80% of pins were annotated in each run, and the
check failed on quarter load alone:

.. code-block:: text

   run        window ns  cycles  cells mW  in tiles  internal  switching  leakage   clock  of full  annotated
   idle          3767.2    4000    10.612     2.403     6.590      3.050    0.971   9.088     7.3%     99.80%
   quarter       5878.0    6240    59.834    24.260    36.302     22.801    0.732  27.406    41.4%     99.80%
   workload      1772.0    1881   144.488    73.582    83.213     60.570    0.706  44.704   100.0%     99.80%
   FAIL quarter load at 41.4% of full load, limit 40%

   unit                               quarter mW   share   full mW
   clock network, top                     20.499   34.3%    26.371
   lane tiles, other cells                17.354   29.0%    55.249
   clock network, in the tiles             6.907   11.5%    18.332
   into the tiles                          3.086    5.2%    10.221
   u_read_feeder                           2.708    4.5%     6.278
   u_gather_seq                            2.601    4.3%     8.183

Idle is 7.3% of full load (limit 15%), so the earlier single report of
122.1 mW was not the idle figure: it was OpenSTA's total with the SRAM
views' clock-pin power (111.4 mW at idle), which the check leaves out,
since those views charge it on every edge whatever the enables. Quarter load is 41.4%
against 40% (``top-12``: 37.6%). The top's clock network takes 20.5 mW of
the 59.8 mW at quarter load and 26.4 mW at full load, so it hardly
follows the load. The check now also sums the top's clock cells by kind,
from the names that the flow gives them; run again on this build (433 s,
the same figures), it printed:

.. code-block:: text

   Clock network of the top by kind of cell (mW)
     kind                        cells      idle   quarter  workload
     gated subtree buffers        4317     0.768     9.878    14.877
     balance chains               2837     4.777     6.913     6.998
     leaf buffers                   52     1.067     1.067     1.067
     gate clones                  1281     0.130     1.037     1.478
     tree dummy loads             1167     0.484     0.867     1.154
     trunk buffers                  16     0.261     0.261     0.261
     macro clock buffers            30     0.226     0.226     0.226

The balance chains sit on the ungated branches, above the clock gates, and
take 6.9 mW at quarter load as at full load. The trees that the tree
builder puts under every gate and gate clone (a root buffer and a level
below it, for at most 20 registers each) run whenever their gate is open,
which at quarter load gives two thirds of full load's figure. Full load is
144.5 mW (``top-12``: 130.0 mW).

The views step then wrote and read back the hand-off views of both levels
(999 s): ``VIEWS CHECK PASS``, every figure within 0.0 ps of the flow's.

.. code-block:: text

   frame_extrapolator abstract: 632.880 x 213.840 um, 1412 signal pins
   frame_extrapolator physical netlist: 337600 cells, 226855 of them fill, decap and taps,
     110745 in the logical netlist; VDD on 337600 pins, VSS on 337600
   level               mode   check    views ps   flow ps   apart
   lane_tile           func   setup        10.3      10.3    +0.0
   lane_tile           func   hold          4.1       4.1    +0.0
   lane_tile           shift  setup      9060.8    9060.8    +0.0
   lane_tile           shift  hold         14.0      14.0    +0.0
   frame_extrapolator  func   setup      -163.7    -163.7    +0.0
   frame_extrapolator  func   hold        -64.4     -64.4    +0.0
   frame_extrapolator  shift  setup      5433.6    5433.6    +0.0
   frame_extrapolator  shift  hold        -52.3     -52.3    +0.0

``make signoff`` ended with ``5 passed, 3 failed`` (failed: checks, power,
signoff_top; passed: flow, signoff_tile, fourstate, scan, views).

The top's own clock skew was 44.1 ps at the tree stage of ``top-13`` and
is 138.9 ps after routing here: the balancing reads placement estimates,
and the routed tree spreads the arrivals by about three times that. The
five worst boundary paths were not compared between the flat and the
hierarchical report in this run.
