Mesite-DBE interface
====================

This page describes what you see at the ports and registers of
``mesite_dbe``, fully enough to build a source, a consumer, a driver or a
testbench. The numeric behaviour behind the pixel values is in the
specification (*Mesite-DBE specification*).

Parameters
----------

==============  =======  ==================================================
Parameter       Default  Meaning
==============  =======  ==================================================
``DATA_WIDTH``  14       datapath width of the FFT engines and Wiener unit
``NODE_ID``     8'h05    the engine's node number on the register ring
==============  =======  ==================================================

Ports
-----

==================  ====  ====  ==========  ================================
Port                Dir   Bits  Clock       Meaning
==================  ====  ====  ==========  ================================
``clk``             in    1                 core clock, 1.06 GHz
``rst_n``           in    1     async       core reset, active low
``pix_in_data``     in    40    ``clk``     four pixels, leftmost in 9:0
``pix_in_valid``    in    1     ``clk``
``pix_in_ready``    out   1     ``clk``
``pix_out_data``    out   40    ``clk``     four pixels, leftmost in 9:0
``pix_out_valid``   out   1     ``clk``
``pix_out_ready``   in    1     ``clk``
``traj_data``       in    64    ``clk``     one trajectory sample
``traj_valid``      in    1     ``clk``
``traj_ready``      out   1     ``clk``
``ring_clk``        in    1                 register ring clock, 200 MHz
``ring_rst_n``      in    1     async       ring reset, active low
``ring_in_data``    in    8     ring_clk
``ring_in_valid``   in    1     ring_clk
``ring_out_data``   out   8     ring_clk
``ring_out_valid``  out   1     ring_clk
``test_mode``       in    1     static      0 in functional mode
``scan_en``         in    1     static      0 in functional mode
``scan_in``         in    8     shift       chains 0 to 6 on ``clk``, 7 on
                                            ``ring_clk``
``scan_out``        out   8     shift       low until scan insertion
==================  ====  ====  ==========  ================================

A transfer happens on a rising clock edge at which valid and ready are both
high. Valid never waits for ready, and data holds while valid is high and
ready is low.

Stripe protocol
---------------

You configure a stripe through the registers and write ``START``. From
then on the engine accepts exactly ``R x 32`` pixel beats (``R =
STRIPE_ROWS``), row by row from the top, and exactly ``(R/16 - 1) x 16``
trajectory samples, and it sends exactly ``R x 32`` beats in the same
order. ``pix_in_ready`` and ``traj_ready`` are low before ``START`` and
after the last transfer of the stripe. Neither stream marks a stripe's
start, so a source must begin at a stripe boundary.

A trajectory sample holds pitch in bits 19:0, yaw in 39:20 and roll in
59:40 (signed, ``2**-24`` rad) and its index ``j`` (0 to 15) within the
center row in bits 63:60. The 16 samples of center row ``b`` belong to
stripe row ``16b+16``. An index out of order sets ``STATUS.TRAJ_ORDER``;
the sample is used where it arrived.

Pacing
^^^^^^

The engine takes each tile's completing inputs just in time. It holds
``pix_in_ready`` low on the beat that completes tile ``(b, t)`` (row
``16b+31``, beat ``4t+7``) until the tile can start within 64 cycles, and
``traj_ready`` low on a center row's 16th sample until the band's first
tile can start within 384 cycles. It also holds ``pix_in_ready`` low on a
beat of row ``r >= 48`` until the tiles that read row ``r - 48`` have
fetched it. So that every tile keeps the latency bound, the pixel source
must deliver a band's next 488 beats within 2,000 cycles of the previous
band's last completing beat (cycles in which ``pix_in_ready`` is low do not
count), and the consumer must take at least one beat every three cycles on
average, counted from the first beat of a band's rows. A slower source or
consumer loses throughput and latency but never data.

Neither source may wait for output beats, the trajectory source may not
wait for pixel beats, and the consumer may not wait for input. The engine
holds a band's completing pixel beats until the band's samples are in, and
some of them until the previous band's rows have been read, so such a wait
can last for ever. The pixel source may wait for the trajectory.

The engine sends the finished rows of band ``b`` (rows ``16b`` to
``16b+15``, and also ``16b+16`` to ``16b+31`` for the last band) once the
band's last tile is complete.

Register ring
-------------

The ring carries packets of seven bytes, one byte a cycle with
``ring_in_valid`` high, and at least one idle cycle between packets. The
rising edge of valid marks byte 0; a packet whose valid falls early is
aborted and has no effect. Every node passes every byte on one cycle later.

====  =======================================================================
Byte  Contents
====  =======================================================================
0     destination node
1     register address
2     command: bit 0 write (1) or read (0); bit 7 ACK and bit 6 ERROR, set
      by the addressed node
3..6  data bits 7:0, 15:8, 23:16, 31:24: write data, or the read value that
      the addressed node puts in
====  =======================================================================

The engine answers a packet whose byte 0 equals ``NODE_ID``. It sets ACK,
and for an unknown address also ERROR, and for a read replaces bytes 3 to 6
with the register value. A write takes effect when byte 6 has arrived. All
other packets leave unchanged.

Registers
---------

All registers are 32 bits wide on the ring. The configuration registers
hold 16 bits, and bits 31:16 read 0. They are read by the core at
``START``, so a write during a stripe affects the next stripe. A write to a
read-only register is acknowledged without ERROR and changes nothing; a
read of an unknown address returns 0 with ERROR.

=======  ====================  ======  ===========  ===========================
Address  Name                  Access  Reset        Contents
=======  ====================  ======  ===========  ===========================
0x00     ``ID``                RO      0x44424501   block identity and version
0x01     ``CTRL``              WO      0            bit 0: write 1 for
                                                    ``START``; bits 31:1 are
                                                    ignored
0x02     ``STATUS``            RO      0x80         see below
0x03     ``STRIPE_ROWS``       RW      48           rows in a stripe (15:0)
0x04     ``STRIPE_X0``         RW      0            frame column of the stripe
0x05     ``STRIPE_Y0``         RW      0            frame row of the stripe
0x06     ``FOCAL``             RW      3000         focal length in pixels
0x07     ``CENTER_X``          RW      2000         optical center column
0x08     ``CENTER_Y``          RW      1500         optical center row
0x09     ``WIENER_K``          RW      1024         noise-to-signal ratio,
                                                    ``2**-16`` units
0x0A     ``TILES_DONE``        RO      0            tiles finished in the
                                                    current stripe
0x0B     ``CYCLE_COUNT``       RO      0            free-running core cycles
0x0C     ``LAST_TILE_CYCLE``   RO      0            ``CYCLE_COUNT`` at the last
                                                    tile's last accumulator
                                                    write
0x0D     ``MAX_TILE_LATENCY``  RO      0            largest tile latency in the
                                                    current stripe
=======  ====================  ======  ===========  ===========================

``STATUS`` bits: 0 ``BUSY``, 1 ``DONE``, 2 ``TRAJ_ORDER``, 3
``START_IGNORED``, 7 ``NOT_VALID``. The read-only counters and ``STATUS``
come from snapshots that the core sends to the ring domain every 40 ns or
so. ``NOT_VALID`` is set from a ring reset until the first snapshot taken
after its release arrives, and while the core is in reset until the first
snapshot after its release; the other bits and the counters mean nothing
while it is set.

Writing ``START`` while ``BUSY`` or ``NOT_VALID`` is set, or with a
``STRIPE_ROWS`` that is not a multiple of 16 from 32 to 4,096, is ignored
and sets ``START_IGNORED``.
Otherwise ``BUSY`` reads 1 and ``DONE`` 0 from the write on, until a
snapshot taken after the core accepted that ``START`` arrives. ``DONE`` is
set once the stripe's last output beat has been accepted. The error bits
clear at the next accepted ``START``.

``CYCLE_COUNT`` counts rising edges of ``clk``: it is 0 at the first edge
after the core leaves reset. ``rst_n`` passes two synchronizer stages, so
when ``rst_n`` rises between edge -1 and edge 0, the core leaves reset at
edge 1. ``TILES_DONE``, ``LAST_TILE_CYCLE`` and ``MAX_TILE_LATENCY`` clear at
``START``.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously at its pin, and both its assertion and its release
pass a two-stage synchronizer of its own domain, so every port changes only
on its own clock edge. While a domain is in reset its ports refuse
transfers: ``pix_in_ready``, ``traj_ready`` and ``pix_out_valid`` are low,
and so is ``ring_out_valid``.

=================  ===========================================================
Reset              Minimum length and effect
=================  ===========================================================
``rst_n``          32 cycles of ``clk``. Abandons the stripe. The
                   configuration registers and ``START_IGNORED`` keep their
                   values; ``BUSY``, ``DONE``, ``TRAJ_ORDER`` and the four
                   counters restart from 0. A ``START`` written before the
                   release is cancelled. You must restart both sources and
                   the consumer at a stripe boundary before the next
                   ``START``.
``ring_rst_n``     8 cycles of ``ring_clk``. Restores the register defaults;
                   the core finishes its stripe with the configuration it
                   holds. A packet in progress at the release is neither
                   answered nor passed on.
=================  ===========================================================
