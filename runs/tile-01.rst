tile-01: first synthesis of the lane tile
=========================================

The first synthesis of ``lane_tile`` used a stock-like script with the
RTL's root clock gate only.

.. code-block:: text

   36,859 cells, 4,546 um2 (4,728 with scan), 2,493 flops, 1 ICG
   die 125.712 x 63.720 um at 62.2%

Every register with an enable was mapped to a flop and a feedback mux, which
is where the extra 10,000 cells came from, and the outline came out far above
the plan's 96 x 48 um. We added a synthesis script of our own that runs
Yosys's ``clockgate`` pass onto ``ICGx1_ASAP7_75t_L`` for enables of four
flops or more, so the muxes become clock gates.

Nothing else was judged on this run.
