top-22: per-lane valid copies with the balancing at global route (trial)
==========================================================================

A trial of the top from synthesis through the global route stage, on a
clone of commit ``3dd479e`` (the per-lane copies of ``8b9abdc`` and the
balancing at the global route of ``49eb62f``), with ``tile-15``'s views
copied in. The tree and global route stages were started by hand with
the flow's scripts, niced, beside ``top-20``'s route. Nothing after the
global route was run.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-19``
     - ``top-21``
     - ``top-22``
   * - tree stage setup / TNS
     - -26.3 ps / -3.85 ns
     - (``top-19``'s tree)
     - -12.1 ps / -0.11 ns
   * - tree stage hold buffers
     - 5,113
     - (``top-19``'s tree)
     - 10,318
   * - register spread at the first global route (1st to 99th percentile, SS)
     - 59.2 ps
     - 59.2 ps
     - 107.6 ps
   * - after the balancing there
     - not balanced
     - 43.7 ps (600 buffers)
     - 46.0 ps (718 buffers)
   * - core_clk skew at SS / FF at the stage's end
     - 68.0 / 66.3 ps
     - 60.1 / 43.9 ps
     - 59.6 / 35.2 ps
   * - setup at the stage's end (WNS / TNS)
     - -38.7 ps / -0.27 ns
     - -15.7 ps / -0.75 ns
     - -33.7 ps / -4.72 ns
   * - hold at the stage's end
     - -33.3 ps
     - -22.2 ps
     - -17.4 ps

With the copies the window valid's path is gone from the worst paths, and
the tree stage ends 14 ps better. The new synthesis placed the design
differently, and its tree, balanced on placement estimates, spread over
107.6 ps on the first route's parasitics, against 59.2 ps in ``top-19``.
The balancing at the global route brought it to 46.0 ps, and the own skew
check passes at that stage (59.6 ps). Setup, however, ends at -33.7 ps
with TNS -4.72 ns, inside the gather sequencer, from ``group_candidate[34]``
through the depth compare's carry chain to ``carry_depth[50]``, with the
launch clock at 678.3 ps and the capture clock at 572.4 ps (early, with
the derate). The tree stage's 10,318 hold buffers were laid against the
tree before this balancing moved its branches by up to 60 ps.

What follows
------------

Balancing on the route's parasitics works, but it comes after the tree
stage's repairs. The next step is to route the clock nets at the tree stage
and balance there, before its hold and setup repair, so that those repairs
see the final clock. That was not tried.
