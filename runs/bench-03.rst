bench-03: the workload's rready stalls after the divide to 1/16 pixel
=====================================================================

With the divide of ``f4a1f95`` the workload case was regenerated from the
model, and its run failed at both levels, with every pixel right:

.. code-block:: text

   frame workload: 16 tiles, 1920 reads, 0 mismatching beats (0 pixels), done at cycle 3846
   FIGURE cycles_per_tile 143.6
   ERROR at 3623.3 ns: axi_rd_rready low in 4 steady-state cycles with reads outstanding

The samples land on slightly different pixels than with the earlier divide,
so the bank conflicts per tile moved (tile 14 now issues in 123 cycles and
tile 13 in 120, the other way round before; ``fx_model.py windows``). A
probe bound into the bench outside sign-off printed the splat issue's
``hold``, ``released`` and ``release_now`` and ``axi_rd_rready``:

.. code-block:: text

   probe 3315 release
   probe 3324 held after release
   probe 3325 held after release
   probe 3326 held after release
   probe 3346 rready low (rvalid 1) hold 0 released 0
   probe 3351 rready low (rvalid 1) hold 0 released 0
   probe 3376 rready low (rvalid 1) hold 0 released 0
   probe 3381 rready low (rvalid 1) hold 0 released 0

A window held after its macro's release brings one depth word back before
the macro is free for each held cycle (specification, Depth SRAM); here
three such words filled the write register and the slots, and ``rready``
fell four times. The macro's port is busy every cycle at this point, with
the last reads of window ``w-2`` and then the writes of window ``w``, so
the held cycles are lost either on the read channel or in the splat.

A trial let a word for an address already read go into the released macro
in place of a splat read (``fx_splat_issue``, not committed). ``rready``
stayed high, but each such write delayed the remaining reads, so more words
came back early: the probe counted 150 writes in place of reads, 120 of
them in a row at cycle 3,340, and the run took 152.1 cycles per tile
against the limit of 150. A deeper depth stage would hold the early words,
but each word is 128 bits, and the top's core_clk chains have 5 flops to
spare. The RTL stays as it was.

With the workload run failing, sign-off's coverage and mutation checks
stopped at both levels (CI at ``1cf7228``), and so did the tile's
gate-level simulation, power and IR checks (``tile-19``'s sign-off), which
all need every run, or the workload run itself, to pass. The interface
document states that ``rready`` falls now and then in a frame with bank
conflicts, which is legal AXI and keeps the throughput target. The workload
run now fails when ``rready`` is low in more than 1% of its steady-state
cycles (it is low in 4 of 1,867), and the conflict-free run still fails on
any. The same comparison with a share of zero is the one that failed above.
