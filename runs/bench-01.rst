bench-01: gather throughput
===========================

The first complete RTL matched the model on every beat of every run, but
missed both throughput figures.

.. code-block:: text

   workload       FIGURE cycles_per_tile 174.5   (limit 150)
   conflict_free  FIGURE cycles_per_tile 156.2   (limit 120)

The color SRAM ports carry the segment reads plus 36 color writes a tile.
With the lane naming its segment by ``b = u0 >> 3``, a group of 8 lanes
whose texels span a block boundary asked for two segments even where one
segment starting at the lower block held all of them. The measured segment
counts were 112 (conflict-free) and 134 (workload) a tile, so the floors were
148 and 170 cycles.

The footprint request now names the first texel column ``u0``, the
scheduler covers each group with the fewest segments (lowest unserved lane,
then the smallest ``u0`` in its row), and 8 groups may be open, which covers
the round trip through the fill stage, the scheduler, the color read and the
broadcast register.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - workload
     - 174.5
     - 145.4
   * - conflict_free
     - 156.2
     - 132.4

The conflict-free run was then limited by the depth fetch (``bench-02``).
