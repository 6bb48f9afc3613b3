Front end
=========

The front end turns the two input streams into the forward engine's tile
stream. The pixel input packs beats into the stripe buffer and keeps the
16x16 block sums, the trajectory input fills the trajectory buffer, the
rasterizer builds one kernel per tile into the kernel buffer, and the fetch
reads a tile and its kernel, removes the mean, applies the window and sends
1,024 complex samples to the forward engine. The numeric formats are those of
the specification (sections "Tile input (fetch)", "Kernel (rasterizer)" and
"Window"); this page adds the cycle behaviour that you need to integrate and
verify the four units.

``dbe_front`` instantiates the four units and wires their private buses. You
can instantiate it or the four units directly; the ports below are the same.

Units and ports
---------------

All units run on ``clk`` with the synchronous core reset ``rst``.
``stripe_start`` clears every per-stripe counter. The ``cfg_*`` inputs must
hold their values for the whole stripe.

Pixel input (``dbe_pix_in``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=====================  ===  ====  ===============================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ===============================================
``scan_en``            in   1     test enable of the clock gates
``stripe_start``       in   1     start of a stripe
``cfg_rows``           in   16    ``STRIPE_ROWS``
``pix_in_data``        in   40    four pixels, leftmost in 9:0
``pix_in_valid``       in   1
``pix_in_ready``       out  1     registered; the top ANDs it with reset
``pix_hold``           out  1     registered: a completing beat waited on the
                                  port in the previous cycle
``pix_tiles``          out  11    tiles whose completing beat is accepted
``pix_tile_accepted``  out  1     completing beat accepted in this cycle
                                  (combinational)
``pix_allow``          in   1     level: the completing beat may enter
``pix_stripe_done``    out  1     all ``R x 32`` beats accepted
``rows_released``      in   13    from the fetch
``sb_rd_en``           in   1     stripe-buffer read from the fetch
``sb_rd_addr``         in   10    ring word (macro in 9:8)
``sb_rd_data``         out  64    read data, the cycle after ``sb_rd_en``
``sum_req``            in   1     pulse: add up the tile's four blocks
``sum_band``           in   8     tile whose sum is wanted, held four cycles
``sum_index``          in   3
``tile_sum``           out  20    ``S4``, valid from the sixth cycle after
                                  ``sum_req``
=====================  ===  ====  ===============================================

Trajectory input (``dbe_traj_in``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=====================  ===  ====  ===============================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ===============================================
``stripe_start``       in   1
``cfg_rows``           in   16
``traj_data``          in   64    one sample
``traj_valid``         in   1
``traj_ready``         out  1     registered
``traj_hold``          out  1     registered: a 16th sample waited on the port
                                  in the previous cycle
``traj_rows``          out  8     center rows whose 16 samples are written
``traj_row_accepted``  out  1     16th sample accepted in this cycle
                                  (combinational)
``traj_allow``         in   1     level: the 16th sample may enter
``traj_order_error``   out  1     one-cycle pulse, the cycle after a sample
                                  with an unexpected index
``kernels_built``      in   11    from the rasterizer
``tb_rd_en``           in   1     trajectory-buffer read from the rasterizer
``tb_rd_addr``         in   7
``tb_rd_data``         out  64    read data, the cycle after ``tb_rd_en``
=====================  ===  ====  ===============================================

Rasterizer (``dbe_raster``, parameter ``W``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=====================  ===  ====  ===============================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ===============================================
``scan_en``            in   1     test enable of the clock gate
``stripe_start``       in   1
``cfg_rows``           in   16
``cfg_x0``             in   16    ``STRIPE_X0``
``cfg_y0``             in   16    ``STRIPE_Y0``
``cfg_focal``          in   16    ``FOCAL``
``cfg_cx``             in   16    ``CENTER_X``
``cfg_cy``             in   16    ``CENTER_Y``
``traj_rows``          in   8     from the trajectory input
``tiles_fetched``      in   11    from the fetch
``kernels_built``      out  11    tiles whose kernel is in the kernel buffer
``tb_rd_en``           out  1     trajectory-buffer read
``tb_rd_addr``         out  7
``tb_rd_data``         in   64
``kb_rd_en``           in   1     kernel-buffer read from the fetch
``kb_rd_addr``         in   6
``kb_rd_data``         out  256   read data, the cycle after ``kb_rd_en``
=====================  ===  ====  ===============================================

Fetch (``dbe_fetch``, parameter ``W``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=====================  ===  ====  ===============================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ===============================================
``scan_en``            in   1     test enable of the clock gates
``stripe_start``       in   1
``cfg_rows``           in   16
``tile_go``            in   1     start a tile
``tile_band``          in   8
``tile_index``         in   3
``tile_kslot``         in   2     kernel slot, ``n mod 4``
``fwd_phase``          in   5     forward engine frame counter
``fetch_valid``        out  1
``fetch_first``        out  1     first sample of a tile
``fetch_re``           out  W     ``xr``
``fetch_im``           out  W     ``xi``
``desc_valid``         out  1     with ``fetch_first``
``desc_band``          out  8
``desc_index``         out  3
``desc_mean``          out  16    ``m4``
``desc_first_band``    out  1     band 0
``desc_last_band``     out  1     band ``NB - 1``
``tiles_fetched``      out  11    tiles whose reads are all issued
``rows_released``      out  13    stripe rows that no later tile reads
``sb_rd_en``           out  1
``sb_rd_addr``         out  10
``sb_rd_data``         in   64
``sum_req``            out  1
``sum_band``           out  8
``sum_index``          out  3
``tile_sum``           in   20
``kb_rd_en``           out  1
``kb_rd_addr``         out  6
``kb_rd_data``         in   256
=====================  ===  ====  ===============================================

The counters are 11 bits for tiles and 8 bits for bands and center rows, so
a stripe may have at most 255 bands (``STRIPE_ROWS`` up to 4,096).

Pixel input
-----------

Accepted beats pass an input register and then a staging word that collects
the six pixels of one stripe-buffer word. Because a row is 128 pixels, every
third beat starts a new word pair: a beat at pixel offset ``n mod 12 = 0``
fills slots 0 to 3 of word ``w``, the next one completes ``w`` and starts
``w + 1``, and the third completes ``w + 1``. A completed word goes to a
three-entry write queue as a whole-word write.

When no beat enters the staging word in a cycle and it holds pixels that have
not been written, the staging word is queued as a merge. The staging word
keeps its pixels, so the word is written again as a whole once the missing
pixels arrive. A merge reads the stored word, replaces the slots that the
staging word holds and writes the result back. The slots it leaves alone may
belong to the next row group (words 341, 682 and 1023) or to a row that is
still to come, so the merge never changes a pixel that a tile can still read.

Stripe-buffer cycles
^^^^^^^^^^^^^^^^^^^^

The fetch owns the read port. The head of the write queue uses the macro
only in a cycle in which the fetch does not read the same macro, and a merge
takes three cycles at the head: read, merge (read data back) and write. The
example below has beats at offsets 0 and 4 of a word pair, a pause and the
beat at offset 8, with no fetch read on the macro.

=====  ==============  ==============  ======================  ==============
Cycle  Accepted beat   Input register  Queue push              Macro
=====  ==============  ==============  ======================  ==============
0      offset 0
1      offset 4        offset 0
2                      offset 4        whole word ``w``
3                                      merge ``w + 1``         write ``w``
4                                                              read ``w + 1``
5                                                              (data back)
6      offset 8                                                write ``w + 1``
7                      offset 8        whole word ``w + 1``
8                                                              write ``w + 1``
=====  ==============  ==============  ======================  ==============

The fetch reads at most seven words per 32-cycle tile row, so the write
queue drains at least 25 cycles of 32 on the macro that it shares with the
fetch, and on every other macro in every cycle. Each queue entry, the
staging word and each block sum are clocked through a clock gate of their
own, which opens only in the cycle that loads them.

Ready
^^^^^

``pix_in_ready`` is a flop. For the beat at the head of the stream (the
next beat if one is accepted in this cycle), it is set for the next cycle
when all of these hold:

* a stripe is open (``stripe_start`` seen, fewer than ``R x 32`` beats in);
* the write queue holds at most one entry after this cycle;
* the beat's row ``r`` is below 48, or ``rows_released > r - 48``;
* the beat does not complete a tile, or ``pix_allow`` is high.

A completing beat is beat ``4t + 7`` of row ``16b + 31``. ``pix_allow`` is a
level that is sampled one cycle before the transfer, and the scheduler must
drop it before the next completing beat (four beats later) if that beat is
to wait. At one beat a cycle without fetch conflicts, the port runs at full
rate. Every pause costs one merge, so a source that pauses after every beat
runs at about half rate.

Block sums
^^^^^^^^^^

The pixel input keeps 24 block sums (three row groups of eight 16-column
blocks, 18 bits each), indexed by ``(row / 16) mod 3``. The four beats of a
block row are added up first, and the block is updated once per row, three
cycles after the row's fourth beat; the group's first row overwrites the
stale sum. The new sum is registered before it is written, because it goes
to all 24 blocks. A block read in cycle ``A + 6`` or later includes a beat
accepted in cycle ``A``.

After ``sum_req`` in cycle ``X``, the pixel input reads the four blocks of
``(sum_band, sum_index)`` one a cycle in cycles ``X + 1`` to ``X + 4`` (the
upper pair first, the completing beat's block last) through a single
multiplexer and adds them up, so ``tile_sum`` is valid from cycle ``X + 6``.
A group's sums stay valid until the first beat of row group ``g + 3``, which
the row rule admits only after tile ``(g, 6)`` has read its first row, well
after the fetch has taken its sum.

Trajectory input
----------------

Sample ``j`` of center row ``c`` is written to address ``16 (c mod 8) + j``,
where ``j`` counts arrivals. The index in bits 63:60 is only compared with
``j``; a mismatch gives a ``traj_order_error`` pulse and the sample is still
stored at the arrival position. ``traj_ready`` is set when:

* a stripe is open and fewer than ``(R/16 - 1) x 16`` samples are in;
* the staging register is empty;
* the center row ``c`` of the head sample is below 8, or
  ``kernels_built >= 7 (c - 7)`` (all kernels of row ``c - 8`` built);
* the head sample is not the 16th of its row, or ``traj_allow`` is high.

A sample is accepted at most every third cycle, which is ample for 16
samples a band. The head position (row, index and the kernel count that the
row needs) advances in the cycle after an acceptance, so ``traj_valid``
reaches only the ready, hold, error and staging flops; the next acceptance
is at least two cycles later and sees the new head. ``traj_rows`` counts a center row once its 16th sample is
written, one or two cycles after acceptance.

Trajectory-buffer cycles
^^^^^^^^^^^^^^^^^^^^^^^^

The rasterizer reads the 16 samples of a band on every fourth cycle of its
first 61 cycles and has priority. The staging register writes in any cycle
without a rasterizer read, so a sample waits at most one cycle.

Rasterizer
----------

The rasterizer starts tile ``n = 7b + t`` when its center row is complete
(``traj_rows`` differs from ``b``), its kernel slot is free (``n < 4`` or
``tiles_fetched >= n - 3``) and no other tile is being built. The slot rule
is registered one cycle ahead, off the start path, so no tile starts in the
cycle after the previous one finishes or after ``stripe_start``. It works in
two phases.

The projection reads one sample every four cycles and forms its four
products on one multiplier (focal length times yaw, roll times ``-oy``,
focal length times pitch, roll times ``ox``). The multiplier
(``dbe_projection_multiplier``) leaves the 38-bit product in carry-save
form. The next stage resolves the 16 bits below the binary point and keeps
their carry, the one after adds the upper 22 bits, and two more stages add
the focal and roll products of ``dx`` or ``dy``, so no carry-propagate adder
is wider than 23 bits. The 21-bit displacements are stored, and their sums are
kept in split 12/13-bit accumulators. The offsets are
``ox = (STRIPE_X0 + 16t + 16 - CENTER_X) mod 2**17`` and likewise ``oy``,
read as signed 17-bit values.

The splat then visits every kernel row ``ky`` and, for each row, all 16
samples. A six-stage pipeline removes the mean, clamps, selects the weight
``top`` or ``bottom`` when ``iy + 8`` or ``iy + 9`` equals ``ky``, splits it
between columns ``ix + 8`` and ``ix + 9`` and adds the two parts into the
16-coefficient row register. The row is written to address
``16 (n mod 4) + ky`` in the cycle after its 16th contribution, while the
first contribution of the next row loads the cleared register.

==============================================  =======
Step                                            Cycles
==============================================  =======
projection: 16 reads, 64 products, last ``dy``  73
means                                           1
splat issue (16 rows of 16 samples)             256
splat pipeline and last row write               6
total (start to ``kernels_built``)              336
==============================================  =======

Each kernel row write that meets a fetch read waits one cycle and holds the
rasterizer, so a kernel takes 336 to 352 cycles. From the acceptance of a
late 16th sample to ``kernels_built`` it is 339 cycles without such
conflicts and at most 356 with them and a previous tile that finished just
before, within the 384 cycles of the trajectory acceptance lead.

The rasterizer's flops run on a clock gated by ``dbe_clock_gate``. It is
enabled while a tile is being built, when one can start, at
``stripe_start`` and in reset, and it stops for the cycle in which a
finished row waits for a fetch read. Each stored displacement, each kernel
coefficient and each group of operand registers also has a gate of its own,
so no register of these banks needs a load multiplexer. These gates take
``clk`` directly, not the rasterizer's gated clock, and their enables
include the rasterizer's enable, so every register sits behind exactly one
clock gate and the clock tree stays shallow. The kernel buffer macro stays
on ``clk``.

Kernel-buffer cycles
^^^^^^^^^^^^^^^^^^^^

The fetch reads half a kernel row at ``x = 0`` (coefficients 8 to 15) and at
``x = 24`` (coefficients 0 to 7) of every tile row ``y`` below 8 or from 24
on, 32 reads a tile, and has priority. The rasterizer writes one row per 16
cycles. A write never waits more than one cycle, because the fetch's reads
are at least eight cycles apart.

Fetch
-----

``tile_go`` latches the tile. Three cycles later the fetch requests the
tile sum, and nine cycles after ``tile_go`` it samples ``tile_sum`` and forms
``m4``. The completing beat's block is read at ``tile_go + 7``, so a beat
accepted up to one cycle after ``tile_go`` would still be in the sum; the
rule that it is accepted at least one cycle before ``tile_go`` leaves two
cycles of margin. From seven cycles after ``tile_go`` the fetch waits for
``fwd_phase`` to be 23 and then starts stage 0, which issues the memory
reads. The pipeline has eight stages (memory,
word and window selection, pixel and window partial products, residual and
low sum, window weight, residual partial products, rounding carry, output),
so the first sample leaves when ``fwd_phase`` is 0, 16 to 47 cycles after
``tile_go``. The fetch relies on ``fwd_phase`` advancing by one every cycle.

======================================  ===================================
Event                                   Cycle
======================================  ===================================
``tile_go``                             ``G``
``sum_req``                             ``G + 3``
``tile_sum`` sampled                    ``G + 9``
first stage 0                           ``S``, from ``G + 8`` to ``G + 39``
``fetch_first``, ``desc_valid``         ``S + 8``
row ``y`` read for tile ``(b, 6)``,     ``S + 32y + 32``
``rows_released`` becomes
``16b + y + 1``
``tiles_fetched`` increments            ``S + 1024``
last sample                             ``S + 1031``
======================================  ===================================

The stripe words of a tile row are read when the row's first pixel or a new
word comes up, six or seven reads per row. ``rows_released`` advances only
for tile 6 of a band, for rows ``y < 16``, and for all 32 rows in the last
band. ``tiles_fetched`` frees the kernel slot once all reads of the tile are
issued. The word register, the tile registers and the descriptor are
clocked through clock gates.

Unit test
---------

The testbench in ``tb/unit/front`` runs ``dbe_front`` against a Python
model of the fetch output. It plays the scheduler (tiles in order, at most
one ``tile_go`` per 2,048 cycles, where possible in the cycle after the
completing beat) and a free-running ``fwd_phase``. It checks every
``fetch_re``, ``fetch_im`` and descriptor bit for bit, the phase and delay of
``fetch_first``, the beat and sample counts, the order-error pulses and that
no transfer is accepted outside a stripe or during reset. The sources pause
at random, after every word phase and at the row-group seams. A second
stripe is abandoned once by a reset in mid-traffic and run again. Run it
with::

   tb/unit/front/run.sh [WIDTH [SEED [ROWS,ROWS,...]]]

The last line reads ``PASS tb_front`` or ``FAIL tb_front``. The third stripe
of the list runs with the pixel allowance always open, so it needs at least
64 rows for the row-release hold to be covered.
