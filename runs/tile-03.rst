tile-03: flat synthesis and setup repair
========================================

Flat synthesis removed the tie cells and brought the tile to about 27,000
cells, with a die of 106.7 x 54.5 um. Before setup repair the placed tile
missed by 227 ps:

.. code-block:: text

   pose_value -> u_pose.coefficient       -227 ps   (negation and store select)
   gather_* -> u_fill.above_point          -129 ps
   win_x -> u_transform.window_u           -113 ps
   register to register                    +36.7 ps

A shorter ABC delay target (600 ps) changed nothing, because the speed
script does not read the target. ``repair_timing -setup`` in the scan stage
brought WNS to -164.3 ps (TNS -9,913 ps), with only the pose cone left.
Repair had been barred from the scan flops' drive strengths, and one
``s5_seed`` flop at x1 drive took 163 ps, so ``SDF*`` and ``ICG*`` came off
the repair's don't-use list.

The pose cone was an RTL fault: the 24-bit negation sat between the pose bus
pins and the coefficient registers. The RTL now takes the bus into a
register first (commit "Register the pose bus in the lane before the
magnitude logic").
