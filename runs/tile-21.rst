tile-21: the tile's setup sized in place, and the top's compare placement
==========================================================================

tile-21
-------

``make -s tile-final`` in a clean clone of ``b7777b3`` on a copy of
``tile-19``'s build, started at 18:29. The tile's stages up to the route
kept their input hashes, so the routed database is ``tile-19``'s; the
routed repair and everything after it ran again with
``flow/size_in_place.tcl``: threshold swaps, then stronger cells only where
they fit in their own row, the neighbours slid aside by at most 1 um, each
change kept only where the worst or total negative slack improved on the
routed parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - notes
   * - detailed route (``tile-19``'s)
     - -39.9 / -749
     - +6.0
     - 107 slew violations; common constraints
   * - routed repair, on the route's parasitics (73 s)
     - +9.6 / 0
     - +6.0
     - 2 slew buffers; 39 threshold swaps (-4.2 ps); the input buffers of
       ``win_valid`` and ``win_x[0]`` sized BUFx4 to BUFx4f to BUFx6f in
       place, 8 and 26 neighbours slid; 76 cells changed, 202 nets
   * - route of the changed nets (2,215 s)
     - -18.8 / -53
     - +4.0
     - 0 violations; 291 nets with the scan enable nets, 71 of them had
       wires to take off; read by the ECO on the route's parasitics
   * - ECO (3 threshold swaps), final
     - +3.1 / 0
     - +4.0
     - func mode at SS; shift mode +11.6 ps hold

The repair's estimate did not hold for the nets it did not touch either:
the -18.8 ps after the route is at ``u_filter.texel00[6]``, a path that the
repair had left at its routed timing, and the ECO's three swaps mended it.
The sized input buffers stayed where they stood.

Sign-off (``signoff run signoff/lane_tile.toml`` in the clone of
``b7777b3``): every check passed, and the slack check failed only on the
pending row ``lane_tile:slack:*``, under which nothing failed any more, so
``cdc4bb0`` removed it. The project's own checks on the final database:
clock gates 98.3%, SLVT 11.6%, utilization 71.3%, clock skew 62.6 ps
against the project's 60 ps (missed, as before), longest scan chain 177
flops of 250 in 16 chains.

top-32: the compares moved alone
--------------------------------

``make -s top-place`` in a clean clone of ``029272d`` on a copy of
``top-31``'s build. The global placement is ``top-30``'s (same inputs);
after it the eight compares of the carried candidate (497 cells) were moved
from x = 163 to 318 um to a 4 x 2 grid around ``above_depth`` at about
(301, 83) um. At the scan stage, read with ideal clocks and placement
estimates (func constraints):

.. list-table::
   :header-rows: 1

   * - placement
     - from ``above_depth`` (ps)
     - from the lanes' candidates (ps)
   * - ``top-30``
     - +16.7
     - +39.1
   * - ``top-32``
     - -65.2
     - -74.4

Lane 7's pick, which takes the compares' results, stayed where the placement
had put it, and a compare's OAI21x1 output drove 26 fF across to it. The
design's worst paths at this stage (-225.9 ps at
``u_splat_issue.sample_depth[37]``) are the same in both, behind scan
wiring that the tree stage reorders.

top-33: trials of the cells around the compares
-----------------------------------------------

Three clean clones, each ``make -s top-place`` on a copy of ``top-32``'s
build with ``tile-19``'s tile:

- ``dd53053`` (``compare_settle incremental``): the compares held and the
  global placement run again in incremental mode. The placer skipped it
  (GPL-0156, every instance placed), so the result is ``top-32``'s.
- ``20bdf35`` (``compare_settle cone``): the combinational cells behind
  each compare's result, five levels deep, moved beside the compares (11
  of 22 cells, those more than 15 um away).
- ``cff1378`` (``compare_settle again``): the whole global placement run
  again around the held compares; stopped in its second global placement
  to free the machine.

The cone trial then ran the tree stage (``make -s top-cts`` with
``tile-21``'s models, 1,174 s). For comparison, ``top-30``'s scan database
went through the same tree stage by hand (``flow/cts.tcl`` in the
checkout of ``02a9e21``, with ``tile-21``'s models). Read after the tree with
propagated clocks and placement estimates (func constraints):

.. list-table::
   :header-rows: 1

   * - placement
     - WNS / TNS (ps)
     - from ``above_depth`` (ps)
     - from the lanes' candidates (ps)
   * - ``top-30``
     - -27.5 / -1,848
     - +0.2
     - -11.0
   * - cone
     - -36.9 / -4,417
     - +9.8
     - -36.9

The compares beside ``above_depth`` moved the worst path to the lanes'
candidates: lane 0's candidate register stands at x = 52 um and now drives
240 um to the compare (126 ps in a BUFx16f and 128 ps of wire to the
compare's first gate).

In ``top-30`` the path from ``above_depth`` had read +0.2 ps at the tree
stage and -71.5 ps at the global route, where the launch register sat on
one half of the clock tree (741.9 ps) and the capture register on the other
(622.1 ps early), with 9.7 ps of common path credited. The paths that start
at ``carry_depth`` kept +422.6 ps in ``top-31``'s final database, so
``62636b5`` clocks ``carry_depth`` 70 ps after the balancing's target at the
tree and global route stages.

top-34: the cone placement with the carried candidates clocked late
-------------------------------------------------------------------

``make -s tile-final top-final`` in a clean clone of ``62636b5`` on a copy
of the cone trial's build and ``tile-21``'s, started at 19:48; stopped in
its detailed route at 20:48.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - notes
   * - tree (947 s)
     - -47.7 / -2,000 (read after the stage, placement estimates)
     - ``carry_depth`` clocked 75 ps later (median 743.7 ps against
       668.1 ps in the cone trial); the stage's hold repair put a hold
       buffer (38.6 ps) before ``carry_depth[94]/D``, on the worst path
       from lane 0's candidate
   * - global route (2,423 s)
     - -120.6 / -3,692
     - hold -41.3 ps; no GCell over capacity; ``top-30``: -71.5 ps, TNS
       -966 ps

The worst path at the global route ran from ``above_depth[9]`` to
``above_depth[14]``, launched at 839.5 ps and captured at 722.7 ps (early),
on the two halves of the tree. ``above_depth`` also drives loads far to the
west, and the scan stage's buffer tree for bit 9 went from the register at
x = 294 um out to a BUFx12f at x = 166 um and back to a BUFx16f at x = 231
um before it reached the compares beside the register (157.8 and 159.8 ps
of wire delay on that path). The global route's balancing raised its
target from the tree stage's 630.7 ps to 853.1 ps (``top-30``: 742.5 ps),
with the latest sinks in the read feeder's and the write path's registers
(888.2 ps after its passes). Since the global route read 49 ps worse than
``top-30``'s, the run was stopped, and ``fc16ce3`` took the compare
placement and the offset out of the flow again.

top-35: top-31's layout with two ECOs, with tile-21
---------------------------------------------------

``tile-21`` keeps ``tile-19``'s abstract (outline and pins), so the top's
placement and routing stand; the tile's timing models changed, and make
would rebuild the top from its tree stage. Instead, in a folder holding
``top-31``'s top and ``tile-21``'s tile, ``scripts/eco/top31_eco.sh``
(committed in ``449e80a``, run at 21:30 from the checkout of ``fc16ce3``
with the scripts of ``449e80a``) ran on ``top-31``'s ECO database:

- ``scripts/eco/top31_route_violations.tcl``: the wires of ``net26986``
  (the net of the two end-of-line keep-out violations) and of the 556
  scan enable nets taken off and routed again from their guides, every
  other wire kept, with M4 blocked from the macro's edge at x = 238.843 um
  0.2 um out and 24 nm beyond the two pins. The two read data pins
  (``g_bank[3].g_set[1].u_splat_ram.read_data[52]`` and ``[53]``) drive
  no load and carry no wire. 0 violations after the route (1,276 s). Two
  earlier tries are kept in the script's history: ``net26986`` alone
  stopped on DRT-1231 at ``u_frame_ctrl.pose_shift[160]/SE``, and with the
  scan enable nets but without the blockage the router ended with the same
  two violations at the same place.
- ``scripts/eco/top31_port_skew.tcl``: ``clock_balance_3242_buffer``
  (BUFx6f LVT), which drives only the gate clone ``_116902__clone_1`` of
  lane 7's FIFO, to its SLVT twin. The gate clocks ten ``slot_entry`` and
  ``slot_pixel`` registers, among them ``slot_entry[149]``.
- the flow's finish (fill), GDS with ``tile-21``'s GDS, and the final
  reports.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold (ps)
     - notes
   * - ``top-31`` final (``tile-19``'s models)
     - -80.0 / -707
     - +0.2
     - 2 route violations
   * - ``top-35`` final (``tile-21``'s models)
     - -79.9 / -704
     - +0.2
     - 0 route violations; shift mode hold +2.7 ps

Longest scan chains (``make scan-chains`` on the placed levels): 177 flops
in 16 chains in the tile, 250 flops in 208 chains at the top (limit 250).
The project's own checks on the final databases: clock gates 98.3% (tile)
and 99.5% (top), SLVT 11.6% and 3.8%, utilization 71.3% and 59.8%, clock
skew 62.6 ps (tile) and 91.5 ps (top) against the project's 60 ps, both
missed (``top-25``: 78.0 ps).

Sign-off
--------

``signoff run signoff/lane_tile.toml --record`` and
``signoff run signoff/frame_extrapolator.toml --record`` in a clean clone
of ``449e80a`` on the build of ``tile-21`` and ``top-35``:

.. code-block:: text

   SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN frame_extrapolator (not signed off): 26 passed; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.079905 ns (at least 0), u_gather_seq.above_depth[8]$_DFFE_PP_/QN to u_gather_seq.carry_depth[98]$_DFFE_PP_/D; 16 of 55115 endpoints miss, by 0.7065 ns in all
   fail slew/func/SS: 55 pins over; worst u_gather_seq.g_left_compare[0].u_compare/_076_/B2 0.4361 ns (at most 0.32)

The top's routing, DRC, clocks (port register skew) and levels checks
passed, where ``top-31``'s sign-off had failed routing and clocks and left
levels open. ``runs/signoff.csv`` holds both levels' figures from these
runs. The project's own scripts in the same build: ``make scan-chains``
passed, ``make power`` read idle 13.4 mW (9.1%), quarter load 60.3 mW
(41.2%, missed against 40%) and full load 146.4 mW, and the flat timing
check read -79.9 ps setup in func at SS with hold passing.
