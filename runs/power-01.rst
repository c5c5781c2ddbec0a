power-01: idle, quarter and full load on the placed netlists
============================================================

``make power POWER_STAGE=scan`` on the placed and scan-stitched netlists of
both levels (the top of ``top-07`` with its chain-end buffers, the tile of
``tile-07``), with placement parasitics and ideal clocks, at TT. The
testbench's ``idle``, ``quarter`` and ``workload`` runs passed on the
netlists in Verilator, and the power of each run's window came from
OpenSTA with the activity of that window.

.. code-block:: text

   run       window ns  cycles  cells mW  in tiles  leakage  of full  annotated
   idle         3767.2    4000     1.997     1.129    0.752     2.2%    100.00%
   quarter      5878.0    6240    30.309    17.865    0.567    33.7%    100.00%
   workload     1776.0    1885    89.850    54.702    0.555   100.0%    100.00%
   POWER PASS (935 s at 4 threads)

Idle is 2.2% and quarter load 33.7% of full load, inside the 15% and 40%
targets. At idle, leakage, the root clock nets (0.63 mW, mostly SRAM clock
pins) and the registers on the ungated clock remain. These figures have no
clock tree, so the tree above the gates, which runs at idle too, is
missing; the targets are judged on the final netlists, which the top does
not have yet. The SRAM estimate (0, 9.1 and 30.0 mW, each macro's
full-load figure scaled by its enable duty) is reported apart and not
judged.

``make power-selftest`` fed the script a tile netlist without the tile and
an activity file without nets, and both runs failed as they must (``no
module lane_tile``, ``0.00% of pins annotated``).
