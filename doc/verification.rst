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
   second edge after it rises. ``test_mode`` is 0 except in the second half
   of ``both_resets``, where each reset follows its pin and so does the
   bench's model.

Pixel and trajectory sources
   Each source walks the case data as one continuous stream, across stripe
   boundaries, with optional random gaps and pauses before chosen beats.
   Valid never waits for ready and data holds until the transfer. After a
   stripe's last beat the source keeps offering the next stripe's first
   beat, so an engine that takes one beat too many is caught.

Output consumer
   ``pix_out_ready`` follows one of five patterns: always high, random with
   a set probability, high on every third cycle (the stated minimum rate),
   high on one cycle in 21 (far below it), or low for a long stall.

Ring master
   Requests queue up and leave as 7-byte packets with one idle cycle
   between them. The receiver checks every byte that returns: it must
   arrive exactly one ring cycle after the engine took it, bytes 0 and 1
   unchanged, ACK set in byte 2 of every packet for ``NODE_ID`` and ERROR
   set exactly for an unknown address, the write data echoed, and packets
   for other nodes passed on unchanged. A byte that the engine took in
   reset, or any later byte of the same packet, must not come out. For
   every byte that the engine takes, the master notes the number of ``clk``
   edges before that ring edge and the time since the last of them, which
   times a ``START`` or a read against the core.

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

The ``flat_ramp`` run also builds two stripes of its own, of 1,072 and 32
rows, from the flat stripe of its case: the same pixels, the same samples
of center row 0 for every center row, and the same expected words. The
reference model gives 512 for every pixel of a flat stripe at zero motion
whatever its length (it was run at 1,056 and 1,072 rows), so the flat
stripe's words serve. The generator has no case longer than 96 rows.

Runs
----

Each test is selected by ``+test=NAME``; ``+seed=N`` changes its random
choices (the default seed is derived from the name). ``+cases=DIR`` reads
the case data from another folder.

A run can name several tests, separated by commas
(``+test=regs,rows_limit``). They follow each other in one simulation after
one power-on, and the sources and the consumer return to their defaults
between them. The default seed is derived from the first name alone, so the
leading test makes the same random choices as in a run of its own. The
sign-off command accepts at most twelve runs, so four tests each follow
another one in ``design.json``:

=========================================  ====================================
Run                                        Tests, in order
=========================================  ====================================
``+test=stalls,slow_consumer``             ``stalls``, ``slow_consumer``
``+test=core_reset,snapshot_age``          ``core_reset``, ``snapshot_age``
``+test=ring_reset,ring_reset_start``      ``ring_reset``, ``ring_reset_start``
``+test=regs,rows_limit``                  ``regs``, ``rows_limit``
=========================================  ====================================

The other eight runs hold one test each.

====================  ==========================================================  ==========
Test                  What it does and checks                                     Findings
====================  ==========================================================  ==========
``workload``          One 96-row stripe (five bands) at full rate, consumer       R10
                      always ready. Prints both figures and holds every tile to
                      the latency bound. Its activity is the one used for power.
``stalls``            Random gaps on both inputs and random back-pressure, then   R6, S3
                      a 6,000-cycle stall inside band 0's output, then one beat
                      every third cycle, and a 3,000-cycle stall near the end.
                      Tiles accepted after the first stall are held to the
                      bound, and at least one such tile must exist.
``flat_ramp``         A flat stripe at 512 and a ramp, zero motion, then flat     R1
                      stripes of 1,072 rows (66 bands) and 32 rows. Output
                      equals the model; the flat stripes are within one step
                      of their input and the ramp within nine (the
                      specification's bound at ``DATA_WIDTH`` 14). The long
                      stripe takes the trajectory input's center-row count
                      past 64 and its kernel hold past row 8. The short one
                      catches a sample or beat taken beyond the long one.
``zero_motion``       A 48-row stripe with all samples zero.                      R2
``pauses``            The ``random_bins`` stripe with a pause after beats of      R3, R4
                      every word phase and 1,500-cycle pauses around stripe-ring
                      words 341, 682 and 1023, then the 96-row workload stripe
                      with long pauses at the same words in the ring's second
                      lap, where a lost merge would overwrite rows that a later
                      band still reads.
``worst``             Checkerboard, impulse and largest-motion stripes, back to   R11
                      back.
``short``             A 32-row stripe alone, then a 32-row and a 48-row stripe    R7, R8
                      back to back, with the last five rows of the 48-row stripe
                      fed at one beat per 41 cycles. Every beat is counted.
``core_reset``        A core reset alone at a random cycle in which a pixel       R9, S1, S5
                      beat is taken, with both sources still valid. A ``START``
                      written during the reset must be cancelled: after the
                      release both sources offer the next stripe's first beat
                      for 3,000 cycles and nothing may be taken. Then ``START``
                      and the second stripe runs whole and is compared.
``ring_reset``        A ring reset alone in mid-stripe. ``STATUS`` read in the    L1, S4
                      first cycle out of reset must show ``NOT_VALID`` or
                      ``BUSY`` (never idle), later ``BUSY`` without
                      ``NOT_VALID``, and the registers their defaults. A second
                      ring reset is released during a write to ``WIENER_K``,
                      which must be neither answered nor take effect. The stripe
                      still completes and matches.
``both_resets``       Both resets together at their minimum lengths (32 and 8     S1
                      cycles) from a random point of a stripe. An ``ID`` read in
                      the first ring cycle out of reset must be answered, and
                      sources valid from the first core cycle out of reset must
                      be refused until ``START``. The stripe then runs whole.
                      Then ``test_mode`` is raised and both resets are applied
                      again: the core ports and ``ring_out_valid`` must be low
                      as soon as the pins fall, ``NOT_VALID`` must clear, and
                      the stripe runs whole once more, with
                      ``CYCLE_COUNT`` starting two counts earlier because no
                      synchronizer delays the release.
``traj_order``        Two samples of one center row swapped in index. In the      S2
                      middle of the stripe, every configuration register is
                      written with other values and ``START`` is written again.
                      The stripe must still match the model. ``STATUS`` then
                      shows ``TRAJ_ORDER`` and ``START_IGNORED``, the registers
                      read back the new values, and both bits clear with the
                      next stripe's ``START``.
``regs``              Reset values of every register, write and read back of      S2
                      every configuration field, writes to read-only registers
                      acknowledged and ignored, ERROR for six unknown addresses,
                      eight packets for other nodes passed on, a packet cut
                      short after five bytes without effect, ``CYCLE_COUNT``
                      advancing and never ahead of the bench's count, then a
                      32-row stripe with ``STATUS`` reading ``DONE`` alone at
                      the end.
``slow_consumer``     The ``slow_consumer`` case, a 64-row and a 48-row stripe    S3
                      of random pixels with small random motion. Both sources
                      are valid in every cycle and the consumer is ready on one
                      cycle in 21. Every beat is compared and both stripes must
                      end in ``DONE``, but no tile is held to the latency bound.
                      Rule: a slower consumer loses throughput and latency but
                      never data (*Mesite-DBE interface*, "Pacing").
``ring_reset_start``  Sixteen rounds on one 32-row stripe, each from an idle      L1
                      engine. ``START`` follows a random idle gap of 0 to 7 ring
                      cycles, and a ring reset of nine cycles is asserted 0 to
                      9 ns after the edge that takes its byte 6, in a different
                      sixteenth of that window in each round. ``STATUS`` is read
                      from the first edge out of reset until ``NOT_VALID``
                      clears. It must then show ``BUSY`` without ``DONE`` if the
                      core has taken beats, and ``BUSY`` clear if it has not. A
                      core reset abandons the stripe after each round but the
                      last, whose stripe runs whole. The core must take at
                      least one ``START``. Rule: ``NOT_VALID`` clears only with
                      a snapshot taken after the reset (*Control, registers and
                      resets*, "Resets of one side").
``snapshot_age``      A 32-row stripe with three ring resets of 24 to 48          L1
                      cycles. ``CYCLE_COUNT`` is read from the first edge out of
                      each reset and three times more. Only that first read may
                      return 0 (no snapshot yet), and every other value must be
                      at most 60 ns old, as set out below. Rule: *Control,
                      registers and resets*, "Status snapshots".
``rows_limit``        From an idle engine, ``START`` with ``STRIPE_ROWS`` 4,096
                      must raise a ready within 2,000 cycles, and a core reset
                      then abandons that stripe (``STATUS`` 0). ``START`` with
                      4,112, 8,192 and 65,520 must raise neither ready for
                      2,000 cycles after byte 6, and ``STATUS`` must read 0x08.
                      A 32-row stripe then runs whole and clears
                      ``START_IGNORED``. Rule: *Mesite-DBE interface*,
                      "Registers".
====================  ==========================================================  ==========

Findings R5 (two accesses to one macro in a cycle) and L3 (the kit model
ORing writes) are covered in every run by the assertion in each SRAM
wrapper and by the project's own macro models. Every run that streams full
stripes also covers R4, since random tiles reach every bin pair.

Snapshot age
^^^^^^^^^^^^

``snapshot_age`` judges each ``CYCLE_COUNT`` value ``v`` at the ring edge
that takes byte 2 of its read, where the node latches the value. The value
present between core edges ``k-1`` and ``k`` is ``k-2``, so a snapshot that
holds ``v`` was taken at edge ``v+2`` at the latest. The age is counted from
that edge: the time from the last core edge before the ring edge, plus one
``clk`` period for each core edge from edge ``v+2`` to that one. A snapshot
taken through a further register stage would look older than it is, never
younger.

The bound of 60 ns (12 ``ring_clk`` cycles) is the one that *Control,
registers and resets* derives in "Status snapshots", where a first
synchronizer stage that resolves one edge late is allowed for. Simulation
never resolves late, so the bench's values stay well below it.

Running a run by hand
---------------------

From the repository root, build the bench once and run any run:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module mesite_dbe_tb \
     -Mdir build/bench/obj_rtl -o bench_rtl -j 2 \
     tb/mesite_dbe_tb.sv tb/models/*.sv rtl/*.sv
   build/bench/obj_rtl/bench_rtl +test=stalls +seed=3 +period_ns=0.943
   build/bench/obj_rtl/bench_rtl +test=regs,rows_limit +period_ns=0.943

The run prints its progress (each ``START``, each finished stripe and its
largest tile latency) and ends with ``BENCH PASS`` or with the first
``BENCH FAIL`` and its reason.

All twelve runs together take about 15 s of processor time in
``signoff`` (its figure ``rtl_simulation_s``, 14.1 to 18.4 s in the runs
for this page), half of it in ``flat_ramp``.

Results
-------

On the RTL of commit a23746b and the bench of commit a2d640e, with the
default seeds, as run by ``signoff`` (sections ``bench``, ``coverage`` and
``mutants``):

======================  ======  ===================================================
Test                    Result  Figures or cause
======================  ======  ===================================================
``workload``            pass    ``tile_cycles`` 2048, ``tile_latency`` 4363
``stalls``              pass    5 of 14 tiles accepted after the stall, all within
                                the bound
``slow_consumer``       pass    3,584 beats compared, both stripes end in ``DONE``
``flat_ramp``           pass    462 tiles in the 1,072-row stripe, largest latency
                                4366
``zero_motion``         pass
``pauses``              pass
``worst``               pass
``short``               pass
``core_reset``          pass
``snapshot_age``        pass    every ``CYCLE_COUNT`` value 22 to 43 ns old
``ring_reset``          pass
``ring_reset_start``    pass    the core took all 16 ``START`` writes, and the
                                first ``STATUS`` with ``NOT_VALID`` clear read
                                0x01 in each round
``both_resets``         pass    the stripe also passes in test mode
``traj_order``          pass
``regs``                pass
``rows_limit``          pass    ``STATUS`` 0x08 for 4,112, 8,192 and 65,520; 4,096
                                accepted
======================  ======  ===================================================

Whether a stale snapshot could reach the first read in ``ring_reset_start``
depends on where byte 6 falls in the snapshot handshake, which the ports do
not show. The random gaps before each ``START`` spread the sixteen rounds
over the phases of the handshake.

Coverage
--------

``signoff`` (section ``coverage``) merges the line and branch coverage of
the twelve runs and counts each module once, however many instances it
has. The bar is 90 % of each.

=========================================  ================  ==============
Bench and RTL                              Lines             Branches
=========================================  ================  ==============
previous bench, RTL before the Wiener      93.7 %            87.2 %
unit was split, no exclusions              (2,052 of 2,190)  (881 of 1,010)
bench of commit efbdb91,                   99.66 %           99.55 %
exclusions below                           (2,051 of 2,058)  (880 of 884)
bench of commit a2d640e, RTL of a23746b,   99.66 %           99.55 %
exclusions below                           (2,062 of 2,069)  (886 of 890)
=========================================  ================  ==============

Two branches were reached by new tests: the kernel hold of the trajectory
input, which starts at center row 7 (the 1,072-row stripe of
``flat_ramp``), and the test-mode arm of the reset synchronizer (the second
half of ``both_resets``). The rest of the old gap is code that no input at
the ports reaches. It is excluded in the ``[coverage]`` table of the
sign-off configuration, each entry with its reason:

=====================  ======  ============================================
Module and code        Points  Why no input reaches it
=====================  ======  ============================================
``dbe_twiddle_rom``,   112     The T3 stage reads the table at ``p[1:0]``
16 of 32 entries of            times the bit-reversed ``p[4:2]`` of its
each of 7 tables               stream position, which gives only 0 to 10,
                               12, 14, 15, 18 and 21.
``dbe_cdc``, else      12      Each register is on a gated clock whose
arms of 4 registers;           enable is its condition or its reset, so
``dbe_regs``, else     2       with ``scan_en`` low the clock has no edge
arm of the                     in which the else arm could run.
configuration bank
``dbe_regs``,          1       ``config_write`` is high only for addresses
``default`` of the             0x03 to 0x09, and each has its own item.
configuration case
``dbe_fetch``,         3       The windowed residual stays below
saturation of the              ``2**(W-4)``, as derived in "Tile input" of
real input                     *Numeric formats of the FFT path*.
``dbe_pix_out``, the   3       Band ``b+1``'s last write goes to band
one-entry band queue           ``b``'s row 15, word 31, which is written
                               only after it has been read (*Overlap-add
                               and pixel output*, "No unread word is
                               overwritten"), so ``band_ready`` never comes
                               while a range is being read.
``dbe_sched``, a tile  1       ``pix_allow`` admits a completing beat only
whose pixels arrive            when its band's 16th sample is in or its
before its samples             kernel is built (*Control, registers and
                               resets*, "Rules").
=====================  ======  ============================================

Four branch points stay uncovered and are not excluded, because suitable
inputs reach them: both arms of the 17-bit clamp of the overlap-add
contribution, and both saturations of the Wiener unit's result. The clamp
acts only for a contribution beyond 4,096 pixels, and the result saturates
only with a large filter gain on a strong bin. *Numeric formats of the FFT
path* ("Inverse engine headroom") reports saturation in the model's scenes
only at a ``WIENER_K`` well below the default, and no case of the generator
uses one.

Mutants
-------

``signoff`` (section ``mutants``) draws 30 mutants over all modules and 20
more in control logic, and runs every run of the bench against each.

============================  ===========  ==============  ============
Bench and RTL                 All          Control logic   Time
============================  ===========  ==============  ============
previous bench, RTL before    27 of 30     18 of 20        733 s
the Wiener unit was split
bench of commit efbdb91       29 of 30     19 of 20        851 s
bench of commit a2d640e,      29 of 30     19 of 20        601 s
RTL of a23746b
============================  ===========  ==============  ============

The last row ran with four jobs, the others with two. Its two survivors
are the ones described below.

Three survivors of the first run are caught now:

``dbe_inv``: bit 2 of ``phase`` inverted in ``phase + 5'd1``
   The counter then runs 0, 5, 2, 7, 4, 1, 6, 3, 8, 13, ... and still
   reads 12 in exactly the cycles of the true count. Since the Wiener
   unit's launch moved to phase 11, which the mutated counter does not
   read in those cycles, ``regs`` catches it with no change to the bench.

``dbe_reset_sync``: ``rst_pin`` stuck at 1 in ``test_mode ? rst_pin : rst_synced``
   The core stays in reset while ``test_mode`` is 1. ``both_resets`` now
   runs a stripe in test mode and fails on ``NOT_VALID``, which never
   clears.

``dbe_traj_in``: bit 6 of ``head_row`` stuck at 0
   The center-row count wraps from 63 to 0, so the input never sees its
   last sample and takes the next stripe's first. The 1,072-row stripe of
   ``flat_ramp`` and the short stripe after it catch it.

Two survivors remain. No functional test at the ports can catch them, and
neither module is put on the ``[mutants]`` keep list, because a keep
entry removes every mutant of its module from the draw:

``dbe_fetch``: ``streaming`` stuck at 1 for ``s0_first``
   ``s0_first`` then also clears in cycles without streaming. It differs
   only while ``s0_valid`` is low (``streaming`` and ``s0_valid`` rise and
   fall together), and the flag travels with its valid bit and is used only
   with it.

``dbe_pix_in``: ``next_row < 13'd48`` inverted in ``next_row_free``
   This drops the row-release hold for the beat after a transfer, but the
   hold never binds. A beat of row ``16g + k`` (``g >= 3``) comes after
   the completing beat of tile ``(g-2, 6)`` (row ``16g - 1``, beat 31),
   which waits until that tile can start, so tiles up to ``(g-2, 5)`` have
   started. The fetch of tile ``(g-3, 6)``, which releases rows ``16(g-3)``
   to ``16(g-3) + 15``, ends long before tile ``(g-2, 0)`` starts, since a
   fetch takes 1,024 cycles and tiles start 2,048 apart. No source, however
   fast, reaches the hold. A copy of the RTL with a monitor on the hold
   found no cycle in which it held ``pix_in_ready`` low, and the mutant
   also survives the 66 bands of the long stripe.

Each new test was also run by hand against a copy of the RTL with the
mutant written in, and failed there: ``flat_ramp`` when the short
stripe's first sample was taken, and ``both_resets`` on ``NOT_VALID``.

Resets in each cycle of a crossing
----------------------------------

The control unit bench ``tb_ctrl`` (``tb/unit/ctrl/run.sh``, seeds 1, 2
and 3) joins the ring node, the register file, the crossing
``dbe_cdc``, the scheduler and both reset synchronizers. Its last section
sweeps a reset across each handshake of the crossing: the ``START`` request
from the ring to the core with its acknowledge, and the status snapshot
from the core to the ring with its acknowledge. A transfer lasts from the
edge that raises the request to the edge at which the acknowledge is back
to 0 at the requesting side.

Each point of the sweep runs as follows:

#. Both resets are asserted, the next rising edge of ``ring_clk`` is moved
   to the phase of the point after a ``clk`` edge by stretching one low
   phase, and both resets are released at fixed edges. Every point of a
   phase therefore starts from the same state with the same relation of the
   clocks, and the bench checks that its transfer launches at the same
   time as in a run of that phase without a reset.
#. ``STRIPE_ROWS`` and ``START`` are written. The ``START`` transfer is the
   one that this write launches. The snapshot transfer is the second
   snapshot request after the ``START`` handshake has completed, with the
   stripe running.
#. ``rst_n`` alone, ``ring_rst_n`` alone, or both from the same instant are
   held low for exactly their minimum length at the pin (30.2 ns and 40 ns).
   The pins fall halfway to the first core edge after the launch, or 300 ps
   after the ``k``-th core edge, for every ``k`` up to the return of the
   acknowledge.
#. The recovery is checked, and a further ``START`` with another
   ``STRIPE_ROWS`` must run.

These checks apply to every point:

=========================  ================================================
Rule                       Check
=========================  ================================================
No transfer in reset       ``ring_out_valid`` is low in every ring cycle in
                           reset, and ``stripe_start``, ``pix_allow``,
                           ``traj_allow``, ``tile_go`` and ``wiener_go`` in
                           every core cycle in reset.
Ring reset                 ``STATUS`` reads 0x80 with every counter 0 in
                           reset, the registers return to their defaults,
                           and the first snapshot arrives within eight ring
                           cycles of the release. The core keeps its stripe
                           and its configuration, takes the ``START`` at most
                           once, and ``STATUS`` shows whether it did.
Core reset                 ``NOT_VALID`` is set and ``START`` refused while
                           the ring side sees the core in reset. No
                           ``START`` reaches the core after the release, the
                           stripe is abandoned, ``STATUS`` reads 0 and the
                           registers keep their values.
Both resets                Registers at their defaults, ``STATUS`` 0 and no
                           ``START`` after the release.
Access after the release   A ``STATUS`` read whose byte 0 meets the first
                           ring edge out of reset is answered with 0x80 or
                           with the core's state.
Handshakes complete        30 ring cycles after the release every ``START``
                           handshake signal is low on both sides and
                           ``NOT_VALID`` is clear. ``NOT_VALID`` falls only
                           with a snapshot.
Bundles held               Neither bundle is loaded between the receiver's
                           first-stage sample of its request and the capture.
Next ``START``             Accepted without ``START_IGNORED``, reaches the
                           core once with the new ``STRIPE_ROWS``, and
                           ``STATUS`` reads ``DONE`` alone at the end.
=========================  ================================================

The sweep uses twelve phases, 59 ps plus multiples of 431 ps up to
4,800 ps after a core edge. At commit efbdb91:

===========  ==================  ===================  ========  ========
Transfer     Length              Other side's next    Points    Failed
                                 edge after launch
===========  ==================  ===================  ========  ========
``START``    25.0 ns, 27 or 28   request 28 to 890    978       0
             core cycles         ps, acknowledge
                                 2,224 to 3,086 ps
snapshot     28.3 or 29.2 ns,    request 2,257 to     1,110     0
             30 or 31 core       3,093 ps,
             cycles              acknowledge 2 to
                                 864 ps
===========  ==================  ===================  ========  ========

That is 2,088 points at each seed, 696 for each kind of reset, and all
pass at seeds 1, 2 and 3. Each seed takes about 5 s. Both directions into
the core are swept from just after a core edge to just before the next.
Into the ring the times stay within one core period, because the core
answers a fixed number of its own edges after a ring edge and the ring's
phase moves only that remainder. A first stage that resolves late, which
would add one cycle of its clock, is not modelled.

The sweep was also seen to fail. With ``+core_reset_cycles=12`` 94 points
fail, where an old ``START`` reaches the core after the release. With a copy
of ``dbe_cdc`` that does not set ``NOT_VALID`` while the ring side sees the
core in reset, 696 points fail.

Not yet checked
---------------

* The reset sweep runs in the control unit bench, not at the top-level
  ports, and it does not model a late-resolving synchronizer stage.
* ``NOT_VALID`` at the top-level ports is seen only through reads.
  ``ring_reset``, ``ring_reset_start`` and ``snapshot_age`` read from the
  first edge out of a ring reset and judge the first snapshot that clears
  it. The unit bench checks it in every ring cycle.
* No synchronizer stage resolves late in simulation, so ``snapshot_age``
  never reaches the worst case of its 60 ns bound.
* ``scan_in``, ``scan_out`` and shift with ``scan_en`` high. ``test_mode``
  is 1 only in the second half of ``both_resets``.
* Widths other than ``DATA_WIDTH`` 14 (the bench overrides no parameter).
* The four saturation branches above.
