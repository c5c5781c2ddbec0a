tile-06: the tile's first route, and its first sign-off run
===========================================================

The first pass of the tile through the new stages (clock tree, global
route, detailed route, fill, GDS) on the ``tile-05`` RTL, then a full
``signoff run`` on a copy of its results.

.. code-block:: text

   cts 145 s, grt 198 s, route 1,080 s (8 threads), finish 11 s
   detailed route: 0 violations after 64 iterations at most
   clock insertion 252 to 322 ps at SS, 1,365 hold buffers at the tree
   func  SS setup -70.1 ps, TNS -86.9 ps   FF hold +0.7 ps

Sign-off passed placement, grid, size, crossings, parasitics, corners,
equivalence, bench, coverage, LVS, routing, DRC, clocks, exceptions,
constraints, SDC, power (5.07 mW) and IR drop. It failed five checks:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - structure
     - 22 gather input bits never read (the source row and column)
     - the tile's gather ports shrink to 38 bits
   * - slack
     - ``win_valid`` into the root clock gate -70 ps, ``win_x`` into the
       column adder -9 ps
     - budgets of 400 ps for the wake valids and 450 ps for ``win_*``
   * - electrical
     - 72 pins over the 320 ps slew limit, 1,057 ports without a buffer
     - ``buffer_ports`` in the scan stage
   * - gatesim
     - the lane-end assertion in the crossbar fired at the first edge of
       random starts, before the reset synchronizer had acted
     - the check moves to the top and also waits for the reset pin
   * - record
     - no row in ``runs/signoff.csv``
     - the sign-off runs of ``make signoff`` record themselves

The root gate's miss is structural: the gate sits at the root of the tree
and takes the clock 250 ps before the registers' mean, while its enable is
an OR of input valids that arrive 550 ps after that mean. The valids now
have 400 ps, which the top meets from registers.

With the port buffers in, the first incremental global route after repair
stopped with GRT-0232 although the first route had no overflow, so each
repair is now followed by a full global route.
