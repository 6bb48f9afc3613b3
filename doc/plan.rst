Mesite-DBE specification
========================

Mesite-DBE removes spatially varying motion blur from still-capture luma in
the camera ISP. You feed it one stripe at a time, 128 pixels wide, together
with the gyro trajectory of the exposure. The engine cuts the stripe into
32x32 tiles on a 16-pixel hop, builds a blur kernel for each tile from the
trajectory, deconvolves the tile with a Wiener filter in the frequency domain
and adds the tiles back together. Finished rows leave in raster order.

This page is the contract between the units, the reference model
(``model/``) and the testbench. Every number that verification needs is
given here once. The ports, the ring protocol and the registers are in
*Mesite-DBE interface*.

.. contents::
   :local:

Notation
--------

``W`` is the datapath width ``DATA_WIDTH`` (14 to 18, default 14) and
``G = W - 16``. All values are two's complement integers.

``rnd(v, s)``
   Rounding right shift, ``(v + 2**(s-1)) >> s`` with an arithmetic shift,
   for ``s >= 1``; ``rnd(v, 0) = v``. Ties round towards plus infinity.

``rne(v, s)``
   Rounding right shift with ties to even, ``(v + 2**(s-1) - 1 + v[s]) >>
   s`` for ``s >= 1``, where ``v[s]`` is bit ``s`` of ``v``; ``rne(v, 0) =
   v``. For ``s = 1`` this is ``(v + v[1]) >> 1``.

``sat(v, n)``
   Saturation to the signed ``n``-bit range ``[-2**(n-1), 2**(n-1)-1]``.

``bitrev5(p)``
   The five bits of ``p`` in reverse order.

Stripe and tile geometry
------------------------

A stripe is ``R = STRIPE_ROWS`` rows of 128 pixels, with ``R`` a multiple of
16 from 32 to 4,096. It holds ``NB = R/16 - 1`` bands. Band ``b`` covers
stripe rows ``16b`` to ``16b+31`` and holds seven tiles; tile ``t`` of a band
covers columns ``16t`` to ``16t+31``. Tiles are processed in order ``(0,0),
(0,1), ..., (0,6), (1,0), ...``; the running tile number in a stripe is
``n = 7b + t``.

The tile's center is at column ``16t+16`` and row ``16b+16`` of the stripe,
that is at frame position ``Xc = STRIPE_X0 + 16t + 16``, ``Yc = STRIPE_Y0 +
16b + 16``. All tiles of a band share the center row, and the trajectory
carries 16 samples for each center row, so a stripe takes ``16 NB`` samples.

Window
^^^^^^

The analysis window and the synthesis window are the same 1-D table
``w[i]``, ``i = 0..31``, applied along both axes:

* interior half: ``w[i] = floor(sin(pi (i + 0.5) / 32) * 2**15 + 0.5)``;
* flat half: ``w[i] = 2**15``.

A tile uses the flat table for ``i < 16`` along x when ``t = 0``, for ``i >=
16`` along x when ``t = 6``, for ``i < 16`` along y when ``b = 0`` and for
``i >= 16`` along y when ``b = NB-1``. The 2-D weight is ``w2(x, y) =
rnd(wx[x] * wy[y], 15)`` (at most ``2**15``). Because ``sin**2 + cos**2 = 1``
on a 16-sample hop, the products ``wa * ws`` of overlapping tiles add to one
at every pixel of the stripe.

Numeric formats
---------------

Tile input (fetch)
^^^^^^^^^^^^^^^^^^

The pixel input keeps the sum of every 16x16 block (18 bits). A tile's sum
``S4`` is the sum of its four blocks (20 bits), and its mean, with four
fraction bits, is ``m4 = rnd(S4, 6)``.

For each tile pixel ``p`` (10 bits) at tile position ``(x, y)``:

* residual ``r = 16 p - m4`` (15 bits, four fraction bits);
* real input ``xr = sat(rnd(r * w2, 33 - W), W)``.

The real input therefore carries the windowed residual with ``W - 14``
fraction bits (two at ``W = 16``). Its magnitude stays below ``2**(W-4)``,
so the saturation never acts.

Kernel (rasterizer)
^^^^^^^^^^^^^^^^^^^

The kernel sum is ``S = 2**min(14, W-2)``, so each of the 16 samples carries
``U = S/16`` (256 at ``W = 14``, 1024 at ``W >= 16``).

For sample ``j`` of a tile (pitch ``ap``, yaw ``ay``, roll ``ar``, signed
20-bit angles in units of ``2**-24`` rad), with ``f = FOCAL`` (unsigned 16
bits, pixels) and the frame offsets ``ox = Xc - CENTER_X``, ``oy = Yc -
CENTER_Y`` (signed 17 bits):

* ``dx = (f * ay - ar * oy) >>> 16``, ``dy = (f * ap + ar * ox) >>> 16``
  (arithmetic shifts; eight fraction bits);
* the means ``mx = (sum of dx) >>> 4`` and ``my = (sum of dy) >>> 4`` over
  the tile's 16 samples;
* ``ex = clamp(dx - mx, -2048, 1792)``, ``ey = clamp(dy - my, -2048,
  1792)``;
* integer parts ``ix = ex >>> 8``, ``iy = ey >>> 8`` (-8 to 7) and fractions
  ``fx = ex & 255``, ``fy = ey & 255``.

The sample's weight is split exactly:

* ``top = (U * (256 - fy)) >> 8``, ``bottom = U - top``;
* ``t0 = (top * (256 - fx)) >> 8``, ``t1 = top - t0``;
* ``b0 = (bottom * (256 - fx)) >> 8``, ``b1 = bottom - b0``.

``t0``, ``t1``, ``b0`` and ``b1`` are added to the kernel coefficients at
``(kx, ky) = (ix+8, iy+8)``, ``(ix+9, iy+8)``, ``(ix+8, iy+9)`` and
``(ix+9, iy+9)``. A weight that falls on index 16 is zero by construction
and is dropped. The 16x16 kernel sums to ``S`` exactly. A coefficient is an
unsigned 16-bit value.

Coefficient ``(kx, ky)`` means a displacement of ``(kx - 8, ky - 8)``
pixels: the blurred image is the sharp one convolved with the kernel. The
fetch pairs tile position ``(x, y)`` with coefficient ``((x+8) mod 32, (y+8)
mod 32)`` when both indices are below 16, else with zero, so the kernel's
center lies at the tile's origin. The imaginary input is ``xi`` = that
coefficient.

FFT engines
^^^^^^^^^^^

Both engines compute a 32-point transform, one complex ``W``-bit sample a
cycle, as five butterfly stages ``B1`` to ``B5`` with spans 16, 8, 4, 2 and
1, and four twiddle stages ``T1`` to ``T4`` between them. Stream position
``p`` (0 to 31) is the position of a sample within its 32-sample frame.

A butterfly at span ``L`` takes positions ``p`` and ``p+L`` (``p & L = 0``)
and gives ``a + b`` at ``p`` and ``a - b`` at ``p+L``. A scaled butterfly
gives ``rne(a + b, 1)`` and ``rne(a - b, 1)``. Ties go to even because
ties-up rounding adds a quarter LSB to every output, which the inverse
engine would gather at tile position (0, 0). Every result is saturated to
``W`` bits.

A twiddle stage multiplies the sample at position ``p`` by ``W32**e`` with
``W32 = exp(-2 pi j / 32)``:

=====  ========================================================
Stage  Exponent ``e(p)`` (``p[i]`` is bit ``i`` of ``p``)
=====  ========================================================
T1     ``8 * p[4] * p[3]``
T2     ``4 * p[2] * (p[4] + 2 p[3])``
T3     ``p[1:0] * (p[4] + 2 p[3] + 4 p[2])``
T4     ``8 * p[1] * p[0]``
=====  ========================================================

The coefficients are ``c(e) = floor(cos(2 pi e/32) * 2**(W-2) + 0.5)`` and
``s(e) = floor(-sin(2 pi e/32) * 2**(W-2) + 0.5)``. A sample ``a + jb`` becomes

* ``re = sat(rnd(a c - b s, W-2), W)``, ``im = sat(rnd(a s + b c, W-2), W)``.

Exponents that are multiples of 8 give exact results (an exchange or a
negation), and any exact implementation of the formula is allowed.

The forward engine (decimation in frequency) applies ``B1, T1, B2, T2, B3,
T3, B4, T4, B5`` to a frame in natural order and leaves ``X[bitrev5(p)]`` at
position ``p``. The inverse engine is its mirror (decimation in time): it
applies ``B5, conj(T4), B4, conj(T3), B3, conj(T2), B2, conj(T1), B1`` to a
frame whose position ``p`` holds ``X[bitrev5(p)]`` and leaves sample ``n`` at
position ``n``. ``conj(T)`` uses ``-s(e)`` in place of ``s(e)``.

Scaling is fixed per stage and the same at every ``W``. The first pass is
the forward row pass and the inverse first pass. Note that the inverse
engine applies B5 first.

=============  ====================  ===================================
Engine         First pass            Second pass
=============  ====================  ===================================
forward        B1, B4, B5 scaled     B2, B3, B4 scaled
inverse        B5 scaled             B5 scaled
=============  ====================  ===================================

So the forward transform is ``DFT/64`` and the inverse ``IDFT/4`` (without
the ``1/1024``). The inverse output ``z`` carries ``W - 12`` fraction bits.
The forward engine never saturates for any tile of 10-bit pixels under any
window together with any kernel of sum ``S``. The largest bound over all
stages is 0.839 of full scale, at the spectrum. The page *Numeric formats
of the FFT path* derives the bound after every stage and says when the
inverse engine can saturate (only on deconvolved residuals far beyond
natural images).

Forward passes
^^^^^^^^^^^^^^

The row pass takes the tile row by row, ``y = 0..31``, each row in natural
column order, as frames of 32. Its output frame for row ``y`` holds
horizontal frequency ``k1 = bitrev5(p)`` at position ``p``. The column pass
then takes, for each position ``p = 0..31`` in turn, the 32 rows ``y =
0..31`` of that position; its output holds vertical frequency ``k2 =
bitrev5(q)`` at position ``q``. Its consecutive outputs ``q = 2i, 2i+1``
are the bins ``(k1, k2)`` and ``(k1, k2 + 16)`` with ``k2 = bitrev5(2i) <
16``, and they form one spectrum word.

Wiener unit
^^^^^^^^^^^

For a bin ``k = (k1, k2)`` and its partner ``-k = (-k1 mod 32, -k2 mod 32)``,
with ``Z(k) = a + jb`` and ``Z(-k) = c + jd`` (``W`` bits each):

* ``Y2 = (a + c) + j (b - d)`` and ``H2 = (b + d) + j (c - a)`` (``W+1``
  bits each; twice the tile and kernel spectra);
* ``N = Y2 * conj(H2)``, so ``Nr = Y2r H2r + Y2i H2i`` and ``Ni = Y2i H2r -
  Y2r H2i`` (``2W+3`` bits);
* ``D = H2r**2 + H2i**2 + K2`` with ``K2 = (WIENER_K << (2E + 2)) >> 16``
  and ``E = min(14, W-2) - 6`` (unsigned ``2W+3`` bits).

``WIENER_K`` is the noise-to-signal ratio for a kernel of unit sum, in
units of ``2**-16``. It resets to 1,024 (1/64), which gave the best
deblurring gain on the model's test scenes. When ``D = 0`` the output is zero. Otherwise:

* ``e`` is the position of the leading one of ``D``;
* the mantissa ``m`` (16 bits, ``1.15``) is ``D`` shifted so that its leading
  one is bit 15, keeping the top 16 bits (lower bits are dropped);
* the seed ``r0 = floor(2**16 / (1 + (i + 0.5)/256) + 0.5)`` with ``i =
  m[14:7]`` comes from a 256-entry table;
* one Newton step: ``t = m * r0`` (32 bits), ``v = 2**32 - t``, ``r1 = min((r0 *
  v) >> 31, 65535)``;
* ``X = sat(rnd(N * r1, 16 + e - E), W)`` for both parts.

So ``X ~= Y conj(H) 2**E / (|H|**2 + K)``, which is ``DFT(x)/64`` for a
sharp tile ``x`` when ``K`` is zero. The leading-zero count, the normalize
and the seed table each take their own pipeline stage, and every multiplier
of 16x16 bits or more and every carry-propagate adder over 24 bits takes at
least two stages.

Overlap-add and output
^^^^^^^^^^^^^^^^^^^^^^

The inverse engine's second pass gives the deconvolved residual ``z``
(``W`` bits, real part; the imaginary part is dropped) for tile position
``(x, y)``, row by row in natural column order. The overlap-add forms, with
``w2`` the same 2-D weight as the fetch:

* ``v = zs + rnd(m4 * w2, 15)`` (four fraction bits), with ``zs = z *
  2**(16-W)`` when ``W <= 16`` and ``zs = rnd(z, W-16)`` when ``W > 16``;
* ``c = rnd(v * w2, 15)``;
* the accumulator sample (signed 16 bits, four fraction bits) becomes
  ``sat(c, 16)`` at the word's first contribution and ``sat(acc + c, 16)``
  after.

A word's first contribution is the one from tile ``(b, t)`` at tile position
``(x, y)`` with ``(b = 0 or y >= 16)`` and ``(t = 0 or x >= 16)``.

The output pixel is ``clamp(rnd(acc, 4), 0, 1023)``.

A stripe with zero motion passes through within rounding (correlation with
the input 0.9999 or better). A flat stripe with zero motion comes out
exactly. A 48-row ramp, pixel ``4x + 8y + 64`` at column ``x`` and row
``y``, with zero motion comes out within these bounds at the reset value of
``WIENER_K``, which also shrinks the residual by 1/65:

===========  =====  =====  =====  =====  =====
``W``        14     15     16     17     18
===========  =====  =====  =====  =====  =====
max (steps)  9      6      4      3      3
rms (steps)  1.98   1.35   1.14   1.06   1.04
===========  =====  =====  =====  =====  =====

Memories
--------

All 22 macros are single-port and behind wrappers. A macro takes at most
one access a cycle, a write writes the whole word, and read data is valid
only in the cycle after the access. Every wrapper asserts the first rule.

=====================  =================  ==================================
Buffer                 Macros             Word
=====================  =================  ==================================
stripe                 4 x 256x64         six pixels, pixel ``i`` in bits
                                          ``10i+9 : 10i``; bits 63:60 zero
kernel                 1 x 64x256         one kernel row, coefficient ``kx``
                                          in bits ``16kx+15 : 16kx``
trajectory             1 x 128x64         one sample as it arrived
forward transpose      4 x 256x64         two complex samples
spectrum               4 x 256x64         two complex samples
inverse transpose      4 x 256x64         two complex samples
accumulator            4 x 256x64         four samples, column ``c`` in bits
                                          ``16(c mod 4)+15 : 16(c mod 4)``
=====================  =================  ==================================

A complex sample takes 32 bits, the real part in the low half. The FFT
memories hold 16-bit parts: a ``W``-bit value ``v`` is written as ``v << -G``
when ``G <= 0`` and as ``sat(rne(v, G), 16)`` when ``G > 0``, and read back
with the inverse shift (``>>> -G`` or ``<< G``).

Stripe buffer
^^^^^^^^^^^^^

Stripe row ``r`` and column ``c`` is pixel ``n = (r mod 48) * 128 + c`` of a
6,144-pixel ring, held in word ``n / 6`` (slot ``n mod 6``); word ``w`` is in
macro ``w >> 8`` at address ``w & 255``. Words 341 and 682 hold pixels
of two 16-row groups (word 1023 ends the ring), so a partial word is always
merged by read-modify-write.

Kernel buffer
^^^^^^^^^^^^^

Tile ``n`` uses kernel slot ``n mod 4``; row ``ky`` of the slot is at address
``16 (n mod 4) + ky``.

Trajectory buffer
^^^^^^^^^^^^^^^^^

Sample ``j`` of center row (band) ``b`` is at address ``16 (b mod 8) + j``.

Transposes
^^^^^^^^^^

Each transpose has two halves (one tile each, alternating by tile), and a
half has two macros, one for even and one for odd rows. The first-pass
output of row ``y`` (frame position ``p``) lives at macro ``(half, y mod
2)``, address ``16 (y >> 1) + (p >> 1)``, slot ``p mod 2``. Writes come every
second cycle and pass through a one-entry slip register; a read and a write
to the same macro in one cycle let the read go and delay the write by one
cycle.

Spectrum buffer
^^^^^^^^^^^^^^^

Two halves alternate by tile; each half has banks 0 and 1. The word with
bins ``(k1, k2)`` and ``(k1, k2+16)`` (``k2 < 16``) is at

* bank ``k1[4]``, address ``{k1[3:0], k2[3:0]}`` when ``k1[3:0] != 0``;
* bank ``k2[3]``, address ``{4'b0000, k1[4], k2[2:0]}`` when ``k1`` is 0 or 16.

A bin and its partner are then in different banks of the half, or in one
word (``k2`` of 8, and the self-partnered bins with ``k2`` of 0), so the
Wiener unit reads both in one cycle.

Accumulator
^^^^^^^^^^^

Stripe row ``r`` and column ``c`` is at word ``32 (r mod 32) + c/4``, which
is macro ``(r mod 32) >> 3``, address ``(32 (r mod 32) + c/4) & 255``.

Schedule
--------

The forward engine runs in slots of 2,048 cycles: the row pass takes its
1,024 inputs from the fetch in slot cycles 0 to 1,023, the column pass reads
the forward transpose in cycles 1,024 to 2,047. The engine's frame counter
runs freely, and a slot starts only when it is 0, so idle time between
slots is a multiple of 32 cycles. The pipeline never stops; samples carry a
valid flag, so the tail of a pass drains through bubbles.

The inverse path (Wiener unit, inverse engine, inverse transpose and
overlap-add) runs under one enable, ``inv_en``, which drops when the
overlap-add would write a word that the output has not read yet. The enable
is computed one cycle ahead (``inv_en_next``); a read of any macro on this
path is issued only when ``inv_en_next`` is 1, so its data is taken in the
next cycle. When the enable is low, every register of the path holds.

A tile ``n`` starts (its slot begins) only when:

* its completing pixel beat has been accepted and its kernel is built;
* the spectrum half that its column pass writes has been read out by the
  Wiener unit;
* the inverse path has at most 2,048 + 128 enabled cycles of older work
  left. Without output stalls it is then free about 50 cycles after tile
  ``n``'s spectrum completes. An output stall can hold it longer, and tile
  ``n``'s ``wiener_go`` then waits in the Wiener unit, which can hold two
  waiting tiles.

Just-in-time acceptance: the pixel input holds ``pix_in_ready`` low on the
beat that completes tile ``(b, t)`` (stripe row ``16b+31``, beat ``4t+7``)
until the scheduler allows it, which it does no earlier than 64 cycles
before the tile can start. The trajectory input holds ``traj_ready`` low on
the 16th sample of a center row until the band's first tile can start
within 384 cycles.

Latency
^^^^^^^

Tile latency counts core cycles from the later of the tile's completing
pixel beat and its center row's 16th sample to the tile's last accumulator
write. Its budget:

==================================  ======
Step                                Cycles
==================================  ======
rasterizer (trajectory last)           356
acceptance lead and fetch              111
row and column pass                  2,048
forward path latency                    49
Wiener start (launch and phase)         52
inverse passes                       2,048
inverse path latency                    49
overlap-add                             17
total                                4,730
==================================  ======

The rasterizer's time overlaps the trajectory's acceptance lead, so the
total is pessimistic. The limit is 4,800. It holds for every tile provided
the sources and the consumer keep the pace given in *Mesite-DBE interface*,
section "Pacing".

Units
-----

Every unit runs on ``clk`` and a synchronous, active-high core reset
``rst``, except the register ring node, the registers and the ring side of
the crossing, which run on ``ring_clk`` and its own reset. ``W`` is passed
down as the parameter ``W``.

=====================  ===============================================  ===========================================
Unit                   Modules                                          Page
=====================  ===============================================  ===========================================
front end              ``dbe_front``, ``dbe_pix_in``, ``dbe_traj_in``,  *Front end*
                       ``dbe_raster``, ``dbe_fetch``,
                       ``dbe_projection_multiplier``,
                       ``dbe_window_rom``
forward and inverse    ``dbe_fwd``, ``dbe_inv``, ``dbe_fft``,           *FFT paths*
FFT                    ``dbe_fft_transpose``, ``dbe_twiddle_rom``
Wiener unit            ``dbe_wiener``, ``dbe_spectrum``                 *Wiener unit and spectrum buffer*
overlap-add, output    ``dbe_ola``, ``dbe_ola_multiply``,               *Overlap-add and pixel output*
                       ``dbe_ola_delay``, ``dbe_pix_out``
control                ``dbe_sched``, ``dbe_ring_if``, ``dbe_regs``,    *Control, registers and resets*
                       ``dbe_cdc``, ``dbe_reset_sync``, ``dbe_sync``
wrappers               ``dbe_sram_256x64``, ``dbe_sram_64x256``,
                       ``dbe_sram_128x64``, ``dbe_clock_gate``
=====================  ===============================================  ===========================================

The handshakes between the units are:

* The scheduler issues ``tile_go`` at most once per 2,048 cycles, after the
  tile's completing beat (``pix_tile_accepted``) and its kernel
  (``kernels_built``). The fetch then sends 1,024 samples on consecutive
  cycles, the first when the forward engine's free-running ``phase`` is 0,
  16 to 47 cycles after ``tile_go``, and pushes the tile's descriptor (band,
  index, mean, edge flags) to the overlap-add with the first sample.
* The forward path writes the spectrum and pulses ``spec_done`` 2,096
  cycles after the tile's first sample. The scheduler answers with
  ``wiener_go``; the Wiener unit launches when the inverse engine's phase
  and ``in_ready`` allow and sends 1,024 samples on consecutive enabled
  cycles.
* The inverse path gives each tile's 1,024 residual samples to the
  overlap-add, which owns ``inv_en`` and ``inv_en_next``, writes the
  accumulator and pulses ``tile_done`` with the tile's last write. The pixel
  output reads finished rows in cycles that the overlap-add leaves free.
* The scheduler counts the inverse path's older work, 2,048 enabled cycles
  a tile, and holds ``pix_allow``, ``traj_allow`` and ``tile_go`` while it
  exceeds 2,176 (2,560 for the trajectory's longer lead).

Planned size
^^^^^^^^^^^^

The first estimate was about 50,000 placed instances. Synthesis of the
frozen RTL (commit 8620f24) at ``DATA_WIDTH`` 14, the allowed width
nearest that estimate, gave 95,064 standard cells, so the planned size is
about 95,000 placed instances besides the 22 SRAMs. The specification's
bar is 100,000 placed standard cells.

The table splits the synthesized netlist of run 12 (flow commit fcea08f)
by unit, as ``scripts/unit_sizes.py`` counts it. Synthesis keeps the RTL path only in
the names of flip-flops, clock gates and SRAMs, so the script gives every
other cell the unit of the net that it drives when that net is named, and
otherwise the unit of most of the cells that it drives (or, for the 59
cells that feed only ports, of the cells that drive it). A cell that two
units share is counted in one of them, and the rows add up to the
synthesis report's totals. Area is that of the kit's cell outlines.

=====================  =====================  ======  =====  ==========  ========  =====
Unit                   Instance               Cells   Share  Flip-flops  Area      SRAMs
                                                                         (um2)
=====================  =====================  ======  =====  ==========  ========  =====
pixel input            ``u_front.u_pix_in``    5,749   6.0%         990     726.1      4
trajectory input       ``u_front.u_traj_in``     524   0.6%         108      67.1      1
rasterizer             ``u_front.u_raster``    9,808  10.3%       1,743   1,348.5      1
fetch                  ``u_front.u_fetch``     5,843   6.1%         641     721.8      0
forward FFT            ``u_fwd``              14,106  14.8%       1,998   1,789.2      4
spectrum buffer        ``u_spectrum``            163   0.2%           1      11.3      4
Wiener unit            ``u_wiener``           30,146  31.7%       2,582   3,659.4      0
inverse FFT            ``u_inv``              13,076  13.8%       1,996   1,675.4      4
overlap-add            ``u_ola``               8,907   9.4%       1,290   1,164.2      4
pixel output           ``u_pix_out``           1,189   1.3%         158     143.8      0
scheduler              ``u_sched``             2,380   2.5%         404     308.9      0
register crossing      ``u_cdc``               1,944   2.0%         454     257.7      0
ring node              ``u_ring_if``             676   0.7%          97      86.4      0
registers              ``u_regs``                545   0.6%         114      71.0      0
reset synchronizers    ``u_core_reset``,           8   0.0%           4       1.4      0
                       ``u_ring_reset``
total                                         95,064   100%      12,580  12,032.1     22
=====================  =====================  ======  =====  ==========  ========  =====

Most of the Wiener unit's cells go to its complex product, squares, Newton
step and final product, and most of each FFT engine's to its T3 twiddle
multiplier and its butterfly delay lines (868 flip-flops).

Documents
---------

The specification continues in these pages:

* *Mesite-DBE interface*: ports, stripe protocol, register ring, registers
  and resets;
* *Numeric formats of the FFT path*: rounding, scaling and the worst-case
  bounds;
* *Front end*, *FFT paths*, *Wiener unit and spectrum buffer*, *Overlap-add
  and pixel output* and *Control, registers and resets*: each unit's
  pipeline, cycle tables and proofs;
* *Mesite-DBE floorplan and clocking*: the floorplan, power grid, clock
  tree and layer rules;
* *Reference model* and *Verification*: the model, the testbench and its
  runs;
* *Mesite-DBE layout checks*, *Gate-level checks* and *Mesite-DBE hand-off views*:
  the project's own layout, clock, scan and reset checks and the files
  that the flow hands to chip integration;
* *Mesite-DBE integration notes*: placing, feeding, clocking and testing
  the hard block in the SoC;
* *Design review*: the faults found in the plan and their fixes.
