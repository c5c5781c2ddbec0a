tile-22 and top-36 to top-39: the carried candidate's compares registered, and a hold and slew ECO
===================================================================================================

The build folders of the earlier runs were gone, so both levels were built
again from committed files, in one clean clone whose checkout followed main
from ``ad504d3`` to ``3d9c045`` while it ran: ``make -s tile-final`` from
03:26, ``make -s top-place`` once the tile was placed, and ``make -s
top-final`` once the tile was final. The top's RTL changed twice before its
placement was kept (below); the tile's did not.

The gather's carried candidate
------------------------------

The top's worst path in every run from ``top-25`` to ``top-35`` ran from
``u_gather_seq.above_depth`` over a long net to the compares of lane 7's
possible left candidates and on through lane 7's choice into
``carry_depth`` (-79.9 ps at ``top-35``'s sign-off). Three RTL commits change
it, each with a simulation check in the gather sequencer that fails on a
broken copy:

- ``0deac5c``: a group k = 3 is captured straight after group k = 2 of its
  row, while ``above_depth`` already holds the row above, and only a
  group k = 3 writes ``carry_depth``; so the seven lane compares read the
  splat buffer outputs and ``above_depth`` and are registered at capture.
  The check (the registered results equal the compares of the group
  register's entries whenever it holds a group k = 3) failed in 9 of 16
  bench runs on a copy whose registers loaded on every edge.
- ``3a8589a``: the seven flops made the top's scan stage stop, as it should,
  on the chain limit: the top's core_clk domain filled 77 chains of 250
  flops with 5 to spare. Lane 7's choice, captured with the group, now
  selects among the compares before one register. The check failed in 8 of
  16 runs on the same kind of broken copy.
- ``3d9c045``: at ``3a8589a``'s placement the worst path into
  ``carry_depth`` (+52.5 ps with ideal clocks) ran 17 cells from
  ``u_frame_ctrl.tiles_x`` through the tile column count, the row's carried
  candidate and the running start into lane 7's left candidate. In group
  k = 3 the running start is ``running_left``, as the running compare
  already assumed, so the carried candidate now takes lane 7's pick or
  ``running_left``. The check (this equals lane 7's left candidate whenever
  the group register holds a group k = 3) failed in 7 of 16 runs on a copy
  that took the row's carried candidate instead.

Bench 16 of 16, four-state, formal, coverage and mutants passed on each.

The first of these checks also took a group register that held no valid
group. After a power-up in which the gather's first edge in reset captures
a group k = 3 (``data_valid`` high in the random start state), the group
register keeps that group through the reset, ``above_depth`` has loaded
the row above at that capture, and the check fails at the frame's first
gather edge; no output is wrong. The bench run ``reset_capture``
(``5a0dbcf``) reaches that start state with Verilator's seed 5 and failed
on ``3d9c045``'s RTL (bench 15 of 16, ``fx_gather_seq.sv:1045`` at
1117 ns). Since ``e0461a3`` the check holds for a valid group k = 3 only,
and every check behind ``group_seen`` starts at the first capture after
the reset: bench 16 of 16. The formal self-test's broken copy then failed
only past the proof's 12 steps, so the base case runs 16 (``76a1dc8``).

``scripts/probes/gather_paths.tcl`` read the gather's groups (worst setup
slack, ps; scan stage: placement estimates and ideal clocks; global route:
its estimates with propagated clocks):

.. list-table::
   :header-rows: 1

   * - group
     - ``3a8589a``, scan
     - ``3d9c045``, scan
     - ``3d9c045``, global route
   * - ``above_depth`` to ``carry_depth``
     - +252.5
     - +164.9
     - +38.5
   * - any to ``lanes_less`` (the registered choice)
     - +124.8 (from a splat buffer SRAM)
     - +120.2
     - +14.0 (from ``above_depth``)
   * - ``lanes_less`` to any
     - +465.6
     - +263.1
     - +125.4
   * - any to ``carry_depth``
     - +52.5 (from ``tiles_x``)
     - +111.6 (from ``pick_source``)
     - +15.0 (from ``pick_source``)

``top-30``, on the RTL before these commits, had read +16.7 ps from
``above_depth`` at its scan stage and -71.5 ps at its global route.

tile-22
-------

The tile's sources are ``tile-21``'s, and its stages gave the same results:
28,091 cells synthesized, 2,826 scan flops in 16 chains of at most 177, and
at the end setup +3.1 ps and hold +4.0 ps, routed with no violation. Stage
times: synthesis 87 s, placement 98 s, tree 226 s, global route 359 s,
detailed route 1,753 s, routed repair 62 s and its route of the changed
nets 1,826 s, ECO 61 s.

Sign-off (``signoff run signoff/lane_tile.toml --record`` in the clone, at
``3d9c045``):

.. code-block:: text

   SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

top-36
------

75,934 cells synthesized (ORFS statistics; ``top-30``: 75,528), 19,966 scan flops in 80 chains (``top-30``:
19,965), 250 at the longest; ``make scan-chains`` passed on both levels
(250 in 208 chains at the top, 177 in 16 in the tile).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - notes
   * - scan (placement estimates, ideal clocks)
     - -94.9 / -306
     - +20.4
     - the worst at ``u_splat_issue``'s scan wiring, which the tree stage
       reorders (``top-30``: -225.9 ps)
   * - tree (995 s)
     - -23.7 / -58
     - +7.3
     - read after the stage, placement estimates
   * - global route (1,515 s)
     - +1.6 / 0
     - -33.3
     - no GCell over capacity (29.0% of the derated resources); hold is
       left to the routed repair (``top-30``: -71.5 ps)
   * - detailed route (3,088 s)
     - -26.9 / -222
     - -36.8
     - 0 violations; 51 slew pins
   * - routed repair, estimates on its changed nets (341 s)
     - +5.0 / 0
     - +10.0
     - 3,362 cells new, resized or moved, 6,492 nets; 19 slew pins
   * - route of the changed nets (1,448 s)
     - -45.7 / -164
     - -6.6
     - 0 violations, first attempt; read by the ECO on the route's
       parasitics
   * - ECO (threshold swaps), final
     - +5.1 / 0
     - -6.6 / -8.7 (FF)
     - 8 slew pins, all on one scan enable net

The routed database read, by ``scripts/probes/setup_groups.tcl`` on its
SPEF, 76 endpoints below zero: 41 from ``axi_wr_wready`` into the write data
registers (-11.9 ps), 8 at the crossbar's bank entries (-26.9 ps), and 10
from the gather's ``pick_source`` into ``carry_depth`` (-6.4 ps at the
worst). The final misses are hold at two paths from
``g_bank[1].u_splat_bank.test_entry`` to its SRAM's write data at FF (-6.6
and -2.1 ps, behind a hold buffer already at RVT), and the slew of
``net49820``: a BUFx4f (SLVT after the ECO) drives 16 test enables of the
gather's and the splat issue's gate clones, from x = 285 um to 162 um, over
46.7 fF of wire, up to 583 ps at SS.

Sign-off (``signoff run signoff/frame_extrapolator.toml --record`` in the
clone, at ``3d9c045``, 2,811 s):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 33 s
           fail cells: 70526 cells (at most 51000), buffers and ties aside; 34000 planned
   OPEN  electrical   7 of 13 items passed, 496 s
           fail slew/func/SS: 8 pins over; worst wire39078/A 0.583 ns (at most 0.32), u_gather_seq.u_gate.u_icg_clone_30/SE 0.5824 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed, 506 s
           fail hold/func/FF: -0.006587 ns (at least 0), g_bank[1].u_splat_bank.test_entry[13]$_DFFE_PP_/QN to g_bank[1].g_set[1].u_splat_ram.u_macro/wdata_in[13]; 2 of 54422 endpoints miss, by 0.008695 ns in all
   FAIL  rtl          4 of 6 items passed, 1609 s
           fail registers: 88 of 20254 registers' next states differ from the RTL: u_gather_seq.gather_left[100], u_gather_seq.gather_left[101], u_gather_seq.gather_left[102], u_gather_seq.gather_left[103], u_gather_seq.gather_left[104] and 83 more
           fail macros: 8 of 13642 macro inputs differ from the RTL: g_lane[7].u_lane_tile/win_x[2], g_lane[6].u_lane_tile/win_x[2], g_lane[5].u_lane_tile/win_x[2], g_lane[4].u_lane_tile/win_x[2], g_lane[3].u_lane_tile/win_x[2] and 3 more
           note: 1 registers of the final netlist have no partner: u_gather_seq.pick_source[0][16]
   SIGNOFF FAIL frame_extrapolator (not signed off): 25 passed; failed: rtl; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup passed at sign-off (+4.3 ps), and gate-level simulation (24 of 24),
the netlist equivalence with synthesis, LVS, power and IR drop passed too.

The rtl check failed on names, not on logic. Synthesis took the unpacked
array ``pick_source`` (the lane choices captured with the group) for a
memory and widened it to words of 32 bits, so its flops came out named by
word and bit: ``pick_source[1][0]`` held lane 4's first choice bit, where
the RTL's ``pick_source[1][0]`` is lane 1's. The check pairs registers by
name first, found the two different, and so also every lane-1 and lane-2
``gather_left`` bit behind them. ``points.txt`` lists the 88 registers, all
in ``pick_source`` and ``gather_left``. The 8 tile inputs are
``win_x[2]``: the window origin's bit 2 is constant 1, which the netlist
ties, while the RTL registered it and so had no value before the first
window. A synthesis of the gather alone with the stock passes showed the
widening on ``3d9c045`` (``Widening base width of memory pick_source ... by
factor 16``) and none on ``f4a1f95``, whose ``top-35`` had passed the
check. Commit ``531702d`` makes ``pick_source`` a packed array and drives
``win_x[2:0]`` from the origin's constant bits. Neither changes a
function, so the rtl check can compare ``top-36``'s netlist with the RTL as
it now stands (``top-38`` below).

top-37: a resizer ECO on top-36, not kept
-----------------------------------------

``scripts/eco/top36_eco.sh`` (committed in ``351cb2b``) read ``top-36``'s ECO database with its final parasitics, ran
``repair_design`` at a 25% slew margin and hold repair, legalized only the
changed cells and handed them to the flow's route of changed nets, ECO,
finish and final reports, in a copy of ``top-36``'s build.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - slew pins
   * - ``top-36`` final
     - +5.1
     - -6.6
     - 8
   * - resizer, estimates (668 buffers in 607 nets, 27 resized, 99 hold buffers)
     - -3.3
     - +10.0
     - 2
   * - route of the 1,542 changed nets (2,485 s, 0 violations), before the threshold swaps
     - -49.6
     - -8.6
     - not read
   * - final
     - -2.3
     - -8.6
     - 5 (worst 337.8 ps)

The resizer's estimates came from wire load models on the changed nets
(``EST-0027``), and the route undid them. The build was not signed off.

top-38: a hold and slew ECO on top-36
-------------------------------------

``scripts/eco/top38_eco.sh`` (as committed in ``351cb2b``, in a copy of
``top-36``'s build) touches only what misses. Each endpoint with less than
5 ps of hold gets a ``BUFx2_ASAP7_75t_R`` ahead of its pin while its setup
keeps 40 ps, and the loads over the slew limit on one net get a
``BUFx6f_ASAP7_75t_SL`` halfway between the driver and their centre, so
that the driver sees half the long wire and one pin. New cells alone are
legalized, and the flow's route of changed nets, threshold-swap ECO,
finish, GDS and final reports follow.

.. code-block:: text

   ECO: hold buffer eco_hold_0_0 at g_bank[1].g_set[1].u_splat_ram.u_macro/wdata_in[13]
   ECO: hold buffer eco_hold_0_1 at g_bank[1].g_set[1].u_splat_ram.u_macro/wdata_in[19]
   ECO: hold buffer eco_hold_1_2 at g_bank[1].g_set[1].u_splat_ram.u_macro/wdata_in[13]
   ECO: slew buffer eco_slew_3 for 8 loads of net49820 at 253.6525 86.5345
   ECO: 4 cells added; 7 nets changed

The route of the 7 nets took 2,029 s (the router's passes run over the
whole top) and left no violation. Final reports: setup +5.2 ps and hold
+4.9 ps in func, hold +9.5 ps in shift, no slew violation.

top-39: the top laid out again from ``531702d``, not kept
---------------------------------------------------------

Run in a clean clone of ``de38f3f`` with ``531702d``'s RTL changes and
``e0461a3``'s check applied (the comments differed), on ``tile-22``'s build,
by ``make top-final``. Synthesis kept ``pick_source``'s flops under their
RTL names (``pick_source[16]`` to ``pick_source[70]``) and tied
``win_x[2:0]``; 19,966 scan flops in 80 chains, as in ``top-36``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - notes
   * - tree (877 s)
     - -3.3 / -3
     - +3.5
     - ``top-36``: -23.7
   * - global route (2,255 s)
     - -10.3 / -17
     - -45.8
     - no GCell over capacity
   * - detailed route (3,444 s)
     - -44.5 / -981
     - -40.3
     - 0 violations; 97 slew pins
   * - routed repair, estimates (330 s)
     - -8.2 / -11
     - +10.0
     - 3,163 cells, 6,083 nets; 3 slew pins
   * - route of the changed nets (3,786 s, three attempts)
     - -35.8 / -201
     - -16.8
     - the first two stopped on DRT-1231 at two SI pins
       (``u_gather_seq.gather_entry[39]``, ``u_read_feeder.ar_skid_address[26]``)
   * - ECO (threshold swaps), final
     - -35.8 / -104
     - -16.8 (TNS -70.6)
     - 23 slew pins, worst 570.7 ps at ``place37720/A``

The same flow, from RTL that differs only in names and three constant bits,
ended 41 ps of setup and 10 ps of hold apart from ``top-36``, with three
times the slew pins: the placement decides the top's last tens of ps, and
one run of it is not a repeatable figure. The build was not signed off and
not kept. ``top-38`` is the top's build, and its netlist is compared with
the present RTL by sign-off's rtl check.

Sign-off of ``top-38`` (``signoff run signoff/frame_extrapolator.toml
--record`` in a clean clone of ``e0461a3``, so that the rtl check compares
the netlist with the present RTL). A first run, stopped after 640 s,
had failed slack and electrical only on their pending rows ("nothing
fails under the pending row ... remove the row"); the rows were removed
and the run started again, which ended as follows (2,237 s):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 32 s
           fail cells: 70526 cells (at most 51000), buffers and ties aside; 34000 planned
   PASS  rtl          7 of 7 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 1041 s
   PASS  lvs          7 of 7 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 2207 s
   PASS  routing      6 of 6 items passed, 2237 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lane_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL frame_extrapolator (not signed off): 27 passed; failed: levels; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Slack (setup +5.2 ps at SS, hold +5.2 ps at FF) and electrical passed.
The levels check wants the tile's own sign-off in the same checkout, which
had been run only in ``tile-22``'s clone; the tile's sign-off was then run
in this clone too, and the top's again:

.. code-block:: text

   SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  size         1 of 2 items passed, 36 s
   PASS  rtl          7 of 7 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 2426 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN frame_extrapolator (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts on this build (same clone): ``make scan-chains``
and ``make scan`` passed (250 flops at the longest of 208 chains at the
top, 177 of 16 in the tile, shifted through in Icarus); clock gates
(98.3% tile, 99.5% top), SLVT share (11.6%, 3.7%) and utilization (71.3%,
59.8%) passed; clock skew missed at both levels (62.6 ps tile, 77.1 ps
top, limit 60 ps); flat timing missed setup by 17.4 ps (TNS -0.89 ns) at
input paths from ``axi_wr_wready`` into the write data registers, whose
port budget follows the flat clock latency (733.5 ps against the top's
own), with hold passing and every path across a tile passing. ``make
views-check`` was not run on this build: its flow targets saw the present
RTL's changed hash and rebuilt the top's synthesis to placement stages
before the run was stopped, and those files were copied back from
``top-36``'s build.

``make power`` (same clone, 1,569 s): idle 13.5 mW (9.3% of full load,
limit 15%), quarter load 60.2 mW (41.2%, limit 40%, missed), full load
145.9 mW, of it 19.8 mW in the top's clock network at quarter load.

.. code-block:: text

   FAIL quarter load at 41.2% of full load, limit 40%
   FIGURE power_idle_mw 13.507
   FIGURE power_quarter_mw 60.151
   FIGURE power_full_mw 145.922
