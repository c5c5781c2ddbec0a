top-02: tile-channel rows and scan pin order
============================================

Two runs on the way to the current floorplan.

With scan ports on the core clock alone, WNS was -50.1 ps (TNS -196 ps),
all of it at ``scan_out[129..135]``, the ends of the top's chains running
to their south-edge pins. The checks failed on PSM-0069: end caps in the
3.8 um row pieces inside the tile channels reached no M5 column. The tap
stage now removes rows shorter than 6 um, so the channels carry wires only
(rows 4,987 to 2,974, end caps 8,462 to 5,948), and the checks passed.

With 80 top chains the floorplan check passed, but WNS fell to -141.1 ps at
``scan_out[133]``, because the top's own chain pins sat together in the
east 40% of the south edge. The tile and top scan pins are now interleaved
along the edge, and chains take their ports from west to east in placement
order.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - worst endpoint
   * - rows kept, 64 chains
     - -50.1 ps
     - -196 ps
     - ``scan_out[129..135]``
   * - rows removed, 80 chains, pins grouped
     - -141.1 ps
     - -1,451 ps
     - ``scan_out[133]``
   * - pins interleaved
     - -68.4 ps
     - -579.5 ps
     - ``scan_out[140]``
