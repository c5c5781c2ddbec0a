top-01: first placement of the top
==================================

The first top run used the tile views of ``tile-03``. Synthesis took 109 s
and placement 898 s at 4 threads.

.. code-block:: text

   17,919 flops, 203 clock gates (99.5% of flops gated)
   78,561 cells placed (13,458 taps left out), SLVT 5.2%
   die 630.288 x 212.760 um at 56.0%
   first WNS -3,525 ps

The -3.5 ns came from the constraints, not the logic. The scan ports had
delays on both clocks, and the bound on the crossing paths then subtracted
the ring clock's 4 ns output delay. Every scan port now counts on
``core_clk`` only. Timed again on the same placement:

.. code-block:: text

   WNS -81.8 ps, TNS -2,371 ps, hold -6.9 ps (ideal clocks)
   worst  u_write_path.axi_wr_awaddr[*] -> axi_wr_awaddr   -82 to -45 ps
          (x1 scan flop driving 19.5 fF at 253 ps slew)
          u_read_feeder.depth_write_data[110]               -62.7 ps

Scan stitching found that 17,919 flops need 72 chains of at most 250, while
the RTL declared 64 top chains, so chains came out at 280 to 283 flops and
the floorplan check failed 61 times. The RTL now declares 80 top chains.
The grid reported PDN-0110 (no M4 to M5 via) 18 times at splat-buffer edges;
every supply pin still reaches the grid.
