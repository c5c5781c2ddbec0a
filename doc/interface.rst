Frame extrapolator interface
============================

This document gives what is seen at the ports of ``frame_extrapolator`` and
``lane_tile`` and in the register ring, with the outcome wherever two requests
can meet on one address or resource. The arithmetic and schedule behind it are
in the specification (doc/plan.rst).

Top-level ports
---------------

All ports but the ring are on ``core_clk``. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 941.176 ps
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``axi_rd_arvalid``, ``axi_rd_arready``
     - out, in
     - 1
     - read address handshake
   * - ``axi_rd_araddr``
     - out
     - 40
     - read address, 64-byte aligned
   * - ``axi_rd_arlen``, ``axi_rd_arsize``, ``axi_rd_arburst``
     - out
     - 8, 3, 2
     - fixed at 0 (one beat), 6 (64 bytes), 1 (INCR)
   * - ``axi_rd_rvalid``, ``axi_rd_rready``
     - in, out
     - 1
     - read data handshake
   * - ``axi_rd_rdata``
     - in
     - 512
     - read data
   * - ``axi_rd_rresp``, ``axi_rd_rlast``
     - in
     - 2, 1
     - response; a non-OKAY response sets a sticky status bit and the data is used
   * - ``axi_wr_awvalid``, ``axi_wr_awready``
     - out, in
     - 1
     - write address handshake
   * - ``axi_wr_awaddr``
     - out
     - 40
     - write address, 128-byte aligned
   * - ``axi_wr_awlen``, ``axi_wr_awsize``, ``axi_wr_awburst``
     - out
     - 8, 3, 2
     - fixed at 3 (four beats), 5 (32 bytes), 1 (INCR)
   * - ``axi_wr_wvalid``, ``axi_wr_wready``
     - out, in
     - 1
     - write data handshake
   * - ``axi_wr_wdata``
     - out
     - 256
     - eight RGBA8 pixels, pixel ``x`` of the group at bits ``32x+31 : 32x``
   * - ``axi_wr_wstrb``, ``axi_wr_wlast``
     - out
     - 32, 1
     - all ones; last beat of a burst
   * - ``axi_wr_bvalid``, ``axi_wr_bready``
     - in, out
     - 1
     - write response handshake
   * - ``axi_wr_bresp``
     - in
     - 2
     - a non-OKAY response sets a sticky status bit
   * - ``dc_frame_start``
     - in
     - 1
     - one-cycle strobe: start a frame
   * - ``dc_pose_latch``
     - in
     - 1
     - one-cycle strobe: latch the committed pose and displacement field
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring words into the node, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring words out of the node, on ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode (held at 1 in ``shift``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 208 (``8*TILE_SCAN_CHAINS + TOP_SCAN_CHAINS``, 16 and 80)
     - scan chains; bits ``16i+15 : 16i`` are the chains of lane ``i``,
       passed straight through, and the upper ``TOP_SCAN_CHAINS`` are the
       top's own, tied low in the RTL and stitched by the flow

Both AXI masters use one ID (the ID signals are left out), INCR bursts and
in-order responses. ``core_rst_n`` is also the reset of the NoC side of both
AXI ports: after a core reset no response to a request issued before it may
arrive. ``arvalid``, ``rready``, ``awvalid``, ``wvalid`` and ``bready`` fall
with ``core_rst_n``, asynchronously, and stay low until the core domain has
left reset (Resets below).

AXI read master
~~~~~~~~~~~~~~~

Every read is one 64-byte beat. ``arvalid`` stays high until ``arready``.
While reads are outstanding, ``rready`` is high whenever the feeder has
room. It falls when depth words come back before their SRAM is free (a
window held after its release, or a read latency that rises within a frame).
Before the first frame after a reset it is low. Reads are issued in the order of the specification (per pair of
window rows, 4 depth beats of the next window among the 6 color beats of the
current window), and at most 32 are outstanding.

AXI write master
~~~~~~~~~~~~~~~~

Each row of a target tile is one burst of four 32-byte beats to
``DST_BASE + (16ty + y) * DST_PITCH + 128tx``. Because ``DST_BASE`` and
``DST_PITCH`` are multiples of 128, no burst crosses a 4 KB boundary. Bursts
go out in tile order and row order. An address may be issued before, with or
after its first data beat. A frame is busy until every burst has its write
response.

Display controller strobes
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``dc_pose_latch``
     - the committed pose (``M00`` to ``M23``) and displacement field
       (``DX0`` to ``DYR``) are copied, all in one cycle, to the latched set,
       which is marked valid; ignored while not configured
   * - ``dc_frame_start`` while configured, idle and the latched set valid
     - a frame starts: it takes the latched set and the committed addresses,
       pitches, tile counts and clamps, and no later commit or latch changes it
   * - both strobes in one cycle
     - the latch acts first, so the frame uses the newly latched set
   * - ``dc_frame_start`` while a frame runs, while not configured, or before
       any latch
     - ignored; ``STATUS.start_ignored`` is set
   * - ``dc_pose_latch`` while a frame runs
     - the latched set changes; the running frame does not
   * - ``dc_frame_start`` before the splat buffers are cleared after reset
     - ignored and flagged as above
   * - ``dc_frame_start`` sampled on the edge that takes the frame's last
       write response
     - ignored and flagged; from the next edge on it starts a frame
   * - either strobe in the cycle in which a commit is applied
     - it takes the set from before the commit

A frame with a zero tile count ends at once, with no reads and no writes. It
is not flagged, and the lanes get no pose load. A frame starts two cycles
after its strobe is sampled. Frame control sends the pose in the 12 cycles
from the frame start on, one coefficient a cycle in row order, and the lanes
of tile column ``c`` (lanes ``2c`` and ``2c+1``) get each coefficient
``4 - c`` cycles later, through one register per column.

Register ring
-------------

The ring carries 32-bit words. A packet is two words, a header and a data
word, with any number of idle cycles between them. The first valid word after
a ring reset, and the first after each packet, is a header.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31
     - response (0 in a request)
   * - 30
     - write
   * - 29:24
     - node
   * - 12
     - error (responses only)
   * - 11:2
     - register word address
   * - others
     - zero

The node id of this block is ``0x2A``. Every word that enters the node leaves
it two ``ring_clk`` cycles later, with its valid bit. A request packet whose
node field is ``0x2A`` is replaced, word for word in the same cycles, by its
response: bit 31 set, bit 12 set on an error, and a data word that holds the
register's value for a read and the written value for a write. All other words
pass unchanged. An error is one of:

- an unknown address (a read returns zero);
- a write to a read-only register;
- a write to a configuration register or to ``CONTROL`` while a commit is
  pending (the busy case);
- a write to ``CONTROL`` whose header arrives while the ring side sees the
  core domain in reset (Commit handshake).

Nothing is written on an error. The data word of a write response is the
request's data word unchanged, also when the error bit is set. A write to ``STATUS`` is not an
error; it clears bit 4 when bit 4 of the data is 1 and changes nothing else.

The header bits shown as zero are not checked. The response header is the
request's header with bit 31 set and bit 12 set on an error.

Registers
~~~~~~~~~

Configuration registers are shadows on ``ring_clk``. Software writes them and
then commits; the core takes the whole set in one cycle. Fields marked zero
read as zero, and so do the bits outside every listed field.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x46580001``
   * - ``0x004``
     - ``CONTROL``
     - RW
     - write bit 0 = 1 starts a commit; reads bit 0 as commit pending
   * - ``0x008``
     - ``STATUS``
     - RO, W1C bit 4
     - see below
   * - ``0x010``, ``0x014``
     - ``SRC_DEPTH_BASE_LO``, ``_HI``
     - RW
     - bits 31:0 and 39:32 of the depth buffer's pixel (0, 0) address
   * - ``0x018``, ``0x01C``
     - ``SRC_COLOR_BASE_LO``, ``_HI``
     - RW
     - the same for color
   * - ``0x020``, ``0x024``
     - ``DST_BASE_LO``, ``_HI``
     - RW
     - target pixel (0, 0) address; bits 6:0 zero
   * - ``0x028``
     - ``SRC_DEPTH_PITCH``
     - RW
     - row pitch in bytes, bits 23:6; bits 5:0 zero
   * - ``0x02C``
     - ``SRC_COLOR_PITCH``
     - RW
     - bits 23:6; bits 5:0 zero
   * - ``0x030``
     - ``DST_PITCH``
     - RW
     - bits 23:7; bits 6:0 zero
   * - ``0x034``
     - ``TILES``
     - RW
     - ``TILES_X`` in 7:0, ``TILES_Y`` in 23:16
   * - ``0x038``
     - ``X_CLAMP``
     - RW
     - ``X_MIN`` in 13:0 and ``X_MAX`` in 29:16, signed; bits 2:0 of each read
       as ``100``
   * - ``0x03C``
     - ``Y_CLAMP``
     - RW
     - ``Y_MIN`` in 13:0 and ``Y_MAX`` in 29:16, signed
   * - ``0x040`` to ``0x06C``
     - ``M00`` ... ``M23``
     - RW
     - pose coefficients in row order (``M00 M01 M02 M03 M10`` ... ``M23``),
       signed, bits 23:0
   * - ``0x070`` to ``0x084``
     - ``DX0 DXC DXR DY0 DYC DYR``
     - RW
     - displacement field in 1/16 pixel, signed, bits 15:0

Every configuration register resets to zero, except the bits fixed by a rule.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - name
     - meaning
   * - 0
     - ``configured``
     - the core holds a committed set (cleared by a core reset)
   * - 1
     - ``busy``
     - a frame is running
   * - 2
     - ``commit_pending``
     - a commit handshake is open
   * - 3
     - ``latched``
     - the latched set is valid
   * - 4
     - ``core_reset_seen``
     - sticky, set when the core domain was reset; write 1 to clear
   * - 5
     - ``start_ignored``
     - sticky, a frame start was ignored
   * - 6
     - ``read_error``
     - sticky, a read response was not OKAY
   * - 7
     - ``write_error``
     - sticky, a write response was not OKAY

Bits 0, 1, 3, 5, 6 and 7 are kept in the core domain and each reaches the ring
side through its own synchronizer, so they lag by up to three ring cycles. A
commit clears bits 5 to 7, but an event in the cycle in which the commit is
applied still sets its bit. ``core_reset_seen`` is set in every ring cycle in
which the ring side sees the core domain in reset. After a power-on reset it
therefore reads 1 when the core domain leaves reset after the ring domain.

The synchronizers between the domains have no reset and keep following the
core through a ring reset. After a ring reset alone, the first ``STATUS``
read returns bits 0, 1, 3, 5, 6 and 7 as the core holds them, with the same
lag, and bits 2 and 4 as 0. For a configured core with a latched set
and a frame running, that is ``0x0B``.

Commit handshake
~~~~~~~~~~~~~~~~

A write of 1 to ``CONTROL`` bit 0 raises the commit request. The core
synchronizes it, copies every configuration register in one cycle, holds the
copy as tentative for 4 cycles, then applies it, sets ``configured`` and raises
its acknowledge. The ring side drops the request when it sees the acknowledge,
the core drops the acknowledge when it sees the request low, and the commit is
complete when the ring side sees the acknowledge low. ``CONTROL`` bit 0 reads
1 from the write until then, about 7 ring cycles.

The ring side sees the core domain in reset while its synchronized copy of
the core's alive flag is low. That is from at most 3 core cycles and 3 ring
cycles after ``core_rst_n`` falls until at most 4 core cycles and 4 ring
cycles (43.8 ns) after it rises, so software that commits right after a core
reset either waits that long or retries on the error.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a configuration register while a commit is pending
     - not written; the response has the error bit (busy)
   * - second commit while one is pending
     - ignored with the busy error
   * - commit whose header arrives while the ring side sees the core domain
       in reset
     - refused with the error bit; no handshake starts, ``configured`` is
       not set and ``commit_pending`` reads 0
   * - commit while a frame runs
     - the committed set changes; the running frame keeps its own copy
   * - ring reset during a commit
     - the shadow returns to its defaults; a copy still tentative in the core
       is discarded and ``configured`` keeps its previous value
   * - core reset during a commit
     - the ring side abandons the handshake (``commit_pending`` clears) and
       sets ``core_reset_seen``; the core comes out of reset not configured

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 ring cycles and 4 core cycles (43.8 ns), 47 core cycles (44.2 ns)
       when counted in core cycles
     - frame aborted, AXI valids and readies low, configured and latched sets
       invalid, ``STATUS`` bits 5 to 7 cleared, splat buffers cleared in the
       64 cycles after release
   * - ``ring_rst_n``
     - 4 ring cycles (40 ns)
     - shadow registers to defaults, ring output idle; the core is untouched

No port accepts a transfer while the logic behind it is in reset: AXI
``arvalid``, ``rready``, ``awvalid``, ``wvalid`` and ``bready`` are low, and
strobes are ignored, while the core domain is in reset; ring words are dropped
while the ring domain is in reset.

The five AXI handshake outputs fall asynchronously with ``core_rst_n``, since
the NoC side is in reset from that moment. The core domain's logic is in
reset from the second rising edge of ``core_clk`` after its pin falls (the
third when the fall comes within a register's setup window) until the third
edge after the pin rises: two synchronizer stages and one local reset stage.
The first strobe that it takes is the one sampled on the fourth edge. The
AXI outputs are released on the second edge after the pin rises and then
follow registers that are still low, so ``rready`` and ``bready`` rise after
the fourth edge at the earliest, and the first R beat or write response is
taken on the fifth. The ring domain is in reset from the first rising edge
of ``ring_clk`` after its pin falls (the second within the setup window)
until the second edge after the pin rises, and the first ring word that it
takes is the one sampled on the third edge.

A rise within the setup window of the first synchronizer stage can be taken
one edge later. Every edge counted from the rise is then one later: the
first strobe is sampled on the fifth core edge, the first R beat or write
response is taken on the sixth, and the first ring word is sampled on the
fourth ring edge.

Splat and gather ordering
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two splats to one target pixel in one cycle
     - both go to the same bank; one waits in its lane FIFO
   * - splats to one pixel on consecutive cycles
     - both are tested; the nearer key stays
   * - two splats with equal depth
     - the smaller ``{row, column}`` of the source stays, whatever the order
   * - color write from the feeder and a segment read in one cycle
     - the write takes the cycle; the segment is read in the next
   * - gather clear and the next tile's splat on one set
     - the splat waits until the gather has cleared the set

Lane tile ports
---------------

``lane_tile`` has ``core_clk`` and a synchronous active-low ``core_rst_n``
from the top's synchronizer, which the tile registers once before any use.
All its pins are on its south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS``
     - scan chains; tied low in the RTL
   * - ``lane_index``
     - in
     - 3
     - this lane's number, tied at the top
   * - ``pose_valid``, ``pose_index``, ``pose_value``
     - in
     - 1, 4, 24
     - pose load: coefficient ``pose_index`` (row order, 0 to 11) takes
       ``pose_value``
   * - ``win_valid``, ``win_x``, ``win_y``, ``win_tx``, ``win_ty``
     - in
     - 1, 14, 14, 8, 8
     - the next window's origin (signed) and its target tile
   * - ``sample_valid``, ``sample_first``, ``sample_last``, ``sample_set``,
       ``sample_depth``
     - in
     - 1, 1, 1, 1, 16
     - one depth sample; first and last word of a window; the window's splat
       buffer set
   * - ``hold``
     - in
     - 1
     - freeze the transform and splat output
   * - ``splat_valid``, ``splat_pixel``, ``splat_entry``, ``splat_set``
     - out
     - 1, 9, 48, 1
     - one splat: pixel ``{y[3:0], x[4:0]}`` in the tile, entry bits 47:0,
       the set of its window
   * - ``splat_end``
     - out
     - 1
     - the last sample of a window has left the splat-output stage, in the
       cycle of its splat or, when it made none, in the cycle it would have
   * - ``gather_valid``, ``gather_group``, ``gather_k``, ``gather_top``
     - in
     - 1, 3, 2, 1
     - one gather group: its tag, its group in the row, first row of the tile
   * - ``gather_entry``
     - in
     - 38
     - the pixel's entry without the source row and column, which only the
       depth test reads: bit 37 valid, 36:21 depth, 20:0 ``sx`` and ``sy``
   * - ``gather_left``
     - in
     - 50
     - the left candidate: bit 49 valid, 48 carried, 47:32 depth, and in
       31:0 the RGBA color of a carried candidate, or else ``sx`` and ``sy``
       in 20:0 with 31:21 zero
   * - ``fp_valid``, ``fp_need``, ``fp_v``, ``fp_u``
     - out
     - 1, 1, 5, 6
     - footprint request of the group: first texel row ``v`` (at most 22)
       and first texel column ``u0``, or none
   * - ``seg_valid``, ``seg_last``, ``seg_group``, ``seg_v``, ``seg_b``
     - in
     - 1, 1, 3, 5, 2
     - broadcast segment tag
   * - ``seg_texels``
     - in
     - ``64 * SEGMENT_TEXELS``
     - texel ``j`` of row ``v`` at bits ``32j+31 : 32j``, of row ``v+1`` at
       ``32(16+j)+31 : 32(16+j)``
   * - ``pix_valid``, ``pix_rgba``
     - out
     - 1, 32
     - the lane's output pixel of a group

Tile timing rules
~~~~~~~~~~~~~~~~~

- ``win_valid`` for a window comes at least 40 cycles before its first sample
  and after the first sample of the window before it. The lane switches to it
  at ``sample_first``. The words of a window come in order, row 0 word 0 first.
  The first window of a frame gets its ``win_valid`` only after the frame's
  last ``pose_valid`` at that lane, because the lane forms the window's screen
  terms from the pose on the edge after it takes ``win_valid``. At column 0,
  whose pose comes last, one idle cycle lies between them.
- The top stops samples on the edge where it raises ``hold`` and sends none
  while ``hold`` is high. The lane presents each splat in exactly one cycle
  in which its registered ``hold`` is low, in sample order. All lanes have the
  same pipeline, so their ``splat_end`` pulses come in the same cycle.
- Every lane answers each gather group with ``fp_valid`` a fixed number of
  cycles later, the same for all lanes.
- A lane chooses its output entry from ``gather_entry``, ``gather_left`` and
  its own output of the pixel above, by the hole-fill rule of the
  specification. When it chooses a carried candidate, it makes no footprint
  request (``fp_need`` low) and its pixel is the carried color, unchanged.
  Its own output entries of the row above keep the carried flag and color,
  so the pixel below can take them the same way.
- The tile's latencies are fixed. A splat leaves 11 cycles after its
  ``sample_valid`` cycle, one cycle later for each cycle in between in which
  the registered ``hold`` is high. ``fp_valid`` comes 3 cycles after
  ``gather_valid``, and ``pix_valid`` 3 cycles after the segment with
  ``seg_last``. A group without a footprint answers with ``fp_v`` and ``fp_u``
  at zero.
- Segments come per group in gather order. A lane with a request takes its
  texels from the first segment of its group that serves it (same ``v``,
  and ``8b <= u0 <= 8b+14``, or ``b = 3`` and ``u0 = 39``). A segment with
  ``seg_last`` ends its group. Every lane raises ``pix_valid`` a fixed number
  of cycles after the group's last segment, the same for all lanes, with RGBA
  0 where its output entry is none. A pixel whose output entry is a carried
  candidate has no footprint and carries that candidate's color.
- The top keeps at most 8 groups between their ``gather_valid`` and their
  last segment, counting a group in both of those cycles. So the
  ``gather_valid`` of a group comes at the earliest in the cycle after the
  last segment of the group eight before it.
- A group without a footprint request gets one segment cycle with
  ``seg_valid``, ``seg_last`` and its ``seg_group``. Its ``seg_v``, ``seg_b``
  and ``seg_texels`` carry no meaning, and ``seg_texels`` keeps the previous
  segment's value.
