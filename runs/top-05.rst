top-05: trial global routes, before and after the floorplan change
==================================================================

Two short global routes of the top (``flow/trial_grt.tcl``: five overflow
iterations, congestion allowed), each read by ``scripts/congestion_map.py``,
which sorts the overflow of the router's report by region. The first ran on
the ``top-03`` placement, the second on the same RTL after the floorplan
change below.

.. list-table::
   :header-rows: 1

   * - region
     - first (top-03 floorplan)
     - second
   * - band
     - 9,653
     - 1,577
   * - over the tiles
     - 9,781
     - 64
   * - tile channels, east end
     - 365
     - 12
   * - total overflow
     - 19,799
     - 1,653

.. image:: frame_extrapolator_trial_congestion.png
   :width: 600

.. image:: frame_extrapolator_trial_congestion_after.png
   :width: 600

Overflowing GCells are orange, tiles dark blue and SRAMs red; the first
picture is before the change, the second after it.

Half of the first run's overflow lay over the tiles. The router takes M7
over a tile as blocked, because every layer under it is, so the scan ports
spread along the south edge and the AXI ports above tile column 3 had no
way in. The other half lay along the row of splat buffers, which stood on
the band's south edge 2 um from the south tiles' pin edge.

The floorplan now keeps every pin off the tiles: the AXI ports sit above
the east end, each tile column's scan pairs in the free stretch of the
south edge beside it, and the top's own pairs move below their chain ends
in the scan stage. The splat buffers stand in the middle of the band, with
about 34 um of channel on each side. What is left sits around the buffers
of columns 1 and 2, where the crossbar and gather logic meet, and was left
to the full global route of the flow, which iterates until no overflow is
left.
