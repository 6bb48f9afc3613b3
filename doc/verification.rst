Verification
============

The top-level testbench ``mesite_dbe_tb`` (``tb/mesite_dbe_tb.sv``) drives
``mesite_dbe`` through its ports only, as a camera ISP would: a pixel
source, a trajectory source, an output consumer and a master on the
register ring. It was written from the interface description and the
specification, and it compares every output beat with the bit-exact
reference model. The design is instantiated once, as ``dut``, with its
default parameters (``DATA_WIDTH`` 14, ``NODE_ID`` 8'h05), together with the
simulation models of the three SRAM macros and the clock-gate cell in
``tb/models/``.

Structure
---------

Clocks and resets
   ``clk`` runs at the period given by ``+period_ns`` (0.943 ns in
   sign-off). ``ring_clk`` runs at 5.0 ns from a random phase, so the two
   clocks never keep a fixed relation. Both resets are asserted at a random
   point inside a clock period and released between edges, never close to
   one. The bench models each reset's two-stage synchronizer, so a domain
   counts as in reset from the second edge after its pin falls to the
   second edge after it rises.

Pixel and trajectory sources
   Each source walks the case data as one continuous stream, across stripe
   boundaries, with optional random gaps and pauses before chosen beats.
   Valid never waits for ready and data holds until the transfer. After a
   stripe's last beat the source keeps offering the next stripe's first
   beat, so an engine that takes one beat too many is caught.

Output consumer
   ``pix_out_ready`` follows one of four patterns: always high, random with
   a set probability, high on every third cycle (the stated minimum rate),
   or low for a long stall.

Ring master
   Requests queue up and leave as 7-byte packets with one idle cycle
   between them. The receiver checks every byte that returns: it must
   arrive exactly one ring cycle after the engine took it, bytes 0 and 1
   unchanged, ACK set in byte 2 of every packet for ``NODE_ID`` and ERROR
   set exactly for an unknown address, the write data echoed, and packets
   for other nodes passed on unchanged. A byte that the engine took in
   reset, or any later byte of the same packet, must not come out.

Checkers
   Every run checks, on every cycle:

   * ``pix_in_ready``, ``traj_ready`` and ``pix_out_valid`` are low while
     the core is in reset, and ``ring_out_valid`` is low while the ring
     domain is;
   * no pixel beat or trajectory sample is accepted in reset, before the
     ``START`` of its stripe (the cycle in which the last byte of the
     ``CTRL`` write reaches the engine) or beyond the stripe's exact count;
   * every output beat equals ``out.hex``, none is extra, and
     ``pix_out_valid`` and ``pix_out_data`` hold while the consumer stalls;
   * after each stripe the input counts are exact, ``STATUS`` reaches
     ``DONE`` with ``BUSY`` clear, and ``TILES_DONE`` equals seven times the
     number of bands;
   * ``STATUS`` read right after each ``START`` shows ``BUSY`` and not
     ``DONE``;
   * once a stripe's first beat is in and the pixel source has had no gap
     since, ``pix_in_ready`` stays high through row 30. Every ``START``
     finds the engine idle, so no fetch competes with the write queue, no
     row waits for its release and no beat completes a tile: by the ready
     rules of the *Front end* page the port runs at one beat a cycle.

Tile latency
   The bench notes the cycle of every accepted pixel beat and trajectory
   sample. A poller reads ``LAST_TILE_CYCLE`` over the ring without pause,
   and each change is taken as the next tile's completion. The latency of
   tile ``(b, t)`` is that completion minus the later of its completing
   pixel beat (row ``16b+31``, beat ``4t+7``) and the 16th sample of center
   row ``b``. The bench checks that every completion follows its inputs,
   that a band's seven completions precede its first output beat, that
   ``MAX_TILE_LATENCY`` agrees with its own maximum within two cycles, and,
   in runs whose sources and consumer keep the stated rates, that every
   tile stays within 4,800 cycles.

   Both sides use the core cycle count of the interface description. The
   bench numbers ``clk`` edges from 0 at the first edge after ``rst_n``
   rises, and gives an event at edge ``e`` the ``CYCLE_COUNT`` value
   ``e - 2``, the count that the design's logic sees in the cycle that
   ends at that edge. An off-by-one in this reading shifts every latency
   by one cycle only.

Throughput
   The workload run prints ``FIGURE tile_cycles``, the span from the first
   output beat of band 0 to that of the last band divided by the tiles in
   between and rounded up, and ``FIGURE tile_latency``, the largest latency
   over every tile. The sign-off limits bound them by 2,048 and 4,800.

Watchdog
   Every run has a deadline in ``clk`` cycles, renewed for each stripe. A
   missing or short data file, a file longer than its ``cfg.hex`` says, a
   stripe that never finishes and an unknown run name all end the run with
   ``BENCH FAIL``. A run passes only when it prints ``BENCH PASS`` as its
   last line.

Case data
---------

The cases are generated by the reference model (``model/gen_cases.py``)
into ``tests/cases/bench/<case>/`` as ``$readmemh`` files with one hex word a
line:

============  ==============================================================
File          Contents
============  ==============================================================
``cfg.hex``   the number of stripes, then eight words per stripe:
              ``STRIPE_ROWS``, ``STRIPE_X0``, ``STRIPE_Y0``, ``FOCAL``,
              ``CENTER_X``, ``CENTER_Y``, ``WIENER_K`` and 0
``pix.hex``   the input pixel beats of every stripe, 40 bits, leftmost pixel
              in bits 9:0
``traj.hex``  the trajectory samples, 64 bits as on ``traj_data``
``out.hex``   the expected output beats at ``DATA_WIDTH`` 14
============  ==============================================================

Runs
----

Each run is selected by ``+test=NAME``; ``+seed=N`` changes its random
choices (the default seed is derived from the name). ``+cases=DIR`` reads
the case data from another folder.

===============  ==========================================================  ==========
Run              What it does and checks                                     Findings
===============  ==========================================================  ==========
``workload``     One 96-row stripe (five bands) at full rate, consumer       R10
                 always ready. Prints both figures and holds every tile to
                 the latency bound. Its activity is the one used for power.
``stalls``       Random gaps on both inputs and random back-pressure, then   R6, S3
                 a 6,000-cycle stall inside band 0's output, then one beat
                 every third cycle, and a 3,000-cycle stall near the end.
                 Tiles accepted after the first stall are held to the
                 bound, and at least one such tile must exist.
``flat_ramp``    A flat stripe at 512 and a ramp, zero motion. Output        R1
                 equals the model; the flat stripe is within one step of
                 its input and the ramp within nine (the specification's
                 bound at ``DATA_WIDTH`` 14).
``zero_motion``  A 48-row stripe with all samples zero.                      R2
``pauses``       The ``random_bins`` stripe with a pause after beats of      R3, R4
                 every word phase and 1,500-cycle pauses around stripe-ring
                 words 341, 682 and 1023, then the 96-row workload stripe
                 with long pauses at the same words in the ring's second
                 lap, where a lost merge would overwrite rows that a later
                 band still reads.
``worst``        Checkerboard, impulse and largest-motion stripes, back to   R11
                 back.
``short``        A 32-row stripe alone, then a 32-row and a 48-row stripe    R7, R8
                 back to back, with the last five rows of the 48-row stripe
                 fed at one beat per 41 cycles. Every beat is counted.
``core_reset``   A core reset alone at a random cycle in which a pixel       R9, S1, S5
                 beat is taken, with both sources still valid. A ``START``
                 written during the reset must be cancelled: after the
                 release both sources offer the next stripe's first beat
                 for 3,000 cycles and nothing may be taken. Then ``START``
                 and the second stripe runs whole and is compared.
``ring_reset``   A ring reset alone in mid-stripe. ``STATUS`` read in the    L1, S4
                 first cycle out of reset must show ``NOT_VALID`` or
                 ``BUSY`` (never idle), later ``BUSY`` without
                 ``NOT_VALID``, and the registers their defaults. A second
                 ring reset is released during a write to ``WIENER_K``,
                 which must be neither answered nor take effect. The stripe
                 still completes and matches.
``both_resets``  Both resets together at their minimum lengths (32 and 8     S1
                 cycles) from a random point of a stripe. An ``ID`` read in
                 the first ring cycle out of reset must be answered, and
                 sources valid from the first core cycle out of reset must
                 be refused until ``START``. The stripe then runs whole.
``traj_order``   Two samples of one center row swapped in index. In the      S2
                 middle of the stripe, every configuration register is
                 written with other values and ``START`` is written again.
                 The stripe must still match the model. ``STATUS`` then
                 shows ``TRAJ_ORDER`` and ``START_IGNORED``, the registers
                 read back the new values, and both bits clear with the
                 next stripe's ``START``.
``regs``         Reset values of every register, write and read back of      S2
                 every configuration field, writes to read-only registers
                 acknowledged and ignored, ERROR for six unknown addresses,
                 eight packets for other nodes passed on, a packet cut
                 short after five bytes without effect, ``CYCLE_COUNT``
                 advancing and never ahead of the bench's count, then a
                 32-row stripe with ``STATUS`` reading ``DONE`` alone at
                 the end.
===============  ==========================================================  ==========

Findings R5 (two accesses to one macro in a cycle) and L3 (the kit model
ORing writes) are covered in every run by the assertion in each SRAM
wrapper and by the project's own macro models. Every run that streams full
stripes also covers R4, since random tiles reach every bin pair.

Running a run by hand
---------------------

From the repository root, build the bench once and run any run:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module mesite_dbe_tb \
     -Mdir build/bench/obj_rtl -o bench_rtl -j 2 \
     tb/mesite_dbe_tb.sv tb/models/*.sv rtl/*.sv
   build/bench/obj_rtl/bench_rtl +test=stalls +seed=3 +period_ns=0.943

The run prints its progress (each ``START``, each finished stripe and its
largest tile latency) and ends with ``BENCH PASS`` or with the first
``BENCH FAIL`` and its reason.

All twelve runs together take about 5 s of simulation on one core.

Results
-------

On the RTL of the commit that adds the revised numeric formats, with the
default seeds (the first version was also run with seeds 1, 2, 3 and 7):

===============  ======  ===================================================
Run              Result  Figures or cause
===============  ======  ===================================================
``workload``     pass    ``tile_cycles`` 2048, ``tile_latency`` 4361 to 4365
``stalls``       pass    5 of 14 tiles accepted after the stall, all within
                         the bound
``flat_ramp``    pass    after the change to ties-to-even rounding and
                         the new scaling (before it, the ramp was up to
                         62 steps from its input)
``zero_motion``  pass
``pauses``       pass
``worst``        pass
``short``        pass
``core_reset``   pass
``ring_reset``   pass    the first ``STATUS`` read after the reset already
                         shows ``BUSY`` without ``NOT_VALID``
``both_resets``  pass
``traj_order``   pass
``regs``         pass
===============  ======  ===================================================

Mutants
-------

``signoff`` (section ``mutants``) drew its mutants from the RTL; five
survived the twelve runs. What was found and done:

``dbe_inv``: bit 2 of ``phase`` inverted in ``phase + 5'd1``
   The counter then runs 0, 5, 2, 7, 4, 1, 6, 3, 8, 13, ... It still has
   period 32 and reads 12 in exactly the cycles in which the true count
   does. ``phase`` fed only the Wiener unit's launch at phase 12 (and an
   assertion at 0), so every launch and every output were unchanged, and no
   test could catch it. The launch is now at phase 11, which the mutated
   counter does not read in the cycles of the true count. The ``mutants``
   section has not been run again since that change.

``dbe_pix_in``: ``ready_next`` stuck at 0 in a cycle with a transfer
   ``pix_in_ready`` drops after every beat, so the port runs at half rate.
   The tiles pace a stripe far below that, so outputs and latencies stayed
   within the checks. Caught now by the full-rate check above, at beat 1 of
   the first stripe of every run.

``dbe_fetch``: ``streaming`` stuck at 1 for ``s0_first``
   ``s0_first`` then also clears in cycles without streaming. It differs
   only while ``s0_valid`` is low (``streaming`` and ``s0_valid`` rise and
   fall together), and the flag travels with its valid bit and is used only
   with it. No test can catch it.

``dbe_reset_sync``: ``rst_pin`` stuck at 1 in ``test_mode ? rst_pin : rst_synced``
   The core stays in reset while ``test_mode`` is 1. The runs are
   functional and the bench ties ``test_mode`` to 0, where the mutant
   changes nothing. Only a test in shift mode would see it.

``dbe_pix_in``: ``next_row < 13'd48`` inverted in ``next_row_free``
   This drops the row-release hold for the beat after a transfer, but the
   hold never binds. A beat of row ``16g + k`` (``g >= 3``) comes after
   the completing beat of tile ``(g-2, 6)`` (row ``16g - 1``, beat 31),
   which waits until that tile can start, so tiles up to ``(g-2, 5)`` have
   started. The fetch of tile ``(g-3, 6)``, which releases rows ``16(g-3)``
   to ``16(g-3) + 15``, ends long before tile ``(g-2, 0)`` starts, since a
   fetch takes 1,024 cycles and tiles start 2,048 apart. No source, however
   fast, reaches the hold (the full-rate runs already offer a beat every
   cycle), and a copy of the RTL with a monitor on the hold found no cycle
   in the twelve runs in which it held ``pix_in_ready`` low. No test at the
   ports can catch it.

The bench gained only the full-rate check. With it all twelve runs pass on
the RTL and take 5.0 s together (each 0.2 to 0.7 s). A new ``signoff``
mutants run catches 26 of 30 overall and 18 of 20 in control logic. Its
survivors are the four above that no test can catch and two new draws, not
yet answered: bit 11 of a multiplier operand stuck at 0 in the inverse
engine (``dbe_fft``), and bit 6 of the trajectory input's center-row
counter stuck at 0 (``dbe_traj_in``), which needs a stripe of more than 64
bands, far beyond the bench's cases.

Not yet checked
---------------

* A ring reset or a core reset in each cycle of a transfer between the
  clocks (the ``START`` and configuration crossing, the status snapshot).
  The resets land at random points only.
* ``NOT_VALID`` itself: the first status snapshot after a ring reset
  arrives before a read can return, so the bench checks only that
  ``STATUS`` never reads idle while the core is busy.
* ``scan_in`` and ``scan_out``, and any mode other than ``func``.
* Widths other than ``DATA_WIDTH`` 14 (the bench overrides no parameter).
