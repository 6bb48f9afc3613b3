Control, registers and resets
=============================

The control of Mesite-DBE sits in two clock domains. On ``ring_clk`` the
ring node (``dbe_ring_if``) frames the packets and answers those addressed
to the engine, and the register file (``dbe_regs``) holds the configuration
and composes ``STATUS``. On ``clk`` the scheduler (``dbe_sched``) starts the
tiles, paces the two input streams and keeps the status and counters. The
crossing (``dbe_cdc``) carries ``START`` with its configuration to the core
and a status snapshot back to the ring. Each domain has its own reset
synchronizer (``dbe_reset_sync``). The ports, packet format and register map
are in the interface description. This page gives the timing and the rules
behind them.

Ring node
---------

The node registers every byte it passes, so a byte that enters at ring edge
``e`` leaves at edge ``e+1``. A packet begins when the node samples
``ring_in_valid`` high after sampling it low at the previous edge. Byte ``i``
of a packet is the byte sampled ``i`` edges after byte 0.

====  ==================================================================
Byte  What the node does at the edge that samples it
====  ==================================================================
0     Compares it with ``NODE_ID`` and passes it on.
1     Latches the register address and passes the byte on.
2     Latches the register value and the command. For the engine, passes
      the byte on with ACK (bit 7) set, and ERROR (bit 6) set for an
      unknown address.
3..6  For an engine read, sends value bits ``8(i-3)+7 : 8(i-3)`` in place
      of the byte. Otherwise passes the byte on.
6     For an engine write, issues the write. The register changes at the
      next edge.
====  ==================================================================

The read value is latched once, at byte 2, so the four data bytes always
come from one snapshot. A write therefore becomes visible to any packet
that starts after one idle cycle.

A packet whose valid falls before byte 6 is passed on as far as it came
and has no effect. Bytes that follow byte 6 while valid stays high are
passed on unchanged and are not decoded, so a source that leaves out the
idle cycle merges two packets into one.

The node samples ``ring_in_valid`` through a ring reset as well. When the
reset ends while a packet is on the ring, the node sees no rising edge
and neither answers nor passes on the rest of that packet. Downstream nodes
see its start cut off by the reset, which is an aborted packet to them. A
packet whose byte 0 arrives at the first edge out of reset is handled
normally.

Registers
---------

The configuration registers hold 16 bits each (bits 31:16 read as 0) and
are written only from the ring, so their storage is clock-gated on the
write. Writes to ``ID``, ``STATUS`` and the counters are acknowledged
without ERROR and have no effect. ``CTRL`` reads as 0. A read of an unknown
address returns 0 with ERROR set, and a write to one has no effect.

A write of 1 to ``CTRL`` bit 0 is a ``START``. It is accepted only when all
of these hold, and otherwise ignored with ``START_IGNORED`` set:

* ``STATUS`` reads ``NOT_VALID`` 0 and ``BUSY`` 0;
* no earlier ``START`` is still in the crossing;
* ``STRIPE_ROWS`` is a multiple of 16 from 32 to 4,096.

An accepted ``START`` clears ``START_IGNORED``. ``STATUS`` shows ``BUSY`` 1,
``DONE`` 0 and ``TRAJ_ORDER`` 0 from the edge after the write until a
snapshot taken after the core accepted that ``START`` arrives, and the
snapshot's values from then on.

Register crossing
-----------------

Both directions use four-phase request and acknowledge handshakes whose
data registers stay constant while a request is up. All control signals
cross through two-stage synchronizers (``dbe_sync``) that have no reset, so
they keep sampling the other side while their own domain is in reset. The
data registers that cross have no reset either.

``START`` to the core
^^^^^^^^^^^^^^^^^^^^^

When ``START`` is accepted, the ring side copies the seven configuration
registers into the crossing and raises its request at the second ring edge
after the edge that samples byte 6 of the write. The core's synchronizer
shows the request at the second or third core edge after it rises. At the
next edge the core loads the copy into its configuration registers and
pulses ``stripe_start``, and two edges later it raises ``pix_in_ready`` and
``traj_ready``. They therefore rise at most 20 ns after the ``ring_clk`` edge
that samples byte 6. The design takes two ``ring_clk`` periods and four to
six ``clk`` periods, 13.8 to 15.7 ns.

Each accepted ``START`` toggles an epoch bit in the core. The ring side
releases ``BUSY`` from its own hold only on a snapshot whose epoch differs
from the one it held when the ``START`` was written, which cannot be a
snapshot taken before the core accepted it.

Status snapshots
^^^^^^^^^^^^^^^^

The core offers a new snapshot as soon as the previous handshake has
completed. It samples ``BUSY``, ``DONE``, ``TRAJ_ORDER``, the epoch and the
four counters, 108 bits in all, at one core edge. ``DONE``, and ``BUSY``
with it, take two ``clk`` cycles from the edge that accepts the stripe's
last output beat to the snapshot, and ``TRAJ_ORDER`` two from the edge that
accepts the out-of-order sample: a snapshot sampled at the second core edge
after that edge, or later, carries the change.

A synchronizer shows a change at the second edge of its clock after the
change, or at the third when its first stage resolves late. The ring side
therefore captures a snapshot at the third or fourth ring edge after the
core edge that sampled it, at most 20 ns later. After a capture the core
drops its request within four core edges (3.8 ns, less than one
``ring_clk`` cycle). The ring side's synchronizer shows the drop at the
second or third ring edge after it, and the ring side drops its
acknowledge at the next edge. The core samples a new snapshot within four
core edges of that, and the ring side captures it at the third or fourth
ring edge after the sample. The next capture therefore follows six to eight
``ring_clk`` cycles (30 to 40 ns) after the previous one.

The ring node latches a read value at the edge that takes byte 2 of the
read, from the last capture before that edge. A value that you read is
therefore at most 60 ns (12 ``ring_clk`` cycles) old, counted from the core
edge that sampled it to the edge that takes byte 2. Only the first snapshot
after a core reset can come near that figure. Every other snapshot is
sampled at the third or fourth core edge after the ring edge that drops the
acknowledge, more than two ``clk`` periods after it, so its values are less
than 12 ``ring_clk`` periods less two ``clk`` periods (58.114 ns) old when
read. ``CYCLE_COUNT`` read twice over the ring moves by about 5.3 counts per
``ring_clk`` cycle between the reads.

Resets of one side
^^^^^^^^^^^^^^^^^^

While the ring side sees the core in reset, it drops both of its handshake
signals, cancels any ``START`` it holds and sets ``NOT_VALID``. It takes no
snapshot until it has seen the core leave reset, and ``NOT_VALID`` clears
with the first snapshot after that, within five ``ring_clk`` cycles of the
release of ``rst_n`` at the pin. The core loads no snapshot while in reset,
so a snapshot that the ring side was capturing when the reset began stays
intact.

A ring reset sets ``NOT_VALID`` and holds the snapshot acknowledge at 1. The
core therefore withdraws a snapshot that it offered before or during the
reset and offers none until the ring side drops the acknowledge, at the
first ring edge after its synchronized reset falls. The first capture after
a ring reset is never older than the reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset, and when it happens
     - Outcome
   * - ``rst_n`` before the ring side has raised its ``START`` request
     - The ``START`` is cancelled before the core can see it. ``START`` has
       no effect, and ``START_IGNORED`` stays clear.
   * - ``rst_n`` while the request is in flight
     - The request is withdrawn before the core leaves reset. The core never
       starts.
   * - ``rst_n`` after the core took the ``START``
     - The stripe starts and is abandoned by the reset.
   * - ``START`` written while the core is in reset, or before
       ``NOT_VALID`` clears after it
     - Ignored, ``START_IGNORED`` set, because ``NOT_VALID`` is 1.
   * - ``ring_rst_n`` with no ``START`` in flight
     - Registers return to their defaults. The core goes on with its
       stripe. ``STATUS`` reads 0x80 until ``NOT_VALID`` clears, within
       eight ``ring_clk`` cycles of the release of ``ring_rst_n`` at the pin.
   * - ``ring_rst_n`` falling at the pin less than one ``ring_clk`` cycle
       before the edge that samples byte 6 of a ``START``, up to that edge
     - The order is free: the core may or may not start the stripe.
       ``STATUS`` shows which once ``NOT_VALID`` clears. Earlier, the
       ``START`` has no effect. Later, the stripe starts.

After either reset, read ``STATUS`` until ``NOT_VALID`` is 0 before you
write ``START``. While ``NOT_VALID`` is 1 the other ``STATUS`` bits and the
counters hold the last snapshot (all 0 after a ring reset) and have no
meaning.

Resets
------

``rst_n`` and ``ring_rst_n`` each pass a two-stage synchronizer of their own
clock, for assertion and release alike, so a reset reaches its domain two
edges after the pin changes and every output of the domain changes only on
that domain's edge. The domain's logic resets synchronously. The ready and
valid outputs are gated by the synchronized reset, so ``pix_in_ready``,
``traj_ready``, ``pix_out_valid`` and ``ring_out_valid`` are low from the
edge at which the reset reaches the domain until the edge at which it
leaves. Transfers at the two edges between the pin and the synchronized
reset are taken normally by logic that is not yet in reset. In ``shift``
mode (``test_mode`` 1) the synchronizers are bypassed and the reset follows
the pin, so the flip-flops of the synchronizers can sit in scan chains. Both
clocks must run during either reset.

==================  ==========================
Reset               Minimum length at the pin
==================  ==========================
``rst_n``           32 ``clk`` cycles
``ring_rst_n``      8 ``ring_clk`` cycles
==================  ==========================

The core reset sets the length. Counted from the core edge at which the
synchronized reset rises, the ring side sees it after at most two
synchronizer stages and one more edge, up to four ``ring_clk`` periods
(20 ns) when the first stage resolves late. At that edge it withdraws its
``START`` request and its snapshot acknowledge. The core's synchronizer
shows the withdrawal after at most three more core edges (2.8 ns). The
synchronized reset must still be high then, or an old ``START`` request
would be taken after the release. That is 22.8 ns or 25 core cycles, and
the synchronizer can shorten the internal reset by one cycle relative to
the pin, so ``rst_n`` needs 26 cycles. The specification's 32 cycles leave
six cycles of margin. A core reset of 32 cycles (30 ns) also lasts longer
than two ``ring_clk`` periods, so the ring side always sees it and sets
``NOT_VALID``. After the release the core samples a snapshot at its next
edge, at most four ``clk`` periods after ``rst_n`` rises at the pin, and the
ring side captures it at the fourth ring edge after that at the latest. So
``NOT_VALID`` clears at the third to fifth ring edge after the release at
the pin.

For the ring reset, the ring side drops its ``START`` request and sets its
snapshot acknowledge one ring edge after its synchronized reset rises, and
it keeps the acknowledge at 1 until the release. The core answers within
four core edges (3.8 ns). It drops its ``START`` acknowledge, withdraws any
snapshot request and offers no new snapshot while the acknowledge is 1. The
ring side's synchronizers show the answer two or three ring edges later, so
both handshakes are idle five ring edges into the reset, with the snapshot
acknowledge at 1. Eight cycles at the pin give at least seven inside, which
also covers the valid sampling of the ring node. A request that is still
high at the release only delays the first capture, because the ring side
drops the acknowledge only once it sees the request low.

At the first ring edge after the synchronized reset falls, the ring side
sees the request low and drops the acknowledge. The core samples a snapshot
within four core edges, and the ring side captures it at the third or fourth
ring edge after that. ``NOT_VALID`` therefore clears at the fourth or fifth
ring edge after the synchronized reset falls, which is the sixth to eighth
after the release of ``ring_rst_n`` at the pin. When the two resets overlap,
both withdraw the ``START`` request, and the core offers its first snapshot
only after both releases.

These lengths hold while ``ring_clk`` runs at between one seventh of the
``clk`` frequency and the ``clk`` frequency, from 152 MHz to 1.06 GHz with
``clk`` at 1.06 GHz. The core reset must cover four ``ring_clk`` periods and
four ``clk`` periods within its 32 cycles at the pin, so four ``ring_clk``
periods may take at most 28 ``clk`` periods. The ring reset needs the core's
answer, within four ``clk`` periods, to come before the fourth ring edge
after the change that it answers. The other figures of this page are
derived for ``clk`` at 1.06 GHz and ``ring_clk`` at 200 MHz, where four
``clk`` periods fit in one ``ring_clk`` period.

``CYCLE_COUNT`` is 0 in reset and counts every core edge after. When
``rst_n`` rises between edge -1 and edge 0, the reset leaves the core at
edge 1, and the value present between edges ``k-1`` and ``k`` is ``k-2``.
``LAST_TILE_CYCLE`` holds the value present in the cycle that ends with a
tile's last accumulator write, so that write happens at edge
``LAST_TILE_CYCLE + 2``.

Scheduler
---------

The scheduler issues tiles in the order ``n = 7b + t`` and numbers them
from 0 at ``stripe_start``. It counts the completing transfers from the
front end's pulses, which are high in the cycle of the transfer:
``pix_tile_accepted`` completes the next tile in order and
``traj_row_accepted`` the next center row. It registers both pulses, so
every event is handled one edge after its transfer.

Older work
^^^^^^^^^^

The scheduler keeps the older work of the inverse path as a count of
enabled cycles. Each ``tile_go`` adds 2,048 (both inverse passes of that
tile). When the Wiener unit gives the inverse engine a tile's first sample
(``in_valid`` and ``in_first`` on an enabled cycle), a window of 2,048
enabled cycles opens, and every enabled cycle inside it removes one. An
output stall holds ``inv_en`` low and so holds the count. For a tile ``n``
about to start, every started tile is older, and a count of at most 2,176
means that tile ``n-1`` has at most its own two passes left and tile ``n-2``
at most 128 enabled cycles. This implies that the spectrum half that tile
``n`` writes has been read. Without output stalls the inverse engine is
free about 50 cycles after tile ``n``'s spectrum is complete. An output
stall can hold tile ``n-1``'s launch past that point, and tile ``n``'s
``wiener_go`` then waits in the Wiener unit behind tile ``n-1``'s. No third
go can wait, because tile ``n+1`` cannot start while tiles ``n-1`` and ``n``
owe 4,096 enabled cycles.

In steady state the count at a tile's start is 2,048 plus the tail of tile
``n-2``, which is ``d + 79`` cycles for a fetch delay ``d`` (16 to 47) with
the forward latency of 55 and the Wiener start of 24. Any latency between
the pixel allow and ``tile_go`` up to 33 cycles keeps one tile every 2,048
cycles.

Rules
^^^^^

``since_go`` counts the cycles since the last ``tile_go`` and saturates at
2,047. It is saturated at reset, so the first tile of a stripe meets no
slot limit.

==============  ==============================================================
Output          Raised when all of these hold (``n`` the next tile, ``b`` its
                band)
==============  ==============================================================
``tile_go``     ``pix_tiles`` shows tile ``n``'s completing beat in,
                ``kernels_built`` shows its kernel built, ``since_go`` is
                2,047 (so 2,048 cycles since the previous ``tile_go``), older
                work is at most 2,176, and ``n`` is a tile of the stripe.
``pix_allow``   The beat waiting is tile ``n``'s completing beat, its kernel
                is built or band ``b``'s trajectory is in (``traj_rows``),
                ``since_go`` is at least 1,983 (the slot frees within 64
                cycles), and older work is at most 2,176.
``traj_allow``  The sample waiting is the 16th of center row ``b``, ``n`` is
                the band's first tile, ``since_go`` is at least 1,663 (the
                slot frees within 384 cycles), and older work is at most
                2,560 (free within 384 enabled cycles).
``wiener_go``   One cycle after each ``spec_done``, with ``wiener_half`` set
                to ``spec_done_half``.
==============  ==============================================================

Both allows are registered and fall in the cycle after their transfer,
before the next tile is considered. The next completing beat is at least
four beats later, so the allow never covers it by mistake. ``tile_go`` is
registered and carries ``tile_band`` (``b`` mod 256), ``tile_index`` and
``tile_kslot`` (``n`` mod 4).

Status and counters
^^^^^^^^^^^^^^^^^^^

``BUSY`` rises at ``stripe_start`` and falls when ``stripe_out_done``
arrives, which also sets ``DONE``. ``stripe_start`` clears ``DONE``,
``TRAJ_ORDER`` and the three per-stripe counters. ``TRAJ_ORDER`` is set by
``traj_order_error`` while busy.

``TILES_DONE`` counts ``tile_done`` pulses. ``LAST_TILE_CYCLE`` takes
``CYCLE_COUNT`` in each of them. ``CYCLE_COUNT`` is two 16-bit halves with
the carry decoded one cycle early, so no carry chain is longer than 16 bits.

Tile latency is measured with four counters, one for each kernel slot, since
no more than four tiles lie between their completing inputs and their last
write. A tile's counter starts when both its completing pixel beat and its
center row's 16th sample are in, and it counts so that in the ``tile_done``
cycle it holds the number of core edges from the later of the two transfers
to the last accumulator write. ``MAX_TILE_LATENCY`` keeps the largest value
of the stripe. The counters saturate at 2**24 - 1.

Verification
------------

The testbenches are in ``tb/unit/ctrl`` and run under Verilator
(``--binary --timing``) from random initial state, with ``clk`` at 943 ps
and ``ring_clk`` at 5 ns::

   tb/unit/ctrl/run.sh            # seeds 1, 2 and 3
   SEEDS="4 5" tb/unit/ctrl/run.sh

``tb_ctrl`` joins the ring node, register file, crossing and scheduler with
both reset synchronizers. ``tb_sched`` drives the scheduler from a cycle
model of the fetch, the forward engine (latency 55), the rasterizer (300
cycles a kernel), the Wiener unit (start 24) and the inverse path.

=================================================  ==========================
Case                                               Bench
=================================================  ==========================
defaults, write and read back of every register,   ``tb_ctrl``
writes to read-only registers, ``CTRL`` read
unknown address, read and write                    ``tb_ctrl``
packets to other nodes, back-to-back packets with  ``tb_ctrl``
one idle cycle, packets cut after 1 to 6 bytes
``START`` then ``STATUS`` one idle cycle later,    ``tb_ctrl``
``START`` while busy, bad ``STRIPE_ROWS``,
``DONE``, ``TILES_DONE``, ``CYCLE_COUNT``
ring reset of 8 cycles at each byte of a packet,   ``tb_ctrl``
release in mid-packet, access at the first edge
after the release
core reset of 32 cycles at each of 48 core cycles  ``tb_ctrl``
across a ``START`` handshake, ``START`` during a
core reset, core reset in mid-stripe, both resets
together
single-band stripe, fast and slow sources, late    ``tb_sched``
trajectory, output stalls of 7,000 and 20,000
cycles: tile period, latency of every tile
against 4,800 plus the stall it met,
``MAX_TILE_LATENCY``, ``LAST_TILE_CYCLE``
=================================================  ==========================

With fast sources the model gives one tile every 2,048 cycles and a largest
latency of 4,346 cycles, and 4,589 when the trajectory comes last. A core
reset of 12 cycles at the pin lets an old ``START`` through in
``tb_ctrl``, which the 32-cycle minimum prevents.
