top-25: the gather's lane choices captured with the group, one lane's window end, and the write handshake's pin
=================================================================================================================

``make signoff`` in a clean clone of ``677068f``, with the tile's stages
taken from ``tile-16``'s build (``top-23``'s clone at ``e0dbceb``): the
tile's sources and scripts are unchanged since, so every tile stage's input
hash matched and ``make`` built the top alone. The tile is therefore
``tile-16``.

Why
---

The setup misses at ``top-23``'s global route, by group (``runs/top-23.rst``),
came from three causes, each read on its worst path at that stage
(``report_checks -format full_clock_expanded`` on ``grt.odb`` with the
scaled estimates).

The gather's carried candidate (-73.4 ps, 287 endpoints). From lane 1's
valid bit, the pick of lane 7's left candidate took 460.6 ps before the
key compare, most of it in the priority logic and one ``OA211x2`` at
145.1 ps that drove the choice's fanout. Which lower lane gives each lane
its left candidate depends on the valid bits alone, so that choice is now
made from the splat buffer outputs and captured with the group
(``pick_source``, ``pick_found``), and each of lane 7's eight possible
candidates is compared with the row above at once, so the compare no
longer waits for the pick. The testbench's assertions of every left
candidate against the lane-after-lane expression stand, and the gather's
proof gained the invariant that the captured choice equals the choice
from the group register's valid bits (``73c2681``).

The write data registers (-53.2 ps, 139 endpoints). ``axi_wr_wready``
stood at the east corner of the AXI pins (x 625.5 um), in name order, while
the write data registers stand west of the SRAMs (x 488 to 576 um) and
their pop logic at x 509 um: 116 um of the path lay between the pin and
the pop gate, and 200.4 ps more in one repair clone's net to the far
registers. The pin now stands after ``axi_rd_rdata[255]`` (x 536.4 um).

The window count (-42.0 ps). Lane 1's ``splat_end`` left its tile 558.5 ps
after its clock pin and crossed the band to an ``OR4x2`` (157.2 ps) and an
``OR5x2`` (141.5 ps) before the count. All lanes end a window on the same
edge (the top's simulation asserts it), so the count takes lane 6's end, the
tile beside ``u_crossbar.ends_pending`` (x 438 um).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-23``
     - ``top-25``
   * - tree stage setup (WNS / TNS), on its estimates
     - -41.6 ps / -0.10 ns
     - -48.2 ps / -0.05 ns (one endpoint, after the hold repair;
       +5.5 ps after the setup repair)
   * - tree stage hold buffers
     - 9,997
     - 9,783
   * - register spread at the first global route (1st to 99th
       percentile, SS)
     - 111.6 ps (624.6 to 736.2 ps)
     - 138.8 ps (627.0 to 765.8 ps)
   * - after the balancing there
     - 61.5 ps (699.7 to 761.2 ps); 4,360 chain buffers in all
     - 48.6 ps (729.9 to 778.5 ps); 4,590 chain buffers in all
   * - global route stage's end, setup (WNS / TNS), on its estimates
     - -73.4 ps / -12.95 ns
     - -26.9 ps / -0.17 ns
   * - hold there (left to the routed repair)
     - -42.3 ps
     - -34.8 ps
   * - overflow
     - 0
     - 0

``scripts/probes/setup_groups.tcl`` on the global route's database
(``FX_RC_CORRELATION=1``) reads 24 endpoints below zero, TNS -0.17 ns,
all from one startpoint group:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - TNS (ps)
     - worst (ps)
   * - ``u_crossbar.g_lane[].u_fifo.count[]``
     - clock gate clones of the splat issue's enables
     - 17
     - -108.0
     - -26.9
   * - ``u_crossbar.g_lane[].u_fifo.count[]``
     - ``u_splat_issue.reuse_window[]``
     - 4
     - -39.8
     - -20.5
   * - ``u_crossbar.g_lane[].u_fifo.count[]``
     - ``u_splat_issue.start_window[]``
     - 2
     - -20.8
     - -11.1
   * - ``u_crossbar.g_lane[].u_fifo.count[]``
     - a depth SRAM's enable
     - 1
     - -3.6
     - -3.6

The gather, write data and window count groups no longer miss. What is
left is the splat issue's hold decision: from a lane FIFO's occupancy in
band column 0 (``g_lane[1]``, launched at 765.4 ps), the compare against
three free entries and the AND of the lanes (about 90 ps), then about
400 um of wire to the splat issue at the east end and on to its enables'
clock gates (``ICGx4`` with 66.2 ps of setup).

Route and routed repair
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-23``
     - ``top-25``
   * - route
     - 3,827 s, 0 violations
     - 3,231 s, 0 violations (8 left from the 18th to the 20th
       iteration, cleared in the 21st)
   * - setup as routed, extracted (WNS / TNS)
     - -84.9 ps / -15.77 ns
     - -39.4 ps / -0.41 ns
   * - routed against the global route's estimate, worst path
     - 11.5 ps worse
     - 12.5 ps worse
   * - hold as routed (WNS / TNS)
     - -51.4 ps / -7.09 ns
     - -42.0 ps / -3.77 ns
   * - slew pins as routed
     - 17
     - 128
   * - routed repair: hold buffers
     - 240
     - 3,560
   * - routed repair's estimate: setup, hold, slew pins
     - -30.6 ps (TNS -1.22 ns), +6.5 ps, 3
     - +5.3 ps (TNS 0), +10.0 ps, 1
   * - cells new, resized or moved; nets changed
     - 4,585; 8,864
     - 3,687; 7,078

The route of the changed nets (7,078, with every scan enable net) routed
clean in its first attempt, 1,606 s, with no DRT-1231 stop; its 0th
iteration left 2,726 violations at 60% where ``top-23``'s had 29,200.

ECO and final
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-20``
     - ``top-25``
   * - setup after the route of the changed nets (ECO's first read)
     - -133.5 ps
     - -42.9 ps (TNS -1.47 ns, 149 endpoints, worst
       ``u_gather_seq.carry_depth[255]``)
   * - ECO
     - threshold swaps, slew sizing
     - 37 threshold swaps; 34 slew pins left
   * - final report, func, setup at SS (WNS / TNS)
     - -63.5 ps (sign-off)
     - -19.2 ps / -0.19 ns (22 endpoints, worst
       ``u_gather_seq.carry_depth[158]``)
   * - final report, func, hold
     - +6.5 ps at FF (sign-off)
     - -11.6 ps at FF (TNS -0.03 ns), at a splat buffer's ``wdata_in[4]``;
       +11.8 ps at SS
   * - final report, shift
     - passed
     - setup +2.1 ps, hold +3.8 ps

The routed repair's estimate (+5.3 ps) missed by 48 ps once its changed
nets were routed. The repair times untouched nets on their extracted
parasitics and the changed ones on the global route's estimate, and the
worst paths after the route ran again through the gather's carried
candidate; which of their nets moved most was not read. The ECO's
threshold swaps took back 23.7 ps.

Sign-off
^^^^^^^^

``make signoff`` went on into both levels' sign-off on the same build.
The tile (``tile-16`` at ``677068f``) gave SIGNOFF PASS with 27 checks
passed (setup +8.5 ps, hold +4.1 ps, 5.54 mW). The top gave SIGNOFF OPEN
with 27 checks passed, open on slack and electrical, whose pending rows
matched (``top-20``: SIGNOFF FAIL, 26 passed, its clocks check failed on a
stale pending row):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 518 s
         fail slew/func/SS: 18 pins over; worst place37513/A 0.4388 ns (at most 0.32),
         u_gather_seq.u_gate.u_icg_clone_61/SE 0.3837 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed, 535 s
         fail setup/func/SS: -0.019214 ns (at least 0), u_gather_seq.above_depth[6]$_DFFE_PP_/QN
         to u_gather_seq.carry_depth[158]$_DFFE_PP_/D; 16 of 55254 endpoints miss, by 0.1932 ns in all
         fail hold/func/FF: -0.011622 ns (at least 0), g_bank[3].u_splat_bank.test_entry[4]$_DFFE_PP_/QN
         to g_bank[3].g_set[0].u_splat_ram.u_macro/wdata_in[4]; 7 of 54632 endpoints miss
   PASS  clocks       16 of 16 items passed, 2223 s
   SIGNOFF OPEN frame_extrapolator (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - ``top-20``
     - ``top-25``
   * - setup, func, SS
     - -63.5 ps, 330 endpoints, TNS -8.50 ns
     - -19.2 ps, 16 endpoints, TNS -0.19 ns
   * - hold, FF
     - +6.5 ps
     - -11.6 ps, 7 endpoints, TNS -0.03 ns (func and shift)
   * - slew pins over 320 ps at SS, TT, FF
     - 55, 59, 89
     - 18, 28, 27
   * - clocks, IR drop, DRC, LVS, routing, power
     - passed (clocks failed on a stale row)
     - passed
   * - workload power (sign-off's own)
     - 228.5 mW
     - 234.0 mW

The slew pins are all in the gather sequencer: the test enables of its
clock gate clones (scan enable nets of repair buffers) and the inputs of
the carried candidate's compares, whose ``above_depth`` nets reach all seven
compares. The setup misses run through the same compares, and their launch
and capture registers sit on the two halves of the clock tree
(``clkbuf_1_0`` and ``clkbuf_1_1``): launch 743.5 ps late against capture
640.1 ps early, with 8.6 ps of common path credited. The hold misses are
the splat buffers' write data pins at FF, which the ECO's threshold swaps
cannot mend.

The project's own scripts on the same build: the top's clock skew 78.0 ps
at SS (``top-20``: 87.6 ps), the tile's 63.9 ps, flat timing -19.3 ps
setup in func at SS and -11.6 ps hold in func at FF (within 0.1 ps of
sign-off on the tile models; every path across a tile passes), and the
utilization checks passing.

Power
^^^^^

``make power`` on the final netlists and extracted parasitics (TT, the
testbench's activity):

.. code-block:: text

   run        window ns  cycles  cells mW  in tiles  internal  switching  leakage   clock  of full
   idle          3767.2    4000    13.920     2.403     8.829      4.241    0.851  12.488     9.7%
   quarter       5878.0    6240    60.621    24.117    35.253     24.712    0.657  28.342    42.3%
     balance chains               4590     7.386    12.193    13.873
   FAIL quarter load at 42.3% of full load, limit 40%

Full load is 143.2 mW (``top-20``: 136.0 mW). Quarter load rose from 40.5%
to 42.3%: the balancing chains grew from 2,875 cells (7.2 mW at quarter
load) to 4,590 (12.2 mW), most of the growth from the global route stage's
second balancing, and they switch at idle too.

The whole ``make signoff``
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. code-block:: text

   ok   flow (9819 s)
   ok   signoff_tile (345 s)
   ok   fourstate (20 s)
   ok   scan (219 s)
   FAIL checks (1627 s)
   FAIL power (1219 s)
   ok   views (788 s)
   ok   signoff_top (0 s)
   6 passed, 2 failed

The flow took 2 h 44 min with the tile's stages reused. The scan shift
simulation passed on all 208 chains (42,380 flops, no mismatch), and the
hand-off views read back within 0.0 ps of the flow's figures at both
levels in both modes (``VIEWS CHECK PASS``; the top's func setup -19.2 ps,
hold -11.6 ps). ``checks`` failed on the two clock skews and flat timing,
``power`` on quarter load (above). The top's ``signoff run`` went on
beside the project's scripts, so its step reads 0 s.

What next
^^^^^^^^^

- The gather's carried candidate as routed: the ``above_depth`` nets to
  the seven compares (350 ps of slew), and its registers straddling the
  tree's first split.
- The splat buffers' write data hold at FF after the ECO.
- The lane FIFOs' registered flags (``f6796af``) and the clock cells put
  back after the global route stage's timing repair (``8f91824``) are built
  in ``top-27``.
- Chain power: cells whose delay costs less energy (trial ``top-26``),
  with a last balancing pass that allows for their load.
