top-27: the lane FIFOs' registered low flags, to the global route
=================================================================

``make top-grt`` in a clean clone of ``f6796af``, with the tile's stages
taken from ``tile-16``'s build by their input hashes, started beside
``top-25``'s route, niced, with the global route stage at 6 threads
(``TOP_ROUTE_CORES=6``; the flow's own setting is 14). It builds the lane
FIFOs' registered flags, fewer than 3 entries free, for the splat issue's
hold decision (every endpoint that still missed at ``top-25``'s global
route ran through that compare), and the gather without a compare for the
row's carried candidate (``ce2a4c2``).

First try
---------

The tree stage ended at -8.5 ps (one endpoint) with hold at +2.0 ps. The
global route stage ended at -87.2 ps, TNS -37.16 ns, and hold -121.3 ps,
far worse than ``top-25``'s -26.9 ps. Its worst path ran into
``u_frame_ctrl.pose_shift[159]``, captured at 585.3 ps (early) against a
launch at 755.3 ps (late). On the stage's database 18 cells of the clock
network were SLVT (``clkbuf_0_core_clk``, the three ``clkbuf_1_1`` buffers,
``clkbuf_2_2_0``, ``clkbuf_3_4_0`` and ``_1``, ``clkbuf_leaf_37``, nine
chain buffers and the read feeder's clock gate), where the tree stage's
database and every earlier run's have LVT only: the stage's timing repair
had swapped one branch's threshold, down to a frame control leaf and the
read feeder's gate, and left that branch about 100 ps early.

Second try
----------

With every cell on the clock nets marked dont_touch after the balancing
(``ed89a6c``), the stage stopped in its ``repair_design``:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_117328_/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net11245

The clock gates' scan enable pins are loads of nets that the repair
buffers.

Third try
---------

The stage now records the cell of every buffer, inverter and clock gate on
the clock nets after the balancing and puts back any that a timing repair
changed (``8f91824``). The clone moved on to it, and only the global route
stage ran again.

The stage put back 19 clock cells after its timing repair and ended at
-39.9 ps setup, TNS -10.83 ns, with hold at -76.2 ps (``top-25``: -26.9 ps,
-0.17 ns, -34.8 ps). Its balancing had already left a wider spread than
``top-25``'s (64.9 ps from the 1st to the 99th percentile against 48.6 ps),
and the worst path now runs from ``axi_wr_wready`` into
``u_write_path.read_pointer[1]``, whose clock arrives 635.5 ps (early)
against the reference register's 761.9 ps (late). How much of the miss
the spread causes and how much the cells put back was not read.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-25``
     - ``top-27``, first try
     - ``top-27``, third try
   * - tree stage setup, hold
     - -48.2 ps, +5.3 ps
     - -8.5 ps, +2.0 ps
     - (the same tree)
   * - register spread after the global route's balancing (1st to 99th
       percentile)
     - 48.6 ps
     - 64.9 ps (717.4 to 782.3 ps)
     - 64.9 ps
   * - clock cells changed by the stage's timing repair
     - none
     - 18, left SLVT
     - 19, put back
   * - global route stage's end: setup (WNS / TNS), hold
     - -26.9 ps / -0.17 ns, -34.8 ps
     - -87.2 ps / -37.16 ns, -121.3 ps
     - -39.9 ps / -10.83 ns, -76.2 ps

Neither try is routed. Why the timing repair changes clock cells at all,
which no earlier run's did, was not found. The cells lie on one branch
from the root, but on the first try's database no data path runs through
them (``report_checks -through`` the outputs of ``clkbuf_3_4_1_core_clk``,
``clkbuf_leaf_37_core_clk``, ``clock_balance_2720_buffer`` and the read
feeder's gate found none), so the repair changed them as clock cells, and
the put-back counted 19 changes, all in ``repair_timing``. That, and the
wider spread of this run's balancing, come before the next route. The
build is kept.
