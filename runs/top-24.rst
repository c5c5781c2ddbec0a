top-24: write data offset and correlated wire estimates on top-22's placement (trial)
=====================================================================================

A trial of the top's tree and global route stages on ``top-22``'s scan
database (the synthesis of ``3dd479e``, before the gather's key-compare
tree), with the flow of ``e0dbceb``: the write data registers balanced
20 ps late and the wire estimates scaled to extraction. The stages were
started by hand with the flow's scripts at 4 threads, niced, in a clone of
their own, with ``tile-15``'s views, beside ``top-23``'s tile. It tells
what the two flow changes do on a known placement, ahead of ``top-23``'s
own stages.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-22``
     - ``top-24``
   * - tree stage setup (WNS / TNS)
     - -12.1 ps / -0.11 ns
     - -22.3 ps / -0.74 ns
   * - tree stage hold buffers
     - 10,318
     - 9,586
   * - register spread at the first global route (1st to 99th percentile,
       SS)
     - 107.6 ps (588.1 to 695.7 ps)
     - 160.6 ps (617.2 to 777.8 ps)
   * - after the balancing there
     - 46.0 ps
     - 43.9 ps (733.5 to 777.4 ps); 4,367 chain buffers in all
   * - global route stage's end, setup (WNS / TNS)
     - -33.7 ps / -4.72 ns
     - -33.7 ps / -6.08 ns
   * - hold there (left to the routed repair)
     - -17.4 ps
     - -26.6 ps
   * - overflow
     - 0
     - 0

Both runs' figures are each stage's own, so ``top-24``'s are on the
scaled estimates. Read again with ``scripts/probes/setup_groups.tcl`` on
its own estimates (``FX_RC_CORRELATION=1``), 416 endpoints miss, TNS
-4.36 ns:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - TNS (ps)
     - worst (ps)
   * - ``u_gather_seq.group_candidate[]``
     - ``carry_depth[]``, ``above_depth[]``, ``here_depth[]``
     - 262
     - -3,381.9
     - -29.2
   * - ``axi_wr_wready``
     - ``u_write_path.axi_wr_wdata[]``
     - 62
     - -270.9
     - -14.8
   * - a lane tile's output
     - the enables of gate clones ``_115613__clone_12`` and ``_8``
     - 2
     - -67.2
     - -33.7
   * - the rest (read feeder, frame control, credits, tile inputs)
     - 
     - 90
     - -642.1
     - -23.6

The scaled estimates raise the clock's insertion delay by about 80 ps at
the global route (the 99th percentile from 695.7 to 777.4 ps), and the
gather's ripple compare still leads, as this placement predates its fix.
The write data paths now lose about as much to the longer estimated wires
as the 20 ps offset gains (worst -14.8 ps against -12.9 ps). The new
misses into two gate clones' enables from a tile output were not read
further here.
