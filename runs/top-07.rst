top-07: chain ends fixed, trial route, and the clock tree not yet built
======================================================================

``make top-place top-report`` on the current RTL with three changes to the
scan stage, a 30-iteration trial global route, a first clock tree stage
that was stopped, and four clock tree trials (``flow/cts_probe.tcl``).

Scan ports and chain ends
-------------------------

``top-06`` missed setup by 397 ps on the wire from the top's own chain
ends in the band to their ``scan_out`` pins. Three causes were found and
fixed in turn:

.. list-table::
   :header-rows: 1

   * - change
     - worst func slack at SS, placed
   * - ``top-06``: 470 ps budget on scan ports in every mode
     - -397.0 ps
   * - scan ports get the whole cycle in the flow and in func mode (they
       carry no data there); pins on the nearer long edge, chains
       alternating direction
     - -149.2 ps
   * - a buffer beside each chain's last flop, and the tie's old buffer
       removed
     - -5.1 ps

The last two rows come from the scan stage rerun on the same placement.
Sign-off does not accept a zero budget, so the functional mode now keeps
100 ps outside the block for scan ports, while the placement and repair
stages still give them the whole cycle; the -5.1 ps was read with zero.
The chain's last flop also drives functional logic, and the port hung at
the far end of that net's repeater tree (seven ``BUFx16f`` stages), or
behind the buffer that synthesis had put after the tie, which stayed where
the tie had been placed. The longest path from a chain end to its pin is
now 161 um.

Trial global route
------------------

A trial route with 30 overflow iterations (``FX_TRIAL_ITERATIONS=30
flow/trial_grt.tcl``, cuts of 0.4 on M2 and 0.25 above) took 82 minutes at
4 threads and left 42 overflow, against 1,653 after five iterations in
``top-05``:

.. code-block:: text

   Layer   Usage    Overflow
   M2      44.91%   3
   M3      48.32%   0
   M4      44.90%   27
   M5      41.46%   0
   M6      30.13%   12
   M7      14.76%   0

Every overflowed GCell is short by one track: at the mouth of the tile
channel between columns 1 and 2 (x = 241 to 243 um, y = 59 to 86 um) and
beside the splat buffers of column 1 (x = 211 to 215 um, y = 108 um). The
global route stage of the top now cuts 0.3 on M2 and 0.15 above
(``flow/frame_extrapolator/grt_before.tcl``); it has not run.

Clock tree
----------

The first clock tree stage hung the SRAM clock pins on the nearest net of
the ungated tree after the tree was built. Nearly all 38 pins landed on one
leaf net, up to 110 um away, and the repair after the tree found 1,906
setup misses (worst -658 ps, at a clock gate's enable) and 15,834 hold
misses (worst -612 ps). The stage was stopped. Each SRAM now gets a clock
buffer of its own before the tree.

The trials then built the tree alone on the placed top and read the clock
arrival at every pin at SS with placement parasitics (``flow/cts_probe.tcl``
with ``FX_CLONE_GATES`` and ``FX_CTS_OPTIONS``; the last two rows ran on the
scan database after the chain-end buffers, the others before it, which
moved the stock tree's figures by under 1 ps). ``-balance_levels`` changed
nothing:

.. list-table::
   :header-rows: 1

   * - trial
     - registers and gates: 1%, mean, 99%, max (ps)
     - SRAM pins, mean (ps)
     - tile pins, mean (ps)
     - delay buffers
   * - stock tree
     - 464, 664, 732, 823
     - 724
     - 379
     - 302
   * - 295 clock gate clones (48 sinks each at most)
     - 469, 775, 876, 956
     - 830
     - 478
     - 415
   * - ``-no_insertion_delay``
     - 366, 611, 857, 884
     - 475
     - 382
     - 0
   * - clones and ``-no_insertion_delay``
     - 333, 556, 660, 678
     - 478
     - 401
     - 0
   * - ``-balance_levels``
     - 463, 663, 732, 823
     - 724
     - 379
     - 301
   * - ``-balance_levels -no_insertion_delay``
     - 366, 611, 857, 884
     - 475
     - 382
     - 0

The tree builder's source explains the numbers. It counts every clock
gate's clock pin, like the tiles' pins, as a sink with its own latency (a
"macro" sink), builds a separate tree under each gate, and then pads the
tree of the remaining plain registers to the latency of the macro tree.
With the tiles' insertion delay (221 to 309 ps in their model) that padding
became a chain of 26 delay buffers (650 ps) at the root of the register
tree. Without it the trees under the gates are not balanced against each
other, and the top gates twice (a unit gate, then stage gates below it,
each unit gate feeding up to 515 registers across the band), so the
registers spread over 300 to 500 ps. Neither version gives
a tree that the repair can close at 941 ps, so the top stops at placement
in this pass. The likely fixes are to split the unit clock gates by band
column in the RTL, which changes the clock-gating plan, and to give the
tiles' clock pins their latency by hand rather than through the tree
builder's balancing.

The clock tree stage then ran with the SRAM clock buffers, the 295 clock
gate clones and ``-no_insertion_delay`` (``make top-grt``, 594 s for the
tree and its repair at 4 threads):

.. code-block:: text

   before repair   422 setup misses, worst -199.6 ps
   after repair    setup -46.8 ps, TNS -1,311.1 ps (SS)
                   hold -246.5 ps (12,348 endpoints missed, 6,930 hold buffers)
   core_clk period_min 987.9 ps

The hold misses come from the spread of the trees under the clock gates,
which the hold buffers cannot absorb.

The global route stage then started on that database with the lighter cuts
(0.3 on M2, 0.15 above). Its first route left overflow, and it was stopped
after 32 extra iterations (about 55 minutes at 8 threads) without a final
figure, since the router prints its overflow table only at the end. The
6,930 hold buffers and 295 clones add cells to the crowded band, so the
trial route's 42 overflow is no longer the measure; the route has to be
judged again once the tree is fixed.

.. code-block:: text

   placed top (make top-report, SS, ideal clocks)
   func   worst slack -5.1 ps, TNS -26.7 ps, hold +20.6 ps
   shift  worst slack +5,548.0 ps, hold +40.2 ps
   76,810 cells (9,654 taps left out), 57.1% utilization
   17,642 flops, 99.5% behind clock gates
   LVT 43.1%, RVT 53.3%, SLVT 3.6%
   die 630.720 x 213.300 um

On this scan database the floorplan check (``scripts/check_floorplan.py``)
passes every item, with 17,638 scan flops on 80 own chains of at most 223
flops, and the scan shift simulation (``make scan-top``, on a netlist
written from ``scan.odb``) shifts through all 208 chains, 38,774 flops with
the tiles', with no mismatch.
