tile-04: the tile as CI places it
=================================

``make ci-flow`` from a clean checkout with an empty HOME, on the RTL with
the registered pose bus. Stage times: synthesis 82 s, floorplan 9 s, place
116 s, scan 28 s, views 13 s, reports and checks about 75 s, so about
5.5 minutes in all.

.. code-block:: text

   die 109.728 x 55.620 um, 61.6% placed utilization
   27,026 cells synthesized (3,390 um2); 26,068 placed, taps aside
   2,559 flops, 50 ICGs, 98.2% of flops gated
   SLVT 13.2%, LVT 15.7%, RVT 71.0%
   func  WNS -51.3 ps, TNS -8,073 ps, hold -0.6 ps (ideal clocks)
   shift WNS +9,103.5 ps, hold +42.3 ps
   16 chains of at most 160 flops

The worst path is still a gather input, ``gather_*`` (350 ps budget) into
``u_fill.above_point``, where the row-above select by ``gather_k`` and the
depth compare sit before the first register. Register-to-register slack is
+19.1 ps (``u_fill.read_pointer`` through the texel select to
``u_filter.texel11``). WNS is 4 ps short of the trial target of -47 ps.
Registering the gather inputs costs one cycle of fill latency, which the
open-group window of 8 absorbs, so the RTL now takes the group into a
register first (run ``tile-05``).

The checks found no unconstrained endpoint, no constraint matching nothing
and every supply pin on the grid, and the floorplan check passed.
