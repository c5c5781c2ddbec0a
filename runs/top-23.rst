top-23: key-compare tree in the gather, write data clock offset and correlated wire estimates
==============================================================================================

``make signoff`` from a clean clone of the project (runs ``tile-16`` and
``top-23``), stopped in the routed repair's route of the changed nets (see
the end). The clone was made at ``e192006`` and its tile built synthesis
to the tree stage by ``make tile-final``, which was stopped in the tile's
global route; the checkout then moved to ``131f144`` and ``make signoff``
started at 09:46 (the tile's stages before the global route were kept,
their inputs unchanged). At 10:22, during the tile's route and the top's
placement, it moved on to ``e0dbceb``, before the first stage that reads a
changed file (the tile's routed repair reads ``flow/repair.tcl``, whose new
hook does nothing at the tile; the top's tree stage reads the rest). To run
``e0dbceb``'s ``flow/flow.mk``, whose stage hashes count
``flow/frame_extrapolator/rc_correlation.tcl``, ``make signoff`` was
stopped at 10:50 in the tile's routed repair and started again; the tile's
repair stage ran again from its start, and no other stage was repeated.

Why
---

Three changes, each from a report.

Gather depth compare (``43e4e0e``). The setup misses at ``top-22``'s
global route, read again on its database by
``scripts/probes/setup_groups.tcl`` (292 endpoints, worst -33.7 ps, TNS
-4.36 ns with the constraints read on the route's parasitics; the stage's
own report gave -4.72 ns) and summed by group with
``scripts/probes/setup_groups.py``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - TNS (ps)
     - worst (ps)
   * - ``u_gather_seq.group_candidate[]``
     - ``u_gather_seq.carry_depth[]``
     - 219
     - -3,844.5
     - -33.7
   * - ``axi_wr_wready``
     - ``u_write_path.axi_wr_wdata[]``
     - 48
     - -247.3
     - -12.9
   * - ``u_gather_seq.group_candidate[]``
     - ``u_gather_seq.here_depth[]``
     - 13
     - -202.9
     - -21.5
   * - ``u_gather_seq.group_candidate[]``
     - ``u_gather_seq.above_depth[]``
     - 9
     - -42.6
     - -12.7
   * - ``u_crossbar.g_lane[].u_fifo.count[]``
     - ``u_splat_issue.sample_valid_lane[]``
     - 2
     - -18.2
     - -10.6
   * - ``axi_wr_wready``
     - ``u_gather_seq.credits[]``
     - 1
     - -4.3
     - -4.3

Every gather path ran through nine ``MAJx2`` cells (294 ps), the
``left[7] >= above_depth`` compare of the carried candidate, which
synthesis had built as a ripple chain. The compare now uses the splat
banks' balanced key compare (``fx_key_compare``, kept as a level of its
own).

Write data clock offset (``131f144``). At ``top-22``'s global route the
path from ``axi_wr_wready`` to ``axi_wr_wdata[184]`` missed by 10.0 ps
with 335.0 ps of data path; its capture clock arrived at 588.0 ps
(early) against the reference register's 672.2 ps (late), while the same
register's output path kept 155.8 ps. The balancing now takes intended
offsets per register pattern, and the 256 write data registers are
balanced 20 ps after the target. On ``top-22``'s tree stage database a
two-pass balancing with the offset (a probe, not a flow run) put their
median clock at 629.7 ps against a target of 609.0 ps, and a pattern that
matches no register stopped it.

Correlated wire estimates (``e0dbceb``). On ``top-20``'s routed database
``scripts/probes/rc_correlation.tcl`` read every 37th signal net (2,641)
with the global route's estimate on the same guides and then with the
extracted SPEF:

.. list-table::
   :header-rows: 1

   * - estimated wire capacitance
     - nets
     - capacitance, extracted / estimated (median)
     - wire delay, extracted / estimated (median, 90th percentile)
     - resistance implied (median)
   * - 2 to 5 fF
     - 161
     - 1.081
     - 1.131, 1.462
     - 1.063
   * - 5 to 10 fF
     - 124
     - 1.102
     - 1.204, 1.614
     - 1.087
   * - 10 to 20 fF
     - 312
     - 1.119
     - 1.245, 1.677
     - 1.144
   * - 20 to 50 fF
     - 133
     - 1.165
     - 1.320, 1.763
     - 1.144

(The other 1,911 sampled nets carry under 2 fF of estimated wire, where
pin access sets the capacitance.)

The nets that set the long paths and the slew misses read 12 to 17% more
capacitance and 25 to 32% more wire delay once extracted than the global
route stage, whose repairs had ended at -38.7 ps, estimated them; routed,
the same database read -88.5 ps. The top's tree, global route and routed
repair stages now scale every routing layer's capacitance by 1.12 and
resistance by 1.10 (and the placement estimate's mean wire alike), from
``flow/frame_extrapolator/rc_correlation.tcl``, which stops the stage
when it does not find all seven of the platform's values (seen once on a
copy of the platform's file with one layer removed).

Result
------

Tile
^^^^

The tile (``tile-16``) built with the flow of ``e0dbceb`` (its stages do
not read the changed files, and the routed repair's new hook does nothing
at the tile). Its route took 2,637 s and its routed repair's route of the
changed nets 2,803 s in the second attempt.

Top, tree stage and global route
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-20``
     - ``top-24`` (trial)
     - ``top-23``
   * - tree stage setup (WNS / TNS), on its estimates
     - -26.3 ps / -3.85 ns
     - -22.3 ps / -0.74 ns
     - -41.6 ps / -0.10 ns
   * - tree stage hold buffers
     - 5,113
     - 9,586
     - 9,997
   * - register spread at the first global route (1st to 99th
       percentile, SS)
     - not balanced there
     - 160.6 ps
     - 111.6 ps (624.6 to 736.2 ps)
   * - after the balancing there
     - not balanced there
     - 43.9 ps
     - 61.5 ps (699.7 to 761.2 ps); 4,360 chain buffers in all
   * - global route stage's end, setup (WNS / TNS), on its estimates
     - -38.7 ps / -0.27 ns
     - -33.7 ps / -6.08 ns
     - -73.4 ps / -12.95 ns
   * - hold there (left to the routed repair)
     - -33.3 ps
     - -26.6 ps
     - -42.3 ps
   * - overflow
     - 0
     - 0
     - 0

The tree stage's worst path ran from lane 1's ``splat_end`` through an OR
of the eight lanes' ends to ``u_crossbar.ends_pending[1]``. At the global
route's end ``scripts/probes/setup_groups.tcl`` (``FX_RC_CORRELATION=1``)
read 438 endpoints below zero, TNS -13.98 ns:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - TNS (ps)
     - worst (ps)
   * - ``u_gather_seq.group_candidate[]``
     - ``u_gather_seq.carry_depth[]``
     - 255
     - -9,893.6
     - -73.4
   * - ``axi_wr_wready``
     - ``u_write_path.axi_wr_wdata[]``
     - 139
     - -2,721.7
     - -53.2
   * - ``u_gather_seq.group_candidate[]``
     - ``above_depth[]``, ``here_depth[]``
     - 32
     - -1,230.6
     - -66.5
   * - lane tiles' ``splat_end``
     - ``u_crossbar.ends_pending[]``
     - 2
     - -75.5
     - -42.0
   * - the rest (write path counters, credits, crossbar)
     - 
     - 10
     - -63.6
     - -17.8

The key-compare tree is in place (``u_gather_seq.u_last_compare``, six
cells, 154.9 ps on the worst path), but the gather's path is still the
worst: from ``group_candidate[99]``'s output the left-candidate pick takes
460.6 ps to the compare's inputs (one ``OA211x2`` 145.1 ps), and the clocks
take the rest. The launch register's clock arrives at 729.4 ps (late) and
the capture register's at 612.2 ps (early): 50.3 ps apart without the
derates (694.7 and 644.4 ps) and 57.4 ps more with them, after 9.5 ps of
common path credited. On the probe's arrivals (late, SS) the core
registers' median is 720.3 ps and their 99th percentile 761.0 ps, about
50 ps later than at ``top-22``'s global route, whose reference register
(nearest the mean) arrived at 672.2 ps: the scaled estimates slow the
tree, and since the chains are laid at the branches, below the points
that communicating registers share, the derates act on nearly the whole
insertion delay. The write data registers' median is 737.2 ps against the
core median of 720.3 ps, so the offset held, yet their paths miss by
53.2 ps on the scaled wire estimates.

Route and routed repair
^^^^^^^^^^^^^^^^^^^^^^^

The global route stage's -73.4 ps is far from the about 10 ps of setup
with which a design should enter detailed routing. The run went on into
the route nonetheless, as the one way to judge the scaled estimates: they
are meant to make the global route's figures those of the routed design.
It is not a release candidate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-20``
     - ``top-23``
   * - route
     - 4,423 s, 0 violations
     - 3,827 s, 0 violations
   * - setup at the global route's end (WNS / TNS), its own estimates
     - -38.7 ps / -0.27 ns
     - -73.4 ps / -12.95 ns
   * - setup as routed, extracted (WNS / TNS)
     - -88.5 ps / -11.91 ns
     - -84.9 ps / -15.77 ns (433 endpoints, worst
       ``u_gather_seq.carry_depth[15]``)
   * - routed against the global route's estimate, worst path
     - 49.8 ps worse
     - 11.5 ps worse
   * - hold as routed
     - -30.0 ps
     - -51.4 ps (TNS -7.09 ns, worst at a scan input,
       ``carry_depth[130]/SI``)
   * - slew pins as routed
     - 267
     - 17
   * - routed repair: hold buffers
     - 1,332
     - 240
   * - routed repair's estimate: setup, hold, slew pins
     - -21.1 ps, +10.0 ps, 107
     - -30.6 ps (TNS -1.22 ns), +6.5 ps, 3
   * - cells new, resized or moved; nets changed
     - not read
     - 4,585; 8,864

With the estimates scaled to extraction, the routed design's worst setup
path read 11.5 ps worse than the global route had estimated, against
49.8 ps in ``top-20``, and 17 pins missed slew as routed, against 267:
the global route stage's repairs now see most of what the route will
bring. What remains is that the global route stage itself ends far from
closure (above).

The same probe on ``top-23``'s routed database, now with the scaled
estimates (``FX_RC_CORRELATION=1``, 2,654 sampled nets):

.. list-table::
   :header-rows: 1

   * - estimated wire capacitance
     - nets
     - capacitance, extracted / estimated (median)
     - wire delay, extracted / estimated (median, 90th percentile)
     - resistance implied (median)
   * - 2 to 5 fF
     - 164
     - 0.960
     - 0.958, 1.166
     - 1.020
   * - 5 to 10 fF
     - 130
     - 0.997
     - 1.028, 1.304
     - 1.053
   * - 10 to 20 fF
     - 297
     - 1.006
     - 1.054, 1.449
     - 1.077
   * - 20 to 50 fF
     - 183
     - 1.027
     - 1.050, 1.474
     - 1.058

The capacitance now agrees within 4% at the median, and the wire delay
within 6%; the implied resistance is still 5 to 8% over the scaled value
for the nets above 5 fF, and one net in ten still reads 30 to 47% more
wire delay than estimated.

Where it stopped
^^^^^^^^^^^^^^^^

The routed repair's route of the changed nets is the first with every scan
enable net routed again (``b21a6a8``). It still stopped on DRT-1231, now at
pins that are neither scan enables nor on changed nets: its first attempt
(14:08 to 14:19, 0th iteration 29,200 violations in the whole die) at
``u_crossbar.g_lane[0].u_fifo.slot_entry[205]/D``, its second (to 14:42)
at ``u_config_core.committed_pose[271]/SI``. The third attempt was in its
first iteration when the session's time ran out, and the run was stopped
there at 14:52; nothing after it (ECO, final report, sign-off, the
project's own scripts) ran. The build is kept.

What next
^^^^^^^^^

- The global route stage's timing: the gather's left-candidate pick
  (460.6 ps ahead of the compare) and the write data paths.
- The derates: the top's registers sit about 720 ps late, and the chains
  at the branches leave two communicating registers almost no common clock
  path, so about 57 ps of each path's budget goes to the 5% derates on
  each side. Chains placed where communicating registers still share the
  path, or a shorter tree, would give it back.
- The scaled resistance could rise a few percent more (implied 1.05 to
  1.08 over the scaled value).
- The OR of the eight lanes' ``splat_end`` into the crossbar (-42.0 ps at
  the global route): the ends come together (a simulation assertion
  checks that they are all equal), so one lane's end would serve.


