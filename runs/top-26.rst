top-26: hold-buffer cells in the balancing chains (trial)
========================================================

Three trials of the top's tree stage on ``top-23``'s scan database
(synthesis of ``e0dbceb``), with the flow of ``73c2681`` and the chains'
cells changed, started by hand with ``flow/cts.tcl`` at 4 threads, niced,
in a clone of their own, with ``tile-16``'s views. They ask whether the
balancing chains can be built from the kit's hold buffers (``HB1xp67`` to
``HB4xp67``, LVT), which the flow's synthesis and repairs leave out.

Why
---

At quarter load the top's balancing chains took 7.2 mW of 55.1 mW in
``top-20`` (``power-01``), and quarter load missed its limit by 0.5 points
(40.5% of full load against 40%). Most chains sit above the gate clones, so
they switch at idle too. The kit's hold buffers give their delay for far
less energy. At SS, driving about 0.7 fF from a 10 ps input (the Liberty
tables):

.. list-table::
   :header-rows: 1

   * - cell
     - delay (ps)
     - internal energy a rise (fJ)
     - input capacitance (fF)
     - delay SS / FF
   * - ``BUFx2_ASAP7_75t_L``
     - 24.8 (at 2.9 fF)
     - 0.15
     - 0.52
     - 1.76
   * - ``BUFx4_ASAP7_75t_L``
     - 32.4 (at 5.8 fF)
     - 0.32
     - 0.53
     - 1.70
   * - ``BUFx6f_ASAP7_75t_L``
     - 20.7 (at 5.8 fF)
     - 0.43
     - 1.16
     - 1.69
   * - ``HB1xp67_ASAP7_75t_L``
     - 22.1
     - 0.066
     - 0.31
     - 1.77
   * - ``HB2xp67_ASAP7_75t_L``
     - 32.3
     - 0.059
     - 0.47
     - 1.77
   * - ``HB4xp67_ASAP7_75t_L``
     - 56.1
     - 0.055
     - 0.71
     - 1.78

The tree's ``BUFx12`` reads 1.65 from SS to FF, so the hold buffers track
the tree at FF about as well as ``BUFx2`` does.

Trials
------

Each trial changed only the chains' cells (``balance_buffers``) and, in b
and c, the fast cell ends every chain. ``scripts/probes/clock_chains.tcl``
then read each tree stage database at SS on the placement estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-23`` (BUFx4, BUFx2, BUFx6f)
     - a (HB4, HB2, BUFx6f)
     - b (HB4, HB2, HB1 at 56, 32, 22 ps)
     - c (HB4, HB2, HB1 at 62, 41, 28 ps)
   * - chain cells
     - 3,553
     - 3,724 (3,462 BUFx6f)
     - 3,089 (2,634 HB1)
     - 2,705 (2,581 HB1)
   * - chain power at SS, clocks' own activity
     - 8.08 mW
     - 10.47 mW
     - 2.39 mW
     - 2.02 mW
   * - core_clk at the register clock pins, 1st to 99th percentile
     - 619.9 to 690.6 ps (70.7)
     - 588.4 to 674.4 ps (86.0)
     - 598.4 to 706.5 ps (108.1)
     - 616.9 to 703.2 ps (86.3)
   * - the stage's last balancing pass, 1st to 99th percentile (its own
       report)
     - 603.1 to 643.0 ps
     - 599.6 to 642.1 ps
     - 608.5 to 667.7 ps
     - 597.7 to 659.8 ps
   * - tree stage setup (WNS / TNS)
     - -41.6 ps / -0.10 ns
     - -29.4 ps / -1.19 ns
     - -65.6 ps / -5.72 ns
     - -34.4 ps / -0.37 ns
   * - tree stage hold buffers
     - 9,997
     - 10,472
     - 10,140
     - 10,330

In a, most chains are one cell long, so the fast ``BUFx6f`` that ends
every chain set the power, which rose. With ``HB1`` at the end (b, c) the
chains draw a quarter of their power before. b's estimates were the
tables' delays; in b's database the cells read 27.8, 41.1 and 62.2 ps at
the median, which c then used. The passes before the last then met the
target (c's fifth pass: 99th percentile 629.8 ps against 633.0 ps), but
the last pass, which rounds every early branch to its nearest chain and
is not read again, overshot: the hold buffers' delay depends on their
load far more than a ``BUFx`` cell's (``HB1`` 21.8 to 42.8 ps between the
10th and 90th percentile, ``BUFx6f`` 16.1 to 28.4 ps), and the 99th
percentile ended 17 ps later than with the present chains.

What next
^^^^^^^^^

The hold-buffer chains would cut the chains' power by about 6 mW at SS
with the clocks running, more than quarter load's miss, but they widen
the spread. The last pass needs each chain's delay from its own load (or a
pass after it that trims the chains that went over) before the flow takes
them. The flow keeps its chains for now.
