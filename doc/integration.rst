Mesite-DBE integration notes
============================

``mesite_dbe`` is a hard block of one flat level on ASAP7. It holds the
motion-deblur engine with its 22 SRAMs and runs on two asynchronous clocks,
``clk`` at 1.06 GHz and the register ring's ``ring_clk`` at 200 MHz. You
place it as one macro, connect its pixel, trajectory and ring ports, feed
its power grid on M9 and time it with its Liberty models. The files are
described in *Mesite-DBE hand-off views*, and what the ports do is specified
in *Mesite-DBE interface*.

The figures on this page were read from run 21's build, which is release
1.5. ``make signoff SIGNOFF_FLAGS=--record`` made it at commit 7f5c81e on
the build of a clean checkout of commit a23746b. The stages up to global
routing were identical by content and were not run again. The trunk stage
ran again with an identical result, the ECO ran at commit d0e3de1, whose
stage inputs 7f5c81e keeps, and the trunk-fix, finishing and view stages
ran at 7f5c81e. Its sign-off run ended ``SIGNOFF PASS`` with
28 sections passed, 0 router markers, clean LVS, DRC clean on the windows
it drew, setup +10.2 ps and hold +4.2 ps, and its rules report counts no
clock trunk shape below M5. Release 1.5 supersedes releases 1.4 to 1.0.
Their RTL has three defects that release 1.5 repairs: a consumer slower
than the engine can make it lose a tile, the status snapshot that clears
``NOT_VALID`` after a ring reset can be one taken before the reset, and a
``START`` with ``STRIPE_ROWS`` above 4,096 is accepted. Each table of
figures names the file that they were read from, and the record *Release
1.5* gives the hand-off set's checksums.

Placing the block
-----------------

The outline is fixed. Later runs keep the same die and core.

===============  =========================================  ======================
Item             Value                                      Read from (run 21)
===============  =========================================  ======================
die              300.996 x 189.540 um (57,051 um2)          abstract ``SIZE``
core             298.836 x 187.380 um, lower left corner    sign-off report,
                 at (1.080, 1.080) um                       floorplan log
origin           lower left corner of the die, ``FOREIGN``  abstract
                 at (0, 0)
===============  =========================================  ======================

The only legal orientation is R0 (N). The abstract declares no symmetry,
and the pin edges follow the SoC's floorplan, with the pixel input on the
west, the pixel output on the east and the trajectory, ring, clocks, resets
and test ports on the south.

Place the origin on a multiple of 0.192 um in x and in y. The pins then lie
on the M4, M5 and M6 tracks of the top and the reserved M7 tracks continue
the top's own, provided that the top lays its tracks from its origin with
the kit's track script, as the block does. The reserved tracks' pitch of
0.192 um is a multiple of the M4 and M5 pitch (0.048 um) and of the M6 and
M7 pitch (0.064 um).

Pins
^^^^

Every pin touches the die edge and is 0.4 um deep. It is one wire wide on
its layer (0.024 um on M4 and M5, 0.032 um on M6), and its centre lies on a
track. Bit 0 of a bus is at the lowest coordinate, and the bits rise in
order. Positions are pin centres in the block's coordinates.

=====  =====  ==================================  ========================  ============
Edge   Layer  Ports                               Centre (um)               Step (um)
=====  =====  ==================================  ========================  ============
west   M4     ``pix_in_valid``                    y = 76.860
west   M4     ``pix_in_ready``                    y = 79.452
west   M4     ``pix_in_data[0]`` to ``[39]``      y = 82.044 to 183.180     2.59 to 2.64
east   M6     ``pix_out_valid``                   y = 49.040
east   M6     ``pix_out_ready``                   y = 51.280
east   M6     ``pix_out_data[0]`` to ``[39]``     y = 53.520 to 140.496     2.18 to 2.24
south  M5     ``traj_valid``                      x = 38.556
south  M5     ``traj_ready``                      x = 38.940
south  M5     ``traj_data[0]`` to ``[63]``        x = 39.324 to 63.900      0.38 to 0.43
south  M5     ``ring_in_data[0]`` to ``[7]``      x = 101.580 to 116.124    2.06 to 2.11
south  M5     ``ring_in_valid``                   x = 118.236
south  M5     ``ring_out_data[0]`` to ``[7]``     x = 120.300 to 134.892    2.06 to 2.11
south  M5     ``ring_out_valid``                  x = 136.956
south  M5     ``ring_rst_n``                      x = 139.020
south  M5     ``ring_clk``                        x = 141.132
south  M5     ``clk``                             x = 143.196
south  M5     ``rst_n``                           x = 145.260
south  M5     ``test_mode``                       x = 147.372
south  M5     ``scan_en``                         x = 149.436
south  M5     ``scan_in[0]`` to ``[7]``           x = 151.500 to 166.092    2.06 to 2.11
south  M5     ``scan_out[0]`` to ``[7]``          x = 168.156 to 182.748    2.06 to 2.11
=====  =====  ==================================  ========================  ============

Read from the ``final.def`` and abstract of run 21, commit 7f5c81e, which
agree on every pin. The die, the core and every pin stand where they stood
in run 13.

Port budgets
^^^^^^^^^^^^

Each interface has a budget in the functional constraints. The input figure
is the maximum input delay, which is the share of the cycle that your logic
and wiring may take before the pin. The output figure is the maximum output
delay, the share that your side needs after the pin. Both count from the
mean clock arrival at the block's registers (see `Clocks`_), and every
minimum delay is 0.

=============  ======================  ======================  ============  ======  ======
Interface      Inputs                  Outputs                 Clock         Input   Output
                                                                             delay   delay
=============  ======================  ======================  ============  ======  ======
pixel input    ``pix_in_data``,        ``pix_in_ready``        ``clk``       470 ps  470 ps
               ``pix_in_valid``
pixel output   ``pix_out_ready``       ``pix_out_data``,       ``clk``       425 ps  425 ps
                                       ``pix_out_valid``
trajectory     ``traj_data``,          ``traj_ready``          ``clk``       500 ps  500 ps
               ``traj_valid``
register ring  ``ring_in_data``,       ``ring_out_data``,      ``ring_clk``  2.0 ns  2.0 ns
               ``ring_in_valid``       ``ring_out_valid``
=============  ======================  ======================  ============  ======  ======

The budgets are set in ``constraints/func.sdc``. The figures above were
read from ``mesite_dbe_func.sdc`` of run 21 (commit 7f5c81e), and those of
scan shift below from its ``mesite_dbe_shift.sdc``. Sign-off timed the
block with a ``BUFx2_ASAP7_75t_R`` on every input, a ``BUFx4_ASAP7_75t_R``
on each clock pin and 4 fF on every output. In scan shift every signal port
but the resets has a budget of 2.0 ns of the 10 ns cycle on its own clock,
and each reset is bounded by one shift cycle (10 ns) from its pin, with no
hold check. The resets and
the scan ports have no budget in the functional mode. Each of them is
bounded only by one cycle of its clock between the pin and its register,
with no hold check.

Routing over the block
----------------------

The abstract blocks M1 to M6 and the threshold-voltage layers over the whole
block, so you cannot route across it below M7. On M7 it blocks everything
except the reserved tracks, which the SoC's buses use. These stand at
x = 0.016 + 0.192 k um for k = 0 to 1,567 (every third M7 track from the
die's first), 1,568 tracks over the full height. Each is left open in a
strip 0.096 um wide, centred on the track, so that a 0.032 um wire of yours
on the track keeps the layer's spacing of 0.032 um to the obstruction. The
strip of the first track runs from the die edge to x = 0.064 um. The
block's own M7 shapes (grid straps and short signal wires) stand only on
the other tracks, and the rules report of run 21 found no block shape on a
reserved track.

M8 and M9 carry only the block's power grid. The abstract puts no
obstruction on them, and their only shapes are the ``VDD`` and ``VSS`` pins
described under `Power`_.

Power
-----

The block's grid ends in a mesh of M8 and M9 straps, which the abstract
gives as the ``INOUT`` pins ``VDD`` and ``VSS``. VDD and VSS straps
alternate on each layer. Coordinates are strap centres in the block's
coordinates.

=====  ==========  ======  ========  ====================  ====================  ==============
Layer  Direction   Width   Pitch of  VDD centres (um)      VSS centres (um)      Extent (um)
                   (um)    one net
                           (um)
=====  ==========  ======  ========  ====================  ====================  ==============
M8     horizontal  1.6     5.4       y = 5.76 + 5.4 k,     y = 3.06 + 5.4 k,     x = 1.28 to
                                     34 straps to 183.96   35 straps to 186.66   300.38
M9     vertical    1.6     5.0       x = 4.58 + 5.0 k,     x = 2.08 + 5.0 k,     y = 2.26 to
                                     60 straps to 299.58   60 straps to 297.08   187.46
=====  ==========  ======  ========  ====================  ====================  ==============

Read from the abstract of run 21, commit 7f5c81e.

Feed points
^^^^^^^^^^^

The IR analysis feeds each rail at 24 points on its M9 straps, one in each
cell of a 6 by 4 grid over the core, that is every 50 um in x and about
47 um in y. ``scripts/power_sources.py`` puts each point on the strap of
its net nearest the cell's centre, and the analysis holds a 1.6 um square
there at the ideal rail voltage. Your grid must feed each rail at least at
these points. A sparser feed adds drop inside the block that the figures
below do not contain.

====  ================================  =======================================
Rail  x (um)                            y (um)
====  ================================  =======================================
VDD   24.580 + 50 k, k = 0 to 5         24.503, 71.347, 118.192 and 165.037
VSS   27.080 + 50 k, k = 0 to 5         24.503, 71.347, 118.192 and 165.037
====  ================================  =======================================

Read from the IR analysis of run 21's sign-off run (commit 7f5c81e), which
fed both rails at these points.

Static drop
^^^^^^^^^^^

The specification's limit is a static drop of 3% of 0.7 V (21 mV) per rail,
and it covers the whole path from the SoC's bumps to the cells. The drops of
the levels add, so your grid, from its bumps to the feed points above, may
take only what the block leaves.

====  ===================  ==========  =================  ==================================
Rail  Block's worst drop   Share of    Left for the top   Worst point
                           the 3%
====  ===================  ==========  =================  ==================================
VDD   13.1 mV (1.87%)      62%         7.9 mV (1.13%)     spectrum SRAM
                                                          ``u_spectrum.g_half[0].g_bank[0]``
                                                          at (194.1, 167.5) um
VSS   12.9 mV (1.84%)      61%         8.1 mV (1.16%)     inverse transpose SRAM
                                                          ``u_inv.u_transpose.g_macro[1]``
                                                          at (210.9, 124.5) um
====  ===================  ==========  =================  ==================================

Read from the sign-off report of run 21, commit 7f5c81e. The drop was computed
at 156.0 mW, the workload's power at TT, which is about 0.22 A per rail. Of
that power, 120.9 mW is in the SRAMs. Sign-off adds the specification's
estimated macro power to each SRAM on top of the SRAM model's own figure,
and that model is typical only, so both the power and the drop are
estimates.

Clocks
------

``clk`` and ``ring_clk`` enter on M5 at the middle of the south edge (see
`Pins`_). Each drives a tree that the flow builds by script, with the same
depth to every register and SRAM (*Mesite-DBE floorplan and clocking*,
section *Clocking*). The two clocks are asynchronous, and every path
between them is a synchronized crossing inside the block, so the block
needs no phase relation between them.

============  ======  ========  ========  ========  =========  ======
Clock         Corner  Model,    Model,    Mean      Insertion  Skew
                      earliest  latest    arrival   (ps)       (ps)
                      (ps)      (ps)      (ps)
============  ======  ========  ========  ========  =========  ======
``clk``       SS      157.1     227.8     217.1     263.2      66.7
``clk``       FF      108.4     158.2     141.0     174.9      47.7
``ring_clk``  SS      68.6      86.6      96.4      109.4      14.2
``ring_clk``  FF      44.2      55.3      57.9      65.8       9.4
============  ======  ========  ========  ========  =========  ======

The model columns are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (rising edge) of ``mesite_dbe_slow.lib`` and
``mesite_dbe_fast.lib``, which start at the pin without a driver. The mean
arrival at the registers is the sign-off run's. Insertion (the latest sink)
and skew come from the project's clock report on the block after the ECO
and the trunk fix, with its extracted parasitics, over every register and
SRAM clock pin. The last three columns were timed with the functional
constraints, which put a ``BUFx4_ASAP7_75t_R`` on the pin, and the clock
report also applies their 5% derate. All are from run 21, commit 7f5c81e.
The pin capacitance of ``clk`` is 10.53 fF at SS and 11.03 fF at FF, and
that of ``ring_clk`` 6.19 fF and 6.68 fF.

The port budgets count from the mean arrival at the block's registers.
They hold as given when your registers on these interfaces see the clock
edge at that same time, so balance your tree to it. Your timing with the
models then shows the real margins.

The models have these clock arcs:

=================================================  ===========================================
Ports                                              Arcs
=================================================  ===========================================
``clk``, ``ring_clk``                              clock tree path, earliest and latest
data and valid inputs, ready inputs                setup and hold to the rising edge of their
                                                   clock
data and valid outputs, ready outputs              rising edge of their clock to the output
``rst_n``, ``ring_rst_n``, ``scan_in``             setup only, to ``clk`` or ``ring_clk``
                                                   (``scan_in[7]`` to ``ring_clk``)
``scan_out``                                       rising edge of the chain's clock to the
                                                   output
``test_mode``, ``scan_en``                         none, because the functional mode holds
                                                   them at 0
=================================================  ===========================================

The arcs were read from ``mesite_dbe_slow.lib`` and ``mesite_dbe_fast.lib``
of run 21, which have the same arcs.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Each is active
low and asserted asynchronously at its pin. Its assertion and its release
both pass a two-stage synchronizer of its own clock, so every port
changes only on its own clock's edge. Both clocks must run during either
reset. In scan shift (``test_mode`` 1) the synchronizers are bypassed and
each reset follows its pin.

==============  ================  ===================================  =====================================
Reset           Minimum length    A reset of this domain alone         Ports while it is asserted
==============  ================  ===================================  =====================================
``rst_n``       32 ``clk``        abandons the stripe, cancels a       ``pix_in_ready``, ``traj_ready`` and
                cycles            ``START`` written before the         ``pix_out_valid`` are low. The ring
                                  release and keeps the configuration  ports work on, and ``STATUS`` reads
                                  registers and ``START_IGNORED``.     ``NOT_VALID``.
                                  The ring side sets ``NOT_VALID``
                                  until the first status snapshot
                                  after the release.
``ring_rst_n``  8 ``ring_clk``    restores the register defaults. The  ``ring_out_valid`` is low, so the
                cycles            core finishes its stripe with the    engine passes no byte on, and a
                                  configuration that it holds.         packet that the reset cuts reaches
                                                                       the nodes downstream as an aborted
                                                                       packet. The pixel and trajectory
                                                                       ports work on.
==============  ================  ===================================  =====================================

The table follows the specification. After either reset, your software must
read ``STATUS`` until ``NOT_VALID`` is 0 before it writes ``START``. After a
core reset it must also restart both sources and the consumer at a stripe
boundary. The specification gives the rules in *Mesite-DBE interface*,
section *Resets*, and the timing behind the minimum lengths and the outcome
of a reset at each step of a ``START`` in *Control, registers and resets*,
sections *Resets* and *Resets of one side*.

Test
----

Every flip-flop is a scan flop, and the flops stand in eight chains from
``scan_in[i]`` to ``scan_out[i]``. Each chain holds flops of one clock
only and has no lock-up latch.

===========================  ===============  =====================
Port                         Functional mode  Scan shift
===========================  ===============  =====================
``test_mode``                0                1
``scan_en``                  0                1
``rst_n``, ``ring_rst_n``    as needed        1 (held inactive)
===========================  ===============  =====================

``scan_en`` drives the scan enable of every flop and clock gate, so the
gates pass the clock while the chains shift. ``test_mode`` bypasses the two
reset synchronizers. Tie both low in functional use. The models carry no
arc for them, so your timing must treat them as static.

======  =====================  =====================  ============  ============  ==========
Chain   Input                  Output                 Clock         Length        Polarity
======  =====================  =====================  ============  ============  ==========
0       ``scan_in[0]``         ``scan_out[0]``        ``clk``       1,735         inverted
1 to 6  ``scan_in[1]`` to      ``scan_out[1]`` to     ``clk``       1,734 each    true
        ``[6]``                ``[6]``
7       ``scan_in[7]``         ``scan_out[7]``        ``ring_clk``  442           true
======  =====================  =====================  ============  ============  ==========

Read from the chain stitching log of run 21, commit 7f5c81e, 12,581 flops
in all. Both clocks shift at 100 MHz, and a full load of the longest chain
takes 17.35 us. The ASAP7 scan flop has only an inverting output, so every
stage inverts. A bit appears on ``scan_out`` after L rising edges of its
clock for a chain of length L. On a chain of even length it keeps the
value with which it entered, and on chain 0, whose length is odd, it comes
out inverted. The project's scan shift check (*Gate-level checks*) passed
on run 21's final netlist with no mismatch on any chain and found the
polarities above. Sign-off timed the shift mode with a setup slack of
+7.37 ns at SS and a least hold slack of +17.0 ps at SS and +4.2 ps at FF
(see `Open at hand-off`_). Capture and test patterns have not been run.

The timing models cover the functional mode only. Time scan shift flat,
with ``mesite_dbe.v`` or ``mesite_dbe_pg.v``, the SPEF and
``mesite_dbe_shift.sdc``.

Timing models
-------------

=========================  ======  ================
File                       Corner  Conditions
=========================  ======  ================
``mesite_dbe_slow.lib``    SS      0.63 V, 100 C
``mesite_dbe_fast.lib``    FF      0.77 V, 0 C
=========================  ======  ================

Each model was written from the final database of run 21 (release 1.5),
commit 7f5c81e, with that corner's libraries, the extracted parasitics and
the functional constraints without their driving cells and output loads
(*Mesite-DBE hand-off views*, section *Timing models*). The conditions
above are those in the models' headers. It contains the clock arcs listed
under `Clocks`_ and the pin capacitances, and it has no power data. Its arcs
count from the block's pins, so your own driver, wire and load on each pin
are timed by your tools.

The SRAMs have only the kit's typical view, which the block's timing uses at
SS and FF alike with a derate of 10% in place of the cells' 5%. Every timing
figure on this page, the model arcs, the clock tree paths, the mean
arrivals, the insertion delays and the skews, is therefore an estimate, and
so are the power and the drop under `Power`_.

Open at hand-off
----------------

The sign-off command's run on the release build ended ``SIGNOFF PASS
mesite_dbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``. The router left 0 markers after the ECO
(``eco_drc.rpt``) and after the trunk fix (``trunkfix_trunk_drc.rpt`` and
``trunkfix_others_drc.rpt``). In run 21's sign-off report the trace of the
GDS's metal and vias found 0 shorts and 0 opens, and the DRC deck ran its
258 rules on 118 of the die's 589 windows with no violation, apart from
44,358 markers in 13 rules that stock blocks also break, which sign-off
does not judge. The sign-off run checked only its default draw of windows.
This item stays open:

============  ========================================================  ==========================================
Item          Figure                                                    What it means for you
============  ========================================================  ==========================================
hold margin   least hold slack +4.2 ps (func and shift, FF,             Flat timing at a top may read hold a few
              ``u_front.u_raster.project_count[4]`` to the              ps worse than the block alone. The
              trajectory SRAM's ``addr_in[2]``), after the              sign-off tool's notes (``signoff help
              specification's 8 ps hold uncertainty (run 21)            closing``, section *asap7, at 20,000 cells
                                                                        and more*) give 4 to 6 ps on another
                                                                        block. Time hold flat with the SPEF and
                                                                        the netlist. The margins of the input
                                                                        paths below also follow your input delay.
                                                                        A larger margin from the ECO alone failed
                                                                        in a trial (record *Hold margin* in the
                                                                        repository's ``runs/``).
============  ========================================================  ==========================================

The least hold slack of each mode and corner is:

=====  ======  ==========  ====================================================================
Mode   Corner  Slack (ps)  Path
=====  ======  ==========  ====================================================================
func   SS      +17.0       ``pix_in_data[25]`` to ``u_front.u_pix_in.beat_data[25]``
func   TT      +11.4       ``pix_in_data[25]`` to ``u_front.u_pix_in.beat_data[25]``
func   FF      +4.2        ``u_front.u_raster.project_count[4]`` to the trajectory SRAM
shift  SS      +17.0       ``pix_in_data[25]`` to ``u_front.u_pix_in.beat_data[25]``
shift  TT      +11.4       ``pix_in_data[25]`` to ``u_front.u_pix_in.beat_data[25]``
shift  FF      +4.2        ``u_front.u_raster.project_count[4]`` to the trajectory SRAM
=====  ======  ==========  ====================================================================

At FF the path from ``pix_in_data[25]`` has +4.7 ps. In scan shift the
least slack on a scan input (``SI``) pin is +17.2 ps at SS, from
``scan_in[5]`` to its chain's first flop, and +5.6 ps at FF, on the chain
hop from ``u_wiener.fetch_addr0[7]`` to ``u_wiener.high_second[2][7]``.
The ECO puts a delay cell ahead of each chain's first flop whose scan-in
hold slack at FF is under 20 ps on its own timing. In this build these
were the first flops of ``scan_in[2]`` and ``scan_in[0]``, which sign-off
times at +60.8 and +58.1 ps at FF. Sign-off times ``scan_in[5]`` at
+11.3 ps at FF, and the ECO added no delay cell for it (``eco.log``).

The hold figures were read from the sign-off report of run 21, commit
7f5c81e (``hold.rpt`` and ``sta.tsv`` of each mode and corner). The rules
report is no longer open. The ``mesite_dbe_rules.txt`` of run 21 counts 0
trunk shapes below M5 outside pin access, 0 padding violations and 0 shapes
on reserved M7 tracks, so the trunk rule is met. CI, which had been listed
here at 27.9 minutes against its aim of 20, took 13.5 minutes at commit
5115666, a flow change that leaves every database the same (record *CI
time* in the repository's ``runs/``).

The GDS has no metal fill and no decap cells, and its SRAMs are empty cells
whose layout must come from the memory supplier (*Mesite-DBE hand-off
views*, section *Known limits*).
