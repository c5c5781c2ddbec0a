Frame extrapolator specification
================================

The frame extrapolator produces every other display frame of one eye by
reprojecting the last rendered frame through a newer head pose. It reads a
source frame of depth (UNORM16, larger is farther) and color (RGBA8), moves
every source depth sample through the new pose into a target tile of 32x16
pixels, keeps the nearest sample per target pixel, fills holes, filters the
color bilinearly and writes the target frame. It is one engine of two on the
SoC and is closed on ASAP7 at 1.0625 GHz (941.176 ps) at SS, 0.63 V, 100 C.

The design has two levels. ``lane_tile`` is one lane of arithmetic, hardened
once and placed eight times. ``frame_extrapolator`` is the top: feeders, the
lane-to-bank crossbar, the splat banks, the gather sequencer, the write path,
the register ring and 22 SRAMs. Ports and registers are in the interface
document (doc/interface.rst); this document says what the logic computes and
how the work is scheduled.

Frame and tile geometry
-----------------------

Source and target pixels share one coordinate system. The target frame is
``TILES_X`` x ``TILES_Y`` tiles of 32x16 pixels, tile ``(tx, ty)`` covering
pixels ``32tx .. 32tx+31`` and ``16ty .. 16ty+15``. Tiles are processed in
raster order.

For each target tile a source window of 40x24 pixels is fetched. Its origin
follows the displacement field that software programs with the pose. In 1/16
pixel, signed 16-bit:

.. code-block:: text

   Dx(tx, ty) = DX0 + tx * DXC + ty * DXR
   Dy(tx, ty) = DY0 + tx * DYC + ty * DYR

Frame control steps these sums per tile, with wrap-around in 16 bits, and never
multiplies. The window origin is

.. code-block:: text

   ox = clamp(32tx - 4 + 8 * ((Dx + 64) >> 7), X_MIN, X_MAX)
   oy = clamp(16ty - 4 + ((Dy + 8) >> 4),      Y_MIN, Y_MAX)

where ``>>`` is an arithmetic shift, so the displacement is rounded to the
nearest 8 pixels in x and the nearest row in y. The sums ``Dx + 64`` and
``Dy + 8`` are formed at 17 bits and do not wrap. The lower bound is applied
first, so ``X_MAX`` and ``Y_MAX`` win if software crosses the bounds.
``X_MIN`` and ``X_MAX`` have
their low three bits fixed at ``100`` (binary), so ``ox`` is always 4 modulo 8.
Source buffers carry a guard band so that every window lies inside them; the
base addresses and pitches put pixel ``x = 8k + 4`` of every row at a 16-byte
boundary for depth and a 32-byte boundary for color (a whole SRAM word), and
the pitches are multiples of 64 bytes. Window column ``c`` (0 to 39) and row
``r`` (0 to 23) hold source pixel ``(ox + c, oy + r)``.

Parallax margin
~~~~~~~~~~~~~~~

The window holds 4 source columns on either side of the tile's 32, moved by
the displacement rounded to 8 pixels. With ``d = Dx / 16`` pixels, the
rounding error is

.. code-block:: text

   e = d - 8 * ((Dx + 64) >> 7)        -4 <= e <= 4 - 1/16 pixels

A sample that lands in target column ``32tx + x`` comes from source column
``32tx + x + d + p``, where ``p`` is its parallax against the displacement
field. It lies in the window when ``-(4 + e) <= p`` at the tile's left edge and
``p <= 4 - e`` at its right edge, so the margin is ``4 + e`` pixels on one side
and ``4 - e`` on the other. The guaranteed margin on both sides is therefore
``4 - 4 = 0`` pixels in x. It is reached when ``d`` lies 4 pixels from a
multiple of 8 (``Dx = 64`` modulo 128 gives ``e = -4``, and the tile's left
edge takes no parallax that moves a source left of the field). At ``e = 0``
both sides keep 4 pixels. In y the origin is rounded to the nearest row, so
``|e| <= 1/2`` and the guaranteed margin is 3.5 rows.

A target column that the parallax leaves without splats is not written
black, because the hole fill takes its neighbours: a hole at a tile's right
edge takes the nearest splat to its left in the row, and a hole at its left
edge takes the carried candidate of the tile before it in the tile row, or
the pixel above (see Gather, hole fill and filter). Only in tile column 0 of
the frame, where nothing lies to the left, does a left-edge hole stay RGBA 0
when the pixel above is a hole as well.

A finer origin step would not fit the read budget. With a 4-pixel step half
of the windows start at ``x = 8k``, where a depth row (80 bytes) starts 8,
24, 40 or 56 bytes into a 64-byte line and a color row (160 bytes) 16 or 48
bytes in. The depth row then takes 3 beats at 56 bytes and the color row 4
beats at 48 bytes, so a window takes up to ``24 x 7 = 168`` beats and 129 on
average over all origins, against 120. A 2-pixel step gives 3 depth beats at
52, 56 and 60 bytes and 4 color beats at 40, 48 and 56 bytes, up to 168
beats and 133.5 on average. Either would also need a realigning depth stage
and texel select, so the step stays at 8 pixels.

Arithmetic in the lane
----------------------

Pose format
~~~~~~~~~~~

The pose is a 3x4 matrix of signed 24-bit coefficients ``m_rc``, with row
``r`` = 0 (X), 1 (Y), 2 (W) and column ``c`` = 0 (source x), 1 (source y),
2 (depth), 3 (constant). Each column has its own binary point:

.. list-table::
   :header-rows: 1

   * - coefficient
     - value
   * - ``m00 m01 m10 m11``
     - ``m * 2^-22`` pixels per pixel
   * - ``m02 m12``
     - ``m * 2^-30`` pixels per depth code
   * - ``m03 m13``
     - ``m * 2^-10`` pixels
   * - ``m20 m21``
     - ``m * 2^-32`` per pixel
   * - ``m22``
     - ``m * 2^-40`` per depth code
   * - ``m23``
     - ``m * 2^-22``

Target pixel ``px`` covers the projected positions from ``px`` to ``px + 1``,
while a source sample stands for the centre of its pixel, ``u + 1/2``.
Software folds that half pixel into the constant column, so the identity pose
is ``m00 = m11 = m23 = 2^22`` and ``m03 = m13 = 2^9``, with all others zero.
It lands every sample at ``fx = fy = 8``, and the filter then reads each
texel at its centre. Without the half pixel, every output pixel would be the
mean of four texels.

Screen terms
~~~~~~~~~~~~

For source pixel ``(u, v)`` (``u = ox + c``, ``v = oy + r``) the screen terms
are exact:

.. code-block:: text

   SX = m00*u + m01*v + (m03 << 12)      (binary point at 22)
   SY = m10*u + m11*v + (m13 << 12)      (binary point at 22)
   SW = m20*u + m21*v + (m23 << 10)      (binary point at 32)

The lane does not multiply per sample. It forms each term once per window from
the window origin and its lane index, then steps it: ``+8*m_r0`` from one
depth word to the next and ``+m_r1`` from one window row to the next. Any
implementation that gives the exact sums is correct.

Truncated products
~~~~~~~~~~~~~~~~~~

Every product in the lane is a fixed-width truncated product of two unsigned
operands, as in the truncated multiplication of chapter 3 of "Methods of
designing built-in check circuits for floating-point computing devices"
(Lobachev): the ``k`` lowest columns of the partial-product matrix are cut off
and not computed, and the product is taken from the remaining columns. A fixed
correction constant ``C`` stands in for the mean of the cut-off columns:

.. code-block:: text

   TP(a, b; k, s, C) = ( sum over i+j >= k of a[i]*b[j]*2^(i+j)  +  C*2^k ) >> s

with ``s >= k``. ``C`` is the cut-off part's mean, ``sum over columns q < k of
n_q * 2^q / 4``, divided by ``2^k`` and rounded to the nearest integer, where
``n_q`` is the number of partial-product bits in column ``q`` for the operand
widths given. The reference model computes ``C`` from that rule and prints it;
the values are fixed in the table below and in the RTL.

.. list-table::
   :header-rows: 1

   * - product
     - a (bits)
     - b (bits)
     - k
     - s
     - C
   * - depth products ``|m02|*d``, ``|m12|*d``
     - 23
     - 16
     - 18
     - 18
     - 4
   * - depth product ``|m22|*d``
     - 23
     - 16
     - 16
     - 16
     - 4
   * - seed step ``B[i]*t``
     - 9
     - 8
     - 4
     - 8
     - 1
   * - refinement ``Wn*R0``
     - 24
     - 14
     - 13
     - 14
     - 3
   * - refinement ``R0*E``
     - 14
     - 24
     - 12
     - 13
     - 3
   * - position ``X*R1``, ``Y*R1``
     - 25
     - 24
     - 25
     - 30 + sh
     - 6

The reference model derives each ``C`` from the rule above and checks it
against this table.

Depth products and sums
~~~~~~~~~~~~~~~~~~~~~~~

For a coefficient ``m`` the signed product is ``PX = TP(|m02|, d; 18, 18, C)``
negated when ``m02`` is negative, and likewise for Y and W. The magnitude of
``-2^23`` does not fit 23 bits and is taken as ``2^23 - 1``. Note that a zero
coefficient still gives a product of ``C`` (4), because the correction is
added whatever the operands. Then, in 32-bit two's complement with
wrap-around:

.. code-block:: text

   X = (SX >> 10) + PX        binary point at 12 (1/4096 pixel)
   Y = (SY >> 10) + PY
   W = (SW >> 8)  + PW        binary point at 24

Validity and division
~~~~~~~~~~~~~~~~~~~~~

The sample is dropped (no splat) unless ``2^23 <= W < 2^25`` (W in [0.5, 2)),
``0 <= X < 2^25`` and ``0 <= Y < 2^25``.

``Wn`` is ``W >> 1`` with ``sh = 1`` when ``W >= 2^24``, else ``W`` with
``sh = 0``, so ``Wn`` has 24 bits with its top bit set and stands for a value
``w`` in [1/2, 1) at binary point 24. The seed is a line over each of 32
segments of ``w``, taken from a table indexed by ``i = Wn[22:18]`` at the
step ``t = Wn[17:10]`` within the segment:

.. code-block:: text

   D[i] = 2 (65 + 2i)^2 - 1
   A[i] = (2^23 (33 + i) / D[i] + 1) >> 1        (integer division; binary point at 13)
   B[i] = (2^23 / D[i] + 1) >> 1
   R0 = A[i] - TP(B[i], t; 4, 8, C)              binary point at 13, 14 bits
   T  = TP(Wn, R0; 13, 14, C)                    binary point at 23, 24 bits
   E  = (2^24 - T) mod 2^24                      binary point at 23
   R1 = TP(R0, E; 12, 13, C)                     binary point at 23, 24 bits

Over its segment, the line ``A - B t / 2^8`` is the one whose largest
relative error ``1 - w R0`` is smallest (1.2e-4 in the first segment), and
the refinement leaves ``R1`` within 4.7e-7 of ``1/w`` relative. ``E`` lies
within ``2^12`` of ``2^23``, so the lane forms only the low 13 bits of ``T``
and multiplies ``R0`` by ``E - 2^23 + 2^12`` (13 bits), adding
``R0 (2^23 - 2^12)``. Since the cut-off columns of ``R0*E`` take only bits
11 to 0 of ``E``, this gives the truncated product bit for bit.

The target position in 1/16 pixel is

.. code-block:: text

   x16 = (TP(X, R1; 25, 30 + sh, C) + 1) >> 1
   y16 = (TP(Y, R1; 25, 30 + sh, C) + 1) >> 1

that is, the exact position ``q = 2^16 X / W`` rounded to nearest (ties up)
after an error of less than 0.4 of 1/16 pixel. For every ``W`` in
``[2^23, 2^25)`` and every ``X`` and ``Y`` below ``2^25``, ``x16`` and
``y16`` are therefore within 0.9/16 pixel of ``q``, and equal to ``q``
rounded wherever ``q`` lies more than 0.4 from a half. The identity pose
gives a ``q`` within 1/64 of ``16u + 8``, so every sample lands at
``fx = fy = 8``. The reference model checks the 0.4 over every ``Wn``, with
the largest quotient (``2^18`` when ``sh = 0``) and the extreme error of the
cut-off position columns, checks the range of ``E`` and the widths, and
then samples ``X`` and ``W`` against the exact quotient.

The target pixel is ``(px, py) = (x16 >> 4, y16 >> 4)`` with fractions
``fx = x16 & 15`` and ``fy = y16 & 15``. The sample splats only if
``px - 32tx`` is in 0..31 and ``py - 16ty`` in 0..15.

Splat entry
~~~~~~~~~~~

The sample's source position is moved by the offset between the target pixel
centre and its projected position. In 1/16 pixel of the window, with texel
centres at multiples of 16:

.. code-block:: text

   sx = 16c + 8 - fx         signed 11 bits, -7 .. 632
   sy = 16r + 8 - fy         signed 10 bits, -7 .. 376

A splat carries the target pixel within the tile (``x`` 5 bits, ``y`` 4 bits),
the depth ``d``, ``sx``, ``sy`` and the source index ``(r, c)``. The buffer
entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:49
     - zero
   * - 48
     - valid
   * - 47:32
     - depth
   * - 31:27
     - source row ``r``
   * - 26:21
     - source column ``c``
   * - 20:10
     - ``sx``
   * - 9:0
     - ``sy``

The depth-test key is bits 47:21, that is ``{depth, r, c}``. A smaller key is
nearer and wins. Keys of two samples of one window are never equal, so the
result of a tile does not depend on the order in which splats arrive.

Gather, hole fill and filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each target pixel the gather has the splatted entry ``e`` (or none), the
left candidate ``L`` and the above neighbour ``A`` (the output entry of the
pixel above in the same tile, or none in row 0). ``L`` is the nearest valid
splatted entry to the pixel's left in the same tile row. Where the row has
none up to the pixel, ``L`` is the row's carried candidate ``C`` (below), or
none. The output entry is:

- ``e`` if it is valid;
- else the one of ``L`` and ``A`` with the larger depth, ``L`` on equal depth,
  if either is valid;
- else none, and the pixel is written as RGBA 0.

The carried candidate of row ``y`` of tile ``(tx, ty)`` is the output of
pixel ``(31, y)`` of tile ``(tx - 1, ty)``, the tile before it in the same
tile row: its depth and its final RGBA color, or none when that pixel's
output entry is none. Tile column 0 has no carried candidate. Pixel 31 is
the row's last valid output whenever the row has one from a splat or a
carried candidate, because every pixel from the first valid ``L`` on has an
output. Where pixel 31 is a hole, the next tile's pixel 0 has no valid left
neighbour either, and no candidate is carried.

A carried candidate takes part in the hole fill exactly like a splatted
``L``, and it can also reach later rows as ``A``. An output entry that is a
carried candidate is not filtered again, because the new tile's source window
need not hold its texels. The pixel is written with the carried color as it
is, and the lane makes no footprint request for it. Pixel 31 of a tile may
itself hold a carried candidate, which then passes on unchanged.

For example, let row 5 of tile (1, 0) end with pixel 31 at depth ``0x9000``
and color ``0xff336699``. In row 5 of tile (2, 0), pixels 0 to 2 have no
splat and pixel 3 has one at depth ``0x4000``, and the pixel above pixel 0
has an output at depth ``0x5000``. Pixels 0 to 3 have ``L = C``. Pixel 0 takes
``C``, the farther of ``C`` and ``A``, and is written ``0xff336699``. Pixels
1 and 2 take ``C`` or their own ``A`` by the same rule, pixel 3 is its own
splat, and from pixel 4 on ``L`` is the splat at pixel 3.

Any other output entry gives the filter point ``(sx, sy)``:

.. code-block:: text

   u0 = sx >> 4, fu = sx & 15, u1 = u0 + 1      each u clamped to 0..39
   v0 = sy >> 4, fv = sy & 15, v1 = v0 + 1      each v clamped to 0..23

and each 8-bit channel of the pixel is

.. code-block:: text

   ((16-fu)(16-fv) t00 + fu(16-fv) t10 + (16-fu) fv t01 + fu fv t11 + 128) >> 8

with ``tij`` the texel at ``(ui, vj)``. The weights are 4-bit fractions and
the result is rounded to nearest.

The reference model (model/) computes all of the above bit for bit, and the
testbench compares every output pixel against it.

Schedule
--------

Each target tile passes through four stages, each one tile period long, and
the stages of consecutive tiles overlap:

.. list-table::
   :header-rows: 1

   * - period
     - depth fetch
     - color fetch
     - splat
     - gather and write
   * - p
     - window p+1
     - window p
     - window p
     - tile p-1

Read order
~~~~~~~~~~

Every read is a single-beat INCR burst of 64 bytes. A depth row of a window is
80 bytes starting 16-byte aligned, so 2 beats; a color row is 160 bytes
starting 32-byte aligned, so 3 beats. A window is 24 x 5 = 120 beats. Per pair
of window rows the feeder issues the 4 depth beats of window p+1 and the 6
color beats of window p in one fixed order, with the same color beat of the
even and the odd row adjacent, and keeps ``axi_rd_rready`` high in steady
state. No read crosses a 4 KB boundary, because each is one aligned beat.
Reads carry one ID and return in order; a tag FIFO names the destination of
each outstanding beat. The feeder keeps up to 32 reads outstanding. This
holds one read a cycle up to a read latency of 29 cycles, and at 30 and
above the issue waits for returns now and then.

The order is ten slots, ``D D C C D D C C C C``. The depth slots carry beats
0 and 1 of the even row, then beats 0 and 1 of the odd row. The color slots
carry beat 0 of the even and of the odd row, then beat 1 of both, then beat 2
of both. Because the two depth beats of a row are adjacent, the 5 words of a
row arrive within two cycles, and the slots that follow give the time to
write them at one word a cycle. A window starts with the issue of its first
beat, in the first slot of its kind after its start rule allows it. A depth
window starts only in slot 0 or 4 and a color window in any color slot, so
the order holds across windows. The color beats of a pair then need not be
in adjacent slots, but no other color beat comes between them. A stream that
has no window to fetch leaves its slots empty, so each stream reads at the
same rate, 48 or 72 beats in 120 cycles, whether the other runs or not.
When neither stream has a window the order waits at slot 0, and a color
window that becomes ready alone there moves it to slot 2.

The depth stage is one beat and one word: four word slots, one per 16-byte
chunk position of a beat, and the SRAM write register. Beat 0 of a row fills
chunks ``o`` to 3 and beat 1 chunks 0 to ``o``, where ``16o`` is the row's
offset in its first beat. When a chunk meets a held word, that word moves
to the write register in the same cycle; else the lowest held word moves,
else the lowest chunk of the new beat. With this order, and returns spaced as the
reads were issued, no beat ever meets more than one held word. Returned
beats enter an input register with one skid entry, which holds a depth beat
only when the returns come closer together than the slots that issued them,
or when the write register waits. ``axi_rd_rready`` drops once the skid
entry is full.

The write register keeps its word until the splat issue lets it into its
macro (see Depth SRAM). While it waits, no word leaves the slots and a beat
enters them only if it meets no held word. Words that come back before their
macro is free thus fill the write register and the slots with one row, the
two beats of the next row wait in the input register and the skid entry, and
``axi_rd_rready`` drops after that, about five cycles after the first early
word.

Depth SRAM
~~~~~~~~~~

Two ``fakeram_256x128`` macros hold the depth windows ping-pong, 8 samples a
word. Window row ``r``, word ``k`` (samples ``8k .. 8k+7``) is at address
``5r + k``. Sample ``j`` of a word is bits ``16j+15 : 16j``.

Window ``w`` is held in macro ``w mod 2``, which the splat of window ``w-2``
reads before it. At 120 cycles per tile each macro is read for 120 cycles
and written for 120 cycles in every 240, so the write of window ``w`` must
fill exactly the cycles between the last read of window ``w-2`` and the
first read of window ``w``. The splat issue owns both macro ports, and four
rules give this.

- A macro takes the feeder's word in any cycle in which no window is being
  read from it. The splat issue decides this from its own registers, and a
  read and a write never share an edge.
- The splat issue releases the macro of window ``w-2`` on the edge that
  reads its word ``120 - N``, so ``N - 1`` reads remain. The depth fetch of
  window ``w`` may issue its first beat in the next cycle. If window
  ``w-2`` has been held (``hold``) since it began, the release comes with
  its last read instead, because every held cycle after an early release
  brings a word back before the macro is free.
- The lead is ``N = Lmin + 3`` words, where ``Lmin`` is the shortest read
  latency of the frame, in cycles from the edge that issues a read to the
  edge that accepts its beat. The feeder times one read at a time. The
  first read of window ``w`` is issued at the earliest one edge after the
  release, and its first word reaches the macro two edges after it returns,
  which is the edge after the last read of window ``w-2`` when the splat
  is not held.
- The splat of window ``w`` begins on the edge that writes its last word, so
  its first read follows on the next edge.

A word that comes back early waits in the feeder's depth stage. With the
lead taken from the measured latency this happens only when the latency
rises during a frame, or when a window that was not held before its release
is held afterwards. Each held cycle then brings one word early.

In the testbench's conflict-free run, ``axi_rd_rready`` stays high in
steady state for every read latency from 2 to 32 cycles, and the run holds
120 cycles per tile from 2 to 20 cycles. A frame with bank conflicts drops
it now and then, and the workload run fails when it is low in more than 1%
of its steady-state cycles. At a latency of 20 it is low in 4 of 1,867: the
splat is held for 3 cycles after a macro's release (core cycles 3,324 to
3,326), and the early words fill the depth stage. From 21 to
26 cycles the splat still begins a window every 120 cycles, but the first
write beat of a tile waits up to 5 cycles for its color window, because
color window ``w`` starts only when the gather of tile ``w-2`` is done. The
wait differs between the first and the last tile that the testbench
measures, so the figure lies between 119.8 and 120.2. Above 26 cycles this
color loop also lengthens the gather, and above 29 cycles the 32
outstanding reads limit the read rate.

Color SRAM
~~~~~~~~~~

Four ``fakeram7_64x256`` banks hold two color windows, 8 texels a word, texel
``j`` at bits ``32j+31 : 32j`` as ``{A, B, G, R}`` with R in the low byte.
Row ``r``, block ``b`` (texels ``8b .. 8b+7``) lies in bank
``{r[0], b[0] ^ r[1]}`` at address ``{slot, 5q + r[1]*(x ? 2 : 3) + (b >> 1)}``
where ``q = r >> 2``, ``x = b[0] ^ r[1]`` and ``slot`` is the window's parity.
A pair of rows ``2i, 2i+1`` and a pair of blocks ``b, b+1`` fall in four
distinct banks, so a color beat pair is written in one cycle and a segment is
read in one cycle.

Splat
~~~~~

The top reads one depth word a cycle and hands sample ``j`` to lane ``j``,
in the order row 0 word 0, row 0 word 1, ... row 23 word 4. Lane ``j`` of
window row ``r``, word ``k`` holds source pixel ``(8k + j, r)``. Each lane
transforms its sample and, if it lands in the tile, sends a splat to the
crossbar. The bank of target pixel ``(x, y)`` is ``x mod 8`` and its address
in the bank is ``{y[3:0], x[4:3]}``.

Each lane has an 8-entry FIFO in the crossbar. Each bank takes one request a
cycle, chosen round-robin among the lanes whose FIFO head targets it. The
round-robin pointer of a bank moves to the lane after the one granted.

The window and sample valids reach each lane from a register of its own in
the splat issue (``win_valid_lane[j]`` and ``sample_valid_lane[j]``), while
the origin and the sample flags stay one register for all lanes. Both valids
open the tile's root clock gate, which needs them about 240 ps before the
edge. Driven from one register at the east end, lane 0's ``win_valid``
missed setup by 38.7 ps at the global route of run ``top-19``, and lane 1's
``sample_valid`` by 92.8 ps in the flat timing of run ``top-15``. The placer
can put each copy beside its lane, and the long wire then ends at the copy's
D input, which has the whole cycle. The eight copies of a valid take the
same next value, clock and reset, and every lane sees the same cycles as
with one register. Flattened synthesis would merge such equal registers, so
each copy's ``always_ff`` process carries a ``keep`` attribute, as the reset
stages do.

Pose load
~~~~~~~~~

Frame control sends the pose one coefficient a cycle in the 12 cycles from
the frame start (``pose_valid``, ``pose_index``, ``pose_value``). The bus runs
west along the band through one register per tile column
(``g_column[c].u_pose_stage``), each fed from the one east of it: column 3
from frame control, column 2 from column 3, and so on. The lanes of column
``c`` take the pose from their column's register, ``4 - c`` cycles after frame
control sent it, so no pose wire spans more than the east end or one column
in a cycle. Unregistered, the path from frame control's pose register to the
pose load register of lane 2 missed setup by 217.8 ps in the flat timing of
run ``top-12``.

A lane forms the first window's screen terms from the pose on the edge after
it takes ``win_valid``, so the whole pose must be in every lane by then. Frame
control raises ``frame_start`` and ``pose_valid`` on the same edge ``A``, and
the last coefficient leaves it in the cycle after edge ``A+11``. The lanes of
column 0 take it on edge ``A+16`` and write it into their coefficient
register on ``A+17``. The splat issue takes the first origin 4 cycles after
``pose_valid`` falls at its input, one cycle for each pose register, so
``win_valid`` reaches every lane in the cycle after edge ``A+17`` and the
lanes first read the pose on ``A+19``. Column 0 has its pose one edge early
and column 3 four. The first sample follows at least 40 cycles after
``win_valid``, so no sample reaches a lane before its pose. The pose is loaded
once a frame, so the registers cost no throughput, and the first origin of a
frame goes out 3 cycles later than with an unregistered bus.

``hold`` round trip
~~~~~~~~~~~~~~~~~~~

``hold`` is a register in the top, and the tile registers it again on input.
When the top's decision register sets ``hold`` at edge ``e``, the issue
register stops on the same edge. The tile still moves its pipeline at edge
``e+1``, because its registered copy of ``hold`` changes only then, so a lane
can present splats in the cycles ending at ``e`` and ``e+1`` that the
decision did not count. The round trip is therefore **R = 2** pushes, and the
top raises ``hold`` when any lane FIFO has fewer than R + 1 = 3 free entries.
``hold`` freezes only the transform and splat-output stages of the tiles; the
tile's sample input register and all gather stages run on. An overflow of a
lane FIFO is an assertion failure in the testbench. A push into a FIFO that
holds 8 entries fails the assertion even when a pop comes in the same cycle,
so the check also catches a round trip longer than stated.

The free counts that the decision uses are the registered FIFO occupancies,
which include every push and pop up to the previous edge. Each FIFO gives
the decision one flag, fewer than 3 entries free, registered from the
occupancy that the next edge loads, so it always equals the compare on the
occupancy register (the testbench asserts it on every edge) and the
decision's path across the band starts from a flop. With the compare behind
the occupancy registers, the decision's path missed by 26.9 ps at the global
route (run ``top-25``). The depth word that
was read on the edge where ``hold`` rises waits in the depth macro's output
register and is issued when ``hold`` falls. This relies on the macro keeping
its output while it is not enabled, as its model does.

Depth test
~~~~~~~~~~

Each bank reads its splat buffer (registered by the macro), and in the next
cycle compares the entry read, or the result of the previous request when it
went to the same address, with the new request, and writes the new one if the
entry is invalid or the new key is smaller. The forwarded value is the result
of the previous request whether or not it was written. A read on the same edge
as a write to the same address is never used. Back-to-back requests to one
pixel are accepted every cycle.

The loop from the registered read through the key compare, the forward
select and the write select is therefore one cycle, and the compare is most
of it. Left to synthesis, the 27-bit compare became a ripple chain of eight
``MAJx2`` cells, and the loop missed setup by 65.2 ps at banks 5 and 6 of the
routed top (run ``top-12``). The compare (``fx_key_compare``) is written as a
tree instead. Each key bit gives a less-than term (``a < b``) and an equal
term, and each level joins neighbouring groups, high over low:

.. code-block:: text

   less  = less_high | (equal_high & less_low)
   equal = equal_high & equal_low

Five levels cover the 27 bits, so the depth grows with the logarithm of the
width and no carry ripples through the key. The result is the same as that
of the plain comparison. The module keeps its own level in synthesis,
because the mapper otherwise remaps it with the rest of the flattened top,
whose slowest paths set its required time, and rebuilds the chain. Kept
apart, each bank's compare maps 6 cells deep with at most two ``MAJx2`` in
series. In the synthesized top at SS with ideal clocks, the loop from the
splat buffer's read to the result register went from 27 cells and 631.6 ps
after the read at bank 5 (the banks' chains held 4 to 13 ``MAJx2`` in
series) to 13 cells and 418.8 ps in every bank.

Gather
~~~~~~

The gather of tile p-1 runs on the other set of splat buffers. It walks rows
0 to 15 and in each row groups ``k = 0..3`` of 8 pixels. For group ``(y, k)``
the top reads all 8 banks at address ``{y, k}``, writes each entry back as
invalid, and sends lane ``j`` its entry and its left candidate. The left
candidate is found by a priority pick over the group's lower lanes and an
entry carried from earlier groups of the row. Each lane keeps the output
entries of its four pixels of the row above.

The gather sequencer also keeps the carried candidates of the 16 rows, each
a valid bit, a depth and a color (784 flops). When group ``(y, 0)`` enters
the group register, row ``y``'s carried candidate starts the left pick, unless
the tile lies in tile column 0, which the sequencer follows with a column
count against ``TILES_X``. A carried candidate reaches a lane as its left
candidate with a carried flag and the color in place of the filter point.
The depth compare of the candidate for the next tile (lane 7's left
candidate against the row above) is the balanced tree of the depth test's
key compare, kept as a level of its own in synthesis; written as a
comparison, it became a ripple chain of nine ``MAJx2`` cells. Each of the
eight candidates that lane 7's left pick can give in group ``(y, 3)``
(lanes 0 to 6 and the running candidate) is compared with the row above at
once, and lane 7's choice then selects the result, so the compare does not
wait for the pick. The compares of lanes 0 to 6 are made from the splat
buffer outputs as group ``(y, 3)`` is captured, against the row above that
the group register already holds for group ``(y, 2)``, and lane 7's choice
among them is registered with the group (one flop).
Row ``y``'s candidate for the next tile is written in two parts. Its valid bit
and depth are formed while group ``(y, 3)`` is in the group register, and
written as it leaves, by the
lane's own choice for pixel 31: its entry, its left candidate and, as ``A``,
the candidate of row ``y - 1`` that the same tile has just written, or none
in row 0, since the store's row 15 then still holds the previous tile's
value. Its color
is lane 7's pixel of that group. Pixel groups come back in group order, so a
count of returned groups names the row.

Like the window and sample valids, ``gather_valid`` reaches each lane from a
copy of its own (``gather_valid_lane[j]``), loaded when the group register
is, because it also opens the tile's root clock gate. The entry, left
candidate and group fields stay one register for all lanes.

The previous tile's rows are complete well before the next tile needs them.
Group ``(y, 3)`` of tile p is group ``4y + 3`` of its 64, and group ``(y, 0)``
of tile p+1 comes 61 groups later. With at most 8 groups open, that group
enters the group register only after the last segment of the group 8 before
it, which is 53 groups, and so at least 53 cycles, after the last segment of
group ``(y, 3)``. The pixels of a group reach the sequencer 4 cycles after
its last segment (the band register, or the east lanes' pixel register, and
the lane's three stages), and the color is written on the next edge, so the
color is ready at least 48 cycles early. The depth of row ``y`` is replaced
when group ``(y, 3)`` leaves, after group ``(y, 0)`` of the same tile has read
the previous tile's value.

In the logic, the carried candidates of the group's row and of the row above
sit in registers beside the group register. They are loaded from the store
when a group is captured and written through whenever the store's entry of
the same row is written while the group waits, so they always equal the
store's entries and the pick reads no 16-way choice behind the group
address. The left candidates of all eight lanes are picked at once from the
lanes' valid bits, not lane after lane, and the group register's load is a
register of its own, loaded with the value that the next cycle's state
gives, since it enables the lanes' entry and left candidate registers across
the band. The three changes keep every cycle as it was: the testbench
asserts each register against the expression it replaces on every edge.
Before them, the routed top missed setup by 163.7 ps through the 16-way
choice and the lane-after-lane pick, and by 125.7 ps on the load's enable
(run ``top-14``). Which lower lane (if any) gives each lane its left
candidate depends on the valid bits alone, so that choice is made from the
splat buffer outputs and captured with the group (one select bit for each
lane and lower lane, and a found bit for each lane); behind the group
register the pick is then an AND-OR of the candidates. Made from the group
register's own valid bits, the choice took 460.6 ps ahead of the compare on
the top's worst path at the global route (run ``top-23``). The testbench's
assertions of every left candidate and of the running candidate against the
lane-after-lane expression stand unchanged.

The lane returns a footprint request: the first texel row ``v = min(v0, 22)``
and column ``u0``, both from the clamped values, or none. A segment is rows
``v, v+1`` and blocks ``b, b+1``, one word from each color bank, 16x2 texels
or 1,024 bits. Segment ``(v, b)`` serves a request ``(v, u0)`` when
``8b <= u0 <= 8b+14``, or ``b = 3`` and ``u0 = 39`` (where both texel columns
clamp to 39), so one segment usually serves a whole group.

The top's segment scheduler covers each group's requests with as few segments
as it can, one a cycle and in group order. It takes the lowest unserved lane,
then the smallest ``u0`` among the unserved requests with that lane's ``v``,
and issues the segment with that ``v`` and ``b = min(u0 >> 3, 3)``. Every
unserved request that the segment serves is marked served. Each segment is
tagged with its group and a last flag, and a group with no request gets one
empty cycle with the last flag. A lane takes its texels from the first segment
of its group that serves it. The segment is registered at the east end,
beside the color SRAMs, and broadcast along the band. The lanes of tile
columns 2 and 3 take it from there, and the same wires run on to a second
register in the middle of the band (``u_segment_stage``), which feeds the
lanes of columns 0 and 1 a cycle later. The east lanes' pixels are
registered once in the top, so every lane answers in the same cycle. Each
lane filters its four texels, and the eight pixels of a group are one
256-bit write beat.

The band register was added after the first routed top (run ``top-10``),
where the single cycle from the east end to the tiles of the two west
columns, about 480 um of buffered wire on each of 1,024 bits, missed setup
by 541 ps. With it, each cycle of the broadcast covers about half the band,
and the east half still carries the bus once. The flow fixes the register's
flops at the channel between columns 1 and 2, above and below the row of
splat buffers, because the placer would put them next to their driver. The
band register costs the lanes one cycle of latency and nothing in
throughput, because the gather's open-group count still follows the
east-end register, and a group that it loads after a last segment reaches a
lane's queue through the gather entry register and the lane's fill stages,
later than the band register's pop. The extra cycle lengthens the write
path's credit loop, and with the 8 credits the conflict-free case then took
120.2 cycles per tile, so the write path returns a credit in the cycle of
its pop rather than one cycle after it. That return comes from the AXI
write handshake and is too late for the gather's root clock gate, which
therefore does not wait for credits: a frame stays active until its last
write response, so no credit comes back to a stopped clock.

Up to 8 groups are open between their entry read and their last segment,
which covers the round trip through the lane's fill stage, the scheduler, the
color read and the broadcast register (9 cycles), so the scheduler can
issue a segment every cycle. Group tags are 3 bits.

A feeder color write takes a gather cycle when a beat pair is ready. On the
conflict-free case a tile needs 64 segment cycles and 36 color writes, 100 in
all; rotated poses need more segments per group.

The ``SEGMENT_TEXELS`` parameter (range 8 to 16) sets the broadcast width.
The first synthesis of the tile at 16 gave 36,859 cells with the enables
as muxes and about 27,000 once they became clock gates, near the 26,000
estimate. A width of 8 would take the tile further below the estimate but
needs a second segment for every footprint that crosses a block, about 190
cycles per tile, over the 150 limit, so the parameter stays at 16. Only 16
is built; other values are an open item.

Dependencies between periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Splat p+1 waits for gather p-1 to finish clearing its set. Gather p waits for
the last splat of tile p to leave the bank pipelines. Color window p+1 waits
for gather p-1 to release its slot. Depth window p+1 is written only into the
SRAM that splat p does not read.

The crossbar counts a window as splatted after the lanes' ``splat_end`` for
it, once no lane FIFO holds an entry of its set. All lanes end a window on
the same edge, which the top's simulation asserts on every edge, so the
count takes lane 6's ``splat_end`` alone, the tile beside it in band column
3; the OR of all eight brought the far tiles' outputs across the band on the
count's one-cycle path (run ``top-23``: -42.0 ps at the global route). The busy flag of each set is
registered, and a window is counted only after a cycle without ``splat_end``.
An entry that leaves its FIFO on edge ``e`` is in the bank request register
until ``e+1`` and is written on ``e+2``, which is the earliest edge on which
the count can move, so the gather never reads a buffer before its last write.

The gather clears an entry one cycle after reading it, so a read and a write
of one address never share an edge. Entries that are read before the group
register is free wait in the splat buffer's output register, and at most two
groups are between the read and the lanes, so no read overwrites them. A
group takes a write path credit when its last segment is issued. A group
with no request reads no color memory, so its empty cycle may go out in the
same cycle as a feeder color write.

Cycle budget
~~~~~~~~~~~~

A tile takes 120 depth words, so 120 cycles of splat without bank conflicts.
The read channel carries 120 beats a window, which is full use at 120 cycles.
On the sustained workload about 30 cycles per tile are lost to conflicts, for
150. The testbench measures both (``FIGURE cycles_per_tile``).

The sustained workload is a 128 x 64 pixel frame (4 x 4 tiles) read at a
latency of 20 cycles. Its pose turns the view by 3.18 degrees (a tangent of
1/36 for the half angle) and zooms out by 3% about the frame centre, shifts
it by 11.7 pixels in x and -6.8 in y, and adds a depth parallax that is zero
at the far end of the depth range and 3.5 pixels in x and -1.5 in y at depth
0. Its perspective gives W a slope of 1/4096 per pixel in x and -1/8192 in
y about the frame centre. The displacement field follows the pose at depth
``0xC000``. The scene is a far background at about depth ``0xB800`` with a
gradient and noise, in front of which stand six rectangles and ellipses at
depths ``0x1800`` to ``0x6800``, two of them partly transparent.

Clocks, resets and crossings
----------------------------

``core_clk`` (941.176 ps) clocks everything but the ring node and the
configuration shadow, which run on ``ring_clk`` (10 ns). The clocks are
asynchronous.

Each reset is asserted asynchronously at its pin and released through a
two-stage synchronizer in its own domain (``fx_reset_sync``, at the west
end). Every other register has a synchronous reset.

A core reset alone aborts the frame, drops every AXI valid and ready, clears
the configured bit and is seen by the ring side, which abandons any open
commit handshake and sets a sticky status bit. ``core_rst_n`` is also the
reset of the NoC side of both AXI ports, and AXI requires a master to drive
its valids low while that reset is asserted. The units only enter reset on
the 2nd or 3rd edge after the pin falls, so the AXI ports have a
synchronizer of their own at the east end (``u_axi_reset``), which holds
``arvalid``, ``rready``, ``awvalid``, ``wvalid`` and ``bready`` low from the
pin's fall. It releases on the 2nd edge after the pin rises, while the units
are still in reset and their outputs low, so it never changes a handshake
outside reset. Frame starts are ignored, and
flagged in status, until a commit sets the configured bit again. After reset
the top clears all splat buffers (64 cycles) before it accepts a frame start.

The ring side sees the core in reset while its synchronized copy of
``core_alive`` is low. That copy lags the pin, so the ring side can still
see the core in reset up to 4 core cycles and 4 ring cycles (43.8 ns) after
``core_rst_n`` rises. A commit written then would be abandoned at once and
leave the core unconfigured with no sign, so the node refuses it with the
error bit, as it does a commit while one is pending. A commit accepted
before the core reset is abandoned and leaves ``core_reset_seen`` set.

A ring reset alone returns the shadow registers to their defaults and leaves
the running frame alone. The commit handshake crosses as a request level and
an acknowledge level, each through a two-stage synchronizer. The core copies
the shadow in one cycle and holds the copy as tentative for 4 cycles. If the
synchronized ring-alive flag falls in that time the copy is discarded,
because the shadow may have been changing as the ring side entered reset.

The pose and displacement field are applied on the 4th edge after the copy,
and the addresses, pitches, tile counts and clamps on the 5th. A pose latch
copies the committed pose and field one edge after its strobe is sampled,
and a frame start copies the rest two edges after its own, so a frame
always gets the committed set of one cycle. Strobes sampled on the edge
before the pose's apply take the set from before the commit, and strobes
sampled on that edge or later take the new set.

The ring-alive flag is the ring reset synchronizer's output itself, not a
register of the ring node. It falls with the pin, before any ring register
can take the reset. A register of the node would fail here: with the pin
falling inside the setup window of ring edge ``k``, some shadow fields can
reset on edge ``k`` while the commit request rises on it and the flag only
falls on edge ``k+1``. The core would then copy the half-reset shadow and
apply it about 7.5 ns after edge ``k``, well before the flag's fall reached
it (about 12.8 ns). With the synchronizer's output, the commit logic sees
the flag low from the 4th core edge after the pin falls at the latest. A
copy is applied only on the 4th edge after it is taken, so any copy taken
after the fall is discarded, and from the 4th edge on none is taken.

The synchronizers that bring the core's flags to the ring side
(``core_alive``, the acknowledge and the status bits) and the ring's flags to
the core have no reset. They follow their source through a reset of their
own domain, so after a ring reset alone the ring side sees the running core
as before, and the first ``STATUS`` read returns the core's bits together
with ``commit_pending`` and ``core_reset_seen`` at 0.

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

The core synchronizer's output feeds only the D inputs of the local reset
stages, one register for each region of the die, and each stage drives only
its own region: the synchronous resets there and the reset term of that
region's clock gate enables. The wire from the synchronizer to a stage thus
has a whole cycle, the stage's loads are close to it, and every register,
stages included, is clocked by the balanced tree. When one synchronizer
output reached every unit, tile and gate enable in one cycle, the flow had to
clock it early (about 200 ps of skew), and the worst routed path (-112 ps,
run ``top-12``) ran from it through hold buffers to the gather's root clock
gate enable.

.. list-table::
   :header-rows: 1

   * - stage
     - region
     - logic it resets
   * - ``u_west_reset``
     - west end
     - configuration core, frame start strobe register
   * - ``u_east_reset``
     - east end
     - frame control, read feeder, splat issue, the crossbar's window
       count, gather sequencer, write path
   * - ``g_column[c].u_column_reset``
     - band column ``c``
     - splat banks ``2c`` and ``2c+1``, the crossbar's FIFOs of lanes ``2c``
       and ``2c+1`` and the request registers of banks ``2c`` and ``2c+1``,
       the column's pose stage; in column 1 the band register of the
       segment broadcast, in columns 2 and 3 the east lanes' pixel
       registers
   * - ``tile_rst_n`` in ``lane_tile``
     - each tile
     - the whole tile, which registers its ``core_rst_n`` pin once and uses
       nothing else

The SRAM wrappers have no reset. Each part of the crossbar has its own clock
gate, so that no gate enable takes a reset from another region. Every stage,
the tiles' included, takes the synchronizer output directly, so every region
leaves reset on the same edge. The stages are equal registers, and flattened
synthesis would merge them into one with the loads of all. The
``always_ff`` process of ``fx_reset_stage`` therefore carries a ``keep``
attribute, which synthesis puts on the flop it infers, so each instance
stays a register of its own in its own region.

The AXI port synchronizer ``u_axi_reset`` is not part of this tree. It takes
the pin and stands at the east end beside the AXI logic, and its only loads
are the five gates of the handshake outputs. Its assertion runs from the
west pin through the flops' clear to the ports on the north edge over the
east end, within the pin's bound of one core period.

The ring reset has no stage. Its synchronizer stands beside the ring node,
which is all of the ring domain, and the ring clock's 10 ns leaves ample time
for the node's gate enable, so neither needs the root's clock.

Reset timing
~~~~~~~~~~~~

Edges are rising edges of the domain's own clock, counted from the pin.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - ring domain
   * - synchronizer output falls
     - at once
     - at once
   * - AXI valids and readies low, ring-alive flag to the core low
     - at once
     - at once
   * - logic in reset
     - from the 2nd edge after the pin falls (3rd)
     - from the 1st edge after the pin falls (2nd)
   * - logic still in reset
     - on the 3rd edge after the pin rises (4th)
     - on the 2nd edge after the pin rises (3rd)
   * - first strobe, transfer or ring word taken
     - sampled on the 4th edge after the pin rises (5th)
     - sampled on the 3rd edge after the pin rises (4th)

The edge in parentheses applies when the pin's change falls within a setup
window. A fall that comes within a stage's setup window can reach that
stage, or the ring logic, one edge later or leave it metastable for that
edge, so a region may enter reset one edge after another. Every region is
in reset from the edge after that. A rise within the setup window of the
synchronizer's first stage can be taken one edge later, and then the whole
domain leaves reset one edge later, because every stage takes the one
synchronizer output and all regions still leave reset on the same edge.

The AXI handshake outputs follow the units' registers once ``u_axi_reset``
has released, on the 2nd edge after the pin rises (3rd), while the units
are still in reset. ``rready`` and ``bready`` are therefore high at the
earliest after the 4th edge (5th), and the first R beat or write response
is taken on the 5th (6th).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be held low for at least 4 ring cycles and 4 core cycles
(43.8 ns at the product's clocks), or 47 core cycles (44.2 ns) when it is
counted in core cycles. ``ring_rst_n`` must be held low for at least 4 ring
cycles (40 ns).

A core register needs one edge in reset, and so does every pipeline valid,
queue pointer and count, since the datapath registers have no reset. The
length is set by the commit handshake, which a core reset must clear before
the core acts again. With the pin falling at ``t0`` and rising at ``t1``, a
core cycle ``P`` and a ring cycle ``R``, at the latest:

.. code-block:: text

   t0 + 3P        core_alive falls (the west stage may take the fall an edge late)
   + 4R           the ring side samples it within 2 ring edges (one more after a
                  metastable first sample), has it through its synchronizer on the
                  3rd and drops commit_request on the 4th
   + 3P           the core's request synchronizer holds the low level
   <= t1 + 2P     the 3rd core edge after the pin rises, before the commit logic
                  first acts on the 4th

so ``t1 - t0 >= 4P + 4R``, which is 43.8 ns. The stage delays both the entry
into reset and the release by one edge, so it does not change this bound.
``core_alive`` stays low for longer than the pin, so the ring side also sets
``core_reset_seen``.

The ring's own registers need one ring edge in reset. ``ring_alive`` is the
ring reset synchronizer's output, which falls with the pin and rises on the
2nd ring edge after it rises (3rd), so it stays low for at least as long as
the pin. The core's synchronizer takes a level that lasts 2 core cycles,
which the 40 ns exceed many times, so a copy that is tentative when the ring
reset comes is always discarded. The commit request falls with the ring reset and can rise again
only after a ``CONTROL`` write, a header and a data word after the reset, so
the core always sees it low and leaves its discard state. The ring domain is
unchanged by the reset stages.

Clock gating
------------

Each tile has a root clock gate at its clock entry, enabled while the tile has
work in flight (pose load, samples in the transform, gather entries or
segments). Each top unit has its own gate. Under these, each pipeline stage
and queue register gates on its valid or write enable, and the multiplier
inputs hold while their stage is idle. All clock gates are ``ICGx1`` cells
behind a wrapper, with ``scan_en`` on the test enable.

The write data registers (``axi_wr_wdata`` and ``axi_wr_wlast``) are the
exception. They load on the pop, which follows ``axi_wr_wready`` in the same
cycle, and an ICG checks its enable against its own clock, which arrives
ahead of the registers' (run ``top-16``: 35 ps short at the tree stage). These
257 flops keep their enable muxes and are timed at their own clock pins.
They then take a clock edge in every cycle that the write path's own gate
is open, about 0.3 mW at 1 fJ an edge. For the same reason the
gather's credit count forms both next values ahead of the return and lets
the return select one.

In the tile, the valids, counters, queue pointers and the registered ``hold``
run on the ungated clock and carry the synchronous reset. The datapath
registers run on the gated clock and have no reset. The root enable is the OR
of the five input valids (``pose_valid``, ``win_valid``, ``sample_valid``,
``gather_valid`` and ``seg_valid``), the transform's stage valids, the window
base count and the valids of the fill and filter stages. It therefore comes
from ungated state and inputs only, and the tile wakes on any input valid.
The gate takes its clock at the root of the tile's tree, about 250 ps ahead
of the registers, so the top drives ``win_valid``, ``sample_valid`` and
``gather_valid`` to each tile from a copy placed beside it (see Splat and
Gather). A group that waits in
the queue for its segments needs no clock, because no datapath register
changes before a segment arrives.

Scan
----

Full scan, with chains of at most 250 flops and one clock per chain. The flow
swaps flops for scan flops and stitches them by placement. The tile has its
own chains and ports; the top connects them to its ports on the south edge.
At the top, once the clock tree is built, each chain takes its flops again
leaf net by leaf net (the leaf nets in the order in which the chain first
reached them, the flops of one leaf in their old order), so that most shift
paths start and end on one leaf buffer and need no hold buffer; a flop fed
from the flop before it stays behind it, so no chain ends on a
synchronizer's first stage. Chains keep their flops, ports and lengths.
In ``shift`` mode both clocks run at 10 ns and case analysis holds
``scan_en`` and ``test_mode`` at 1.

Floorplan
---------

The top core is about 530 x 175 um with the tiles in two rows of four, the
north row R0 and the south row MX, and a centre band of about 75 um between
them. The tile master is about 96 x 48 um with all pins on its south edge, so
both rows face the band. The east end holds the AXI logic with its port
reset synchronizer, the feeders, the color SRAMs (2 by 2) and the depth
SRAMs; the west end holds the ring node, the core and ring reset
synchronizers and the strobe registers. Column ``c`` of the band
holds banks ``2c`` and ``2c+1`` with their four splat buffers in one row along
the middle of the band, which leaves a channel of about 34 um to each tile
row's pin edge. It also holds the column's reset stage and pose register.
No pin stands over a tile, because the global router takes M7 over a tile
as blocked. Every SRAM is placed R0 with its pins facing a logic channel.
Signals route on M1 to M7 at the top and M1 to M6 in the tile; M8 and M9
carry the top's power.

Utilization is standard cells (and, at the top, SRAM macros and tile
outlines) over the core area: 62% for the tile and 56% for the top at the
start. The static IR-drop limit of 3% is shared, 1% inside the tile and 2%
at the top, with the SRAMs counted at 3, 2 and 1 mW (256x128, 64x256, 64x64).

Top units
---------

The top's units run on their own tile counters and wait on each other's
counts, so a stage starts as soon as the resources it needs are free rather
than at a common period edge. This keeps pipeline drain time out of the
120-cycle period.

.. list-table::
   :header-rows: 1

   * - unit
     - starts window or tile ``w`` when
     - reports
   * - depth fetch
     - the splat issue has released the macro of window ``w-2`` (see Depth
       SRAM)
     - ``depth_done`` count (window fully written)
   * - color fetch
     - the gather of tile ``w-2`` is done (slot ``w mod 2`` free)
     - ``color_done`` count
   * - splat issue
     - depth window ``w`` is written, or its last word is written on this
       edge, and the gather of tile ``w-2`` has taken its last group out of
       the splat buffer outputs (``clear`` count), so set ``w mod 2`` is
       clear
     - ``release`` count (macros released for refill), ``splat_done`` count
       (all splats of the window have left the crossbar and bank
       pipelines)
   * - gather
     - the entry walk starts when splat ``w`` is done; segments wait for
       color window ``w`` and the write path's credits
     - ``gather_done`` count (the tile's last segment has been read, so the
       color slot is free) and ``clear`` count
   * - write path
     - pixel beats arrive
     - ``write_done`` count (all write responses of a tile received)

Every unit that needs a tile's window origin or target position steps its
own copy of the tile walker (``fx_tile_walker``), which gives ``(tx, ty, ox,
oy)`` for tile 0 at frame start and for the next tile on each step. Counts
are 2 bits wider than needed for two tiles in flight and compare with
wrap-around. A frame ends when the write path has counted every tile.

Internal signals between units:

- The feeder presents a color write (``color_write_valid``, four bank
  addresses and words with per-bank enables) and the gather sequencer, which
  owns the color SRAM ports, always takes it in that cycle; a segment read
  waits.
- Each depth SRAM is written only by the feeder and read only by the splat
  issue, which owns the ports. The feeder presents one word at a time with
  its macro, address and a last-word flag, and holds it until the splat
  issue accepts it (``depth_write_accept``) in a cycle in which it reads
  nothing from that macro. The feeder also gives the lead ``N``
  (``depth_lead``).
- The gather sequencer hands each group's eight pixels to the write path as
  one beat and keeps a credit of the write path's free beat slots, so a beat
  is never refused.
- Splat requests carry their set bit through the lane, and the crossbar and
  banks keep it with each request.

Reference model
---------------

The reference model is ``model/fx_model.py``, written in Python with the
standard library only. From the ring register values and a memory image it
computes the target frame bit for bit as this document states: the window
origins, the transform of every sample with its truncated products, the
depth test, the gather with its hole fill, and the filter. It derives each
correction constant from the rule above and stops if one differs from the
table. Its command line prints the constants (``constants``), runs its own
checks (``selftest``), and lists for a test case the transform of every
sample (``vectors``), the gather entries of every pixel (``pixels``) and the
window origin of every tile with its bank conflict estimate (``windows``).

The test cases in ``tests/cases`` are written by ``tests/cases/gen_cases.py``
from fixed seeds, so a regeneration gives the same files. The generator
builds each pose from a rotation, a scale, a shift and a depth parallax, fits
the displacement field to the motion, renders a scene of near objects over a
background, and runs the model for the expected target beats. It fails if the
cases together miss a rare path: samples dropped by the range checks, clamped
footprints, any of the 16 fraction values, all-hole groups and tiles, or
equal-depth collisions.

The conflict estimate counts, for each depth word, the most splats that land
on one bank, less one. On the ``workload`` case it gives 9 to 70 extra cycles
per tile, 31 on average, in line with the 30 of the cycle budget. A simple
simulation of the lane FIFOs and the round-robin, without pipeline latency,
gives only 120 to 140 issue cycles per tile on the same case, because the
FIFOs absorb most single conflicts. The testbench measures the real figure.

Verification
------------

The top-level testbench (``tb/fx_tb.sv``) runs ``frame_extrapolator`` on the
cases of ``tests/cases`` and compares every write beat with the model's
``expect.hex``. An AXI4 memory model (``tb/fx_axi_memory.sv``) serves both
masters from ``mem.hex``. It returns each read after a fixed latency (20
cycles), in order and at most one beat a cycle, and checks the burst fields,
the alignment, the 4 KB rule, that every read falls in the source buffers and
that no more than 32 reads are outstanding. On the write side it pairs W beats
with their addresses in either order. It fails on a beat that differs from the
model, lies outside the target frame, leaves tile and row order or is written
twice in one frame. Like the NoC, it is reset by ``core_rst_n`` and then drops
every outstanding transfer. The ring driver (``tb/fx_ring_driver.sv``) sends
packets with optional gaps and checks that every word leaves the node two ring
cycles later, unchanged unless it is a request to node ``0x2A``.

Each run writes ``regs.hex`` over the ring, commits and polls ``STATUS``,
pulses the strobes and waits for every beat and write response of the frame.
Each wait has its own watchdog, and the run has one more. A run prints
``BENCH PASS`` as its last line only if no check failed.

Cycles per tile are measured in steady state, from the first write beat of
tile 2 to the first write beat of the last tile, divided by the number of
tiles less 3. This leaves out the pipeline fill of the first two tiles and the
drain after the last. In the same window the testbench counts the cycles in
which ``axi_rd_rready`` is low while a read is outstanding. The
conflict-free run fails on any, the workload run on more than 1% of the
window's cycles, and the quarter-load run reports them.

A run names its test with ``+test=``, and ``+then=`` runs a second test in
the same simulation, after the first and without another power-on reset, on
its own case and memory settings. This keeps the bench within the twelve
runs that sign-off allows and each run short. Each test takes the case of
its own name (``idle`` and ``quarter`` take ``workload``), and the reset,
ring, strobe and scan tests take ``small``.

To show which configuration the core holds, the reset runs use a second set
made from the case by adding 1 to ``DST_BASE_HI`` and doubling
``DST_PITCH``. A frame must land wholly in one of the two layouts and match
the model there. The frame after each step of a commit sweep is a single
tile, so a step costs about 1,500 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - run
     - checks
     - review finding
   * - ``workload``
     - The sustained workload against the model. Prints ``FIGURE
       cycles_per_tile`` and fails above 150 or when ``rready`` is low in
       more than 1% of the steady-state cycles.
     - 1, 6, 8, 9
   * - ``conflict_free +then=black_rows``
     - Identity pose against the model, at most 120 cycles per tile, no
       ``rready`` stall. Then the ``black_rows`` case against the model.
     - 1
   * - ``idle +then=scan``
     - Configured and latched, 4,000 cycles with no read or write, printing
       the idle window for the power run. Then test mode for 600 cycles with
       random scan data, both resets, the power-on checks and register
       defaults, and a frame against the model.
     - none
   * - ``quarter +then=identity_wide``
     - The workload with ``arready`` and R beats limited to one cycle in four.
       The output still matches, and the figure is printed. Then the identity
       pose over 40 x 1 tiles (x = 0 to 1279) with a zero field and open
       clamps, where every output pixel must equal its source pixel (the
       expected frame is the source, and the generator fails unless the model
       gives it too).
     - none
   * - ``holes +then=left_edge``
     - All-hole groups, an all-hole tile between two splatted tiles and a
       12-pixel band, with random stalls on AR, AW and W and late write
       responses. Then the left-edge case against the model, and its tile
       (0, 0) alone, where each row of 7 or more segment cycles must take
       exactly its count from ``segments.hex``.
     - 4, 7, 13, 22, 23, 25
   * - ``conflicts +then=arbitration``
     - All 8 lanes on one bank and equal depths, against the model, with the
       lane FIFO overflow assertion. Then the arbitration case, where each
       tile from the third on must come within 12 cycles of its issue count
       in ``issue.hex``.
     - 2, 9
   * - ``far +then=near_depths``
     - Source windows about 2,000 pixels from the origin in x and 1,800 in
       y, ``M12`` and ``M22`` at their largest magnitude and W just above
       1/2, so that low-order errors change the output. Shadow writes that
       are never committed (the second set, ``X_CLAMP`` moved by 16 pixels
       and ``Y_CLAMP`` by 8) must not reach the frame. Then the ``edges``
       case, whose clamps bind on all four sides, and the ``near_depths``
       case, the near-equal compares of each row's carried candidate.
     - none
   * - ``strobes +then=divide_range``
     - Strobes before any commit and before any latch, both in one cycle, a
       start during a frame, a commit and a latch during a frame, the zero
       pose, a frame of no tiles, SLVERR on one read and one write and the
       commit that clears them. Then a frame start in each core cycle of a
       commit (``+start_steps``), with the sets alternating between open
       and crossed clamps; both outcomes must occur. Then W from 1/2 to 2
       against the model, with splats in the output from every seed segment
       with both values of ``sh`` and ``E`` on either side of ``2^23``.
     - 14
   * - ``ring +then=strobe_sweep``
     - ``ID``, unknown addresses, a read-only write, read-back of every
       configuration register with its reserved bits, busy errors during an
       open commit, other nodes' packets passing, then a frame. Then both
       strobes, and a frame start alone, in each of 53 core cycles around a
       commit of a set with other buffers, pitches, target, pose and field,
       each followed by a single-tile frame. Every frame must be whole in
       one set (for a start alone, the latched pose and field with the
       committed buffers and target), and the outcome must change from the
       old set to the new once, with at least 8 steps on each side. Compiled
       with ``tb/fx_apply_probe.sv``, outside sign-off, the bench prints each
       step's offset from the commit's apply.
     - 14
   * - ``reset_capture +then=reset_core``
     - From the start state of seed 5 (``+verilator+seed+5``), in which the
       gather captures a group k = 3 on its first edge in reset, both resets
       and a frame against the model; the gather's checks must hold at the
       frame's first edge. Then a core reset with reads outstanding and one
       inside a write burst, strobes in the last cycle in reset and the
       first after it,
       ``core_reset_seen``, and a core reset in each core cycle of a commit
       (``+commit_steps``). Then a ``CONTROL`` commit whose header reaches
       the node in each ring cycle from 0 to 6 after ``core_rst_n`` rises.
       Each must be refused with the error bit, leaving ``configured`` and
       ``commit_pending`` at 0, or be taken and put the new set in the next
       frame. The first must be refused, every one from 43.8 ns on must be
       taken, and none may be refused after one was taken.
     - 3, 5, 17, 21
   * - ``reset_ring``
     - A ring reset in mid-frame (the frame completes, the shadow reads its
       defaults, a ring access in the first cycle after the reset). Then
       ``STATUS`` as the first access after a ring reset alone, ``0x09``
       when idle and ``0x0B`` during a frame. Then a ring reset in each core
       cycle of a commit (``+commit_steps``), each followed by a frame in the
       old or the new layout, and the sweeps of a tentative copy described
       below.
     - 5, 16, 18
   * - ``reset_both``
     - From a random start, both resets from time 0 at their minimum
       lengths, then each alone and both together in mid-frame and in each
       core cycle of a commit, each followed by a frame.
     - 3, 5

The four reset runs start from random state (``+verilator+rand+reset+2``),
the one with ``reset_capture`` from its own seed and the others from the
seed that sign-off gives every run.
The tile's bench runs ``workload``, ``holes +then=left_edge``,
``conflicts``, ``far``, ``identity_wide``, ``divide_range`` and
``reset_both`` with the tile as the instance under test.

The memory model also checks the reset behaviour of the AXI ports. The five
handshake outputs (``arvalid``, ``rready``, ``awvalid``, ``wvalid`` and
``bready``) must be low 1 ps after ``core_rst_n`` falls, with no clock edge
in between, must not rise while it is low, and must still be low when
sampled on the first 4 core edges after it rises.

RTL simulation has no setup window, so a ring reset pin that falls in the
setup window of the edge that raises the commit request (review finding
16) cannot be reproduced. What ``reset_ring`` tests instead is the discard
of a tentative copy. Two sweeps step by one core cycle from the first core
edge after the ring node raises its request. In the first, a frame start
at each step shows where the commit takes effect, because a start in the
cycle that applies it still gets the old set. In the second, the ring reset
pin falls at each step. A pin fall seen on an edge acts on the third edge,
after two synchronizer stages, while a start seen on that edge gets the set
as it stood before the second. So wherever a start one step later still
gets the old set, the copy is still tentative and the ring reset must
discard it. Both sweeps must change from old to new only once, and the ring
reset sweep must not change more than one step before the start sweep. On
the current RTL the ring reset sweep changes at the fifth step and the
start sweep at the sixth.

The carried candidates are covered by the case content, which the
generator requires, and by the comparison with the model. ``left_edge`` has
holes that take a carried candidate as ``L`` and carried outputs that reach
the next row as ``A``. It also has tiles whose pixel (31, 0) is a hole after
a tile whose pixel (31, 15) is valid, followed by a tile with black pixels
in row 0, which a candidate taken from the store's row 15 would fill.
``holes`` has rows whose pixel 31 holds a carried candidate that the next
tile uses, and an all-hole tile between two splatted tiles. ``black_rows``
has rows that carry nothing into the next tile, whose holes in rows 1 to 15
have no left candidate and must take the pixel above at depth 0, which a
candidate wrongly marked valid would beat whatever its depth. It also has a
row 1 whose holes take a carried candidate at depth 0 under a black row 0,
where a row 0 candidate wrongly marked valid would give them a farther
pixel above.

Findings 10, 11, 20 and 24 are checked in the flow, and finding 12 stays
open. Findings 19, 26 and 27 have no bench test.

The memory model and driver take plusargs for other conditions:

.. list-table::
   :header-rows: 1

   * - plusarg
     - effect
   * - ``+case``, ``+seed``
     - another case for the first test, and the seed of ``$urandom``
   * - ``+rd_latency``, ``+rd_interval``
     - read latency in cycles (20), and one R beat and ``arready`` every
       so many cycles (1)
   * - ``+ar_stall``, ``+wr_stall``
     - percent of cycles with ``arready``, or ``awready`` and ``wready``,
       held low
   * - ``+rd_error``, ``+wr_error``
     - the number of the read or burst that gets SLVERR
   * - ``+ring_gap``
     - the most idle ring cycles between and after the words of a packet
   * - ``+commit_steps``
     - core cycles stepped over a commit handshake by the reset runs (9
       ring cycles, 97 steps at the product clocks)
   * - ``+start_steps``
     - core cycles stepped by the frame start sweep of ``strobes`` (4
       ring cycles)
   * - ``+watchdog_us``
     - the run's own watchdog (400 us)

The ring reset sweep over a commit now steps one core cycle over the whole
handshake, so the former ``+fine_steps`` count is gone.

Implementation flow
-------------------

Each level is synthesized in OpenROAD-flow-scripts with the project's own
Yosys script and then built by the project's OpenROAD stages. Every stage
reads the database of the stage before it and writes its own under
``build/flow/<level>/``. A stage runs again only when the hash of its inputs
changes (the database before it, its scripts, the level's settings and,
from placement on, the constraints). Every stage runs on a fixed number of
threads, so a rebuild repeats exactly: four, and for the global route,
detailed route and ECO stages eight at the tile and 14 at the top. The tile is built first, and the top reads the
placed tile's abstract (``lane_tile.lef``) and timing model
(``lane_tile.lib``).

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - work
   * - synthesis
     - ``synth.v``
     - flattened synthesis, clock gates, flops, ABC mapping at SS
   * - floorplan
     - ``floorplan.odb``
     - scan flops swapped in, outline, pins, and at the top the macros
   * - tapcell
     - ``tapcell.odb``
     - well taps and end caps
   * - grid
     - ``grid.odb``
     - power grid
   * - place
     - ``place.odb``
     - timing-driven global placement
   * - scan
     - ``scan.odb``
     - chains stitched by placement, electrical and setup repair, threshold
       recovery, legal placement
   * - report
     - ``report.func.txt``, ``report.shift.txt``
     - slack at SS in each mode, utilization, cell and flop counts
   * - cts
     - ``cts.odb``
     - clock tree, balanced by buffer chains after the tree builder
       (below), then setup and hold repair at SS and FF
   * - grt
     - ``grt.odb``
     - global route, repair against its parasitics, global route again
   * - route
     - ``route.odb``
     - detailed route
   * - eco
     - ``eco.odb``
     - setup and slew repair by threshold swaps on the routed database,
       against extracted parasitics in the functional mode
   * - finish
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - fill and decap, netlist, extraction; then GDS and the routed timing
       reports

The stages time with the constraints common to both modes
(``constraints/<level>.sdc``), with ``scan_en`` and ``test_mode`` free, so
that repair buffers the scan enable and fixes hold on the shift paths. The
reports and the checks read each mode's own file. In shift mode OpenSTA
passes no edge through a clock gate whose SE is held at 1, so the check of
unconstrained endpoints holds SE at 1 on the scan flops instead.

The last setup misses are closed on the routed database by threshold
swaps alone, which keep every cell's place, width and pins, so no wire is
touched. The ECO extracts the routed database in one session and writes
its list of swaps, and a second session makes them on ``route.odb``,
because extraction drops the router's patches from the database in
memory. Resizing or buffering in the ECO broke nets in the incremental
route (run ``tile-07``).

Settings by stage
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - LVT, RVT and SLVT at SS, LVT first (flops, ties and buffers), ABC
       speed script, no kit adder cells, no DFFHQx4, an ICGx1 for every
       group of four or more flops on one enable
     - as the tile, with the SRAMs and ``lane_tile`` as black boxes, and
       the write data registers left with their enable muxes
   * - floorplan
     - 62% at 2:1, 1.08 um margin, pins on the south edge on M3 and M5
     - 56% at 3:1, 2.16 um margin, 2 um macro halos, 12 um west end, 8 um
       tile channels, 10 um SRAM channels
   * - tapcell
     - every 25 um
     - every 25 um; rows under 6 um removed, so the tile channels carry
       wires only
   * - grid
     - rails on M1 and M2, M5 every 5.4 um, M6 every 10.8 um as the supply
       pins
     - rails on M1 and M2, M5 every 5.4 um, M7 every 10.8 um, M8 every
       10.8 um and M9 every 21.6 um, three M5 columns a net over each
       splat buffer, no horizontal strap below M8
   * - place
     - signals on M2 to M6, clocks on M4 to M6, density 0.70
     - signals on M2 to M7, clocks on M4 to M7, density 0.55
   * - scan
     - at most 250 flops a chain, SLVT at most 25% after recovery
     - as the tile
   * - cts
     - the tree builder's tree on M4 to M6, estimated on M5, from leaves
       of 20 sinks within 24 um, without insertion-delay balancing, then
       buffer chains that balance it (below)
     - a clock buffer per SRAM and tile and a clock gate clone per leaf
       cluster before the tree; the tree as at the tile, without a
       non-default rule, then buffer chains on both clocks; scan chains
       reordered by leaf net
   * - grt
     - cuts of 0.4 on M2 and 0.25 above, full routes after each repair
     - cuts of 0.2 on M2 and 0.1 above, one full route of 25 overflow
       iterations and no repair on its parasitics (the tree stage's repairs
       stand); the supply stacks over the splat buffers kept, the pockets at
       the tiles' east ends closed; overflow left after the iterations is
       kept, and more than 40 GCells over capacity stop the stage

Synthesis flattens each level. Kept as modules, the constant columns of the
truncated products stopped at the carry-save trees and left over 2,000 tie
cells, and the adders behind them, in the tile. The ABC speed script puts a
large share of the cells in SLVT, so the scan stage swaps every SLVT cell
with more than 300 ps of slack back to LVT (then 200, 150, 100 and 60 ps),
until at most 25% remain and the later stages have room within the 28%.

Derived sizes
~~~~~~~~~~~~~

The requirements give 26,000 cells for the tile and 17,000 for the top plus
its SRAMs, about 225,000 cells and 22 SRAMs for the engine as placed. The
size limits set the ceiling at twice these (52,000 and 34,000), since
synthesis settings alone move the count by half, and sign-off allows 1.5
times the ceiling in the synthesized netlist. The design is larger. The
tile synthesizes to 28,091 cells and the top to 75,528 (runs ``tile-19`` and
``top-30``), over sign-off's 51,000 for the top. As placed, before the clock
tree, the tile holds 28,909 standard cells and the top 86,101, so the engine
holds 317,373 and its 22 SRAMs. The estimate of 17,000 left out the band's
segment register and the lanes' pixel registers, and the top's 19,965 scan
flops alone exceed it.

The tile core is the cell area after the scan swap over 0.62, at 2:1. The
die adds the 1.08 um margin and is rounded to 0.432 um in x (a multiple of
the site and of the M3 and M5 pitches) and to two rows in y, so every copy
at the top lands on tracks and on a row pair.

The top core is the area of its cells, its SRAMs (12,778 um2) and the eight
tile outlines over 0.56, at 3:1. Tile column ``c`` starts ``12 + c (w + 8)``
um from the core's west edge for a tile ``w`` wide. The depth SRAMs stand on
the east core edge and the color SRAMs in two columns west of them, with
10 um channels, and the floorplan stops when less than 10 um is left
between the tiles and the color SRAMs.

RTL freeze
~~~~~~~~~~

The outlines were derived from the RTL as run ``top-11`` synthesized it,
after the first full pass (runs ``tile-07`` and ``top-11``) carried both
levels to GDS and a full sign-off run, and the limits lock their die areas.
Later RTL changes are placed within them, and the floorplan check allows
the utilization to rise up to 3 points above the start. The tile's cells
take 64.1% of its core in run ``tile-19``, against 62.8% at the freeze.
The allowance was 2 points until the divide to 1/16 pixel took the tile
over it.

.. list-table::
   :header-rows: 1

   * - level
     - area the outline is derived from
     - core
     - die
   * - ``lane_tile``
     - 3,635.3 um2 of cells after the scan swap, over 0.62 at 2:1
     - 108.432 x 54.000 um (5,855.3 um2)
     - 110.592 x 56.160 um (6,210.8 um2)
   * - ``frame_extrapolator``
     - 73,783.1 um2 of cells, SRAMs and tile outlines, over 0.56 at 3:1
     - 628.560 x 209.520 um (131,695.9 um2)
     - 632.880 x 213.840 um (135,335.1 um2)

The figures are from the floorplan logs of ``tile-07`` and ``top-11``, and
the rebuild from a clean checkout (``tile-08`` and ``top-12``, ``make
signoff``) gave the same; the top's die grew from 630.720 x 213.300 um in ``top-10`` because the band
register of the segment broadcast enlarged the synthesized area. A later
RTL change needs a failing test, a review finding or a sign-off report that
calls for it, and the record of the run that carries it says whether the
outlines moved.

The first revision after the freeze answers the routed results of
``top-12`` and two review findings, with the outlines held at the figures
above:

.. list-table::
   :header-rows: 1

   * - change
     - called for by
   * - a local reset stage per region and in each tile, fed from the core
       synchronizer (Core reset distribution), and the restated minimum
       reset lengths
     - the worst routed path of ``top-12`` (-112.0 ps) from the core reset
       stage to the gather's root clock gate enable, and 387.6 ps of own
       clock skew, about 200 ps of it from that stage's early clock
   * - one pose register per tile column along the band (Pose load)
     - flat timing of ``top-12``, -217.8 ps from frame control's pose
       register into lane 2
   * - the depth test's key compare as a tree (Depth test)
     - the splat banks' loop at -65.2 ps in ``top-12``
   * - the carried candidate of each row into the next tile of the tile row
       (Gather, hole fill and filter), with its 16-row store in the gather
       sequencer and 12 more ``gather_left`` pins on the tile
     - review findings 13 and 12
   * - the guaranteed parallax margin stated (Parallax margin)
     - review finding 12

The revision keeps both outlines and the tile's pin edge. In synthesis with
the flow's settings it adds 1,032 flops and about 580 um2 of cells at the
top (mostly the 784 flops of the carried candidates, then the pose
registers and the reset stages), and 161 flops and 27.5 um2 in each tile
(the wider row-above entries and queue slots), 3,470.2 um2 against
3,442.7. At the frozen cores that moves the starting utilization from 62.1%
to about 62.6% in the tile and from 56.0% to about 56.5% at the top, both
within a point of the targets.

Clock trees
~~~~~~~~~~~

At the top, the tree builder builds the tree from leaf clusters of fixed
size, without any balancing of its own, and a pass after it pads every
early branch with a chain of buffers until all sinks of a clock have one
arrival at SS. The tile still takes the tree builder's own tree with its
latency balancing (``tile-09``). The same scheme in the tile gave 31.6 ps
of skew at the tree stage in a trial, but the copy of ``tile-09`` built with
it stopped at global route with 5 GCells over capacity (``tile-10``), so the
tile keeps its tree until its leaves or layer adjustments are reworked.

The tree builder builds a separate tree under each clock gate and does not
balance them against each other. Left to its own latency balancing, it
estimates a delay buffer from the root buffer's delay at its own input
load, while each buffer as placed costs about twice that at SS. In the
tile (``tile-08``) the stage gates behind two such buffers (the small
trees, 12 to 26 sinks) were clocked 30 to 60 ps after the large trees
behind none, and the registers spread over 63.9 ps at SS once routed. At
the top, balancing against the tiles' insertion delay padded the plain
registers' tree with 650 ps of delay buffers (run ``top-07``).

Leaf clusters
^^^^^^^^^^^^^

A leaf buffer (``BUFx8``) drives at most 20 sinks within a square of 24 um.
The Liberty tables give, at TT with 16 ``SDFHx1`` clock pins (0.45 fF
each) and a lumped wire:

.. list-table::
   :header-rows: 1

   * - driver
     - slew at 7 fF (pins only)
     - slope
     - load for 60 ps
   * - ``BUFx4``
     - 21 ps
     - 1.9 ps/fF
     - 28 fF
   * - ``BUFx8``
     - 15 ps
     - 1.0 ps/fF
     - 52 fF
   * - ``ICGx1``
     - 61 ps
     - 7.4 ps/fF
     - 7 fF

A Steiner tree over n sinks in a square of side a is about
a (1 + 0.7 sqrt(n)) long, so 20 sinks in 24 um take about 100 um of M5
(0.17 fF/um), 17 fF, and with their pins 26 fF. ``BUFx8`` then gives about
40 ps at TT with the wire's own RC, which leaves room for the routed
detours. ``BUFx4`` would be near 60 ps, and a gate could not drive a leaf
itself, so the leaf buffer is fixed at ``BUFx8``. The same numbers are
given to the tree builder for the ungated sinks.

Top clock tree
^^^^^^^^^^^^^^

The clock tree stage of the top

- gives each SRAM and each tile a clock buffer of its own beside its clock
  pin (``BUFx16f`` for the two 25 fF clock pins of a register file,
  ``BUFx8`` for the one pin of any other SRAM or the 23 fF of a tile), so
  that the macros leave the tree builder's macro tree;
- cuts the sinks of every clock gate into leaf clusters, by halving the
  longer side of their bounding box at the median until each cluster
  holds at most 20 sinks within 24 um, and gives each cluster a clone of
  the gate at its centre (or at the nearest sink when that centre falls on
  a macro). The gates next to the registers are cut first, so that the
  gates above them cut their clones. The clones are legalized before the
  tree;
- builds the tree without insertion-delay balancing and without a
  non-default rule;
- gives any clock gate whose farthest load is still more than 20 um away
  the x4 cell;
- balances ``core_clk`` and ``ring_clk`` (below).

Balancing
^^^^^^^^^

The pass walks the built tree from the clock port and, bottom up, puts a
chain of buffers on every branch that is early against its latest
sibling. It reads the arrivals at SS with placement parasitics, inserts
and legalizes five times, and the last pass rounds each chain to the
nearest delay while the others stay under it. A chain mixes ``BUFx4``,
``BUFx2`` and ``BUFx6f`` (27, 22 and 19 ps in a legalized chain at SS),
all LVT like the tree, so that it tracks the tree at FF. A branch less
than 9.5 ps early is left.

The target is the 99th percentile of the first arrivals, or the latest
macro if that is later, since a tile stands for 2,642 registers. A
tile's clock pin counts with the middle of the minimum and maximum clock
tree paths in the routed tile's slow model, so that the tiles' registers
and the top's are clocked together. Every register is padded to the
target, the reset stages too.

The placement estimate gives every clock wire the resistance of M5 along a
Steiner tree, and the global route's wires differ from it branch by
branch. On the first route of ``top-17`` the two halves of the H-tree were
65 ps apart (673.0 and 607.9 ps mean arrival at SS) and 92 ps apart once
routed. The top's global route stage therefore runs the same pass again on
the route's parasitics, with ``core_clk`` only and three passes, each
routed in the router's incremental mode, before any repair reads the
clock. In trial ``top-21`` on the tree of ``top-19`` it laid 600 chain
buffers, the halves came to 629.5 and 632.8 ps, and the skew at SS fell
from 68.0 to 60.1 ps (66.3 to 43.9 ps at FF).

Both passes take intended offsets: a register whose name matches a pattern
of the settings is balanced that much after the target. The 256 write data
registers are balanced 20 ps late, because their input path from
``axi_wr_wready`` is short of its budget while their output path to
``axi_wr_wdata`` keeps over 150 ps; a port register may lie 47.1 ps from
the mean, so 27 ps are left for the route's spread.

Wire estimates
^^^^^^^^^^^^^^

The platform's wire values come from other designs. On ``top-20``'s routed
database the nets of 10 to 50 fF carried 12 to 17% more wire capacitance
and 25 to 32% more wire delay than the global route estimated on the same
guides, and the routed design read 49.8 ps worse than the global route
stage. The top's tree, global route and routed repair stages therefore
estimate with every routing layer's capacitance 1.12 and resistance 1.10
times the platform's, and the placement estimate's mean wire alike. In
``top-23`` the routed design then read 11.5 ps worse than the global route's
estimate and 17 pins missed slew as routed (267 in ``top-20``). The tile
keeps the platform's values.

Power grid
~~~~~~~~~~

Both levels run their straps below M8 north to south only, so M4 and M6
stay free for the horizontal buses of the band. The tile has rails on M1
and M2, M5 columns every 5.4 um and M6 straps every 10.8 um, which are its
supply pins. The top has the same rails and M5 columns (0.12 um wide), M7
columns every 10.8 um that reach the tiles' M6 pins, M8 straps every
10.8 um and M9 straps every 21.6 um, which are the top's supply pins. Each
splat buffer has a grid of its own: three M5 columns of each net on a
2.7 um pitch cross its M4 pins, and each column has stacks to every M8
strap over the buffer.

The tile grid was sized for about 40 mA (25 mW) in the tile: the rails
between M5 columns drop about 0.4 mV and the M5 columns between M6 straps
about 2.7 mV, inside the tile's 6.3 mV (1%). The analysis with the
workload's power replaces this estimate.

The top is sized on sign-off's workload power at the typical corner
(0.7 V). Of its 219.8 mW the eight tiles draw 5.35 mW each and the SRAMs
30 mW, which leaves 147 mW, or 210 mA on each net, in the top's own cells.
The top's 2% is 14 mV. The rows cover 58,300 um2, an average of 3.6 uA/um2,
and the band and the east end draw about twice that.

An M5 column of 0.12 um has about 3.9 ohm/um. It collects the rails'
current between the M8 straps of its net and drops about I r L / 8 at the
middle of a span of length L. With straps every 21.6 um a span carried
about 0.85 mA in the band (a 5.4 x 21.6 um strip) and dropped about 9 mV,
and more where a column runs out past its last strap towards a tile row or
the die edge. The drop goes with the square of the strap pitch, so M8 every
10.8 um quarters it.

A splat buffer draws 1.4 mA on each net through its M4 pins, which reach
the grid only where an M5 column crosses them. The core columns leave some
buffers a single column of each net (``g_bank[0].g_set[1]`` among them),
and that column's vias and stacks then carried the whole current. With
three columns a net each path carries a third.

A stack from M5 to M8 lands on M6 with the height of its via array, and M6
may be at most 640 nm tall. The stacks therefore have eight rows of cuts
(a 600 nm landing) and about 3.5 ohm through V5, V6 and V7. With straps
every 10.8 um a stack in the band carries about 0.4 mA, or 1.5 mV. The
shorter landings also leave more M6 tracks to the band's signals than the
1.536 um landings did. The arrays from the M7 columns to M8 keep one row
off each edge of the strap, so a column that ends at its last strap still
encloses every cut.

The drop was read with OpenROAD's ``analyze_power_grid`` on the placed top,
fed on the M9 straps, with the extraction rules' resistances (M8 and M9 at
10 ohm/um for a minimum-width wire), the tiles and SRAMs at the powers above
and the cells' vectorless power shares scaled to 147 mW. At
``g_bank[0].g_set[1]`` it reads 0.06 points above sign-off's routed
figure. Elsewhere it reads higher than sign-off, because vectorless
activity puts more of the power in the AXI ports and the feeders, so its
figures away from the splat buffers are estimates on the safe side.

.. list-table:: Static drop on the placed top of the frozen RTL (``analyze_power_grid``, 0.7 V, trial recorded in ``top-13``)
   :header-rows: 1

   * - where
     - grid of run ``top-12``
     - this grid
   * - ``g_bank[0].g_set[1]``, VDD and VSS
     - 27.8 and 28.9 mV (4.0 and 4.1%)
     - 12.7 and 12.8 mV (1.8 and 1.8%)
   * - worst splat buffer
     - 28.9 mV (4.1%), ``g_bank[0].g_set[1]``
     - 13.6 mV (1.9%), ``g_bank[3].g_set[0]``
   * - worst cell, VDD and VSS
     - 31.9 and 37.0 mV (4.6 and 5.3%)
     - 31.3 and 31.0 mV (4.5 and 4.4%)
   * - cells over 14 mV, VDD and VSS
     - 22,774 and 25,968 of 87,775
     - 1,123 and 1,247

The worst cells are now the AXI ports' output buffers on the north edge
over the east end, where the M5 columns run 7 um past the last M8 strap,
and the frame control and feeders at the east end of the band.

Tile port budgets
~~~~~~~~~~~~~~~~~

Delays count from the mean clock arrival at the registers, as at the top.
Minimum input delays are 20 ps (a top register's clock-to-output at FF) and
minimum output delays 0.

.. list-table::
   :header-rows: 1

   * - ports
     - delay (ps)
     - source or load at the top
   * - ``win_*``
     - 450 in
     - frame control at the east end; the origin feeds the lane's column
       adder in the same cycle
   * - ``pose_*``, ``sample_*``, ``hold``, ``core_rst_n``,
       ``scan_in``
     - 550 in
     - frame control and splat issue at the east end, the reset
       synchronizer at the west end, up to 450 um away
   * - ``gather_*``
     - 350 in
     - the gather registers in the band column beside the tile
   * - ``seg_*``
     - 450 in
     - the broadcast register (columns 2 and 3) or the band's segment
       register (columns 0 and 1), along the band; the texel select lies
       before the tile's first register
   * - ``pose_valid``, ``win_valid``, ``sample_valid``, ``seg_valid``
     - 400 in
     - as above; these also open the root clock gate, which takes the
       clock at the root of the tree, about 250 ps before the registers'
       mean (``gather_valid`` keeps the 350 of its group)
   * - ``lane_index``
     - 0 in
     - tied at the top
   * - ``splat_*``, ``fp_*``, ``pix_*``, ``scan_out``
     - 550 out
     - the crossbar, the segment scheduler and the write path

Pins and scan
~~~~~~~~~~~~~

The tile's pins alternate between M3 and M5 along its south edge, from west
to east: scan, reset and lane number, pose, window, samples and ``hold``,
splat outputs, clock, gather inputs, footprint request, segment tag,
segment texels and pixel. The texels go bit by bit: for each bit, row ``v``
texels 0 to 15 and then row ``v+1`` texels 0 to 15, so each slice of the
texel select sits over its own 32 pins. At the top the AXI ports are on the
north edge over the east end, in name order but for ``axi_wr_wready``: in
name order it stood at the east corner, 90 um east of the write data
registers that it loads (west of the SRAMs), and 116 um of its path to them
lay between the pin and the pop logic (run ``top-23``: -53.2 ps at the
global route), so it stands after ``axi_rd_rdata[255]``, above those
registers. ``core_clk`` is on the north edge over the
channel between tile columns 1 and 2, the ring, strobes and resets on the
west edge beside the band, and the scan ports on M7 off the tiles: the
pairs that lead into the tiles of a column in the free stretch of the south
edge just west of that column, and the top's own pairs, with ``scan_en`` and
``test_mode``, east of the tiles. After stitching, the scan stage moves each
pin of the top's own chains to the edge (south or north) nearer its chain's
first or last flop, on the nearest free M7 track of the west or east end.
The tile channels have no rows for the port buffers, so no own pin stands
there.

A chain holds one clock and at most 250 flops, and runs from a ``scan_in``
bit to the ``scan_out`` bit of the same index that the RTL ties off. A
clock's flops are cut into columns of equal count from west to east, and
each chain climbs the west half of its column and comes back down the east
half. At the top every second chain runs the other way, down and back up,
so its ends lie near the north edge. Chains take their ports in the same
west-to-east order.

The scan ports have the tester's budget of 470 ps in shift mode. In
functional mode nothing samples them, so they keep only 100 ps outside the
block there, and the placement and repair stages give them the whole
cycle. With 470 ps in functional mode the top's own chains missed
setup by 397 ps after placement (run ``top-06``), on the wire from a chain
end in the band to its pin in an end zone. A
synchronizer's second stage follows its first stage. SDFH has only
QN, so the data inverts at every flop; ``build/flow/<level>/scan_chains.txt``
lists each chain in order for the shift simulation.

The shift simulation (``scripts/scan/scan_sim.py``) runs a level's
gate-level netlist, the final one when it exists and otherwise one written
from ``scan.odb``, and at the top each tile runs on the tile's own netlist.
It holds ``scan_en`` and ``test_mode`` at 1, runs both clocks in phase at
10 ns with the resets released, and shifts a pseudo-random bit into every
``scan_in`` in each of the longest chain's length plus 64 cycles. Every
``scan_out`` must repeat its ``scan_in`` after exactly the listed number of
flops, inverted when that number is odd. In the last 32 cycles every listed
flop must also hold the bit of its place in the list, so a chain that is
shorter, longer or in another order than the list fails. The cells are
zero-delay models made from the slow-corner Liberty views, except the clock
gate and the SRAMs, which use the project's models.

``scripts/check_floorplan.py`` holds the placed level to these targets:
utilization at the floorplan within 1 point of 62% or 56%, cells inside the
core and outside the macro halos, tile channels of at most 10 um, every
signal pin on its edge (in the tile on M3 or M5), SRAMs R0 with 5 um of
channel at their pin edge, north tiles R0 and south tiles MX, every chain
with one clock, at most 250 flops and no synchronizer first stage at its
end, and the signal, clock, pin and grid layers within the level's limits.
