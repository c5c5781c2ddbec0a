tile-17: the top's balancing chains on the tile's tree (trial)
==============================================================

A trial of the tile's tree and global route stages on ``tile-16``'s scan
database (run ``top-23``'s clone, commit ``e0dbceb``), in a clone of its
own, started by hand with the flow's scripts at 2 threads, niced. The
stage read one file more, ``flow/lane_tile/cts_after.tcl``, which is not
in the project; it ran the top's chain balancing on the tile's clock after
the tree builder:

.. code-block:: tcl

   set balance_macro_latency [dict create]
   set balance_clocks {core_clk}
   set balance_quantile 0.99
   set balance_passes 5
   set balance_max_chain 16
   set balance_buffers {BUFx4_ASAP7_75t_L 27.0 BUFx2_ASAP7_75t_L 22.0 BUFx6f_ASAP7_75t_L 19.0}
   set balance_tolerance 9.5
   source flow/clock_balance.tcl

Its skew was read with ``scripts/checks/clock_skew.py`` on each stage's
database (the tree stage's on placement estimates, the global route's on
its own), and ``tile-16``'s own databases were read the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-16`` (the tree builder alone)
     - ``tile-17`` (with the chains)
   * - chain buffers
     - none
     - 36
   * - core_clk skew at SS, tree stage
     - 63.6 ps (272.5 to 336.1 ps)
     - 33.7 ps (310.7 to 344.4 ps)
   * - core_clk skew at SS, global route
     - 65.9 ps
     - not reached
   * - tree stage setup (WNS / TNS)
     - +1.6 ps / 0
     - -15.0 ps / -29.9 ps
   * - tree stage hold buffers
     - 1,504
     - 1,624
   * - global route after the stage's repair
     - no overflow
     - stopped on GRT-0116, 31 GCells over capacity

The chains halve the tile's skew at the tree stage, but the mean arrival
rises by about 21 ps while the registers that capture the tile's inputs
stay at the early end: the worst path runs from the port ``win_x[0]`` to
``u_transform.window_u[12]``, whose clock arrives about 16 ps before the
mean that the port budget counts from. The 120 more hold buffers then
left the tile's routing over capacity at the global route stage's route
after its repair, as the top's tree scheme did in ``tile-10`` (5 GCells).
The tile keeps the tree builder's tree, and its own skew stays at 64.0 ps.
