tile-02: clock gates, kept hierarchy, first placement
=====================================================

With inserted clock gates and the lane units kept as modules:

.. code-block:: text

   54 ICGs, 2,481 flops, 98.4% of flops behind a gate
   die 119.664 x 61.020 um
   place 145 s; WNS -34.7 ps, TNS -4,231 ps, SLVT 37.8%
   worst: gather_k -> u_fill/above_point (input budget 550 ps)

Two things were wrong. The gather inputs were budgeted like the far inputs
from the east end, but the gather registers stand in the band column beside
the tile, so their budget became 350 ps. SLVT was at 37.8% against the 28%
limit; a threshold recovery step in the scan stage now moves SLVT cells with
more than 300 ps of slack back to LVT, which gave 13.9% with WNS unchanged.

Keeping the units as modules left 2,246 ``TIELO`` cells at the carry-save
tree inputs, because constants stopped at module boundaries. The next run
synthesized the tile flat.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SLVT share
     - 37.8%
     - 13.9%
   * - WNS
     - -34.7 ps
     - -16.8 ps
   * - cells
     - 
     - 31,673
