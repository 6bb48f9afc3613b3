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
``numeric``       ``rnd``, ``sat``, ``bitrev5``, ``memory_write``,
                  ``memory_read`` (16-bit conversion of the FFT memories),
                  ``kernel_sum``, ``wiener_exponent``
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
FFT frames against ``numpy.fft``, all W   max error 4.6 (forward) and 8.4
                                          (inverse) LSB against bounds of 11.8
                                          and 28.9 summed from every rounding
                                          point
forward then inverse returns the tile     rms 3.8 to 4.7 LSB of W bits, max 90
Wiener unit against the formula           within 2 LSB plus ``2**-13``
                                          relative
kernel sum ``2**min(14, W-2)``            exact for 200 random trajectories
                                          at every W
windows partition of unity                within ``8.4e-5`` at every pixel
spectrum bank rule, 1,024 bins            every partner in the other bank or
                                          in the same word
flat stripe at 512, zero motion           exact at every W
ramp stripe, zero motion                  fails, see below
zero-motion stripe, W 14, 15, 16, 18      correlation 0.998 or better
forward engine on worst-case tiles        no saturation at any W; peaks 4,818
                                          after the row pass and 5,483 after
                                          the column pass at ``W = 16``
========================================  =====================================

The ramp check (output within one LSB of the input) fails at every width.
The FFT pair adds rounding noise of about 4 LSB of ``W`` bits rms, which is
``2**-G`` times that in pixel units, and the ties-up rounding of the scaled
butterflies adds a bias that the inverse engine gathers at tile position
``x = 0`` and ``y = 0``. Interior windows weight that position by about
``2**-8``, but the flat half of an edge tile passes it whole, so the error
peaks in the stripe's first column.

===========  ===========  ====================  ========
``W``        max error    max without column 0  rms
===========  ===========  ====================  ========
14           238          42                    11.55
15           126          20                    5.84
16           62           12                    3.06
17           52           6                     1.86
18           22           4                     1.20
===========  ===========  ====================  ========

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

   python3 -m model.deblur_gain                 # WIENER_K 1024
   python3 -m model.deblur_gain --wiener-k 64

With ``WIENER_K`` 1024 (a noise-to-signal ratio of 1/64), the figures are:

=====  ============  ==============  =======
``W``  blurred (dB)  deblurred (dB)  gain
=====  ============  ==============  =======
14     22.09         26.11           +4.02
15     22.09         26.55           +4.47
16     22.09         26.70           +4.61
17     22.09         26.72           +4.63
18     22.09         26.72           +4.63
=====  ============  ==============  =======

No block saturates. With the register's reset value of 64 the filter
amplifies noise too much for this noise level: the gain is -1.00, -0.05,
+0.28, +0.31 and +0.30 dB for ``W`` of 14 to 18, and the accumulator
saturates on 16 to 24 samples. The loss at narrow widths comes from the FFT
rounding noise above, which the filter amplifies together with the sensor
noise. The stripe with almost no motion (stripe 3, 50.3 dB blurred) drops
to 42.1 dB at ``W = 16`` and 36.5 dB at ``W = 14``, the floor set by the
filter's attenuation and the rounding noise.
