Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a failing case, fixed in the plan where a
fix is listed, and is covered by the testbench run or flow run named. Runs
are the ``+test=`` runs of the top-level testbench.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 2-beat depth burst brings 5 words for a single-port SRAM that takes
       one a cycle, so ``rready`` drops 2 to 3 cycles a row and a window
       takes 168 to 192 read cycles.
     - high
     - Single-beat reads in a fixed order per row pair, a small depth stage,
       ``rready`` never dropped in steady state.
     - ``conflict_free`` (120 cycles per tile), which fails on any
       ``rready`` low cycle in steady state, and ``workload`` (150), which
       fails above 1% of them (4 of 1,867 cycles after a window held past
       its release, ``bench-03``)
   * - 2
     - Two samples of equal depth on one pixel: the arbitration order decides
       which stays, so the output cannot match the model.
     - high
     - Compare on ``{depth, row, column}``; the smaller key wins in the
       write select and the forward.
     - ``conflicts`` (equal depths under 8-way conflicts), checked against
       the model
   * - 3
     - A core reset alone leaves stale R beats for the next window and a half
       sent W burst that the next frame completes.
     - high
     - ``core_rst_n`` is also the NoC-side reset of both AXI ports, stated in
       the interface and integration notes.
     - ``reset_core`` (reset in mid-traffic with the memory model reset too,
       then a frame against the model)
   * - 4
     - A group with no footprint request never gets a last flag and the
       gather hangs.
     - high
     - Every group gets at least one segment cycle, empty when nothing is
       requested.
     - ``holes`` (all-hole groups and an all-hole tile), with a watchdog
   * - 5
     - After a core reset the core runs with default addresses, and a ring
       reset during a copy mixes committed and default fields.
     - high
     - Configured bit cleared by a core reset and set by a commit; a copy
       still tentative when the ring side enters reset is discarded.
     - ``reset_core``, ``reset_ring`` (ring reset in each core cycle of a
       commit; every one leaves either the old or the new set whole). Since
       finding 16 the core's ring-alive flag falls with the ring reset pin,
       so a ring reset that comes while a copy is tentative now reaches the
       discard
   * - 6
     - The window ignores motion, so a global shift of 5 pixels leaves tile
       column 0 without splats.
     - high
     - Window origin from a programmed affine displacement field.
     - ``workload`` (shift well over 4 pixels with rotation)
   * - 7
     - Hole bands two or more pixels wide stay black when the left neighbour
       is taken as splatted.
     - high
     - The left candidate is the nearest valid splatted entry to the left in
       the tile row.
     - ``holes`` (disocclusion band several pixels wide)
   * - 8
     - ``hold`` also freezing the gather loses segments or about 30 cycles a
       tile.
     - medium
     - ``hold`` reaches only the transform and splat-output stages.
     - ``workload`` at 150 cycles per tile with conflicts and gather
       overlapping
   * - 9
     - A 4-entry lane FIFO does not cover the ``hold`` round trip, so a splat
       is lost.
     - high
     - 8-entry FIFOs, threshold from the stated round trip R = 2, issue
       stopped on the same edge, overflow assertion.
     - ``conflicts`` (all lanes on one bank for many words) with the overflow
       assertion
   * - 10
     - The band's track budget left out the splat buffers' M1 to M4
       blockage.
     - high
     - Each column's four buffers in one row, now along the middle of the
       band rather than one band edge; the cut is recounted at the first
       global route.
     - trial global routes of the top and their congestion maps (run
       ``top-05``): with the buffers on the band's south edge the router
       overflowed along them and at the south tiles' pins; with the buffer
       row moved to the middle of the band, overflow after five iterations
       fell from 19,799 to 1,653, nearly all around the buffers of columns
       1 and 2. A trial with 30 iterations (run ``top-07``) left 42, each
       one track short at the mouth of the channel between tile columns 1
       and 2 or beside the splat buffers of column 1. In run ``top-08``
       the GCells that never cleared were traced to supply stacks whose M6
       fill closes the only horizontal layer over the splat buffers, and
       to pockets at the tiles' east ends; with both removed, the global
       route stage's first route left 12 overflow in 7 GCells, none over a
       buffer, and in run ``top-09`` the reroute after the design repair
       left none. In run ``top-10`` the top was detailed routed with no
       violation left, but the cut is still short: the segment broadcast's
       buffered nets detour around the tile rows on M2 and M3 (setup
       -541.3 ps), and removing the supply stacks over the buffers costs a
       23.5% IR drop and 401 DRC markers. In run ``top-11`` the stacks are
       kept and the broadcast is registered again mid-band for the west
       columns, feeding the east columns on the same wires: the first
       route left no overflow after 16 extra iterations and the routed top
       misses setup by 163.6 ps, on other buses. The stacks' M6 landings
       still give 408 M6 width markers and the drop is 3.9%, so this stays
       open
   * - 11
     - Mirrored depth SRAMs turn their pins away from the band, and a 2 x 2
       color block faces pins to backs.
     - medium
     - All SRAMs R0 with pins facing a channel; the east column's buses cross
       the west column on M6.
     - floorplan check script in CI (orientation, pin sides), which passes;
       in both trial routes of run ``top-05`` the east end carried at most
       27 of the overflow, so the SRAM channels route; open until the full
       route

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Rounding the window origin to 8 pixels uses up the 4-pixel parallax
       margin when the displacement lies near 4 modulo 8, so edge columns of
       a tile get no splat.
     - medium
     - The specification states the guaranteed margin, 0 pixels in x and
       3.5 rows in y, and edge columns left without splats are filled from
       the left carry or from above. A finer origin step does not fit in
       120 beats (up to 168 at a 4-pixel step), so the case stays listed.
     - open
   * - 13
     - Holes at a tile's left edge become black bars, because neighbours
       outside the tile are not candidates.
     - medium
     - Fixed by the carried candidate: each row's last valid output is
       carried into the next tile of the tile row as its first left
       candidate.
     - ``holes +then=left_edge``: left-edge holes take the carried
       candidate or the pixel above and match the model, and tile (0, 0)
       alone is paced by its segments
   * - 14
     - The effect of ``dc_pose_latch`` and of commits during a frame was not
       defined.
     - high
     - The latch copies the committed pose and displacement field in one
       cycle; a frame start snapshots the latched set and the committed
       addresses; both strobes in one cycle latch first; a start while busy
       is ignored and flagged.
     - ``strobes``
   * - 15
     - An output burst can cross a 4 KB boundary for a target base aligned
       only to 32 bytes.
     - high
     - ``DST_BASE`` and ``DST_PITCH`` have their low 7 bits fixed at zero,
       so each 128-byte row burst is aligned.
     - ``ring`` (the low bits read as zero) and every run (the memory model
       fails a burst that crosses 4 KB)

Review of the RTL revision
--------------------------

The revision of the registered reset distribution, the pose chain, the key
compare tree and the carried candidate was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The ring reset pin falls inside the setup window of a ring edge on
       which the commit request rises. Some shadow fields reset on that
       edge, the request and the ring node's alive register miss it, and
       the core applies the half-reset copy about 7.5 ns later, before the
       alive flag's fall reaches it at about 12.8 ns.
     - medium
     - The core's ring-alive flag is now the ring reset synchronizer's
       output, which falls with the pin before any ring register takes the
       reset. A copy taken after the fall is always discarded.
     - ``reset_ring``: every step of a ring reset over a commit leaves one
       whole set, and wherever a frame start still gets the old set, a ring
       reset at the same step discards the tentative copy. RTL simulation
       has no setup window, so the split edge itself is not reproduced
   * - 17
     - A commit written while the ring side still sees the core in reset,
       up to about 44 ns after ``core_rst_n`` rises, is accepted and
       abandoned at once with no error bit. ``configured`` stays 0 and the
       next frame start is ignored.
     - medium
     - The node refuses a ``CONTROL`` write whose header arrives while the
       ring side sees the core in reset, with the error bit and no
       handshake. The interface states the window, at most 4 core and 4
       ring cycles (43.8 ns) after the pin rises.
     - ``reset_core``: a commit in each ring cycle from 0 to 6 after the
       release is refused with the error bit and ``configured`` at 0, or
       taken with the new set in the next frame. The first is refused and
       those from 43.8 ns on are taken
   * - 18
     - The reset values of the ring side's crossing synchronizers were not
       stated. Reset to 0, they would show the running core in reset after
       a ring reset alone, set ``core_reset_seen`` and clear ``configured``
       and ``busy`` in an early ``STATUS`` read.
     - medium
     - No RTL fault, because the synchronizers have no reset and follow the
       core through a ring reset. The specification now says so, and that
       the first ``STATUS`` read after a ring reset alone returns the
       core's bits with bits 2 and 4 at 0 (``0x0B`` in a frame).
     - ``reset_ring``: ``STATUS`` as the first access after a ring reset
       alone reads ``0x09`` when idle and ``0x0B`` in mid-frame
   * - 19
     - The local reset stages are equal registers on one input, so
       flattened synthesis can merge them into one register that drives
       every region.
     - medium
     - The ``keep`` attribute is on the ``always_ff`` process of
       ``fx_reset_stage``, which keeps each stage a flop of its own. The
       plan states this (Core reset distribution).
     - read in the synthesized top of run ``top-13``: the west, east and
       four column stages are six flops of their own; no standing check
       holds it
   * - 20
     - The revision adds cells at the frozen outlines (about 62.6% in the
       tile and 56.5% at the top), and no check held the outline or bounded
       the growth over the starting utilization.
     - medium
     - The floorplan check holds the frozen outline (die area against the
       locked goal) and allows up to 2 points of utilization over the
       starting figure.
     - the floorplan check in CI
   * - 21
     - ``core_rst_n`` also resets the NoC side, but the AXI valids are
       registers that fall on the 2nd edge after the pin falls (3rd within
       the setup window), so they can stay high for up to 3 edges while the
       NoC is in reset. AXI4 needs them low.
     - medium
     - A reset synchronizer of the AXI ports at the east end
       (``u_axi_reset``) holds ``arvalid``, ``rready``, ``awvalid``,
       ``wvalid`` and ``bready`` low from the pin's fall. It releases before
       the units leave reset, so it changes no handshake outside reset.
     - every run, through the AXI memory model's check that the handshake
       outputs are low from 1 ps after the pin's fall until the 4th edge
       after its rise, with resets in mid-traffic in ``reset_core``
   * - 22
     - The carried candidate has no directed test of its own cases.
     - medium
     - Directed tests in the testbench.
     - ``holes +then=left_edge`` against the model, on content that the
       case generator requires: carried candidates chosen as ``L`` and
       reaching later rows as ``A`` (``left_edge``), carried pixels 31
       passed on and an all-hole tile between two splatted tiles
       (``holes``); ``far +then=near_depths``: the depth compare of the
       candidate passed on, near-equal at every depth bit and both ways,
       for every source of pixel 31's left candidate
   * - 23
     - One lane rule gives RGBA 0 where a lane had no footprint, while a
       carried choice has ``fp_need`` low and outputs the carried color.
     - low
     - RGBA 0 only where the output entry is none. A carried choice has no
       footprint and gives the carried color (interface, Tile timing rules).
     - every run against the model, with carried pixels in ``workload``
       (98), ``holes`` (1,058), ``far`` (421) and ``left_edge`` (360)
   * - 24
     - The clock tree stage kept the reset stages on the root's early clock,
       against a reset distribution that puts every register on the
       balanced tree.
     - low
     - The plan's clock tree stage keeps no register on the root's clock
       (Top clock tree).
     - the clock tree stage of run ``top-13``: every register on the
       balanced tree, own skew 44.1 ps at SS (1st to 99th percentile 684.3
       to 714.7 ps); no routed figure yet
   * - 25
     - The store update for pixel 31 takes as ``A`` the candidate of row
       ``y - 1``. Row 0 has no row above, and a 4-bit index reads row 15,
       which still holds the previous tile's value.
     - low
     - ``A`` is none in row 0 (Gather). The RTL already forces the row-above
       valid low in row 0 and the model has no pixel above there, so
       neither changed.
     - every run against the model, and ``holes +then=left_edge``, whose
       ``left_edge`` tiles in tile row 1 have a hole at pixel (31, 0) after a
       valid pixel (31, 15) and are followed by black pixels in row 0, as the
       case generator requires
   * - 26
     - A rise of a reset pin within the first synchronizer stage's setup
       window releases one edge later, and the reset timing did not say so.
     - low
     - Stated: the first strobe is sampled on the 4th core edge after the
       rise, or the 5th within the setup window, and the first ring word on
       the 3rd ring edge, or the 4th.
     - none. RTL simulation has no setup window, and the testbench's
       first-cycle accesses use the earliest edge
   * - 27
     - The integration notes restate the interface's reset figures in
       their own words, so the two can drift apart.
     - low
     - The integration notes quote the interface figure.
     - none, a document rule

Review of the gather sequencer's retiming
-----------------------------------------

The retiming of the gather sequencer (Gather) was read against the RTL
before it. Its three registers are proven equal to the expressions they
replace by ``make formal`` (k-induction from any start, no assumption), and
a one-off miter of the two versions, not kept in the repository, held all
55 shared registers and every output equal for any inputs from a common
start state (15 minutes).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - In four-state simulation a lane's valid bit at X is resolved
       differently: with lane 0 valid and lane 1 at X, the lane-after-lane
       chain gave lanes 2 to 7 lane 0's candidate and the all-lanes pick
       gives them the running candidate. Neither passes the X on, and
       two-valued logic is the same.
     - low
     - None, since the logic is two-valued in silicon.
     - the four-state check (``make fourstate``) passes on the revised RTL,
       and the bench's ``===`` checks of every lane's left candidate fire
       on any difference in simulation
   * - 29
     - The registered reads can disagree with the store after a scan shift
       or before the first group after a reset, since the store itself is
       not reset.
     - low
     - None. The first capture loads them from the store, before any pick
       reads them.
     - ``make formal``, whose checks hold from the first capture on
   * - 30
     - From power-up the footprint queue's read pointer can hold 7 and read
       past the 7 entries, in both versions, until the reset.
     - low
     - None. The reset clears the pointer before any footprint arrives.
     - none
