Release 1.0 (draft)
===================

Release 1.0 hands ``frame_extrapolator``, one depth-reprojection engine of
the headset SoC, to chip integration as a hard block on ASAP7 at 1.0625 GHz
(941.176 ps) at SS. The block contains eight copies of the hardened
``lane_tile`` and 22 SRAMs. The integration notes (Integration notes) say
how it is placed, supplied, clocked and reset.

This is a draft. Every figure that the release run will give is left as a
marked placeholder, **[release run]**, and none is filled in ahead of it.

Contents
--------

.. list-table:: Hand-off views, for each level (``lane_tile`` and ``frame_extrapolator``)
   :header-rows: 1

   * - view
     - files
     - made from
   * - layout
     - ``LEVEL.gds``
     - the flow's final GDS, copied
   * - abstract
     - ``LEVEL.lef``
     - the final database: pins, and the outline obstructed on every layer
       the level uses
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - for the tile, the flow's own corner models, with which the top was
       built and signed off (input checks measured with the derates, the
       fast model's clock-to-output from the shortest path); for the top,
       the final database and its extraction, one corner a session, from
       the constraints without driving cells
   * - netlists
     - ``LEVEL.v`` (no fill, decap or taps), ``LEVEL.physical.v`` (every
       cell, with supply pins)
     - the final database
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the flow's one extraction, with the kit's single rule set, so the
       three files are the same
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - each mode's constraints read on the final database, written out
       with plain values

The release also contains the RTL and its testbench, the reference model,
the constraints by mode, the flow scripts and the sign-off configuration of
both levels, and these documents: the specification (Frame extrapolator
specification), the interface document (Frame extrapolator interface), the
integration notes and the design review.

How it was built
----------------

Both levels are built from a clean checkout of the release commit
(**[release run]**: commit and date of the run) with ``make signoff``, which
runs every stage of both levels to GDS, then ``signoff run`` on each level
and the project's own scripts (four-state check, scan shift simulation,
layout checks, flat timing and power), and writes the views with
``make views`` into ``build/views/lane_tile`` and
``build/views/frame_extrapolator``, and ``make views-check`` reads them
back:

- the top in OpenSTA from its hand-off netlist, SPEF and SDC, with the
  tile's hand-off Liberty, in both modes, against the worst setup and hold
  slack of the flow's own routed report, within 1.0 ps, and the same for the
  tile alone;
- every SDC for anything that only this machine's Tcl could read (a
  ``source``, a variable, a command other than a constraint, a path into
  the tools), and every SPEF and SDC for warnings;
- each Liberty model in OpenSTA, with its pins against the netlist and its
  clock-to-output falling from SS to TT to FF;
- each abstract in OpenROAD with the kit's technology LEF (size, pins
  against the netlist, supply pins, obstructions);
- each physical netlist linked in OpenROAD against the kit's cell LEFs, with
  its cell count against the logical netlist and every cell on VDD and VSS;
- each GDS in KLayout (top cell, extent against the die, empty cells).

``make views-check-bad`` runs the same check on a copy of the tile's views
whose functional SDC sources a file, and passes only when the check fails
there for that reason. Its first line on the rebuilt tile was:

.. code-block:: text

   FAIL lane_tile func: lane_tile.func.sdc sources a file at line 4092: source /tmp/fx_views_extra.sdc

The views were tried out before the release run on a rebuild of the frozen
design with the scripts of ``top-12``, with the tile routed and the top at
its clock tree (``make views-check VIEWS_TOP_STAGE=cts``, placement
estimates for the top's parasitics, and the top's database timed as the
routed reports time it for the flow's figures). Every slack of the
read-back equalled the flow's to 0.1 ps but one:

.. code-block:: text

   level               mode   check    views ps   flow ps   apart
   lane_tile           func   setup         1.3       1.3    +0.0
   lane_tile           func   hold          5.1       5.1    +0.0
   lane_tile           shift  setup      9068.8    9068.8    +0.0
   lane_tile           shift  hold         12.5      12.5    +0.0
   frame_extrapolator  func   setup       -60.9     -60.9    +0.0
   frame_extrapolator  func   hold        -97.1     -97.1    +0.0
   frame_extrapolator  shift  setup      5506.4    5506.4    +0.0
   frame_extrapolator  shift  hold        -55.5     -52.6    -2.9

The top's worst shift-mode hold ends at a tile's ``scan_in`` pin. The flow
times the top with tile models written from the constraints that keep the
inputs' driving cell, and that cell's delay shortens every hold
requirement at the tile's inputs: against the hand-off models, by 3.7 to
27.8 ps at SS and 1.9 to 10.0 ps at FF, with no change to the
clock-to-output arcs. The hand-off figure is the right one, and the flow's
own tile models must be written the same way before the release run, or
``make views-check`` fails there as it does here.

On the top's global route (``VIEWS_TOP_STAGE=grt``) the read-back matched
in every figure but func setup at SS, -380.3 ps from the views against
-391.5 ps, 11.2 ps apart. The hand-off models' setup requirements at the
tile's inputs are 4.0 to 27.9 ps smaller at SS than the flow's, which
would account for it, but that path was not traced.

.. list-table:: Build times
   :header-rows: 1

   * - step
     - time
   * - ``make signoff``
     - **[release run]**
   * - ``make views``
     - **[release run]**
   * - ``make views-check``
     - **[release run]**

Signed off and not signed off
-----------------------------

The design is signed off when one ``make signoff`` gives SIGNOFF PASS at
both levels and the project's own scripts pass. Until then every miss stands
in the pending list with its figure, and the integration notes list the
open items as they stood before the release run.

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - open
   * - ``lane_tile``
     - **[release run]**
     - **[release run]**
     - **[release run]**
   * - ``frame_extrapolator``
     - **[release run]**
     - **[release run]**
     - **[release run]**

.. list-table:: Project's own scripts
   :header-rows: 1

   * - script
     - result
   * - four-state check
     - **[release run]**
   * - scan shift simulation
     - **[release run]**
   * - clock gates, SLVT share, utilization, clock skew
     - **[release run]**
   * - flat timing of both levels
     - **[release run]**
   * - power (idle, quarter and full load)
     - **[release run]**
   * - views read-back
     - **[release run]**

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - limit
     - release
   * - top setup and hold, routed, func, SS and FF
     - at least 0
     - **[release run]**
   * - tile setup and hold, routed, func, SS and FF
     - at least 0
     - **[release run]**
   * - flat timing, both modes, SS and FF
     - at least 0
     - **[release run]**
   * - static IR drop, top and tile
     - 2% and 1%
     - **[release run]**
   * - idle power against full load
     - at most 15%
     - **[release run]**
   * - quarter-load power against full load
     - at most 40%
     - **[release run]**
   * - sign-off's workload power, top and tile
     - none (for the grid and the package)
     - **[release run]**
   * - cycles per target tile, sustained workload
     - at most 150
     - **[release run]**

Anything that the release run leaves open is listed here with its figure
and cause (**[release run]**), and the README then says that the block is
not signed off.

Candidate run
-------------

``make signoff`` ran once from a clean checkout of commit ``f22c095``
(runs ``tile-11`` and ``top-14``, 26 December 2026). The flow of both
levels took 12,922 s. The tile gave SIGNOFF PASS with 27 checks; the top
gave SIGNOFF FAIL with 23 checks passed: setup -163.7 ps and hold -65.4 ps
at SS, 122 slew pins, port-register skew 83.8 ps, two pending rows that no
longer failed (static IR drop and DRC now pass), and a crossings entry that still named the frozen RTL's flags (now
corrected, ``526ed77``). Of the project's own scripts the four-state check
and the scan shift simulation passed, and clock skew (both levels), flat
timing and power failed (the power script could not read names with a '/',
fixed since), and the views of both levels were written and read back
within 0.0 ps of the flow's figures; ``make signoff`` counted 5 steps
passed and 3 failed. Release 1.0 was therefore
not made: no ``signoff run --release`` was run, no commit is named 1.0,
and the placeholders above stay open.

The next ``make signoff`` from a clean checkout (commit ``f7dadcc``, runs
``tile-12`` and ``top-15``) brought the top's setup to -79.9 ps and its
hold to -7.3 to -18.4 ps, and the tile failed sign-off on one net's slew
at FF. Neither level signed off, so 1.0 was not made from it either.

The one after that (commit ``9ea4a60``, runs ``tile-14`` and ``top-17``)
ended the top's flow at -64.7 ps of setup and -4.3 ps of hold, and the
tile's sign-off failed only on a pending row that no longer matched a miss.
Main then moved on to changes that no full run has built, so 1.0 was not
made from it.

The next (commit ``b0a20cc``, moved on to ``271bc09`` before the top's
repair stage; runs ``tile-15`` and ``top-20``) signed off the tile
(SIGNOFF PASS, 27 checks). The top's sign-off, read later on the same
build, gave SIGNOFF FAIL with 26 checks passed: setup -63.5 ps
at SS in func on 330 endpoints and 55, 59 and 89 slew pins at SS, TT and
FF stay open, and the clocks check failed only on a pending row that no
longer matched a miss (port-register skew 44.0 ps). Hold, IR drop, DRC,
routing, LVS and power passed. Of the project's own scripts, clock skew
(87.6 ps top, 64.0 ps tile), flat timing (-77.4 ps) and power (quarter
load 40.5%) missed. 1.0 was not made from it, since its misses were still
being worked on.

Run ``top-23`` (commit ``e0dbceb``) ended its global route stage at
-73.4 ps on the scaled wire estimates and was routed to measure how well
those estimates predict the routed timing; it is not a release candidate.

Run ``top-25`` (``make signoff`` in a clean clone of ``677068f``, the tile's
stages taken from ``tile-16``'s build by their input hashes) signed off the
tile again (SIGNOFF PASS, 27 checks) and brought the top to SIGNOFF OPEN
with 27 checks passed: setup -19.2 ps at SS on 16 endpoints, hold -11.6 ps
at FF on 7 and 18, 28 and 27 slew pins at SS, TT and FF stay open, all in
the gather sequencer and the splat buffers' write data pins. Clocks, IR
drop, DRC, LVS, routing and power passed. It is the best routed database
so far. 1.0 was not made from it: its misses have a known cause each that
the next run addresses, and main has moved on to changes that it does not
contain.
