Numeric formats of the FFT path
===============================

The FFT path carries a tile from the fetch through the forward engine, the
Wiener unit and the inverse engine to the overlap-add. This page sets out
its rounding, its fixed scaling and the fraction bits at every interface,
which the specification's "Numeric formats" section states as rules, and
derives the worst case that the scaling is sized for.

Rounding
--------

Two rounding shifts are used. ``v[s]`` is bit ``s`` of ``v`` and every shift
is arithmetic.

``rnd(v, s)``
   Rounding right shift with ties up, ``(v + 2**(s-1)) >> s`` for ``s >=
   1``, and ``rnd(v, 0) = v``. Ties round towards plus infinity.

``rne(v, s)``
   Rounding right shift with ties to even, ``(v + 2**(s-1) - 1 + v[s]) >>
   s`` for ``s >= 1``, and ``rne(v, 0) = v``. A tie (dropped bits exactly
   ``2**(s-1)``) goes to the even neighbour. For ``s = 1`` this is ``(v +
   v[1]) >> 1``.

==================================  ==================
Rounding point                      Operator
==================================  ==================
scaled butterfly, both engines      ``rne(v, 1)``
FFT memory write, ``W > 16``        ``rne(v, W-16)``
twiddle product                     ``rnd(v, W-2)``
fetch, Wiener unit, overlap-add     ``rnd``
==================================  ==================

Half the sums in a scaled butterfly are odd, so rounding their ties up adds
a quarter LSB to every output. The inverse engine gathers that bias of all
1,024 bins at tile position (0, 0). Ties to even remove it. A twiddle product
ties only when its low ``W-2`` bits are exactly ``2**(W-3)``, which the model
shows to be too rare to matter, so the twiddle stages keep ``rnd``.

In the butterfly, ``v[1]`` is ``a[1] ^ b[1] ^ (a[0] & b[0])`` for ``a + b``
and ``a[1] ^ b[1] ^ (~a[0] & b[0])`` for ``a - b``. It replaces the constant
carry-in of the ties-up rounding, gated by the stage's scale flag, so a
rounded output costs one XOR3 and two AND2 cells. Six butterflies have a
scaled pass (all five of the forward engine and B5 of the inverse), which
makes about 100 cells in all. In the memory write the constant ``2**(G-1) -
1`` and a carry-in of ``v[G]`` take the place of the constant ``2**(G-1)``
at no cost.

Tile input (fetch)
------------------

* real input ``xr = sat(rnd(r * w2, 33 - W), W)``.

The real input carries the windowed residual with ``F = W - 14`` fraction
bits, that is ``2**(W-14)`` per pixel unit (four at ``W = 16``). Its
magnitude stays below ``2**(W-4)``, so the saturation never acts.

FFT engines
-----------

A scaled butterfly gives ``rne(a + b, 1)`` and ``rne(a - b, 1)``. Every
result is saturated to ``W`` bits. The twiddle stages are unchanged, with
``re = sat(rnd(a c - b s, W-2), W)`` and ``im = sat(rnd(a s + b c, W-2),
W)``.

Scaling is fixed per stage and the same at every ``W``. The first pass is
the forward row pass and the inverse first pass. Note that the inverse
engine applies B5 first.

=========  ======================  ======================
Engine     First pass              Second pass
=========  ======================  ======================
forward    B1, B4, B5 scaled       B2, B3, B4 scaled
inverse    B5 scaled               B5 scaled
=========  ======================  ======================

So the forward transform is ``DFT/64`` and the inverse ``IDFT/4`` (without
the ``1/1024``). The spectrum holds ``2**(W-20)`` per pixel unit of the
tile's DFT, and the kernel spectrum ``H(0) = S/64 = 2**E``. The inverse
output ``z`` carries ``W - 12`` fraction bits, two more than ``xr``.

FFT memories
------------

The FFT memories hold 16-bit parts. A ``W``-bit value ``v`` is written as
``v << -G`` when ``G <= 0`` and as ``sat(rne(v, G), 16)`` when ``G > 0``,
and read back with the inverse shift (``>>> -G`` or ``<< G``).

Wiener unit
-----------

The constants are unchanged: ``E = min(14, W-2) - 6`` and ``K2 = (WIENER_K
<< (2E + 2)) >> 16``. Because ``H(0) = 2**E`` for every kernel, ``K2`` is
``WIENER_K / 65536`` times ``|H2(0)|**2``, and a zero-motion tile leaves
the unit as ``Y / (1 + WIENER_K / 65536)``. ``WIENER_K`` resets to 1,024, a
noise-to-signal ratio of 1/64.

Overlap-add
-----------

* ``v = zs + rnd(m4 * w2, 15)`` (four fraction bits), with ``zs = z * 2**(16
  - W)`` when ``W <= 16`` and ``zs = rnd(z, W - 16)`` when ``W > 16``;
* ``c = rnd(v * w2, 15)``.

The accumulator and the output rounding are unchanged.

Forward engine headroom
-----------------------

Nothing saturates in the forward engine for any tile of 10-bit pixels under
any window, together with any non-negative kernel of sum ``S``, at every
``W`` from 14 to 18. After a stage, an output depends on ``n`` inputs: the
``2**s`` positions ``p + 32k/2**s`` of one row after stage ``s`` of the row
pass, and those ``2**s`` rows of the row-pass output after stage ``s`` of the
column pass. Its magnitude, and so each of its parts, is at most::

   (Sigma * 2**F + n * (2**F/32 + 1/2) + S) * g**t / 2**k + e

* ``Sigma`` is the largest sum of ``|p - m| * w2`` over those ``n`` pixels,
  for any tile and any window. The sum is convex in the pixels, so a tile of
  0 and 1023 reaches it. The other pixels only move the mean ``m``, linearly,
  so they are all 0 or all 1023, and the bright pixels of the subset take its
  largest weights. The maximum follows from sorting the weights.
* ``n * (2**F/32 + 1/2)`` covers the rounding of ``m4`` (1/32 pixel) and of
  ``xr`` (half an LSB).
* The kernel part of any partial sum is at most ``S``, because the kernel is
  non-negative. Tile and kernel parts add.
* ``g`` is the largest ``|c + js| / 2**(W-2)`` of the twiddle table (1 +
  1.1e-4 at ``W = 14``, 1 + 1.2e-5 at ``W = 16``), ``t`` the number of
  multiplying twiddle stages passed (T2, T3) and ``k`` the number of scaled
  stages passed.
* ``e`` is the rounding error: 0.71 LSB for each rounding point, doubled by
  every unscaled butterfly, plus ``2**(G-1) * 1.41`` at the transpose when
  ``W > 16``. It reaches 32 LSB at the spectrum.

The bound after each stage, as a fraction of ``2**(W-1) - 1``, includes the
twiddle stage that follows the butterfly:

==========  ======  ==========  =====  =====  =====  =====  =====
Stage       ``n``   ``Sigma``   W 14   W 15   W 16   W 17   W 18
==========  ======  ==========  =====  =====  =====  =====  =====
row B1, T1       2       2,041  0.375  0.375  0.375  0.250  0.187
row B2, T2       4       3,740  0.479  0.479  0.478  0.353  0.291
row B3, T3       8       7,015  0.679  0.679  0.678  0.553  0.491
row B4, T4      16      13,439  0.536  0.536  0.535  0.473  0.441
row B5          32      25,955  0.460  0.459  0.459  0.427  0.412
col B1, T1      64      50,252  0.832  0.830  0.830  0.798  0.783
col B2, T2     128      94,040  0.751  0.750  0.749  0.733  0.726
col B3, T3     256     163,882  0.644  0.642  0.641  0.633  0.629
col B4, T4     512     258,156  0.503  0.502  0.501  0.497  0.495
col B5       1,024     432,995  0.839  0.836  0.835  0.831  0.828
==========  ======  ==========  =====  =====  =====  =====  =====

Per pixel, ``Sigma`` falls from 1,020 (two pixels of one row) through 811
(a whole row) to 423 (the whole tile). Without windows the whole tile would
give 511.5, the full-scale checkerboard. The flat half of an edge window
weights a one-band stripe's end tile by up to 0.82 on average, which is what
the last row shows.

The model's checks compute this table and drive the forward engine with
checkerboards, bright and dark rows and columns, a single bright or dark
pixel at each position, strided combs and phase-aligned gratings, under
every window, with the zero-motion kernel and with the whole kernel sum on
one corner tap. They reach 50 to 99 % of the bound after each stage and at
most 0.818 of full scale, with no saturation.

Inverse engine headroom
-----------------------

Let ``x`` be the windowed residual (pixels) whose spectrum the inverse engine
receives. After stage ``s`` of the first pass an output depends on ``32 /
2**s`` rows of ``x``, and after stage ``s`` of the second pass on ``32 /
2**s`` pixels of one row, so the sums of the table above bound the inverse
engine as well. With a zero-motion kernel, at any ``WIENER_K``, ``x`` is the
tile's own residual times ``1 / (1 + WIENER_K / 65536)``, to within the
rounding of the kernel spectrum (about 1 %). The bounds are then:

============  =====  =====  =====  =====  =====
Pass          B5     B4     B3     B2     B1
============  =====  =====  =====  =====  =====
first         0.49   0.63   0.72   0.77   0.79
second        0.41   0.43   0.46   0.50   0.50
============  =====  =====  =====  =====  =====

The input itself is at most 0.83 and the forward rounding error adds less
than 0.5 %. So a zero-motion tile never saturates the inverse engine at any
``W``, and ``z`` stays below ``2**(W-2)``.

With motion, the filter's gain reaches ``128 / sqrt(WIENER_K)`` (4 at
1,024, 16 at 64) at the bins where the kernel's response is small, and
``x`` is the deconvolved residual. When every ``|x|`` is below ``M`` pixels,
the first pass stays below ``M * 2**(W-11)`` and the second pass and ``z``
below ``M * 2**(W-12)``. The inverse engine can therefore saturate only when
the deconvolved residual exceeds about 1,000 pixels in phase across whole
rows, and ``z`` only beyond 2,048 pixels, where the accumulator saturates as
well. Natural images stay well inside this. In the model's test scenes
nothing saturates at the default ``WIENER_K``. At 256 and 512 the
accumulator alone saturates on 6 to 11 samples, and only at 64 does the
inverse engine saturate too (10 to 11 samples, with 15 to 17 in the
accumulator). Uniform random pixels with motion (the bench's ``random_bins``
case) saturate both at the default.
