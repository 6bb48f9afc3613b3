FFT paths
=========

Both FFT paths are built from one engine, ``dbe_fft``, a 32-point radix-2^3
single-path delay-feedback pipeline that takes one complex ``W``-bit sample
every cycle. The forward path ``dbe_fwd`` runs it as a decimation-in-frequency
engine between the fetch, the forward transpose and the spectrum buffer. The
inverse path ``dbe_inv`` runs the decimation-in-time mirror between the Wiener
unit, the inverse transpose and the overlap-add. Both paths use the same
transpose block, ``dbe_fft_transpose``, with four ``dbe_sram_256x64`` macros.
The arithmetic of every stage is the one given in the specification under
"Numeric formats", section "FFT engines"; this page describes the structure,
the timing and the memory access order.

Engine
------

A sample carries a valid flag and a pass flag (first or second pass) through
every register of the engine, including the feedback delay lines. The flags
select the per-pass scaling and tell the path where an output goes. Samples
flow in every cycle; a cycle without input is a bubble (valid low, data zero),
so the tail of a pass always leaves the pipeline.

Stream positions are counted by one free-running 5-bit counter. Every stage
derives its position from it with a constant offset, so the engine needs no
frame start. The forward engine applies the stages in the order below; the
inverse engine applies them in reverse order (B5 first, span 1) with conjugate
twiddles.

=========  ============================  ===========================  ======
Stage      Operation                     Registers                    Cycles
=========  ============================  ===========================  ======
input      register the port             one                               1
B1         span 16 butterfly             16-entry feedback line,          17
                                         output register
T1         rotate by -j when p4 p3       output register                   1
B2         span 8 butterfly              8-entry line, output              9
T2         multiply by 1, W8, -j, W8^3   exponent, operands,               4
                                         rounded product, saturated
                                         result, output
B3         span 4 butterfly              4-entry line, output              5
T3         multiply                      coefficients and operands,        4
                                         products, half sums, output
B4         span 2 butterfly              2-entry line, output              3
T4         rotate by -j when p1 p0       output register                   1
B5         span 1 butterfly              1-entry line, output              2
total                                                                     47
=========  ============================  ===========================  ======

The engine latency is therefore 47 cycles in both directions: a sample on the
input port in cycle ``t`` leaves the output port in cycle ``t + 47`` at the
same stream position.

A butterfly stage keeps the first ``L`` samples of each group of ``2L`` in its
feedback line. When the partner arrives it forms ``a + b`` and ``a - b`` in one
adder each, with the rounding bit of a scaled stage as carry in, saturates
both, sends the sum out and puts the difference into the line, which sends it
out ``L`` cycles later.

The quarter-turn stages T1 and T4 (exponents 0 and 8 only) exchange the parts
and negate one of them. A negated most-negative value saturates to the largest
positive one, which is what the general formula gives.

Stage T2 (T2* in the inverse engine) has only the exponents 0, 4, 8 and 12,
so ``c`` and ``s`` are 0 or ``+-2**(W-2)``, or both ``+-c(4)``. With ``u = a +
b`` and ``v = b - a`` (``v = a - b`` in the inverse engine) the products are
``+-u c(4)`` and ``+-v c(4)`` at exponents 4 and 12, and ``2**(W-2)`` times
``a``, ``b``, ``-a`` or ``-b`` at exponents 0 and 8:

========  ======================  ======================
Exponent  Forward ``re``, ``im``  Inverse ``re``, ``im``
========  ======================  ======================
0         ``a``, ``b``            ``a``, ``b``
4         ``u``, ``v``            ``v``, ``u``
8         ``b``, ``-a``           ``-b``, ``a``
12        ``v``, ``-u``           ``-u``, ``v``
========  ======================  ======================

The table gives the operand ``x`` of each part. The stage registers the
exponent one cycle ahead of the sample, then the operands (``W + 2`` bits).
The next register holds ``x`` itself at exponents 0 and 8, where ``rnd(x
2**(W-2), W-2) = x``, and otherwise ``(x c(4) + 2**(W-3)) >>> (W-2)``, with
``x c(4)`` formed as shifted copies of ``x`` added and subtracted by the
non-adjacent signed digits of ``c(4)`` (five or six digits). The third
register saturates and the fourth is the stage output. The integer products
are those of the general formula, so the result is bit-identical to it.
``dbe_fft`` forms ``c(4) = floor(2**(W-2.5) + 0.5)`` from the integer
square root of ``2**(2W-5)``; ``scripts/gen_twiddle_rom.py`` stops if this
differs from the table's ``c(4)`` at any width.

The multiplying stage T3 uses three products instead of four: ``k1 = c (a +
b)``, ``k2 = a (s - c)`` and ``k3 = b (c + s)`` give ``a c - b s = k1 - k3``
and ``a s + b c = k1 + k2`` exactly. It looks up ``c(e)``, ``c(e) + s(e)``
and ``s(e) - c(e)`` in ``dbe_twiddle_rom``, generated by
``scripts/gen_twiddle_rom.py`` for ``W`` = 14 to 18 (the inverse engine's
table uses ``-s(e)``); each fits ``W`` bits, which the generator checks. The
first register stage holds the three coefficients, ``a + b`` (``W + 1``
bits), ``a`` and ``b``. To keep each pipeline stage within the clock period,
the coefficients are cut into 3-bit pieces (the top piece signed), so that
the second stage holds ``3 * ceil(W/3)`` products of at most ``W + 4`` bits.
The third stage splits every product at the rounding point ``2**(W-2)`` and
adds, for the lower and the upper half of the pieces apart, the upper parts
modulo ``2**(W+2)`` and, separately, the lower parts (the first half with
the rounding constant). The subtracted ``k3`` enters inverted, with its
``+1`` added to the lower sum. The fourth stage adds the two upper sums and
the carry out of the two lower sums, and saturates. The result is exactly
``sat(rnd(a c - b s, W-2), W)`` and ``sat(rnd(a s + b c, W-2), W)``, and no
adder in the four stages is wider than ``W + 4`` bits.

Position counter reset
^^^^^^^^^^^^^^^^^^^^^^

The parameter ``FIRST_POSITION`` sets the stream position of the input port in
the first cycle after reset. Both paths register their input before the
engine, so they set it to 31: the sample that arrives at the path with
``phase`` 0 meets the engine as position 0.

Path timing
-----------

Both paths have the same structure. The first-pass input is registered once,
so that it reaches the engine in step with data read from the transpose, which
comes one cycle after the read. The engine output is converted to the 16-bit
memory format and an even position is held until its odd partner arrives; the
pair forms one 64-bit word (even sample in the low 32 bits, real part in the
low 16 bits of each sample), written in the cycle after the odd sample leaves
the engine.

===========================================  ======================
Step                                         Cycles
===========================================  ======================
input register (or transpose read)           1
engine                                       47
memory format and word register              1
path latency, input to write request         49
slip register, when used                     1
===========================================  ======================

All times below are slot cycles: cycle 0 is the cycle in which ``in_first`` is
taken, and in the inverse path only enabled cycles are counted.

Forward path
^^^^^^^^^^^^

``phase`` counts every cycle from reset and is 0 in the first cycle after it.
The fetch sends a tile's 1,024 samples in slot cycles 0 to 1,023, row by row.
``in_first`` starts a 2,048-cycle slot. The column pass reads the forward
transpose in slot cycles 1,024 to 2,047, column ``p`` in cycles
``1,024 + 32p`` to ``1,055 + 32p``, rows 0 to 31 in order. The slot's half is
taken at ``in_first``; the first tile after reset uses half 0 and the halves
alternate by tile.

The word holding row ``y``, positions ``2m`` and ``2m+1`` is written in cycle
``32y + 2m + 50`` (one later if it slips). The column pass writes the spectrum
word of column ``p`` and pair ``i`` in cycle ``1,074 + 32p + 2i``, with bins
``(k1, k2)`` and ``(k1, k2 + 16)``, where ``k1 = bitrev5(p)`` and
``k2 = bitrev5(2i)``. So the spectrum is written column by column in ``k1``
slot order, and within a column ``k2`` runs 0, 8, 4, 12, 2, 10, ... 15. Bank
and address follow the rule of the spectrum buffer. ``spec_half`` is 0 for
the first tile after reset and alternates by tile.

=======================  =======================================
Event                    Slot cycle
=======================  =======================================
first spectrum write     1,074
last spectrum write      2,096, with ``spec_done`` and
                         ``spec_done_half``
next ``in_first``        2,048 at the earliest
=======================  =======================================

``spec_done`` therefore pulses exactly 2,096 cycles after the cycle of
``in_first``. The next tile's first spectrum write comes at its own slot cycle
1,074, into the other half.

Inverse path
^^^^^^^^^^^^

Every register of the inverse path runs on a clock gated by ``dbe_clock_gate``
with enable ``en | rst``, so the path holds completely while ``en`` is low and
still resets when ``en`` is low. The engine has no enable port of its own. The
four macros run on the ungated clock. ``phase`` counts enabled cycles.

The Wiener unit sends 1,024 samples in enabled slot cycles 0 to 1,023: frame
``r`` holds ``k1 = bitrev5(r)`` and position ``q`` holds ``k2 = bitrev5(q)``.
The first pass leaves tile row ``y`` of frame ``r`` at position ``y`` and
writes it to row ``r`` of the inverse transpose. The second pass reads column
``y`` of the transpose (rows ``r`` = 0 to 31) in slot cycles ``1,024 + 32y`` to
``1,055 + 32y``, and the engine returns tile row ``y`` in natural order.

=======================  ==========================================
Event                    Enabled slot cycle
=======================  ==========================================
``out_first``            1,073 (tile row 0, ``x`` = 0)
last output              2,096 (tile row 31, ``x`` = 31)
``in_ready`` high        from 2,017 until the next ``in_first``
next ``in_first``        2,048 at the earliest
=======================  ==========================================

``in_ready`` is also high while no tile is in progress. When it is high in a
cycle with ``phase`` 31, the Wiener unit may present ``in_first`` in the next
cycle, which has ``phase`` 0. ``out_valid``, ``out_first`` and ``out_re`` hold
their values while ``en`` is low, so you take an output only in an enabled
cycle.

Reads under the enable
^^^^^^^^^^^^^^^^^^^^^^

A transpose read is issued only when ``en_next`` is high, so that its data is
taken by the next, enabled cycle. The read sequencer advances in enabled
cycles, so during a stall it already names the next read. The transpose
therefore keeps the last enabled cycle's request in a pending register, and it
issues:

* in an enabled cycle with ``en_next`` high, the sequencer's request;
* in a held cycle with ``en_next`` high, the pending request;
* nothing when ``en_next`` is low.

In the data cycle the pending register still names the read, so it selects
the macro and the 32-bit half of the word. Writes are issued only in enabled
cycles, so a write never meets a read issued in a held cycle. Relative to
enabled cycles the inverse path thus behaves exactly like the forward path,
and the proofs below hold for both.

Transpose
---------

A transpose has two halves, one tile each, alternating by tile. Each half has
a macro for even rows (bank 0) and one for odd rows (bank 1). Row ``y``,
position ``p`` of the first pass is stored at:

==========  ================================
Field       Value
==========  ================================
macro       ``(half, y mod 2)``, index ``2 half + y mod 2``
address     ``16 (y >> 1) + (p >> 1)``
slot        ``p mod 2`` (slot 0 in bits 31:0)
==========  ================================

In the inverse path ``y`` is the first-pass frame ``r`` and ``p`` the tile
row. The second pass reads one sample a cycle and alternates banks every
cycle, because consecutive reads are consecutive rows. First-pass writes come
every second cycle to one bank for 32 cycles.

Write slip
^^^^^^^^^^

When the read of a cycle goes to the macro of that cycle's write, the read is
issued and the write moves to the one-entry slip register, which writes it in
the next cycle. That cycle's read, if any, goes to the other bank, and the
next write request is still a cycle away, so the slip register is always free
and no write is delayed by more than one cycle. An assertion in the transpose
checks this.

Only the last rows of a pass can meet the reads, because reads start at slot
cycle 1,024. The write of row ``y``, pair ``m`` requested in cycle
``t = 32y + 2m + 50`` slips when ``t >= 1,024`` and the read of cycle ``t``
goes to bank ``y mod 2``. The read of cycle ``t`` is row ``(t - 1,024) mod 32``,
whose parity is that of ``t``, and ``t`` is always even, so only row 30 slips,
for pairs 7 to 15. Each tile sees exactly nine slipped writes in each path
when no stall intervenes.

Read after write
^^^^^^^^^^^^^^^^

The word of row ``y``, pair ``m`` is written at the latest in cycle
``32y + 2m + 51`` and first read, for column ``2m``, in cycle
``1,024 + 64m + y``. The read follows the write by ``973 + 62m - 31y``
cycles, which is smallest for the last row and the first pair.

=====  ====  ===================  ==============  =======
Row    Pair  Write (slip)         First read      Margin
=====  ====  ===================  ==============  =======
30     0     1,010                1,054           44
30     7     1,024 (1,025)        1,502           477
30     15    1,040 (1,041)        2,014           973
31     0     1,042                1,055           13
31     1     1,044                1,119           75
31     15    1,072                2,015           943
=====  ====  ===================  ==============  =======

Row 31 never slips, and the smallest margin is 13 cycles (12 if it did).
With an engine latency ``E`` in place of 47, the smallest margin is
``59 - E`` cycles when that write slips, so the proof holds for ``E`` up to 58,
a path latency of 60. The specification's limit of 55 for the path is met
with 49.

The first-pass writes of the next tile go to the other half and start at slot
cycle 2,098, after the last read of the current tile (slot cycle 2,047), so
the halves never meet. A half is written again two tiles later, at slot
cycle 4,146 or later, long after its last read.

Spectrum writes
^^^^^^^^^^^^^^^

The forward path writes one spectrum word every second cycle from slot cycle
1,074 to 2,096, always into the half of its tile. The Wiener unit must read
the other half in that time; the scheduler sees ``spec_done`` to release a
half.

Draining
--------

Neither path needs a flush. A frame of bubbles enters whenever no pass is
running, because the input register clears its valid flag and its data, and
the column or second-pass reads stop after slot cycle 2,047. The flags travel
through the feedback lines with the data, so a pass's last frame leaves the
engine 47 cycles after it entered, followed by invalid frames that write
nothing. The tail of the last tile of a stripe drains the same way. In the
inverse path a drain proceeds only in enabled cycles, which the overlap-add
provides once its output side has room.

Ports
-----

``dbe_fwd`` (parameter ``W``, default 16):

======================  ====  ====  ================================================
Port                    Dir   Bits  Meaning
======================  ====  ====  ================================================
``clk``, ``rst``        in    1     core clock, synchronous reset
``scan_en``             in    1     not used inside; the path has no clock gate
``phase``               out   5     frame counter, every cycle
``in_valid``            in    1     row-pass sample
``in_first``            in    1     first sample of a tile, only when ``phase`` is 0
``in_re``, ``in_im``    in    W     sample
``spec_we``             out   1     spectrum write
``spec_half``           out   1     spectrum half
``spec_bank``           out   1     bank within the half
``spec_addr``           out   8     word address
``spec_wdata``          out   64    word
``spec_done``           out   1     last write of a tile, with ``spec_we``
``spec_done_half``      out   1     half of that tile
======================  ====  ====  ================================================

``dbe_inv`` (parameter ``W``, default 16):

======================  ====  ====  ================================================
Port                    Dir   Bits  Meaning
======================  ====  ====  ================================================
``clk``, ``rst``        in    1     core clock, synchronous reset
``scan_en``             in    1     test enable of the path's clock gate
``en``                  in    1     path enable; all registers hold when low
``en_next``             in    1     value of ``en`` in the next cycle
``phase``               out   5     frame counter, enabled cycles only
``in_valid``            in    1     first-pass sample
``in_first``            in    1     first sample of a tile, only when ``phase`` is 0
``in_re``, ``in_im``    in    W     sample
``out_valid``           out   1     output sample, taken in enabled cycles
``out_first``           out   1     tile row 0, ``x`` = 0
``out_re``              out   W     real part
``in_ready``            out   1     a tile may start at the next ``phase`` 0
======================  ====  ====  ================================================

Verification
------------

The unit testbench in ``tb/unit/fft`` drives random tiles through both paths
and compares every spectrum word and every output sample with a golden model
that follows the specification's formulas stage by stage, including the
16-bit memory format between the passes. Tiles come back to back or after a
few idle frames. The inverse path runs under a random enable with short drops
and stalls of up to 80 cycles, and ``en_next`` is the enable of the next
cycle. A monitor bound to every ``dbe_sram_256x64`` counts cycles with a read
and a write. You run it for widths 14, 16 and 18 with::

   python3 tb/unit/fft/run_fft_tb.py

Each width prints the checked tiles, the ``spec_done`` and ``out_first``
timing, the slipped writes and the conflicts, and the run ends with one
``PASS`` or ``FAIL`` line.
