tile-20: the tile's routed repair, and top-31
=============================================

tile-20
-------

``make -s tile-final`` in a clean clone of ``10bc472`` with a new build
folder, started at 10:20. It is ``tile-19``'s tile (the same RTL and
placement) with ``repair_on_route 1`` of ``e2ccc34``: a timing repair on
the routed database, then a route of the nets it changed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - notes
   * - detailed route (2,052 s)
     - -39.9
     - +6.0
     - 0 violations, as in ``tile-19``
   * - routed repair, estimates on its changed nets (61 s)
     - +6.4 / 0
     - +10.1
     - 92 endpoints repaired; 28 resized cells, one clone, 42 hold
       buffers; 68 cells new, resized or moved, 166 nets changed
   * - route of the changed nets (1,309 s)
     - -43.5 / -251
     - 
     - 0 violations; read by the ECO on the route's parasitics
   * - ECO (33 threshold swaps), final
     - -29.2 / -95
     - +8.0
     - 6 endpoints miss at SS in func (``tile-19``: -8.2 ps, 3)

The repair's estimate did not hold once its nets were routed, and the ECO,
which swaps thresholds only, found the cells of the worst path already at
SLVT. The worst path at the end is the window base add:

.. code-block:: text

   312.8  312.8   clock network delay (propagated)
   450.0  762.8 v input external delay
          776.1 v win_x[0] (in)
          ...     AND2, MAJ, MAJ, AND3, AND2, AND3, AND3, AND3 (carry chain, SLVT)
         1164.4 ^ u_transform.window_u[12]$_DFFE_PP_/D
   247.2 1188.4   clock network delay (propagated), capture
         1135.3   data required time         slack -29.2

The input budget counts from the mean clock arrival (312.8 ps) and the
``window_u`` registers are clocked 65.6 ps before it, in line with the
tile's clock skew of 63.0 ps (``tile-19``).

Since ``tile-19`` ended better (-8.2 ps), ``a437f26`` put the tile's
settings back to ``tile-19``'s content (no timing repair on the routed
database), so that the tile's stages, and the top's stages before its
repair, kept their input hashes.

top-31
------

``make -s tile-final top-final`` in a clean clone of ``a437f26``, then of
``4df47a4``, on a copy of the build folder of ``tile-19`` and ``top-30``.
With the tile's settings back at ``tile-19``'s content, only the stages
from the routed repair on ran again: the tile's repair and its route of the
changed nets (the same database as ``tile-19``'s, so its ECO, final
database and models were kept), and at the top the routed repair, its
route, the ECO and the final stages, on ``top-30``'s routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - notes
   * - routed repair, estimates on its changed nets (305 s)
     - +5.4 / 0
     - +10.0
     - as in ``top-30``: 21 resized cells, one clone, 46 slew buffers,
       2,952 hold buffers; 6,435 nets to route with the scan enable nets
   * - route of the changed nets (1,470 s, clone of ``4df47a4``)
     - -146.4 / -15,765
     - +0.2
     - 2 violations, both left by the route stage itself (below)
   * - ECO (128 threshold swaps), final
     - -80.0 / -707
     - +0.2
     - 64 slew violations left; 70 paths listed as missing in the final
       report's func mode

In the clone of ``a437f26`` the repair's route of the changed nets (1,220
s) and then of every net (2,174 s) each ended with two end-of-line
keep-out violations on M4, between ``net26986`` and the SRAM pins
``g_bank[3].g_set[1].u_splat_ram.read_data[52]`` and ``[53]`` at
x = 238.843 um, and the stage failed. The route stage had left the same two
(``route_drc.rpt`` of ``top-30``), so ``4df47a4`` fails the repair's route
only on violations that the route did not leave. The route of the
violations' nets alone, tried in ``a437f26``, looked the nets up by names
without their escapes and failed; a trial of it on the tile stopped on
DRT-1231, and ``4df47a4`` took it out.

The repair's estimate held no better than the tile's: +5.4 ps before its
nets were routed, -146.4 ps after. The worst endpoints are again the
gather's carried-candidate compares (``u_gather_seq.carry_depth[98]``), and
the final report's worst slew pins are the inputs of the compares of
``g_left_compare[0]`` to ``[3]`` at up to 449.1 ps against the 320 ps
limit: the net from ``above_depth`` to the eight compares is long, as the
212 ps of wire delay on it in ``top-30`` showed. The compares and their
source register lie far apart, on the two halves of the clock tree
(``top-30``: launch 728.5 ps, capture 602.9 ps on the routed database).

Sign-off
--------

``signoff run signoff/lane_tile.toml --record`` and then
``signoff run signoff/frame_extrapolator.toml --record`` in the clean clone
of ``4df47a4`` on these builds:

.. code-block:: text

   SIGNOFF OPEN lane_tile (not signed off): 26 passed; open: slack
   SIGNOFF FAIL frame_extrapolator (not signed off): 23 passed; failed: routing, clocks; open: size, slack, electrical, levels
   fail rules/Lef58EolKeepOut/M4: 2 ... g_bank[3].g_set[1].u_splat_ram.read_data[52] and net26986 at 238.843 98.052 um, ...[53] ...
   fail port_skew/func/SS/core_clk: 0.049697 ns (at most 0.047059), u_crossbar.g_lane[7].u_fifo.slot_entry[149]$_DFFE_PP_/CLK at 0.7358, mean 0.6861
   fail setup/func/SS: -0.079992 ns (at least 0), u_gather_seq.above_depth[8]$_DFFE_PP_/QN to u_gather_seq.carry_depth[98]$_DFFE_PP_/D; 16 of 55115 endpoints miss
   fail slew/func/SS: 64 pins over; worst u_gather_seq.g_left_compare[0].u_compare/_076_/B2 0.4364 ns (at most 0.32)

The top's other checks passed, among them bench, equivalence, coverage,
mutants, power, LVS, gate-level simulation, IR and the SDC checks.
``runs/signoff.csv`` holds both levels' figures from these runs.
