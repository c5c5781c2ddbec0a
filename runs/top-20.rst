top-20: first full run with the tile's corrected models
=======================================================

``make signoff`` from a clean clone of commit ``b0a20cc`` beside the
project's lock, with the build folder empty, started at 03:10 on
27 December 2026. At 07:10 the checkout was moved on to ``271bc09``, whose
parent is ``b0a20cc`` and which changes only ``flow/repair_route.sh`` and
``flow/repair_route.tcl``: the routed repair's route of the changed nets
may now be tried eight times instead of three. The top's repair stage,
which reads and hashes those files, started at 07:14. The tile of this run
is ``tile-15``.

This is the first full run with the write data registers outside clock
gating and the credit count's select (``1f64cc0``), the tile's corner
models on the pin's transition with the kit's slew limit on every pin
(``26d8bc3``) and the top's hand-off model without ``set_load``
(``9790f67``). The per-lane valid copies (``8b9abdc``) and the clock
balancing on the global route's parasitics (``49eb62f``) came after its
synthesis and are not in it.

Tile
----

The tile's figures equal ``tile-14``'s: setup +6.0 ps and hold +4.4 ps in
func at the flow's final report, the slew repair on the routed database
mended 30 pins, and the route of its 8 changed nets stopped once on
DRT-1231 at ``u_transform.back_ty[4]/D``, the same pin as in ``tile-14``,
and routed clean in the second attempt (2,504 s for the stage).

Top, tree stage to route
------------------------

The tree stage and the global route stage gave exactly ``top-19``'s
figures, as both ran on the same inputs:

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-17``
     - ``top-20``
   * - tree stage setup / TNS
     - -30.5 ps / -0.65 ns
     - -26.3 ps / -3.85 ns
   * - tree stage hold buffers
     - 9,788
     - 5,113
   * - global route setup / TNS
     - -60.3 ps / -1.71 ns
     - -38.7 ps / -0.27 ns
   * - global route hold
     - -59.1 ps
     - -33.3 ps
   * - detailed route
     - 3,334 s, 0 violations
     - 4,423 s, 0 violations
   * - as routed: setup / TNS
     - -70.2 ps / -11.5 ns
     - -88.5 ps / -11.9 ns
   * - as routed: hold
     - -74.9 ps
     - -30.0 ps
   * - as routed: slew pins
     - 350
     - 267
   * - routed repair: hold buffers
     - 2,074
     - 1,332
   * - routed repair estimate: setup / TNS
     - -57.6 ps / -1.34 ns
     - -21.1 ps / -0.25 ns
   * - routed repair estimate: hold / slew pins
     - +10.0 ps / 68
     - +10.0 ps / 107

The 267 slew pins as routed include the tile pins, which the corrected
models now limit to 320 ps; 107 are left on the repair's estimates.

Routed repair's route
---------------------

The route of the 3,336 changed nets stopped on DRT-1231 at a pin of a net
that the repair had not changed in its first three attempts, each at a
different scan enable pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_crossbar.g_lane\[4\].u_fifo.slot_pixel\[7\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_read_feeder.input_data\[134\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_write_path.fifo_data\[5\]\[96\]$_DFFE_PP_/SE does not have access point

The first two stopped in the router's first iteration, after about 7
minutes each, the third in its second iteration, after about 20. The
fourth attempt, with the three pins' nets added, routed clean in 35
minutes (0 violations), and the stage took 4,244 s, against 6,609 s for
``top-17``'s three stops and route of every net. In
``top-17`` two of the three pins were scan enables as well. Each attempt's
first iteration reports about as many violations as the first route of
every net (12,197 against 12,235), so the router revisits the whole die
even when only the changed nets lost their wires.

ECO and final report
--------------------

The ECO read the routed repair's database at -133.5 ps (TNS -19.5 ns,
588 endpoints) where the repair had estimated -21.1 ps, so the estimates on
the changed nets were again far from their routed parasitics (``top-17``:
-57.6 ps estimated, -227.3 ps after its route of every net). Its threshold
swaps (228 cells) took setup to -63.3 ps and left 90 slew pins.

.. list-table::
   :header-rows: 1

   * - flow's final report
     - ``top-17``
     - ``top-20``
   * - setup at SS, func (WNS / TNS)
     - -64.7 ps / -1.83 ns
     - -63.3 ps / -8.45 ns
   * - worst setup endpoint
     - ``axi_wr_wready`` to a write data gate clone
     - ``axi_wr_wdata[204]/D``, behind ``axi_wr_wready``
   * - hold, func / shift
     - -4.3 / -9.4 ps
     - +6.5 / +11.2 ps
   * - slew pins after the ECO
     - 46
     - 90 (worst 425.0 ps at ``place27007/A``, then gate clones' ``SE``)

Hold now passes in both modes. Setup is about as bad at the worst endpoint
and four times as bad in total, and the write data registers without a
clock gate (``1f64cc0``) still lead, now at their ``D`` pins.

Sign-off
--------

The tile's ``signoff run`` in ``make signoff`` ended:

.. code-block:: text

   SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The session stopped while the top's ``signoff run`` and the project's own
scripts (four-state, scan, clock skew, flat timing, power, views) were
running. The build was kept, and the next session ran
``signoff run signoff/frame_extrapolator.toml --record`` again in the same
checkout (``271bc09``) on the same final databases (4,682 s):

.. code-block:: text

   SIGNOFF FAIL frame_extrapolator (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ``top-17``
     - ``top-20``
   * - slack
     - setup -62.0 ps at SS on 47 endpoints, hold -4.3 ps at FF
     - setup -63.5 ps at SS in func on 330 of 54,962 endpoints (TNS
       -8.50 ns), ``axi_wr_wready`` to ``axi_wr_wdata[204]/D``; hold passes
       at every corner (+10.8, +12.9, +6.5 ps at SS, TT, FF)
   * - electrical (slew pins at SS / TT / FF)
     - 42 / 32 / 38
     - 55 / 59 / 89, worst 425.0 ps at ``place27007/A``
   * - clocks: port-register skew of ``core_clk`` at SS (at most 47.1 ps)
     - 76.7 ps, 556 of 1,546 over
     - 44.0 ps, none of 1,550 over (``u_read_feeder.skid_data[237]``, 44 ps
       early); 40.3 ps at TT and FF; clock slew 38.4 ps at TT
   * - IR drop, DRC, routing, LVS, power
     - pass
     - pass (static drop 1.88%)

Every check of the clock class passed. The clocks check failed only on the
pending row ``frame_extrapolator:clocks:*``, which no longer matched a
miss, so the row is removed, and the verdict is SIGNOFF FAIL where it would
have been SIGNOFF OPEN. The remaining misses are setup at SS in func and
slew. The project's own scripts were then run in the same checkout; their
figures are in the next section.

The project's own scripts
-------------------------

Run in the same checkout after the sign-off (``make -f
scripts/checks/checks.mk checks``, 1,959 s, ``make power``, 1,910 s, and
``make views-check``, 3,899 s).

.. list-table::
   :header-rows: 1

   * - script
     - ``top-17``
     - ``top-20``
   * - clock skew, top, core_clk at SS (own limit 60 ps)
     - 163.6 ps
     - 87.6 ps, missed
   * - clock skew, tile
     - 64.0 ps (``tile-14``)
     - 64.0 ps, missed
   * - flat timing, setup in func at SS
     - -88.4 ps
     - -77.4 ps (TNS -11.87 ns), missed; across a tile -42.4 ps, from
       lane 0's ``u_filter.pix_valid`` to ``u_gather_seq.here_color[22]``
   * - flat timing, hold (func and shift, SS and FF)
     - passes
     - passes (+5.5 ps at FF in func the least)
   * - boundary paths, five worst tile pins against the models
     - not run
     - within 2.0 ps (limit 5 ps)
   * - clock-gated flops, SLVT share, utilization
     - pass
     - pass (99.5% top, 98.3% tile; 4.5% and 12.6% SLVT; 59.4% and 69.0%)
   * - idle power against full load (limit 15%)
     - 8.4%
     - 8.3% (11.3 of 136.0 mW)
   * - quarter-load power against full load (limit 40%)
     - 40.8%
     - 40.5% (55.1 mW), missed

At quarter load the top's clock network takes 16.3 mW (29.6%); of that,
the 2,875 balancing chain buffers take 7.2 mW, and since they sit above
the gate clones they switch at idle too (4.9 mW), and the 2,666 gate
clones take 5.2 mW. The views check wrote both levels' hand-off views and
read them back within 0.0 ps of the flow's final reports (VIEWS CHECK
PASS): the top at -63.3 ps setup and +6.5 ps hold in func, +11.2 ps hold
in shift, the tile at +6.0 and +4.4 ps.
