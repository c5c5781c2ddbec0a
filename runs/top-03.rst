top-03: the top as make place builds it
=======================================

``make place`` from the committed files, with the tile of ``tile-05``.
Synthesis 79 s, floorplan 9 s, placement 929 s and scan 58 s at 4 threads.
The figures equal the flow's last trial on the same RTL.

.. code-block:: text

   die 631.584 x 213.300 um, core 131,085.6 um2, 57.2% utilization
   77,679 cells placed (9,429 taps left out), cell area 12,465.9 um2
   17,913 scan flops in 80 chains of at most 227, 205 clock gates
   99.5% of flops gated; LVT 42.1%, RVT 54.0%, SLVT 4.0%
   func   worst slack -68.4 ps, TNS -579.5 ps, hold -6.8 ps (ideal clocks)
   shift  worst slack +5,606.2 ps, hold +40.6 ps

The worst paths, from the flow's reading of the same database:

.. code-block:: text

   scan_out[140], scan_out[138]          -68.4, -37.5 ps   chain-end flops far from their pins
   u_splat_issue.sample_depth[*]         -61 to -20 ps     depth SRAM read data from the east edge
   u_splat_issue.reuse_window            -29 ps
   seg_texels[521] into lanes 0 and 1    -24 ps

The top misses the trial target of about -47 ps by 21 ps. Two fixes are
known and not yet built: end each chain at the flop nearest its south-edge
pin, and place the splat issue's sample register beside the depth SRAMs (or
give the read data its own register there). The hold figures are at ideal
clocks; hold repair comes with the clock tree.

The die is about 20% over the plan's core of 530 x 175 um in both
directions, because the tile came out at 110.6 x 56.2 um rather than 96 x 48
and the top's own logic is four times the plan's 17,000-cell estimate
(17,913 flops, most of them in the lane FIFOs, the feeder's beat buffers,
the write path and the three copies of the configuration).
