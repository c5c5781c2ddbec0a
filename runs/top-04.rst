top-04: trial global route of the top (stopped)
===============================================

A trial global route of the ``top-03`` database, to read the congestion in
the centre band (review finding 10). It ran by hand, outside the make
targets, at 4 threads, on M2 to M7 with a layer adjustment of 0.3:

.. code-block:: text

   set_routing_layers -signal M2-M7 -clock M4-M7
   set_global_routing_layer_adjustment M2-M7 0.3
   global_route -congestion_report_file congestion.rpt -allow_congestion -verbose

.. code-block:: text

   [INFO GRT-0003] Macros: 30
   [WARNING GRT-0281] Net _057549_ has a large fanout of 1025 terminals.
   M4  Horizontal  2618132  1743516  33.41%
   M6  Horizontal  2314443  1533318  33.75%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 18/50

The first routing pass left overflow, and the router was still in its
overflow iterations (the 18th, about 2.5 minutes each) when the run's own
50-minute time limit stopped it. No congestion report or overflow figure was
written, so finding 10 is not judged yet. The 1,025-terminal net is the
gated clock of the 1,024-bit broadcast register, which has no tree before
clock tree synthesis; it is not a signal-routing problem.

Next: route the band alone first (a region limit or a smaller adjustment on
M4 and M6, where the broadcast and crossbar run), give the run more time,
and read the congestion map before changing the band height.
