top-06: the top placed with the new floorplan
=============================================

``make top-place top-report`` on the RTL with 38-bit gather ports, the
floorplan of ``top-05`` (splat buffers in the middle of the band, no pin
over a tile) and port buffers. The top's own scan pairs were moved in the
scan stage below their chain ends.

.. code-block:: text

   place 1,493 s, scan 244 s (4 threads, with the tile's route beside it)
   die 630.720 x 213.300 um, 57.2% utilization
   77,025 cells (9,654 taps left out), 17,642 flops, 205 clock gates, 99.5% gated
   LVT 42.8%, RVT 53.2%, SLVT 3.9%
   func   worst slack -397.0 ps, TNS -5,113 ps, hold +20.4 ps (ideal clocks)
   shift  worst slack +5,531.6 ps, hold +40.5 ps

The core clock's worst paths all end at the top's own ``scan_out`` ports,
and the repair put up to eight BUFx16f repeaters on each of them:

.. code-block:: text

   u_gather_seq.gather_left[88] (QN)     58.0
   7 x wire.../Y (BUFx16f)              +648.7
   output39307/Y (BUFx16f)              +133.2   840.2 arrival
   scan_out[128] required                        443.2   -397.0 slack

``scan_out[128]`` now stands at x = 1.9 um, in the free stretch west of tile
column 0, while the chain's last flop sits in the band. The scan stage's pin
move takes the nearest free track that is not under a tile, and for chains
whose ends lie in the band behind the south tiles that track is in the west
end or a tile channel, far from the flop. Next: end the top's own chains on
flops near the channels and the east end, or let each chain end run to a
pin in the channel beside its column, before the clock tree; this run was
not taken further.
