bench-02: depth macro hand-over
===============================

At 120 cycles a tile each single-port depth macro takes 120 writes and 120
reads every two tiles, with no idle cycle. The depth fetch of window ``w``
started only after the splat issue had read the last word of window ``w-2``
from the same macro, so every other window paid the 20-cycle read latency
and splat starts alternated 120 and 151 cycles apart (132.4 a tile).

The splat issue now owns both macros and releases the macro of window
``w-2`` when the words still to read cover the shortest read latency seen in
the frame plus 3, and the two macros swap roles on one edge. A write never
shares a cycle with a read of the same macro; the assertion that checks it
stayed in.

.. list-table::
   :header-rows: 1

   * - read latency (cycles)
     - workload before
     - workload after
     - conflict-free before
     - conflict-free after
   * - 2
     - 143.9
     - 143.8
     - 124.4
     - 120.0
   * - 12
     - 144.2
     - 144.2
     - 128.4
     - 120.0
   * - 20 (the testbench's)
     - 145.4
     - 144.8
     - 132.4
     - 119.8
   * - 32
     - 154.1
     - 152.2
     - 145.2
     - 129.4

``rready`` stayed high in steady state at every latency. Above 20 cycles
the color side starts to limit: color window ``w`` waits for the gather of
tile ``w-2``, and above 29 cycles the 32 outstanding reads throttle issue.
The latency sweep used a scratch copy of the bench's run list; only the
20-cycle figures come from the committed runs. After the gather inputs were
registered in the lane (``tile-05``) the committed runs give 145.0 and
120.0.
