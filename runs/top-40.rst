tile-23 and top-40: estimates of the routed repair's changed nets, and closing rounds (not finished)
=====================================================================================================

Both levels were started again from committed files in one clean clone,
``make -s tile-final`` at ``c0c99b1`` and ``make -s top-place`` once the
tile was placed; the clone followed main to ``512eb25`` before the tile's
routed repair read its files. Stage times on this machine were about twice
those of ``tile-22`` (detailed route 4,231 s against 1,753 s, the route of
changed nets 4,189 s against 1,826 s).

tile-23
-------

Final reports: setup +3.1 ps and hold +4.0 ps in func, hold +11.6 ps in
shift, the figures of ``tile-22``. Not signed off at this revision.

The closing rounds (``flow/close.sh``) were run on a copy of its ECO
database, outside the flow: ``closed setup 6.5 ps (TNS 0.0), hold 6.3 ps
(TNS 0.0), 0 slew and 0 capacitance violations`` on the flow constraints,
no change made. These constraints leave the scan enable free and set no
clock driving cell, so they read 3.4 ps more setup than the func report.

The routed repair's estimates
-----------------------------

A probe (a buffer inserted at the driver of the tile's worst setup net,
``tile_enable``, 53 um long, on its routed database with the extracted
parasitics read): with no estimate source set, as ``flow/repair.tcl`` ran,
the new net read 0.00 fF of wire and the path -60.2 ps; with the placement
estimate set as the source and the extracted parasitics read again, it
read 11.64 fF and -94.6 ps. The routed net it replaced had 11.07 fF.

Trials of the top's repair settings on the tile's routed database
(setup -39.9 ps, 107 slew pins as routed, ``repair_on_route 1``):

- without the hooks: estimate +6.4 ps setup, +10.1 ps hold, 68 cells and
  166 nets changed;
- with the incremental global route as the source: ``repair_design``
  stopped on RSZ-0074 (the routes made from the routed database missed a
  pin of a 71-pin net), so the settings use the placement estimate;
- with the placement estimate: +6.4 ps and +10.1 ps, the same after
  legalization and after the second pass, 63 cells and 147 nets changed.

The routes of both trials' changed nets were stopped before they finished,
so how close the new estimates come to the routed result was not read.

top-40
------

Synthesis (224 s), placement (1,461 s) and scan (163 s, 19,966 flops in 80
chains) finished; the synthesized netlist is that of ``top-39``'s RTL. The
tree stage and everything after it were not run at this revision.
