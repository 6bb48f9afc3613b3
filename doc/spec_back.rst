Overlap-add and pixel output
============================

The back end takes the inverse engine's deconvolved tiles and turns them
into finished rows. The overlap-add (``dbe_ola``) weights every sample,
adds it into the 32-row accumulator by read-modify-write and owns the
enable of the whole inverse path. The pixel output (``dbe_pix_out``) reads
a band's finished rows from the accumulator in the cycles that the
overlap-add leaves free, rounds them to 10 bits and sends them on
``pix_out_*``. The formulas are those of the specification, sections
"Window" and "Numeric formats", "Overlap-add and output"; the accumulator
map is that of "Memories", "Accumulator". This page gives the pipeline that
computes them, the memory schedule, the enable rule and the timing that the
other units rely on.

Both units run on ``clk`` with the synchronous core reset ``rst``. The
overlap-add's pipeline registers run on a clock gated by ``inv_en`` through
``dbe_clock_gate``, with ``scan_en`` as the test enable.

Ports
-----

Overlap-add (``dbe_ola``)
^^^^^^^^^^^^^^^^^^^^^^^^^

===================  ===  =====  ==============================================
Port                 Dir  Bits   Meaning
===================  ===  =====  ==============================================
``clk``              in   1      core clock
``rst``              in   1      synchronous reset
``scan_en``          in   1      clock-gate test enable
``desc_valid``       in   1      push one tile descriptor (from the fetch)
``desc_band``        in   8      band ``b`` of the tile
``desc_index``       in   3      tile ``t`` within the band
``desc_mean``        in   16     tile mean ``m4``, unsigned
``desc_first_band``  in   1      ``b = 0``
``desc_last_band``   in   1      ``b = NB-1``
``in_valid``         in   1      sample valid (from ``dbe_inv``)
``in_first``         in   1      first sample of a tile
``in_re``            in   ``W``  deconvolved sample ``z``
``inv_en``           out  1      inverse path enable, a register
``inv_en_next``      out  1      value of ``inv_en`` in the next cycle
``tile_done``        out  1      the tile's last accumulator write is in this
                                 cycle
``tile_done_band``   out  8      band of that tile
``tile_done_index``  out  3      index of that tile
``band_ready``       out  1      a band's finished rows may be read
``band_row``         out  5      first accumulator row of those rows
``band_last``        out  1      32 rows instead of 16
``acc_rd_req``       in   1      pixel output asks to read a word
``out_row``          in   5      accumulator row of that word
``out_word``         in   5      word within the row
``out_pending``      in   32     rows finished and not yet fully read
``acc_rd_grant``     out  1      the read is issued in this cycle
``acc_rd_data``      out  64     the word, in the cycle after the grant only
===================  ===  =====  ==============================================

=================  =========  ==================================================
Parameter          Default    Meaning
=================  =========  ==================================================
``W``              16         width of ``in_re``, 14 to 18
``Z_FRACTION``     ``W-16``   fraction bits of ``z`` per pixel unit
=================  =========  ==================================================

The unit aligns ``z`` to the accumulator's four fraction bits: it shifts
left by ``4 - Z_FRACTION``, or when ``Z_FRACTION`` exceeds 4 it applies
``rnd(z, Z_FRACTION - 4)``. The default gives the specification's ``v = z *
2**(4-G) + rnd(m4 * w2, 15)``. Set the parameter at the top level if the
inverse engine's output scale is changed.

Pixel output (``dbe_pix_out``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

===================  ===  ====  ==============================================
Port                 Dir  Bits  Meaning
===================  ===  ====  ==============================================
``clk``              in   1     core clock
``rst``              in   1     synchronous reset
``stripe_start``     in   1     the core accepted ``START``
``cfg_rows``         in   16    ``STRIPE_ROWS``, taken at ``stripe_start``
``band_ready``       in   1     from ``dbe_ola``
``band_row``         in   5     from ``dbe_ola``
``band_last``        in   1     from ``dbe_ola``
``acc_rd_req``       out  1     to ``dbe_ola``
``out_row``          out  5     to ``dbe_ola``
``out_word``         out  5     to ``dbe_ola``
``out_pending``      out  32    to ``dbe_ola``
``acc_rd_grant``     in   1     from ``dbe_ola``
``acc_rd_data``      in   64    from ``dbe_ola``
``pix_out_data``     out  40    four pixels, leftmost in 9:0
``pix_out_valid``    out  1
``pix_out_ready``    in   1
``stripe_out_done``  out  1     the stripe's last beat was accepted at the
                                previous edge
===================  ===  ====  ==============================================

``pix_out_data`` and ``pix_out_valid`` come straight from flip-flops, and
``pix_out_ready`` drives only the enables of the output and skid registers
and two flops of the beat count: the beat counter itself counts each beat
in the cycle after it leaves. The top level gates ``pix_out_valid`` with the
asynchronously asserted reset. ``stripe_out_done`` is a one-cycle pulse in
the cycle after the edge that accepts beat ``STRIPE_ROWS x 32`` of the
stripe.

Overlap-add pipeline
--------------------

A sample is taken at every enabled edge at which ``in_valid`` is high. The
unit counts the tile position from ``in_first``, tile row ``y = 0..31`` and
``x = 0..31`` in each, and takes the tile's fields from the head of its
descriptor queue on the tile's first sample. Every stage advances only at
enabled edges.

=====  ==================================================================
Stage  Work
=====  ==================================================================
P0     capture ``z``; look up ``wx`` and ``wy`` in ``dbe_window_rom``, or
       ``2**15`` on the flat half of an edge tile
M1     ``w2 = rnd(wx * wy, 15)``, four stages
M2     ``rnd(m4 * w2, 15)``, four stages
V      ``v``, with ``z`` aligned
M3     ``c = rnd(v * w2, 15)``, four stages
K      gather the four samples of an accumulator word; ``c`` is clamped to
       17 bits, which changes no saturated sum because a stored sample has
       16 bits
D      take the stored word, or zero on the word's first contribution
WR     add and saturate to 16 bits, write the word
=====  ==================================================================

Each product stage splits the value into halves and the weight into bytes,
forms the four partial products (at most 11 x 8 bits) in its first cycle,
joins them in the second and adds the rounded result in two carry-propagate
parts of at most 18 bits. The word's address, its first-contribution flag
and the tile's last word are registered one stage before K from the tail
of the descriptor queue, so every address and enable that a macro sees
starts at a register. A trial synthesis of ``dbe_ola`` at the default
parameters gives about 8,400 cells, of them 1,420 flip-flops.

Latency
^^^^^^^

===================================================  ==============
Interval                                             Enabled cycles
===================================================  ==============
sample on ``in_*`` to its accumulator write          17
a tile's last sample to ``tile_done``                17
``band_ready`` to the band's first ``acc_rd_req``    1
``band_ready`` to the first beat on ``pix_out_*``    3 (core cycles)
===================================================  ==============

``tile_done``, ``band_ready`` and the last write of the tile share one
cycle. ``band_ready`` is raised with the band's tile 6, with ``band_row =
16 (b mod 2)`` and ``band_last`` from ``desc_last_band``.

Descriptor queue
^^^^^^^^^^^^^^^^

The queue holds four descriptors. A descriptor must be pushed at least one
cycle before the edge that takes its tile's first sample, and it is freed
when that sample reaches the stage before K, 12 enabled cycles later. With
one tile every 2,048 cycles the fetch's push at the tile's first forward
sample leaves at most three descriptors in the queue. An overflowing push,
and a first sample with no descriptor, fail assertions.

Accumulator schedule
--------------------

A tile row ``y`` of tile ``(b, t)`` lands in accumulator row ``(16 b + y)
mod 32``, so a whole tile row uses one macro, ``((16 b + y) mod 32) >> 3``,
at words ``4t .. 4t+7`` of the row. The other three macros are free in every
cycle of that tile row.

Without a stall, with the lanes of a word arriving in cycles 0 to 3, the
overlap-add uses the row's macro as follows:

=====================  ===================  =================================
Cycle (mod 4)          Overlap-add          Pixel output
=====================  ===================  =================================
0                      write of a word      blocked
1                      read of the next     blocked
                       word (none on a
                       first contribution)
2, 3                   free                 may read
=====================  ===================  =================================

The read of a word is issued 14 cycles after its lane 3 arrives (cycle 17
for lanes in cycles 0 to 3), and the write 3 cycles later (cycle 20). Under
stalls the read is issued in the cycle before the enabled cycle in which K
holds the word, and the write in the enabled cycle in which WR holds it.
For word ``n`` of a tile row, with ``E(i)`` the ``i``-th enabled cycle and
lane 3 arriving in ``E(j)``, the read lies in ``E(j+15) - 1``, which is at
least ``E(j+14)``, and the write of word ``n - 1`` lies in ``E(j+13)``. The
write of word ``n`` in ``E(j+17)`` comes before the read of word ``n + 1``
at ``E(j+19) - 1`` or later. So the overlap-add never reads and writes one
macro in one cycle.

The pixel output asks for one word at a time, at ``(out_row,
out_word)``. ``acc_rd_grant`` is high when the overlap-add claims neither a
read nor a write of that macro in the cycle. The read claim is formed
without ``inv_en_next``, so the enable is not on the grant's path; a claim
whose read is then withheld by a stall costs the pixel output one cycle.

Enable rule
-----------

The overlap-add would write word ``(row, word)`` in the next cycle when WR
will then hold a valid word: the word in D if ``inv_en`` is high, else the
word in WR. That word is unread when

* ``out_pending[row]`` is set, and
* it is not a word that the pixel output has already been granted, that is
  not ``row = out_row`` with ``word < out_word``.

``inv_en_next`` is low exactly when the next write is valid and unread,
and high in reset. ``inv_en`` is its register, so every register of the
path is cleared in reset. The rule reads only registers of the two units,
and ``inv_en_next`` then drives only read enables and the ``inv_en``
register of each unit of the path.

No unread word is overwritten
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rows of band ``b`` (``16b .. 16b+15``, and ``16b+16 .. 16b+31`` for the
last band) receive contributions only from bands ``b - 1`` and ``b``, so
they are final at band ``b``'s last write. ``band_ready`` comes in that
cycle, ``out_pending`` marks the rows from the next edge on, and the pixel
output issues its first read one cycle later, after the write has reached
the macro.

A write in cycle ``s`` needs ``inv_en`` high in ``s``, so ``inv_en_next``
was high in ``s - 1``, when the word now in WR was the next write and was
checked against the registers of ``s - 1``. Those registers count the
grants of cycles up to ``s - 2``; a granted read takes the macro's content
at the edge that ends its cycle, before the write in ``s`` takes effect at
the edge that ends ``s``. A word in a pending row is either before the
pointer, and so already read, or it stops the enable. Rows are read in
order and a pending bit is cleared with the grant of the row's word 31,
so ``out_pending`` and the pointer together describe exactly the words
that are finished and unread.

No read data is lost
^^^^^^^^^^^^^^^^^^^^

The overlap-add issues a read in cycle ``s`` only with ``inv_en_next``
high in ``s``, for the word that K holds in ``s + 1``. ``inv_en`` is then
high in ``s + 1``, so D takes the data at the edge that ends ``s + 1``,
the only cycle in which the macro drives it. The word is the one that K
will hold: K's next content when ``inv_en`` is high in ``s``, K itself when
it holds. The enable drops only in a cycle in which D holds a word, and K
then holds none, so a stall never starts between a read and its data
(an assertion checks that K holds no word while ``inv_en`` is low).

The pixel output is not on the inverse path. It asks for a read only when
its skid buffer has room for the data without a pop, and takes the data in
the cycle after every grant, stall or not. The same rule of reading only
with ``inv_en_next`` high keeps the Wiener unit, the inverse engine and
the inverse transpose safe, because all of them hold in the same cycles.

No deadlock
^^^^^^^^^^^

While the enable is low the overlap-add uses no macro, so every cycle is
free for the pixel output. The word that stops the enable lies in a pending
row, which the pixel output reads without help from the inverse path, so
the enable returns after a finite number of accepted beats.

After reset
^^^^^^^^^^^

Reset clears the queue, the pipeline, the pointer and ``out_pending`` but
not the accumulator. Every word's first contribution of a stripe writes
without reading, so the content left by an abandoned stripe never reaches
the output.

Pixel output
------------

The unit keeps the range of rows being read (``out_row``, ``out_word`` and
the rows left) and one more band in a one-entry queue; a band's rows stay
pending until read, so no more than 32 rows are ever pending. Each grant
reads one word, which is one beat: pixel ``i`` of the beat is
``clamp(rnd(acc, 4), 0, 1023)`` of lane ``i``, computed from
``acc_rd_data`` in the cycle after the grant and written into the
two-entry skid buffer.

The unit asks for a read only when the buffer and the read in flight leave
room for the data even if no beat is popped. It therefore sends at most two
beats every three cycles, and one beat in two cycles when the overlap-add
takes two of every four cycles of the macro that holds the row.

Consumer rate
^^^^^^^^^^^^^

The inverse path stalls only when the first tile of band ``b + 1`` reaches
a word of band ``b``'s rows that has not been read. With the inverse
engine back to back, band ``b``'s last write is at ``T``, tile ``(b+1, 0)``
writes tile row ``16 + k`` (words 0 to 7 of band ``b``'s row ``k``) from
about ``T + 1,536 + 32k`` (one inverse first pass, 16 tile rows and the
17-cycle pipeline), and band ``b``'s first beat is ready at ``T + 3``. At
``r`` beats a cycle the pixel output has read words 0 to 7 of row ``k`` by
``T + 3 + (32k + 8) / r``, so no stall occurs when

* ``r >= (32k + 8) / (1,533 + 32k)`` for ``k = 0..15``, that is ``r`` of
  at least one beat every 4.1 cycles on average.

The specification's consumer rate (one beat every three cycles on average,
counted from the first beat of a band's rows) meets this with margin. A
slower consumer stalls the inverse path, which costs tile latency and
throughput but loses no data.

Verification
------------

The unit testbench (``tb/unit/back/``) drives both units as the fetch and
the inverse engine would: descriptors ahead of their tiles, 1,024 samples a
tile on enabled cycles, with random gaps between tiles and optional empty
cycles inside one. In every cycle with ``inv_en`` low it drives random
values on ``in_*`` instead of holding them, so a sample taken then corrupts
the output. The consumer is always ready, ready half the time, ready one
cycle in ten, or held off for 1,000 to 12,000 cycles at a time. Every beat
is compared bit for bit with the reference model (``dbe_model.ola``), the
handshake, ``stripe_out_done``, ``tile_done`` and the enable register are
checked, and the SRAM model's unknown output after an idle cycle becomes
random data that fails the comparison. You run it from the repository root::

   python3 tb/unit/back/run_back.py            # all cases
   python3 tb/unit/back/run_back.py flat_w16   # one case

The script builds one Verilator model per width and ``z`` scale in
``build/back/``, prints each case's progress and ends with ``PASS back unit
test`` or a ``FAIL`` line. ``--corrupt`` flips one expected bit in each case
and must fail; ``--override DIR`` builds with changed RTL files from
``DIR``.

=====================  ======================================================
Case                   Content
=====================  ======================================================
``flat_*``             flat stripe at 14, 16 and 18 bits; must return its
                       value exactly
``ramp_*``             ramp stripe through an exact transform; must return
                       within ``1 + 2**max(0, -Z_FRACTION)``
``random_w16_stalls``  stripes of 32, 48 and 64 rows back to back, long
                       consumer stalls
``random_w16_slow``    consumer ready one cycle in ten, empty sample cycles
``random_w14``,        random ``z`` with 2% full-scale values, random means
``random_w18``
``reset_*``            core reset for 32 cycles in the first stripe, during
                       output and during a stall, then a full stripe
``plan_*``             ``z`` at the specification's scale (``Z_FRACTION =
                       W-16``) at 14, 16 and 18 bits
=====================  ======================================================

The cases other than ``plan_*`` use the ``z`` scale of the reference model
and check the test's own contribution formula against the model's on every
tile.
