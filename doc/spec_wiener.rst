Wiener unit and spectrum buffer
===============================

The Wiener unit (``dbe_wiener``) reads a tile's packed spectrum from one half
of the spectrum buffer (``dbe_spectrum``), separates the tile spectrum and the
kernel spectrum from each pair of conjugate bins and sends the filtered
spectrum to the inverse engine, one complex sample on every enabled cycle.
The formulas are those of the specification, section "Numeric formats",
"Wiener unit". This page gives the pipeline that computes them, the read
schedule and the timing that the scheduler and the inverse engine rely on.

Spectrum buffer
---------------

The buffer holds four 256x64 macros, one for each half and bank. The column
pass writes one half through ``spec_we`` while the Wiener unit reads the
other. A read takes bank 0 at ``spec_rd_addr0`` and bank 1 at
``spec_rd_addr1`` of half ``spec_rd_half`` in one cycle, and the two words
appear on ``spec_rd_data0`` and ``spec_rd_data1`` in the next cycle only.
The buffer registers the half of each read to select the data, so the data
outputs are unknown in a cycle that follows no read.

=================  ====  ====  ==============================================
Port               Dir   Bits  Meaning
=================  ====  ====  ==============================================
``clk``            in    1     core clock (not gated)
``spec_we``        in    1     write one word
``spec_half``      in    1     half written
``spec_bank``      in    1     bank written
``spec_addr``      in    8     address written
``spec_wdata``     in    64    word written
``spec_rd``        in    1     read both banks of one half
``spec_rd_half``   in    1     half read
``spec_rd_addr0``  in    8     address in bank 0
``spec_rd_addr1``  in    8     address in bank 1
``spec_rd_data0``  out   64    bank 0 word, cycle after ``spec_rd``
``spec_rd_data1``  out   64    bank 1 word, cycle after ``spec_rd``
=================  ====  ====  ==============================================

A write and a read of the same half in one cycle fail an assertion, in
addition to the one-access assertion of each macro wrapper.

A word holds bins ``(k1, k2)`` in bits 31:0 and ``(k1, k2+16)`` in bits
63:32, each with the real part in the low 16 bits. These are the column
pass's outputs at positions ``q = 2i`` and ``2i+1``, in that order.

Operation
---------

You start a tile with a one-cycle ``go`` and the half in ``go_half``, once
the tile's last spectrum word is written. The unit then waits for an enabled
cycle in which ``inv_phase`` is 11 and ``inv_ready`` is high, and launches
the tile there. Its first sample leaves 21 enabled cycles later, when the
inverse engine's phase is 0, and the remaining 1,023 samples follow on
consecutive enabled cycles. Slot ``r`` (0 to 31) carries ``k1 =
bitrev5(r)``, and position ``q`` within it carries ``k2 = bitrev5(q)``.
``out_first`` marks the first sample.

``go`` is taken in any cycle, whatever the enable. A ``go`` that cannot
launch yet waits in a two-entry queue, and the waiting tiles launch in
order, each at the end of the tile before it, so tiles can leave back to
back. Two can wait because an output stall holds the inverse engine while
the forward engine completes the next spectrum. The scheduler's older-work
rule keeps a third from coming, and a ``go`` while two wait fails an
assertion.

``busy`` is high from the cycle after ``go`` until the cycle in which the
tile's last sample is on the outputs. The unit's registers run on a clock
gated through ``dbe_clock_gate`` whose enable is ``rst``, ``go`` or
``busy``, with ``scan_en`` as the test enable, so the clock stops while the
unit is idle.

=================  ====  =====  =============================================
Port               Dir   Bits   Meaning
=================  ====  =====  =============================================
``clk``            in    1      core clock
``rst``            in    1      synchronous reset
``scan_en``        in    1      clock-gate test enable
``en``             in    1      inverse path enable (``inv_en``)
``en_next``        in    1      ``en`` of the next cycle (``inv_en_next``)
``go``             in    1      start a tile (``wiener_go``)
``go_half``        in    1      spectrum half of the tile (``wiener_half``)
``cfg_k``          in    16     ``WIENER_K``
``inv_phase``      in    5      inverse engine frame counter
``inv_ready``      in    1      inverse engine can begin a first pass
``spec_rd``        out   1      spectrum read
``spec_rd_half``   out   1      half read
``spec_rd_addr0``  out   8      bank 0 address
``spec_rd_addr1``  out   8      bank 1 address
``spec_rd_data0``  in    64     bank 0 data
``spec_rd_data1``  in    64     bank 1 data
``out_valid``      out   1      sample valid
``out_first``      out   1      first sample of a tile
``out_re``         out   ``W``  real part of ``X``
``out_im``         out   ``W``  imaginary part of ``X``
``busy``           out   1      tile pending or in the pipeline
=================  ====  =====  =============================================

``cfg_k`` is used in stage 5 of every sample, so it must stay constant while
the unit is busy. ``inv_ready`` is sampled in the launch cycle, 21 enabled
cycles before the first sample reaches the inverse engine.

Timing
^^^^^^

=====================================  ============================
Interval                               Enabled cycles
=====================================  ============================
launch to ``out_first``                21
read data on ``spec_rd_data``          19
to its first sample
``go`` to ``out_first``, unit idle     21 to 52 (``inv_ready`` high)
first to last sample of a tile         1,023
=====================================  ============================

The launch waits for the phase, so from an idle unit ``go`` to
``out_first`` is 21 cycles plus 0 to 31 cycles of alignment, and longer
while ``inv_ready`` is low. A Wiener start of 25 cycles or less therefore
needs ``go`` in one of the four enabled cycles up to phase 11.

Read schedule
-------------

The unit reads one word pair every two cycles: the word holding a sample at
an even position ``q`` and its successor, and in the same access the word
holding their partners. Each tile takes exactly 512 reads of one half, and
both banks are read in each of them.

A word's partners lie in the word of ``(-k1 mod 32, -k2 mod 16)``. For
``k2`` of 0 the partner of slot 0 is in slot 0 and the partner of slot 1 in
slot 1. Otherwise the slots cross, because ``-k2 mod 32`` is ``(16 - k2) +
16``. The bank rule of the specification puts the two words in different
banks, or makes them one word:

==========================  ====================  ========  =====================
Word ``(k1, k2)``           Partner word          Slots     Banks
==========================  ====================  ========  =====================
``k1`` not 0 or 16, k2 = 0  ``(-k1, 0)``          straight  ``k1[4]`` and its
                                                            complement
``k1`` not 0 or 16, k2 > 0  ``(-k1, 16 - k2)``    crossed   ``k1[4]`` and its
                                                            complement
``k1`` 0 or 16, k2 = 0      the same word         straight  one word
``k1`` 0 or 16, k2 = 8      the same word         crossed   one word
``k1`` 0 or 16, other k2    ``(k1, 16 - k2)``     crossed   ``k2[3]`` and its
                                                            complement
==========================  ====================  ========  =====================

The bins ``(0, 0)``, ``(0, 16)``, ``(16, 0)`` and ``(16, 16)`` are their own
partners, so they give ``Y2 = 2a`` and ``H2 = 2b`` with no special case.
When the pair is one word, the unused bank is read at the same address and
its data is ignored.

Stalls
------

All registers of the unit hold while ``en`` is low, apart from the ``go``
queue, and the launch happens only in an enabled cycle. A read is issued
only when ``en_next`` is high, so its data is taken in the next cycle. The
address comes from the counter stage in an enabled cycle and from the fetch
stage in a held cycle, because in both cases that is the sample whose data
the next enabled cycle takes. Each read is therefore issued exactly once,
and the data on ``spec_rd_data`` is used only in the cycle after a read.

Pipeline
--------

One sample enters the counter stage on each enabled cycle. ``E = min(14,
W-2) - 6`` and widths are given at ``W = 16``.

=====  ==================  ===================================================
Stage  Name                Registered result
=====  ==================  ===================================================
0      counter             sample number, half, read addresses and word rule
1      fetch               word data arrives, main and partner selected
2      word                four samples, partner slots aligned (4 x 32 bits)
3      separate            ``Y2``, ``H2`` (17 bits), ``Y2r + Y2i``,
                           ``-(H2r + H2i)``, ``H2i - H2r`` (18 bits)
4      digits              12 digit products of ``N`` (18 x 4 and 18 x 5),
                           and for each part of ``H2`` the squares of its
                           halves and their cross product
5      products            6 partial products of ``N`` (18 x 8 and 18 x 9)
                           as digit pairs, ``D`` bits 16:0 with carries,
                           bits 34:17 without
6      chunks              ``Nr``, ``Ni`` bits 16:0 with carries, bits 34:17
                           without, and ``D`` (35 bits)
7      sums                ``Nr``, ``Ni`` (35 bits), ``e`` and the
                           leading-zero count of ``D``
8      normalize           ``m`` (16 bits)
9      seed                ``r0`` from the 256-entry table
10     mantissa product    ``m r0`` as two 16 x 8 products
11     delta               ``delta = 2**31 - m r0`` (24 bits)
12     correction digits   ``r0 delta`` as four 16 x 6 products
13     correction          ``r0 delta`` bits 27:12 of the low half, and the
                           high half (28 bits)
14     carry               carry into bit 31 of ``r0 delta``, and ``r0``
                           plus bits 39:31 (16 bits)
15     final digits        ``N r1`` as eight digit products per part
                           (18 x 4 and 17 x 4, the carry added to the
                           lowest)
16     final products      ``N r1`` as four partial products per part
                           (18 x 8 and 17 x 8)
17     final chunks        ``N r1`` bits 19:8 and 31:20, each with its
                           carry, bits 50:32 without
18     final sum           ``P = N r1`` (51 bits)
19     shift               ``P >>> (15 + e - E)`` (44 bits)
20     round               ``X``, rounded and saturated (16 bits)
=====  ==================  ===================================================

``N`` uses three products instead of four: ``k0 = H2r (Y2r + Y2i)``, ``k1 =
-Y2r (H2r + H2i)`` and ``k2 = Y2i (H2i - H2r)`` give ``Nr = k0 + k2`` and
``Ni = k0 + k1``. Stage 3 forms the three sums from the four memory samples
directly. Each product is split at bit 8 of its 17-bit factor, and each half
again into two digits (bits 3:0, 7:4, 11:8 and the signed bits 16:12), so
stage 4 forms four small products and stage 5 adds them in pairs.

``D`` uses squarers. With ``h = hh 2**8 + hl`` (``hl`` the low 8 bits,
unsigned, and ``hh`` the signed high 9 bits; ``WY/2`` and ``WY - WY/2`` bits
at other widths), ``h**2 = hh**2 2**16 + hl**2 + hl hh 2**9``. The two
squares do not overlap, so stage 4 registers them side by side as one term
and the cross product as the other, and stage 5 adds them like the products
of ``N``. ``D`` skips the digit stage, so it is complete one stage before
``N``. A squarer adds each pair of bits once at twice its weight, and the
pairs with the sign bit of ``hh`` subtract. ``D`` is exact, so it is the
same as before.

``N`` waits in stages 8 to 14 and ``e`` in stages 7 to 18. Each multiplier
of 16 x 16 bits or more is split into partial products in one stage and
added in the next two, and no addition has operands wider than 24 bits at
``W = 16``. The products of ``N``, ``r0 delta`` and ``N r1`` are formed from
digits of 4 to 6 bits in one stage and added in pairs in the next, because a
whole 18 x 9 or 17 x 12 product in one stage left too little setup slack at
the slow corner. Stage 17 adds the four products in 12-bit chunks, because
one 26-bit chunk was the slowest path of the unit; stage 18 adds the lower
chunk's carry into the middle chunk and that carry with the middle chunk's
own into the high chunk. At ``W = 18`` the chunks of the sums of ``N`` and
``D`` grow to 19 and 20 bits and the high chunk of stage 17 to 23 bits.

Reciprocal
^^^^^^^^^^

The Newton step is computed from ``delta = 2**31 - t``, so ``v = 2**31 +
delta`` and ``(r0 v) >> 31 = r0 + floor(r0 delta / 2**31)``. Over all
32,768 mantissas ``delta`` stays within plus and minus ``2**22`` and ``r1``
stays between 32,768 and 65,535, so 24 bits of ``t`` suffice and the limit
of 65,535 never applies. Stage 12 multiplies ``r0`` by the four 6-bit
digits of ``delta`` (the top one signed), and stage 13 adds them into the
product with the low 12 bits of ``delta`` and the one with its signed high
12 bits. Stage 14 keeps only the carry of the low product into bit 31 and
adds bits 39:31 to ``r0`` in parallel, so ``r1`` is that sum plus the carry.
Stage 15 multiplies ``N`` by the 4-bit digits of that sum and, when the
carry is set, adds ``N`` once more to the product of the lowest digit,
instead of spending a stage on ``r1`` itself. This is exact because ``r1``
never exceeds 65,535.

Rounding
^^^^^^^^

With ``s = 16 + e - E``, stage 19 forms ``q = P >>> (s - 1)`` and stage 20
gives ``rnd(P, s) = (q + 1) >> 1``. The result saturates to the largest
value when ``q >= 2**W - 1`` and to the smallest when ``q <= -2**W - 2``.
When ``D`` is 0, ``H2`` is 0 and so is ``N``, so ``X`` is 0 without a
separate path.

Verification
------------

The testbench under ``tb/unit/wiener`` writes each case into the spectrum
buffer, in the half that the unit is not reading, and starts the tile. The
cases are random and full-scale memory words, all words at -32768, full-scale
``W``-bit values, small values (``e`` below 15), all zero with ``K`` of 0
(``D`` of 0 everywhere), a real tile with a zero kernel at ``K`` of 0 and
64, a still kernel at ``K`` of 0 and 64, a motion kernel, isolated impulses
and the largest ``K``. The enable runs without stalls, with random stalls
of 10% and 50% and with long bursts, and ``inv_ready`` drops at random in
half of the cases. Every sample is compared exactly with a Python model of
the formulas (``wiener_cases.py``), which also checks the partner rule for
all 512 words. The bench further checks the phase and ``inv_ready`` at each
launch, gaps within a tile, the number of reads, ``busy`` and the stopped
clock while idle.

Run it with::

   tb/unit/wiener/run.sh

It builds and runs the bench at ``W`` of 16, 14, 15 and 18 (``WIDTHS``
selects others) and ends with a pass or fail line. ``CORRUPT=1`` flips one
expected value, which makes the run fail.
