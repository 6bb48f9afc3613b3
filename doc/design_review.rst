Design review
=============

The plan was reviewed twice before design work, from the requirements and
the plan alone, by working concrete cases through it. Each fault below was
shown with a failing case. The table gives the fix that the specification
now carries and the test or run that covers it. Bench runs are named as in
the page *Verification*, and model tests are in
``tests/cases/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flat stripe came out at four times its level, because the tile
       mean was added back without the analysis window.
     - serious
     - The overlap-add forms ``(z + m wa) ws``.
     - model test of flat and ramp stripes; bench run ``flat_ramp``
   * - R2
     - A still camera puts the whole kernel sum on one tap, which wraps at
       15 bits and overflows at 14.
     - serious
     - Kernel sum ``2**min(14, W-2)``, with ``K`` scaled to match.
     - model test of zero-motion kernels at widths 14, 15, 16 and 18;
       bench run ``zero_motion``
   * - R3
     - A partial stripe-buffer word written after a pause overwrote pixels
       of the next row group, since words 341, 682 and 1023 hold two groups.
     - serious
     - A partial word is always merged by read-modify-write.
     - bench run ``pauses``; front-end unit test
   * - R4
     - The spectrum bank rule split the two bins of one word when ``k1`` is
       0 or 16.
     - serious
     - Bank ``k2[3]`` and a separate address range for ``k1`` of 0 or 16.
     - model test of the bank table over all 1,024 bins; bench run
       ``pauses`` (random tiles)
   * - R5
     - Column reads alternate banks every cycle, so row-pass writes met
       column reads in the same macro 11 to 16 times a tile.
     - serious
     - A one-entry slip register on each transpose write port, read wins,
       and an engine latency of at most 55 cycles.
     - assertion in every SRAM wrapper; FFT unit test; cycle table in the
       specification
   * - R6
     - A stall dropped the inverse enable after reads were issued, and the
       kit model's X reached the output.
     - serious
     - The enable is computed a cycle ahead, reads are issued only when
       their data is taken, and the output has a two-entry skid buffer.
     - bench run ``stalls``; back-end and Wiener unit tests with random
       stalls
   * - R7
     - Holding the forward pipeline between tiles kept the last tile's
       tail inside it at the end of a stripe.
     - serious
     - The pipelines run with bubbles; a valid flag travels with every
       sample.
     - bench run ``short``
   * - R8
     - The last band sent only 16 rows, so a stripe lost 16 rows.
     - serious
     - The last band sends 32 rows.
     - bench run ``short``
   * - R9
     - After a core reset alone the engine took mid-stripe pixels as row 0,
       and synchronous ready flops accepted a transfer in reset.
     - serious
     - Ready outputs are gated by the reset and stay low until ``START``;
       sources restart at a stripe boundary.
     - bench run ``core_reset``
   * - R10
     - With free-running input only the first tile met the latency bound.
     - serious
     - Completing inputs are accepted just in time; latency is the maximum
       over every tile.
     - bench run ``workload`` (``FIGURE tile_latency``)
   * - R11
     - A scale measured over a pass was known too late to apply.
     - serious
     - Fixed scaling per stage, derived for the worst case.
     - model test on worst-case inputs; bench run ``worst``
   * - R12
     - The budget allowed 800 ps of logic a stage, about 140 ps too much.
     - serious
     - About 660 ps between branches; separate stages for the reciprocal's
       leading-zero count, normalize and seed.
     - placed timing at the slow corner (``runs/``)
   * - L1
     - After a ring reset alone, ``STATUS`` read idle while the core was
       busy.
     - lesser
     - ``NOT_VALID`` until the first snapshot taken after the reset.
     - bench run ``ring_reset``
   * - L2
     - The inverse second pass gave bit-reversed columns, so a row's
       accumulator words all completed at its end.
     - lesser
     - The inverse engine is the decimation-in-time mirror with
       natural-order output.
     - FFT unit test; cycle table in the specification
   * - L3
     - The kit's 256x64 model ORs each write into the old word.
     - lesser
     - Own models for all three macros.
     - every bench run
   * - L4
     - The instance count left out taps and hold buffers.
     - lesser
     - The 50,000 counts standard cells other than tap, endcap, filler and
       decap; both counts are reported.
     - placement report (``runs/``)
   * - L5
     - The accumulator column blocks M1 to M4 along the east edge.
     - lesser
     - East pins on M6.
     - floorplan check script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronously asserted reset dropped ``ring_out_valid`` and the
       stream handshakes at an arbitrary time, inside a running
       neighbour's setup window.
     - serious
     - Reset assertion and release both pass a two-stage synchronizer;
       ports change only on their own clock edge.
     - control unit test; bench runs ``core_reset`` and ``ring_reset``
   * - S2
     - ``STATUS`` read right after ``START`` still showed the previous
       stripe's ``DONE``.
     - serious
     - The ring side sets ``BUSY`` and clears ``DONE`` at the write, until a
       snapshot taken after the core accepted that ``START`` arrives;
       ``START`` while busy is ignored and flagged.
     - bench runs ``regs`` and ``traj_order``
   * - S3
     - One output stall pushed every later tile over the latency bound,
       since the inverse engine never catches up.
     - serious
     - A tile starts only when the inverse path owes at most 2,176
       enabled cycles of older work, and the Wiener unit holds the ``go``
       of a tile whose spectrum completes during a stall; the consumer's
       minimum rate is specified.
     - bench run ``stalls``
   * - S4
     - After a ring reset in mid-traffic the node could not find byte 0
       again.
     - serious
     - An idle cycle between packets; valid rising marks byte 0; a packet
       in progress at release is ignored.
     - control unit test; bench run ``ring_reset``
   * - S5
     - After a core reset alone an old ``START`` in the crossing could run,
       and the consumer stayed mid-stripe.
     - serious
     - A core reset cancels every ``START`` written before its release;
       sources and consumer restart at a stripe boundary.
     - control unit test; bench run ``core_reset``
