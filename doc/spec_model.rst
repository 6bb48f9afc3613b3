Reference model
===============

The reference model (``model/dbe_model/``) computes, bit for bit, what the
engine writes to every memory and sends on ``pix_out_data`` for a given
stripe, configuration and ``DATA_WIDTH``. It follows the specification's
numeric formats literally (``rnd``, ``sat``, ``bitrev5``, every width and
rounding point) and is written in Python with numpy only. Values are
``int64`` throughout; the widest intermediate, the Wiener product ``N r1``,
is 55 bits at ``W = 18``. Wherever the specification states a width, the
model checks the value against it and raises ``OverflowError`` when it does
not fit.

Organization
------------

The package is split by unit, so a unit testbench can import the function
for its own unit and compare stage by stage.

================  ==============================================================
Module            Main functions
================  ==============================================================
``numeric``       ``rnd``, ``rne``, ``sat``, ``bitrev5``, ``memory_write``,
                  ``memory_read`` (16-bit conversion of the FFT memories),
                  ``input_fraction``, ``output_fraction``, ``kernel_sum``,
                  ``wiener_exponent``
``fft``           ``forward_frame(re, im, pass_index, W)``,
                  ``inverse_frame(re, im, pass_index, W)``,
                  ``forward_tile(tile_re, tile_im, W)``,
                  ``inverse_tile(in_re, in_im, W)``, ``twiddle_table(W)``,
                  ``EXPONENTS`` (T1 to T4)
``wiener``        ``wiener_bin(z_pos, z_neg, K, W)``,
                  ``wiener_tile(spectrum_re, spectrum_im, K, W)``,
                  ``seed_table()``, ``reciprocal(D)``, ``scaled_k(K, W)``
``raster``        ``tile_kernel(samples, focal, ox, oy, W)``,
                  ``displacements(...)``, ``tile_offsets(cfg, band, index)``
``fetch``         ``block_sums(pixels)``, ``tile_mean(sums, band, index)``,
                  ``real_input(tile, m4, w2, W)``, ``imaginary_input(kernel)``
``window``        ``INTERIOR``, ``axis_table(first, last)``,
                  ``tile_weights(band, index, bands)``
``ola``           ``contribution(z, m4, w2, W)``, ``first_mask(band, index)``,
                  ``accumulate(acc, band, index, c)``, ``output_pixels(acc)``
``stripe``        ``process_stripe(pixels, samples, cfg, W)``,
                  ``tile_inputs(...)``, ``order_error(samples)``
``packing``       pixel beats, trajectory samples, stripe, kernel, FFT and
                  accumulator words
``address``       stripe ring, kernel, trajectory, transpose, spectrum and
                  accumulator locations
================  ==============================================================

Every FFT and Wiener function works on arrays with any number of leading
dimensions, so one call handles all tiles of a stripe. The array layouts are:

==========================  ===================================================
Data                        Layout
==========================  ===================================================
frame                       ``(..., 32)`` by stream position ``p``
tile, ``w2``, FFT output    ``(..., y, x)``
stored spectrum             ``(..., k1, k2)``, 16-bit parts as written to the
                            spectrum buffer
Wiener output               ``(..., r, q)`` with ``k1 = bitrev5(r)`` and
                            ``k2 = bitrev5(q)``, the order the inverse engine
                            takes
kernel                      ``(ky, kx)``
samples                     rows of ``(pitch, yaw, roll[, index])`` in arrival
                            order
==========================  ===================================================

``forward_tile`` returns the spectrum as stored. ``wiener_tile`` applies the
read conversion itself. Both transposes are modelled as a reorder with the
16-bit write and read conversion, since their address map moves no value.

Pass a dictionary as ``stats`` to count saturations by block (``forward``,
``wiener``, ``inverse``, ``accumulator``), and a dictionary as ``trace`` to
``process_stripe`` to receive every tile's intermediate values (``xr``,
``xi``, means, weights, kernels, spectrum, Wiener output, ``z``,
contributions and the final accumulator).

Decisions where the specification is silent
-------------------------------------------

* A spectrum word holds bin ``(k1, k2)`` with ``k2 < 16`` in bits 31:0 and
  ``(k1, k2+16)`` in bits 63:32, the column pass's output order.
* A trajectory sample is used in its arrival position whatever its index;
  ``order_error`` reports the ``TRAJ_ORDER`` condition.
* When ``D = 0`` both parts of the Wiener output are 0. This happens only
  when ``H2`` is zero and ``K2`` is 0 (``WIENER_K`` below 4 at ``W = 14``).
* The accumulator starts with no defined content. The first contribution to
  every word writes it, so the model's initial zeros never reach the output.

Tests
-----

You run the model's own checks from the repository root::

   python3 -m pip install pytest
   python3 -m pytest -v tests/cases/test_model.py

Each check also runs once on a deliberately wrong input (a twiddle taken
from the wrong exponent, a corrupted seed or window entry, the spectrum bank
rule before its fix, a kernel coefficient wrapped at ``W = 15``, an
oversized forward input) and must fail there.

========================================  =====================================
Check                                     Result
========================================  =====================================
``rne`` on ties                           ties go to the even neighbour
FFT frames against ``numpy.fft``, all W   max error 3.1 (forward) and 7.6
                                          (inverse) LSB against bounds of 10.9
                                          and 36.5 summed from every rounding
                                          point
forward then inverse returns the tile     rms 1.67, 0.82, 0.41, 0.28 and 0.22
                                          pixels for ``W`` of 14 to 18
Wiener unit against the formula           within 2 LSB plus ``2**-13``
                                          relative
kernel sum ``2**min(14, W-2)``            exact for 200 random trajectories
                                          at every W
windows partition of unity                within ``8.4e-5`` at every pixel
spectrum bank rule, 1,024 bins            every partner in the other bank or
                                          in the same word
flat stripe at 512, zero motion           exact at every W
ramp stripe, zero motion                  within the bounds of the table below
ramp stripe within one LSB                met at ``W`` of 17 and 18, missed
                                          (expected failure) at 14 to 16
zero-motion stripe, W 14, 15, 16, 18      correlation 0.9999 or better
forward bound per stage                   below full scale at every W, see
                                          the numeric formats page
forward engine on worst-case tiles        no saturation at any W; at most
                                          0.818 of full scale and 50 to 99 %
                                          of the bound after each stage
inverse engine, zero motion, worst-case   no saturation at ``WIENER_K`` of 0
tiles                                     and 1,024, at any W
========================================  =====================================

The page *Numeric formats of the FFT path* derives the forward
bound. The worst-case tiles are checkerboards, bright and dark rows and
columns, a single bright or dark pixel at each position, strided combs and
phase-aligned gratings under every window.

The ramp stripe is checked with ``WIENER_K`` at 0, where the zero-motion
filter is exactly one and only rounding remains, and at its reset value of
1,024, where the filter also shrinks the residual by 1/65. The error is
spread over the tile, because rounding ties go to even and the spectrum uses
nearly all of the datapath's range. Below ``W = 17`` the FFT pair's rounding
noise keeps it above one LSB, and that check stays in as a listed miss.

=====  ========================  ==========================
``W``  ``WIENER_K`` 0, max/rms   ``WIENER_K`` 1,024, max/rms
=====  ========================  ==========================
14     9 / 1.71                  9 / 1.97
15     4 / 0.96                  6 / 1.34
16     2 / 0.54                  4 / 1.13
17     1 / 0.37                  3 / 1.05
18     1 / 0.23                  3 / 1.03
=====  ========================  ==========================

Bench data
----------

``model/gen_cases.py`` writes the testbench's stimulus and expected output
to ``tests/cases/bench/`` at ``DATA_WIDTH`` 16. That folder's own page gives
the file format and the cases. Regenerate with ``python3 -m
model.gen_cases`` and check with ``python3 -m model.gen_cases --check``.

Deblurring gain
---------------

``model/deblur_gain.py`` measures the gain on synthetic scenes built in code
(boxes, disks, thin bars and gratings with one-pixel antialiased edges over a
gradient). Each of four 128-row stripes, placed across the 4000 x 3000 frame,
gets its own smooth hand-shake trajectory: a slow drift of about 20 mrad/s
per axis (roll 1.5 times larger) plus two tremor tones between 1.5 and
12 Hz. The exposure is 1/15 s and the rolling shutter advances 10 us a row.
Each blurred pixel averages the scene over 64 instants of its own row's
exposure, displaced by ``FOCAL`` times pitch and yaw and by roll times its
offset from the optical center, relative to its mean displacement. So the
blur varies along the stripe through roll. Gaussian noise of 2 LSB and
rounding to 10 bits follow. The trajectory samples of each center row are
taken from the same motion at 16 instants of that row's exposure.

PSNR is measured against the sharp scene over each stripe less 16 pixels
at every edge, where the stripe seams are cropped. Run::

   python3 -m model.deblur_gain                 # WIENER_K at its reset value
   python3 -m model.deblur_gain --wiener-k 64

With ``WIENER_K`` at its reset value of 1,024 (a noise-to-signal ratio of
1/64), the figures are:

=====  ============  ==============  =======
``W``  blurred (dB)  deblurred (dB)  gain
=====  ============  ==============  =======
14     22.09         26.66           +4.58
15     22.09         26.69           +4.61
16     22.09         26.72           +4.63
17     22.09         26.71           +4.63
18     22.09         26.71           +4.62
=====  ============  ==============  =======

No block saturates. The gain against ``WIENER_K`` is flat near its best
between 512 and 1,024:

=====  ======  ======  ======  ======  ======
``W``  64      256     512     1,024   2,048
=====  ======  ======  ======  ======  ======
14     +0.31   +3.29   +4.33   +4.58   +4.03
15     +0.34   +3.36   +4.40   +4.61   +4.04
16     +0.42   +3.41   +4.43   +4.63   +4.06
17     +0.43   +3.42   +4.43   +4.63   +4.06
18     +0.39   +3.39   +4.42   +4.62   +4.05
=====  ======  ======  ======  ======  ======

Below 1,024 the filter amplifies the sensor noise. At 256 and 512 the
accumulator saturates on 6 to 11 samples, and at 64 the inverse engine also
saturates on 10 to 11. The stripe with almost no motion (stripe 3, 50.3 dB
blurred) comes out at 42.6 dB at ``W = 14`` and 43.2 dB at ``W = 16`` and
above, the floor set by the filter's attenuation of 1/65 and the sensor
noise.
