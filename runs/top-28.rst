top-28: a second routed repair on top-25's final database (trial)
=================================================================

A trial of the routed repair, its route of the changed nets and the ECO
run a second time, on ``top-25``'s ECO database in place of its routed
one, with the flow's scripts of ``2ad7885`` (the same as ``677068f``'s for
these stages), started by hand at 8 threads, niced, in a clone of its own.
It asks whether the misses that ``top-25``'s sign-off left (setup -19.2 ps,
hold -11.6 ps at FF, slew) go with one more round of the same repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-25``, first round
     - ``top-28``, second round
   * - read before the repair (extracted): setup, hold, slew pins
     - -39.4 ps, -42.0 ps, 128
     - -19.2 ps, -11.6 ps, 34
   * - repair: hold buffers; cells changed; nets changed
     - 3,560; 3,687; 7,078
     - 62; 69; 132
   * - repair's estimate: setup, hold, slew pins
     - +5.3 ps, +10.0 ps, 1
     - +5.0 ps, +10.0 ps, 17
   * - route of the changed nets (with every scan enable net)
     - 1,606 s, first attempt
     - 1,654 s, first attempt (559 of 694 nets rewired)
   * - ECO's first read: setup (WNS / TNS)
     - -42.9 ps / -1.47 ns
     - -35.3 ps / -0.50 ns
   * - after the ECO's threshold swaps
     - -19.2 ps / -0.19 ns (37 swaps)
     - -22.0 ps / -0.18 ns (5 swaps)
   * - final report, func: hold at FF
     - -11.6 ps
     - +7.7 ps
   * - slew pins the ECO left
     - 34
     - 17

The second round mends the splat buffers' write data hold with 62 hold
buffers and halves the slew pins, but not setup: the repair again
estimated +5 ps and its changed nets, once routed, read 40 ps worse, on
the same gather paths. Sign-off was not run on the trial (its GDS was not
written). The repair's estimate of a changed net is where the next work on
the routed repair lies; a second round alone does not close the top.
