tile-18: the first divide to 1/16 pixel, and top-29
===================================================

``make -j2 tile-final top-final`` in a clean clone of ``5c890a4``, a new
build folder (the machine's earlier builds were gone). It carried the first
mend of the lane's divide (``3113e1d``): a seed line per 32 segments at
binary point 14, ``T`` and ``E`` at binary point 24 in 25 bits, ``R1`` in 25
bits at binary point 23 and 25x25 position products with 22 columns cut, a
bound of 0.069 of 1/16 pixel on the position before rounding. The same run
built ``top-29``, the top with the config core's mend (``5c890a4``).

Tile
----

The divide's partial products grew from 824 to 1,437 kept bits, and the
tile synthesized to 30,793 cells (27,428 in ``tile-09``):

.. code-block:: text

   floorplan: cells 4110.6 um2, die 110.592 x 56.160 um, utilization 70.2%
   [INFO GPL-0019] Utilization:                    76.143 %

The tree stage's repair reached +5.1 ps, but its 1,831 hold buffers moved
cells by up to 30.9 um (HPWL +17%) and left -58.5 ps (TNS -5.13 ns), from
the ``win_x`` port into ``u_transform.window_u`` and in the fill unit. The
global route stage's first route then ran its overflow iterations for 50
minutes, disabling the clock nets' wide rule one after another:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk

It was stopped there. The tile's outline is locked (the limits' die area
goal), and ``tile-17`` had overflowed with only 120 more buffers, so the
divide had to shrink. The next revision (``f4a1f95``) keeps 922 bits: a
seed line at binary point 13 stepped by 8 bits of ``Wn``, ``T`` and ``E`` at
binary point 23, 24-bit ``R1``, 25x24 position products with 25 columns
cut, and ``R0*E`` formed from ``E - 2^23 + 2^12`` (13 bits) with
``R0 (2^23 - 2^12)`` added, bit for bit the truncated product since the
cut columns take only ``E``'s bits 11 to 0; ``T`` needs only its low 13
bits. The bound rises to 0.395 of 1/16 pixel, still within the 0.5 that
keeps ``x16`` within 1/16 pixel, and the identity pose stays exact.

Top
---

``top-29`` synthesized to 75,528 cells (ORFS statistics), placed in 1,068 s
and stitched 19,965 flops into 80 chains. It was stopped with the tile. Its
chains were cut by the scan stage as it stood, which a placement of
``36effbf`` had shown to build two chains of 251 flops.

Not run: anything after the tile's global route and the top's scan stage.
