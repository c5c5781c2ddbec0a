Runs
====

Each run below has a record of what it showed and what followed. Timing is
at SS with placement parasitics and ideal clocks, except ``tile-06`` and
``tile-07``, which were routed and timed with extracted parasitics at both
corners, and ``top-08``, timed after the clock tree with propagated clocks
and placement parasitics (hold at SS and FF), ``top-09``, timed on the
global route's parasitics, ``top-10`` to ``top-12``, ``tile-08`` and
``tile-09``, ``tile-11``, ``tile-12``, ``top-14`` and ``top-15``, routed and
timed with extracted parasitics, and ``top-13``, timed after the clock tree with propagated
clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``tile-01``
     - tile
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 36,859 cells, 4,546 um2
   * - ``tile-02``
     - tile
     - placement, scan
     - -16.8
     - -49
     - not read
     - not run
     - not run
     - 31,673 cells, die 117.5 x 59.9 um
   * - ``tile-03``
     - tile
     - placement, scan
     - -164.3
     - -9,913
     - not read
     - not run
     - not run
     - about 27,000 cells, die 106.7 x 54.5 um
   * - ``tile-04``
     - tile
     - placement, scan, checks
     - -51.3
     - -8,073
     - -0.6
     - not run
     - not run
     - 26,068 cells, die 109.7 x 55.6 um
   * - ``tile-05``
     - tile
     - placement, scan, views, checks
     - -2.8
     - -2.8
     - -0.9
     - not run
     - not run
     - 26,299 cells, die 110.6 x 56.2 um
   * - ``top-01``
     - top
     - placement, scan
     - -81.8
     - -2,371
     - -6.9
     - not run
     - not run
     - 78,561 cells, die 630.3 x 212.8 um
   * - ``top-02``
     - top
     - placement, scan (two runs)
     - -50.1, -141.1
     - -196, -1,451
     - -6.9
     - not run
     - not run
     - 77,612 cells, die 628.1 x 212.2 um
   * - ``top-03``
     - top
     - placement, scan, checks
     - -68.4
     - -579.5
     - -6.8
     - not run
     - not run
     - 77,679 cells, die 631.6 x 213.3 um
   * - ``top-04``
     - top
     - trial global route, stopped
     - not timed
     - not timed
     - not timed
     - not written (stopped in overflow iterations)
     - not run
     - as ``top-03``
   * - ``tile-06``
     - tile
     - detailed route, fill, GDS, full sign-off
     - -70.1 (SS, extracted)
     - -86.9
     - +0.7 (FF)
     - 0 after the first global route
     - 0
     - 28,801 cells, 66.0%, die 110.6 x 56.2 um
   * - ``top-05``
     - top
     - two trial global routes (five iterations)
     - not timed
     - not timed
     - not timed
     - 19,799, then 1,653 after the floorplan change
     - not run
     - as ``top-03``
   * - ``top-06``
     - top
     - placement, scan
     - -397.0
     - -5,113
     - +20.4
     - not run
     - not run
     - 77,025 cells, die 630.7 x 213.3 um

   * - ``tile-07``
     - tile
     - detailed route, ECO, fill, GDS, full sign-off
     - +1.3 (SS, extracted, func)
     - 0
     - +5.1 (FF)
     - 0 after the global route
     - 0
     - 29,792 cells, 68.0%, die 110.6 x 56.2 um
   * - ``top-07``
     - top
     - placement, scan, trial global route (30 iterations), clock tree
       trials
     - -5.1
     - -26.7
     - +20.6
     - 42 after 30 iterations
     - not run
     - 76,810 cells, die 630.7 x 213.3 um
   * - ``top-08``
     - top
     - clock tree balanced by hand, first route of the global route stage
     - -24.4 (propagated clocks)
     - -271.6
     - -66.1
     - 12 after 25 iterations
     - not run
     - 76,810 placed cells, 2,755 chain and 11,656 hold buffers added
   * - ``top-09``
     - top
     - global route stage: first route, design repair and its reroute;
       two starts stopped (DPL-0036, GRT-0229), the third not finished
     - -361.4 (route parasitics, before timing repair)
     - -50,060
     - not read
     - 12 after 25 iterations; 0 after the design repair's reroute
     - not run
     - 1,347 repair buffers added
   * - ``top-10``
     - top
     - global route (first route only), detailed route, threshold-swap
       ECO, fill, GDS, full sign-off
     - -541.3 (extracted, SS)
     - -295,633
     - -144.0 (SS), -117.3 (FF)
     - 12 after 25 iterations; 0 route violations
     - 418 markers in 5 rules on 282 of 1,408 windows; 17 LVS shorts
     - 99,986 cells, 58.8%, die 630.7 x 213.3 um
   * - ``top-11``
     - top
     - band register on the segment broadcast; global route (first route
       only), detailed route, threshold-swap ECO, fill, GDS, full sign-off
     - -163.6 (extracted, SS)
     - -4,570
     - -81.0 (SS), -67.2 (FF)
     - 0 after 16 iterations; 0 route violations
     - 408 M6.W.2 and 31 V7.M7.EN.1 on 282 of 1,408 windows; no LVS short
     - 102,117 cells, 58.8%, die 632.9 x 213.8 um
   * - ``tile-08``
     - tile
     - ``make signoff`` from a clean checkout: every stage to GDS, full
       sign-off
     - +1.3 (extracted, SS)
     - 0
     - +5.1 (FF)
     - 0 route violations
     - sign-off drc passed on 36 of 72 windows
     - 29,792 cells, 68.0%, die 110.6 x 56.2 um
   * - ``top-12``
     - top
     - ``make signoff`` from a clean checkout; repair stage on the routed
       top with a second detailed route, threshold-swap ECO, fill, GDS,
       full sign-off
     - -112.0 (extracted, SS)
     - -2,981
     - -14.4 (SS), -10.2 (FF)
     - 0 after 16 iterations; 0 route violations (both routes)
     - 406 M6.W.2 and 31 V7.M7.EN.1 on 282 of 1,408 windows; no LVS short
     - 108,783 cells, 59.2%, die 632.9 x 213.8 um
   * - ``tile-09``
     - tile
     - revised RTL, every stage to GDS, timing models with the derates on
       their input checks, full sign-off: SIGNOFF PASS
     - +10.3 (extracted, SS)
     - 0
     - +4.1 (FF)
     - 0 route violations
     - sign-off drc passed
     - 27,428 synthesized cells, 69.0%, die 110.6 x 56.2 um
   * - ``tile-10``
     - tile
     - the top's tree scheme in the tile (trial copy of ``tile-09``, not
       committed)
     - not read
     - not read
     - not read
     - 5 GCells over capacity, stopped (GRT-0116)
     - not run
     - not read
   * - ``top-13``
     - top
     - revised RTL, new clock tree, first route of the global route stage:
       stopped at the overflow limit
     - -27.4 (tree stage, placement parasitics)
     - -241.7
     - -37.9 (SS, after 16,668 hold buffers)
     - 133 after 25 iterations
     - not run
     - 109,083 cells after the tree, 60.0%, die 632.9 x 213.8 um
   * - ``tile-11``
     - tile
     - routed, sign-off (clean checkout of ``f22c095``, ``make signoff``):
       SIGNOFF PASS, 27 checks
     - +10.3
     - 0
     - +4.1
     - none
     - none beyond a stock block's
     - 27,428 cells synthesized, 69.0% routed, die 110.6 x 56.2 um
   * - ``top-14``
     - top
     - routed, sign-off (clean checkout of ``f22c095``, ``make signoff``):
       SIGNOFF FAIL, 23 checks passed
     - -163.7
     - -28,025
     - -65.4 (SS), -49.0 (FF)
     - 0 after 13 iterations
     - none beyond a stock block's (282 windows)
     - 110,715 cells final, 60.1%, die 632.9 x 213.8 um
   * - ``tile-12``
     - tile
     - routed, sign-off (``make signoff`` from a clean checkout, ``f7dadcc``):
       SIGNOFF FAIL, 26 checks passed, electrical failed (22 pins at FF)
     - +7.8
     - 0
     - +4.2
     - none
     - none beyond a stock block's
     - 27,428 cells synthesized, die 110.6 x 56.2 um
   * - ``tile-13``
     - tile
     - ``tile-12``'s stages from the route with the routed slew repair,
       sign-off (workspace, ``086df1d``): SIGNOFF PASS, 28 checks
     - +6.0
     - 0
     - +4.4
     - none
     - none beyond a stock block's
     - 27,428 cells synthesized, die 110.6 x 56.2 um
   * - ``top-15``
     - top
     - routed, sign-off (same ``make signoff``): SIGNOFF FAIL, see the
       record
     - -79.9
     - -1,966
     - -7.3 (SS), -18.4 (FF)
     - 0 after 11 extra iterations
     - see the record
     - 60% utilization, die 632.9 x 213.8 um
   * - ``top-16``
     - top
     - routed and repaired, route of the changed nets not finished
       (workspace, ``5acbf57``)
     - -64.8 (repair estimate), -206.6 as routed
     - -66,885 as routed
     - -64.6 as routed
     - 0
     - not run
     - not read
   * - ``top-17``
     - top
     - routed, ECO and final report (clean checkout, ``9ea4a60``);
       sign-off not finished when recorded
     - -64.7
     - -1,830
     - -4.3 (func), -9.4 (shift)
     - 0
     - not read
     - not read
   * - ``top-18``
     - top
     - global route with repair (trial, contents of ``1f64cc0`` with the
       stage's repair of ``9ea4a60``)
     - +0.9 (global route parasitics); -23.2 at the tree stage
     - 0
     - -23.3 (hold left to the routed repair)
     - 0
     - not run
     - not read
   * - ``top-19``
     - top
     - global route with the corrected tile models (trial, ``26d8bc3``)
     - -38.7 (global route parasitics); -26.3 at the tree stage
     - -275 (global route)
     - -33.3 (hold left to the routed repair)
     - 0
     - not run
     - not read
   * - ``top-20``
     - top
     - sign-off (full run from ``b0a20cc``, moved to ``271bc09``; the top's
       sign-off read in the next session): SIGNOFF FAIL, 26 passed
     - -63.5 (sign-off, func, SS)
     - -8,496
     - +6.5 (FF)
     - 0
     - 0 (detailed route), sign-off's DRC passes
     - 15,490 um2 of cells
   * - ``top-21``
     - top
     - global route with balancing on its parasitics (trial on ``top-19``'s
       tree, ``49eb62f``)
     - -15.7 (global route parasitics)
     - -752 (global route)
     - -22.2 (hold left to the routed repair)
     - 0
     - not run
     - not read
   * - ``top-22``
     - top
     - global route (trial, ``3dd479e``: per-lane valid copies and the
       balancing)
     - -33.7 (global route parasitics); -12.1 at the tree stage
     - -4,722 (global route)
     - -17.4 (hold left to the routed repair)
     - 0
     - not run
     - not read
   * - ``tile-17``
     - tile
     - tree stage with the top's balancing chains (trial on ``tile-16``'s
       placement, ``e0dbceb``); global route over capacity
     - -15.0 (tree stage)
     - -30 (tree stage)
     - +5.7 (tree stage)
     - 31 GCells
     - not run
     - not read
   * - ``top-23``
     - top
     - routed repair (``make signoff`` from a clean clone at ``e0dbceb``,
       stopped in the third attempt of the route of the changed nets)
     - -84.9 as routed; -73.4 at the global route (scaled estimates);
       -30.6 on the routed repair's estimates
     - -15,766 as routed
     - -51.4 as routed; +6.5 on the routed repair's estimates
     - 0
     - 0 (detailed route)
     - not read
   * - ``top-24``
     - top
     - global route (trial on ``top-22``'s placement, ``e0dbceb``: the
       write data offset and the scaled estimates)
     - -33.7 (global route, scaled estimates); -22.3 at the tree stage
     - -6,075 (global route)
     - -26.6 (hold left to the routed repair)
     - 0
     - not run
     - not read
   * - ``top-25``
     - top
     - routed repair (``make signoff`` in a clean clone of ``677068f``,
       the tile taken from ``tile-16``'s build by its stage hashes)
     - -39.4 as routed; -26.9 at the global route; +5.3 on the routed
       repair's estimates
     - -408 as routed; -172 at the global route
     - -42.0 as routed; +10.0 on the routed repair's estimates
     - 0
     - 0 (detailed route)
     - not read
   * - ``top-26``
     - top
     - tree stage (three trials on ``top-23``'s placement: hold-buffer
       cells in the balancing chains)
     - -29.4, -65.6 and -34.4 at the tree stage
     - -1,193, -5,716 and -372 at the tree stage
     - hold repaired at the tree stage
     - not run
     - not run
     - not read
   * - ``top-27``
     - top
     - global route (``make top-grt`` in a clean clone of ``f6796af``, then
       ``8f91824``; three tries of the stage)
     - -87.2 (first try), -39.9 (third try)
     - -37,157 and -10,831
     - -121.3 and -76.2 (hold left to the routed repair)
     - 0
     - not run
     - not read
   * - ``top-28``
     - top
     - final report (trial: a second routed repair, route and ECO on
       ``top-25``'s ECO database)
     - -22.0
     - -181
     - +7.7 at FF
     - 0
     - 0 (route of the changed nets)
     - not read
   * - ``tile-18``
     - tile
     - global route, stopped in its first route's overflow iterations (the
       first divide to 1/16 pixel, ``5c890a4``)
     - -58.5 at the tree stage
     - -5,130 at the tree stage
     - +9.7 at the tree stage
     - not reached
     - not run
     - 30,793 cells synthesized, 4,110.6 um2 at the floorplan (70.2%)
   * - ``top-29``
     - top
     - scan stage (``5c890a4``), stopped with ``tile-18``
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 75,528 cells synthesized
   * - ``tile-19``
     - tile
     - final (``make`` in a clean clone of ``d3450f9``)
     - -8.2 final; -39.9 as routed; -39.8 at the global route
     - -13 final; -749 as routed
     - +3.9 final
     - 0
     - 0 (detailed route)
     - 28,091 cells synthesized, 3,752.7 um2 at the floorplan (64.1%)
   * - ``top-30``
     - top
     - routed repair; its route of the changed nets left 2 violations,
       and the full route that follows was stopped
     - -86.9 as routed; -71.5 at the global route; +5.4 on the routed
       repair's estimates
     - -1,774 as routed; -966 at the global route
     - -43.2 as routed; +10.0 on the routed repair's estimates
     - 0
     - not run
     - 75,528 cells synthesized, 86,101 placed
   * - ``tile-20``
     - tile
     - final (``make`` in a clean clone of ``10bc472``, with the routed
       timing repair)
     - -29.2 final; -43.5 after the repair's route; +6.4 on the repair's
       estimates
     - -95 final
     - +8.0 final
     - 0
     - 0 (route of the changed nets)
     - ``tile-19``'s placement and route
   * - ``top-31``
     - top
     - final (clean clones of ``a437f26`` and ``4df47a4`` on ``top-30``'s
       routed database)
     - -80.0 final; -146.4 after the repair's route; +5.4 on the repair's
       estimates
     - -707 final
     - +0.2 final
     - 0
     - 2 (end-of-line keep-out at two SRAM pins, left by the route stage)
     - 64 slew violations after the ECO
   * - ``tile-21``
     - tile
     - final (``make`` in a clean clone of ``b7777b3``, setup sized in
       place on the routed database)
     - +3.1 final; -18.8 after the repair's route; +9.6 on the repair's
       estimates
     - 0 final
     - +4.0 final
     - 0
     - 0 (route of the changed nets)
     - ``tile-19``'s placement and route
   * - ``top-32``
     - top
     - placement, scan (the compares moved beside ``above_depth``)
     - -65.2 from ``above_depth`` (ideal clocks; ``top-30``: +16.7)
     - not read
     - not read
     - not run
     - not run
     - ``top-30``'s global placement
   * - ``top-33``
     - top
     - placement trials; the cone trial to the tree stage
     - -36.9 after the tree (``top-30``'s placement: -27.5)
     - -4,417 after the tree (-1,848)
     - not read
     - not run
     - not run
     - ``top-32``'s placement with the cells behind the compares moved
   * - ``top-34``
     - top
     - global route (stopped in the detailed route)
     - -120.6 at the global route
     - -3,692 at the global route
     - -41.3 at the global route
     - 0
     - not run
     - the cone trial's placement, ``carry_depth`` clocked 70 ps late
   * - ``top-35``
     - top
     - final (``top-31``'s layout with two ECOs by hand, with ``tile-21``)
     - -79.9 final
     - -704 final
     - +0.2 final
     - 0
     - 0 (ECO route of ``net26986`` and the scan enable nets)
     - one reroute and one clock buffer swap on ``top-31``'s ECO database
   * - ``tile-22``
     - tile
     - final (``make`` in a clean clone following main to ``3d9c045``)
     - +3.1 final
     - 0 final
     - +4.0 final
     - 0
     - 0
     - ``tile-21``'s sources and results, 28,091 cells synthesized
   * - ``top-36``
     - top
     - final (``make`` in the same clone, RTL of ``3d9c045``)
     - +5.1 final; -45.7 after the repair's route; +1.6 at the global route
     - 0 final
     - -6.6 final (FF)
     - 0
     - 0
     - the carried candidate's compares registered at capture; 75,934 cells
       synthesized
   * - ``top-37``
     - top
     - final (resizer ECO on ``top-36``, ``scripts/eco/top36_eco.sh``)
     - -2.3 final
     - -3 final
     - -8.6 final
     - 0
     - 0
     - 794 cells and 1,542 nets changed, not kept
   * - ``top-38``
     - top
     - final (hold and slew ECO on ``top-36``, ``scripts/eco/top38_eco.sh``)
     - +5.2 final
     - 0 final
     - +4.9 final
     - 0
     - 0
     - 4 cells and 7 nets changed; the top's build
   * - ``top-39``
     - top
     - final (``make top-final``, RTL of ``531702d``)
     - -35.8 final; -10.3 at the global route
     - -104 final
     - -16.8 final
     - 0
     - 0
     - registers under their RTL names; 23 slew pins, not kept
   * - ``tile-23``
     - tile
     - final (``make tile-final``, ``c0c99b1`` to ``512eb25``)
     - +3.1 final
     - 0 final
     - +4.0 final
     - 0
     - 0
     - ``tile-22``'s figures; not signed off (``top-40.rst``)
   * - ``top-40``
     - top
     - scan (``make top-place``)
     - not read
     - not read
     - not read
     - not read
     - not read
     - stopped after scan; the repair and closing mends not yet run on the top

The power of the placed netlists at idle, quarter and full load is in
``power-01``.

Testbench runs that decided the RTL are in ``bench-01`` (gather throughput),
``bench-02`` (depth macro hand-over) and ``bench-03`` (the workload's
``rready`` stalls after the divide to 1/16 pixel).

The pictures ``lane_tile_place.png`` and ``lane_tile_final.png`` show the
placed ``tile-19`` and the metal of its GDS, drawn with the scripts of
``make pictures`` on its build; ``frame_extrapolator_place.png`` and
``frame_extrapolator_final.png`` show ``top-31`` (its placement is
``top-30``'s), drawn by ``make pictures`` in its checkout.

``tile-11`` and ``top-14`` are one ``make signoff`` from a clean checkout;
``top-14`` records both. ``tile-12`` and ``top-15`` are the next one, and
``top-15`` records both, with ``tile-13`` (the tile's routed repair of
slew). ``tile-14`` and ``top-17`` are the one after, recorded in
``top-17``; ``top-18`` and ``top-19`` are trials of the changes that came
after its synthesis, and ``boundary-01`` compares the tile's models with
flat timing on ``top-15``'s databases. ``tile-15`` and ``top-20`` are the next ``make signoff`` from a clean
checkout, recorded in ``top-20`` with its sign-off and the project's own
scripts; ``top-21`` and ``top-22`` are trials of the balancing at the
global route and of the per-lane valid copies. ``tile-16`` and ``top-23``
are the next ``make signoff``, recorded in ``top-23``; ``tile-17`` and
``top-24`` are trials of the chains on the tile and of the write data
offset with the scaled wire estimates. ``top-25`` is the next ``make signoff``
(with ``tile-16``'s build), recorded in ``top-25``; ``top-26`` is a trial
of hold-buffer cells in the balancing chains, ``top-27`` the next
``make``, to the global route, with the lane FIFOs' flags, and ``top-28`` a
trial of a second routed repair on ``top-25``'s final database.
``tile-18`` and ``top-29`` are the first run of the divide to 1/16 pixel and
the config core's mend, stopped when the tile's global route did not
converge, and ``tile-19`` and ``top-30`` the run of the narrower divide,
recorded in ``tile-18`` and ``tile-19``. ``tile-20`` (the tile's routed
timing repair) and ``top-31`` (the top's routed repair to its final
database) are recorded in ``tile-20``. ``tile-21`` (the tile's setup sized in
place), ``top-32`` to ``top-34`` (the compare placement trials) and
``top-35`` (``top-31`` with two ECOs, with ``tile-21``) are recorded in
``tile-21``. ``tile-22`` and ``top-36`` (both levels from their sources,
with the carried candidate's compares registered), ``top-37`` and
``top-38`` (two ECOs on ``top-36``) and ``top-39`` (the top laid out again
with its registers under their RTL names) are recorded in ``top-36``.
``bench-03`` records the workload
run's ``rready`` stalls after the divide and a trial against them.
