Integration notes
=================

``frame_extrapolator`` is one depth-reprojection engine of the headset SoC,
delivered as a hard block on ASAP7 for a core clock of 1.0625 GHz
(941.176 ps) at SS. It holds eight copies of the hardened ``lane_tile`` and
22 SRAMs, reads the source frame and writes the extrapolated frame over two
AXI4 masters, and is configured over the register ring. The ports and
registers are given in the interface document (Frame extrapolator
interface), and what the logic computes in the specification (Frame
extrapolator specification). These notes give what the SoC needs around the
block.

Unless a figure names another run, the layout figures below are those of
run ``top-12`` with its tile ``tile-08``. The RTL revision after the freeze
(specification, RTL freeze) keeps both outlines and the tile's pin edge;
run ``top-14`` (with ``tile-11``) is the first rebuild of both levels of the
revised RTL from a clean checkout, and the open items below give its
figures.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - pins
     - routing
   * - ``frame_extrapolator``
     - 632.880 x 213.840
     - 628.560 x 209.520
     - north, west and south edges (below)
     - signals on M1 to M7, power on M8 and M9
   * - ``lane_tile``, placed eight times inside
     - 110.592 x 56.160
     - 108.432 x 54.000
     - south edge only, on M3 and M5
     - signals on M1 to M6

The block is placed R0. Its abstract obstructs every layer from M1 to M9
over the whole outline, so no SoC wire may pass over it, and it declares no
symmetry because it has been timed and checked only as placed R0. Inside,
the tiles stand in two rows of four around a centre band, the north row R0
and the south row mirrored (MX), with their pins facing the band.

.. list-table:: Top-level pins
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - north, over the east end
     - AXI read and write masters (``axi_rd_*``, ``axi_wr_*``), in name
       order, but for ``axi_wr_wready``, which stands after
       ``axi_rd_rdata[255]``, above the write data registers
     - M5 and M7, alternating
   * - north, over the channel between tile columns 1 and 2
     - ``core_clk``
     - M5
   * - west, within 20 um of the band's middle
     - ``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``ring_in_*``,
       ``ring_out_*``, ``dc_frame_start``, ``dc_pose_latch``
     - M4 and M6, alternating
   * - south, in the free stretch west of each tile column
     - the scan pairs of that column's tiles
     - M7
   * - south and north, at the west and east ends
     - the top's own scan pairs, each on the edge nearer its chain's end,
       and ``scan_en`` and ``test_mode`` east of the tiles
     - M7

No pin stands over a tile. The exact pin shapes are in the abstract.

Power grid and IR drop
----------------------

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide and
0.4 um apart, one pair every 21.6 um across the whole width, running north
to south. The SoC's grid or its bumps connect to these straps from above,
and the block has no other supply pin. Inside, M8 straps at the same pitch
tie the M9 straps together, M7 columns every 10.8 um feed the tiles' own M6
straps (the tiles' supply pins), and M5 columns every 5.4 um feed the cell
rails and the SRAMs' M4 pins.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add: 1% inside a tile and 2% at the top, counted from the M9
pins, which the analysis takes as ideal sources. The SoC's own drop to the
M9 pins comes on top of these 3%. The analysis counts each SRAM at 3 mW
(256x128), 2 mW (64x256) or 1 mW (64x64). The routed top of ``top-20``
meets its share with 1.88% (sign-off's static analysis; ``top-14``: 1.83%
on VDD and 1.88% on VSS; ``top-12``, on the earlier grid, read 3.92% and
4.06% at the splat buffer ``g_bank[0].g_set[1]``), and the tile meets its
own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - latency from the pin
     - notes
   * - ``core_clk``
     - 941.176 ps (1.0625 GHz); 10 ns in scan shift
     - mean register arrival 613.0 ps at SS, 458.8 ps at TT and 371.6 ps
       at FF, the port registers within 44.0 ps of it (sign-off of the
       routed ``top-20``); inside a tile its registers' clock tree paths
       add 224.3 to 305.9 ps at SS (the tile's slow model, ``tile-15``)
     - balanced by hand after the tree builder, so that the tiles' registers
       and the top's are clocked together
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - mean register arrival 446.0 ps at SS (``top-20``), not balanced
       against ``core_clk``
     - asynchronous to ``core_clk``

The constraints carry 28 ps of setup and 8 ps of hold uncertainty on both
clocks. Every crossing between the two clocks is a held value under a
synchronized handshake or a synchronized flag, bounded to one core period
with no hold check, so the SoC may run ``ring_clk`` from any source at up to
100 MHz. ``ring_clk`` may stop while both resets are high; the minimum reset
lengths count running ring cycles.

The core reset stage and the ring reset synchronizer take the root's clock
on purpose in ``top-12``, about 200 ps before the other registers. The RTL
revision moves the core reset into local stages on the balanced tree
(specification, Core reset distribution).

Port budgets count from the mean clock arrival at the block's own
registers, not from the clock pin, and the hand-off SDC names the register
nearest that mean as the reference pin of each port delay. For example, an
AXI input has 470 ps outside the block: with the registers clocked about
670 ps after the ``core_clk`` pin at SS, the SoC's data must reach the pin
no later than about 1,140 ps after the clock edge at the pin.

Resets
------

Both resets are active low, asserted asynchronously at their pins and
released through two-stage synchronizers in their own domain, so the SoC
may release them at any time. The constraints bound each reset pin to one
core period and check no hold.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - logic in reset
     - first transfer taken
   * - ``core_rst_n``
     - 4 ring cycles and 4 core cycles (43.8 ns), which is 47 core cycles
       (44.2 ns)
     - from the 2nd ``core_clk`` edge after the pin falls (the 3rd when the
       fall comes within the setup window) through the 3rd edge after it
       rises
     - a strobe sampled on the 4th edge after the rise; the first R beat or
       write response on the 5th
   * - ``ring_rst_n``
     - 4 ring cycles (40 ns)
     - from the 1st ``ring_clk`` edge after the pin falls (the 2nd within the
       setup window) through the 2nd edge after it rises
     - a ring word sampled on the 3rd edge after the rise

The core reset's length is set by the commit handshake, which it must
clear in the ring domain before the core acts again. A core reset alone
aborts the frame and clears the configured state, and the top then clears
its splat buffers for 64 cycles before it accepts a frame start. A ring
reset alone returns the configuration shadow to its defaults and leaves a
running frame alone. ``core_rst_n`` must also reset the NoC side of both
AXI ports: after a core reset the block expects no read data, write
response or ready that belongs to a transfer from before it, since a stale
R beat would land in the next window. The block's AXI valid and ready
outputs fall asynchronously with ``core_rst_n`` and stay low until the
units behind them leave reset, so no handshake completes while the NoC
side is in reset.

When the rise of a reset falls within the first synchronizer stage's setup
window, release comes one edge later (the 5th ``core_clk`` edge for the
first strobe, the 4th ``ring_clk`` edge for the first ring word). For up to
4 core cycles and 4 ring cycles (43.8 ns) after ``core_rst_n`` rises, the
ring side still sees the core in reset and refuses a ``CONTROL`` commit with
the error bit set, so software should commit after that time or repeat a
refused commit.

AXI ports
---------

Both masters use one ID (the ID signals are left out), INCR bursts and
in-order responses. No transfer crosses a 4 KB boundary.

.. list-table::
   :header-rows: 1

   * - master
     - data
     - transfers
     - outstanding
   * - read
     - 512 bits
     - one 64-byte beat (``arlen`` 0, ``arsize`` 6), 64-byte aligned
     - at most 32 reads
   * - write
     - 256 bits
     - bursts of four 32-byte beats (``awlen`` 3, ``awsize`` 5), 128-byte
       aligned, every strobe set
     - one row of a target tile per burst; a frame is busy until every
       burst has its response

The read data is taken whenever ``rready`` is high, and ``rlast`` is not
read. While reads are outstanding, ``rready`` is high whenever the feeder has
room. It falls when depth words come back before their SRAM is free (a
window held after its release, or a read latency that rises within a frame).
Before the first frame after a reset it is low. A response other than OKAY sets a sticky
status bit, and the read data is used. The conflict-free rate of one target
tile per 120 cycles holds for read latencies of 2 to 20 cycles, and the
sustained workload stays within 150 cycles at 20 but took 152.2 at 32
(``bench-02``). The port budgets are 470 ps in and out of the block.

Strobes and the register ring
-----------------------------

``dc_frame_start`` and ``dc_pose_latch`` are one-cycle strobes on
``core_clk`` from the display controller, with 380 ps outside the block. A
strobe sampled while the core is in reset is ignored without a flag. A frame
start before the splat buffers are cleared is ignored and flagged in
``STATUS``. The interface document gives the outcome
of each strobe case.

The register ring runs on ``ring_clk`` with 4 ns outside the block on
``ring_in_*`` and ``ring_out_*``. The block's node id is ``0x2A``. Every
word that enters the node leaves it two ring cycles later, and a request to
``0x2A`` is replaced by its response in the same cycles. Words that arrive
while the ring domain is in reset are dropped.

Scan
----

The block has 208 scan chains of at most 250 flops, each on one clock:
``scan_in`` and ``scan_out`` bits ``16i+15 : 16i`` are the 16 chains of lane
tile ``i``, passed straight through, and the upper 80 are the top's own. In
``top-30`` the chains hold 42,573 flops (2,826 in each tile, at most 177 a
chain, and 19,965 in the top, at most 250 a chain). In shift mode ``scan_en`` and
``test_mode`` are held at 1 and both clocks run in phase at 10 ns
(100 MHz). The scan flops have only an inverted output, so the data inverts
at every flop, and a chain of odd length returns its input inverted. The
flow writes the order of every chain beside each level's database for the
tester's patterns.

The scan ports have the tester's budget of 470 ps outside the block in shift
mode. In functional mode nothing samples them and they keep 100 ps.
``test_mode`` has no load inside the block, because the clock gates take
``scan_en`` as their test enable.

Power
-----

The figures below are standard cells of both levels at TT, with the
testbench's activity on the final netlists and extracted parasitics of
``top-25`` and ``tile-16`` (``make power``). The release run will replace
them.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - of full load
     - target
   * - idle (configured, clocks running, no work)
     - 13.92 mW
     - 9.7%
     - at most 15%
   * - quarter load
     - 60.62 mW
     - 42.3%
     - at most 40%, missed
   * - full load (sustained workload)
     - 143.23 mW
     - 100%
     -

The top's clock network takes 21.4 mW of the quarter-load figure (12.2 mW
of it in the 4,590 balancing chain buffers, which switch at idle too) and
25.5 mW of full load, and the tiles' own clock networks 6.9 and 18.3 mW.
Sign-off's own workload power of the top is 234.0 mW (``top-25``). It adds
to the top's cells each SRAM at its stated figure, 30 mW in all, and each
tile at its own run's 5.54 mW, and it takes the activity of the whole
workload run. The power check sets the two figures side by side, part by
part, in its output. For grid design the block can be taken at 240 mW until the release
run restates it.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases.

.. list-table::
   :header-rows: 1

   * - view
     - what it is
   * - GDS
     - the flow's final layout. The SRAMs are empty cells of their names,
       because the kit ships no layout for them, and the SoC merges the
       memories' own layouts in their place
   * - LEF
     - an abstract with every pin and the whole outline obstructed on every
       layer that the level uses; the tile's allows mirroring
   * - Liberty
     - timing models at SS, TT and FF, each written on its own with the
       level's extracted parasitics, from constraints without driving
       cells, so that the SoC's own drivers are counted once
   * - Verilog
     - the netlist without fill, decap and taps, and the physical netlist
       with every cell and its supply pins
   * - SPEF
     - one file for each corner, all three from the one extraction of the
       final layout, since the kit has a single extraction rule set. No
       corner has its own RC
   * - SDC
     - the functional and the scan shift constraints, written out with
       plain values, the clocks propagated and each port delay referenced to
       the register nearest the mean clock arrival

The top's SDC and Liberty models need the tile's views beside them, since
the top reads each tile through its model.

Open items
----------

These stand in the project's pending list with the figures of their runs.
The present RTL (the divide to 1/16 pixel and the config core's apply of
commits ``f4a1f95`` and ``5c890a4``) has a routed tile, ``tile-19``, which
misses setup by 8.2 ps at SS on 3 endpoints from its input ports (SIGNOFF
FAIL, 26 checks passed), and a top, ``top-30``, that has not been routed.
The latest top that reached sign-off is ``top-25``, on the RTL before those
changes (SIGNOFF OPEN, 27 checks passed, slack and electrical open), and its
figures below are from that RTL.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - tile setup, func
     - -8.2 ps at SS on 3 endpoints (TNS -0.013 ns), from ``win_valid``
       into the root clock gate's enable and ``win_x[0]`` into the window
       base add
     - ``tile-19``
   * - top setup, func
     - -19.2 ps at SS on 16 endpoints (TNS -0.19 ns), through the gather's
       compares of the carried candidate
     - ``top-25``
   * - top hold
     - -11.6 ps at FF on 7 endpoints, at the splat buffers' write data pins
     - ``top-25``
   * - top slew
     - 18, 28 and 27 pins over the 320 ps limit at SS, TT and FF (worst
       438.8 ps), all in the gather sequencer
     - ``top-25``
   * - flat timing of both levels
     - setup -19.3 ps in func at SS, hold -11.6 ps in func at FF; every
       path across a tile passes
     - ``top-25``
   * - top clock skew (the project's own limit of 60 ps)
     - 78.0 ps at SS on the final database; sign-off's port-register skew
       passes
     - ``top-25``
   * - top global route
     - the stage repairs slew and setup on the route's parasitics, not hold
       (3,560 hold buffers in the routed repair)
     - ``top-25``
   * - tile clock skew (the project's own limit of 60 ps)
     - 63.9 ps at SS
     - ``tile-16``
   * - quarter-load power
     - 42.3% of full load (limit 40%); idle 9.7%
     - ``top-25``
   * - review case 12
     - rounding the window origin to 8 pixels can use up the 4-pixel
       parallax margin
     - design review
