Mesite-DBE floorplan and clocking
=================================

``mesite_dbe`` is placed and routed as one flat block on ASAP7. Its 22
SRAMs stand in five columns that follow the data flow from west to east,
and the logic of each pipeline section fills the channel between the
columns that it reads and writes. This page derives the core, the columns,
the pins, the power grid and the layer rules, and tells you how the flow
builds them.

Building the floorplan
----------------------

You build the floorplan with ``make floorplan``, the placed design with
``make place`` and the finished block with ``make finish``. Each stage is
an OpenROAD script in ``flow/`` that reads the previous stage's database
from ``build/flow/`` and writes its own:

====================  ====================  ===================================
Script                Database              Contents
====================  ====================  ===================================
synthesis (ORFS)      ``synth.v``           mapped netlist, flat
``floorplan.tcl``     ``floorplan.odb``     die, rows, macros, keep-outs,
                                            taps, pins
``scan.tcl``          ``scan.odb``          plain flops swapped for scan flops
``pdn.tcl``           ``pdn.odb``           power grid, stacks narrowed
                                            to one M6 track
``rules.tcl``         ``rules.odb``         reserved M7 tracks, padding list
``global.tcl``        ``global.odb``        timing-driven global placement,
                                            the Wiener unit held in a
                                            region of channel 2
``chains.tcl``        ``chains.odb``        eight chains stitched by location
``place.tcl``         ``placed.odb``        port buffers, repair, legal
                                            placement, reports
``cts.tcl``           ``cts.odb``           clock trees, gate clones
``resize.tcl``        ``resized.odb``       setup and hold repair on the tree
``groute.tcl``        ``grouted.odb``       global routes, repair on them
``trunk.tcl``         ``trunk.odb``         detailed routes of the clock
                                            trunk alone
``trunk_repair.tcl``  (same)                trunk nets outside their own
                                            pins' windows routed again
``droute.tcl``        ``routed.odb``        detailed routes of all nets
``extract.tcl``       ``routed.spef``       extraction and timing report
``eco.tcl``           ``eco_placed.odb``    timing ECO on the routed block:
                                            repair, legalization
``eco_route.tcl``     ``eco.odb``           routes of the changed nets
``trunk_fix.tcl``     ``trunkfix.odb``      trunk nets that the later routing
                                            took below M5 routed again, then
                                            the nets around them
``finish.tcl``        ``final.odb``         fill, final DEF and netlist
====================  ====================  ===================================

Synthesis runs the flow's own script with one hook,
``flow/synth_canonicalize.tcl``, which maps the RTL's register arrays to
word registers before any memory optimisation. Without it the flow merged
each array that is read and written whole (the FFT delay lines, say) into
one wide word, and 782 flops lost their RTL element names, which left
signoff's ``rtl`` check without partners for them (run 11).

Make reruns a stage only when the content of one of its inputs changes:
each stage has a stamp that holds the hashes of its scripts, the
constraints, the flow settings and the previous database. The checks in
``scripts/check_floorplan.py`` (``make check``) hold the placed design to
the targets below.

Core size
---------

The core was sized at RTL freeze from the synthesized netlist so that
standard cells and macros cover 50% of it, with a width of about 1.6 times
its height, and the outline has been fixed since. The synthesis of the
frozen RTL (commit 8620f24, 95,064 cells at ``DATA_WIDTH`` 14) gives these
areas:

=========================  ==========
Item                       Area (um2)
=========================  ==========
standard cells             12,032
20 x fakeram_256x64        14,045
1 x fakeram7_64x256         1,556
1 x fakeram7_128x64           361
total                      27,994
=========================  ==========

The core is 298.836 um by 187.380 um (55,996 um2, 694 rows of 0.27 um),
which puts the cells and macros at 50.0% of it. A column of four
fakeram_256x64 with its gaps is 169.9 um high, well inside the core. The
floorplan stops with an error when a netlist fills less than 48% or more
than 52% of this core, instead of resizing it.

The die adds 1.08 um on each side for the pins, so it is 300.996 um by
189.540 um (57,051 um2, against the specification's limit of 57,100 um2).

Columns and channels
--------------------

Every macro pin lies on one vertical edge (M4, west at orientation R0), so
each column faces the channel whose logic uses it, and columns that serve
different channels stand back to back:

============================  ==========  ===========  =======================
Column                        Macros      Orientation  Faces
============================  ==========  ===========  =======================
stripe                        4 x 256x64  R0 (pins     channel 1 (pixel input,
                                          west)        fetch)
forward transpose             4 x 256x64  MY (pins     channel 2 (forward FFT)
                                          east)
spectrum                      4 x 256x64  R0           channel 2 (forward FFT,
                                                       Wiener unit)
inverse transpose             4 x 256x64  MY           channel 3 (inverse FFT)
accumulator                   4 x 256x64  R0           channel 3 (overlap-add,
                                                       pixel output)
kernel, trajectory            64x256,     MY (pins     channel 1 (rasterizer,
                              128x64      east)        fetch)
============================  ==========  ===========  =======================

Each column is 16.72 um wide, so the five take 83.6 um and the channels
share the other 215.2 um. They keep the proportions of the plan (55, 75 and
55 um at a 270 um core), which gives channel 1 64.0 um, channel 2 87.2 um
and channel 3 64.0 um. The accumulator column stands on the core's east
edge. The flow finds each macro by its instance path in the netlist
(``u_front.u_pix_in``, ``u_fwd``, ``u_spectrum``, ``u_inv``, ``u_ola``) and
stops when a column does not get exactly four.

The columns stand against the core's top edge, and the 19.4 um of rows
under them join the three channels along the south side. The fetch to
forward FFT stream and the Wiener to inverse FFT stream cross a column
pair there or over the macros on M5 and M6, which the macros leave free.

The kernel buffer stands in the south-west corner of channel 1 and the
trajectory buffer on top of it, 2 um apart, both mirrored so that their
pins face the channel's logic to the east.

Keep-outs, halos and taps
-------------------------

==========================  =======  ===========================================
Item                        Size     Reason
==========================  =======  ===========================================
pin-edge keep-out           3.0 um   pin access to 140 to 520 pins on M4, and
                                     room for the hold buffers on SRAM inputs
row halo beside a macro     3.0 um   rows end where the keep-out begins
row halo above and below    1.0 um   rows stop short of the macro
tap spacing in a row        25 um    every cell within 30 um of a tap in both
                                     wells
==========================  =======  ===========================================

The keep-out on the pin edge is a hard placement blockage, and the rows
are cut to the same 3 um, so no end cap lands inside it. Every macro edge
that faces a channel is a pin edge, so the wider cut costs no rows. The tap
cell doubles as the end cap, so a short row beside a macro has a tap at
each end.

Pins
----

==================================  =====  =====  ==========================
Ports                               Edge   Layer  Span
==================================  =====  =====  ==========================
``pix_in_*``                        west   M4     above the trajectory
                                                  buffer, 2 um apart
``pix_out_*``                       east   M6     middle half of the edge
``traj_*``                          south  M5     under channel 1, east of
                                                  the kernel buffer
ring, clocks, resets, test, scan    south  M5     under channel 2, clocks in
                                                  the middle
==================================  =====  =====  ==========================

The accumulator column blocks M1 to M4 along the east edge, so the pixel
output pins are on M6 and their wires cross the column above the macros.
Every pin sits on a track of its layer. The trajectory pins keep clear of
the kernel buffer, because the legalizer moves a cell at most 27 um and a
port buffer under the buffer's 33 um width finds no row.

Reserved M7 tracks
------------------

The SoC routes its own buses over the block on every third M7 track,
counted from the die's first track (x = 0.016 um, pitch 0.064 um). The
reserved tracks therefore stand at x = 0.016 + 0.192 k um. ``rules.tcl``
rebuilds the M7 track grid from the kit's with only the two free tracks of
each group of three, and puts a routing blockage one wire wide (0.032 um)
on every reserved track over the whole die height. A wire of the block on
a neighbouring track then keeps the layer's spacing of 0.032 um to the
SoC's wire, and nothing of the block touches a reserved track. The power
grid is built before the blockages, because pdngen drops a strap that
stands beside a blockage. ``rules.tcl`` then fails the stage if any supply
shape or via comes within 0.048 um of a reserved track's centre (half a
wire width plus the spacing), which is where the SoC's wire needs its
room.

Clocking
--------

``clk`` (943 ps) and ``ring_clk`` (5 ns) enter at the south edge under
channel 2. ``flow/cts.tcl`` builds both trees by script, because the
tool's clock tree synthesis gave separate trees to the clock gates, the
ungated registers, each gated net and the SRAMs, padded the shallower ones
with delay buffers and reached 299 to 465 ps of insertion delay at SS
(166 ps of skew). Every register now sits behind the same three stages:

==============  ==========================  ==================================
Stage           Cells                       Placement
==============  ==========================  ==================================
H-tree          BUFx12f SLVT, 23 for clk    box centres, four levels to 16
                                            taps over the leaf drivers' area
group           BUFx12f SLVT                up to 8 leaf drivers within 30 um
leaf driver     BUFx5 LVT, ICGx5 LVT, or    up to 20 registers within 30 um,
                BUFx12f LVT for an SRAM     or beside the SRAM's clock pin
==============  ==========================  ==================================

Every clock gate takes the root clock directly in the RTL, so no register
sits behind two gates. The flow clones each gate so that one copy drives
each cluster of its registers. A clone keeps its gate's ENA and SE nets,
so every register keeps its clock function. The ENA and SE nets of the
clones get small trees of BUFx8 buffers (at most eight loads each), whose
top buffer stands at the net's driver. ICGx5 has about the delay of the
BUFx5 leaf buffer at 20 registers, so gated and ungated registers see the
same depth. SLVT in the two upper stages takes about 40 ps off the
insertion delay at SS. ``ring_clk`` has the same leaf and group stages
under a single root buffer.

The tool's tree would also have clocked the SRAMs apart from the registers
that they exchange data with. Here each SRAM gets a BUFx12f beside its
clock pin (25 fF, five times a leaf buffer's usual load) at the leaf
drivers' depth. The trunk nets get a non-default rule with twice the
spacing. Placement and the tree estimate clock wires on M5 (19 ohm/um in
place of the platform's averaged 51 ohm/um).

The trunk, from the root to the last buffer level, runs on M5 and M6, and
only the leaf nets and pin access use lower layers. A leaf net is a clock
net that drives at least one register or SRAM clock pin. Every other clock
net, one that drives only clock gates included, is trunk. The global
router gives every net of type CLOCK the clock layer range (M5 and M6), so
``flow/groute.tcl`` marks the leaf nets as signals while it routes, and
the trunk is routed in detail before the other nets (see Routing). The
rules report
(*Mesite-DBE layout checks*) counts any trunk wire that still lands below
M5 away from a pin.

The timing of the functional mode (``constraints/func.sdc``) holds
``test_mode`` and ``scan_en`` at 0, and the shift mode
(``constraints/shift.sdc``) holds both at 1 and runs both clocks at 10 ns.
The two clocks are asynchronous: each crossing between them is bounded
by one core cycle with ``set_max_delay -ignore_clock_latency`` and has no
hold check. Port budgets count from the mean clock arrival at the
registers.

Scan
----

After the floorplan, every DFFHQN flop becomes the SDFH scan flop of the
same drive and threshold (both have CLK, D and QN), with its SE pin on
``scan_en``. After global placement the scan flops are stitched into eight
chains by location: the flops on ``clk`` are cut into seven strips from
west to east (chains 0 to 6, within one flop of each other in length), and
the flops on ``ring_clk`` form chain 7. Each
chain climbs the west half of its strip and comes down the east half, so
that both ends are near the south edge, where ``scan_in`` and
``scan_out`` are. No chain ends on the first stage of a synchronizer. The
SDFH flop has only QN, so each chain inverts at every stage.

Power grid
----------

============  ==========================  =========  =========
Layer         Use                         Width      Pitch
============  ==========================  =========  =========
M1, M2        rails on the rows           0.018 um   0.54 um
M7            straps on free tracks       0.032 um   5.376 um
M8            mesh, inside the core       1.6 um     5.4 um
M9            mesh, fed by the SoC        1.6 um     5.0 um
============  ==========================  =========  =========

The pitch is that of one net: VDD and VSS alternate. The rails rise to the
M7 straps through via stacks at every crossing, the SRAMs' M4 supply pins
connect to the M7 straps above them, and M7, M8 and M9 are joined at every
crossing (M8 to M9 with a cut pitch of 0.114 um, which the deck needs).
M5 and M6 carry only the small pads of these stacks and stay free for the
clock trunks. ``flow/pdn.tcl`` sets the M8 offset from the core's height so
that the last strap's centre lies 1.8 um below the core's top edge: at a
fixed offset of 1 um the top strap straddled the edge, and its vias to M7
broke the deck's V7 enclosure rule (V7.M7.EN.1, run 11).

The SoC feeds each rail from points on its M9 straps spaced at most 50 um
apart (24 points a rail on this core). ``scripts/power_sources.py`` writes
them into the sign-off configuration from the power grid, and the
floorplan check fails when a point no longer lies on a strap of its net.

The static drop is budgeted at 3% of 0.7 V (21 mV) per rail. The power is
an estimate until the workload run gives the real one: 55 mW for the SRAMs
at the specification's active figures and about 150 mW for 116,000 cells
at 1.06 GHz, so 0.29 A a rail over 0.061 mm2 (4.8 uA/um2).

==========================================  ===================  =======
Part                                        Basis                Drop
==========================================  ===================  =======
M8 and M9 mesh around a feed point          10.4 mA a point,     7.0 mV
                                            1.25 ohm/sq
M7 strap between M8 straps                  5.4 um at 12.5       1.2 mV
                                            ohm/um
via stack M2 to M7                          66 ohm, 14 uA        0.9 mV
M1 and M2 rails between M7 straps           5.4 um at 28 ohm/um  0.3 mV
total                                                            9.4 mV
==========================================  ===================  =======

The mesh term uses a point source in a sheet: each M9 and M8 strap covers
32% and 30% of its layer for one net, so the 0.4 ohm/sq of the metal acts
as about 1.25 ohm/sq, and the drop from a point that serves a 50 um square
is the current over 2 pi times that sheet resistance times ln(50/1.6).
The total, 1.3% of the supply, leaves a factor of two for the hot spots
around the multipliers and for a power above the estimate.

Routing
-------

Signals route on M2 to M7, less the reserved M7 tracks. M8 and M9 carry
only the supply mesh. The clock trunk uses M5 and M6. The global router
keeps 30% of each layer's tracks for the detailed router's pin access.

The repairs judge slew and capacitance with margins, because
``repair_design`` judges the slow corner only and the estimated wires are
shorter than the extracted ones. In run 12 the worst pin read 311 ps of
slew at global route at both corners, and 319.6 ps at SS and 326.0 ps at FF
from sign-off's extraction, so the fast corner and extraction added 5%
there. Pin capacitance at FF exceeds that at SS by up to 14% (12.2 fF
against 13.9 fF on the worst pin). ``repair_design`` therefore repairs to
8% below the slew limit and 20% below the capacitance limit. After the
global-route repair, ``size_up_drivers`` (``flow/limits.tcl``) reads the
pins over the limits at both corners from the timing reports and moves
each one's driver to the next larger cell of its family, or, where the
driver is already the largest, hangs the pins over the limit on a new
BUFx12f at their centre. In run 13 that was needed at global route,
where scan-enable pins of the overlap-add behind a BUFx24 still read
326 ps at FF after ``repair_design``.

After the tree, ``flow/resize.tcl`` repairs setup at SS, then hold at SS
and FF with the shift paths free (``free_shift_paths`` in
``flow/setup.tcl``): ``scan_en`` and ``test_mode`` leave their case
analysis and the scan ports lose the func SDC's hold exceptions, so the
paths from each flop's output to the next flop's scan input, and from each
``scan_in`` port to its chain's first flop, get hold buffers too. The
shift SDC gives those ports the same minimum delays as the func SDC. The
stage then recovers the setup that the hold buffers took and repairs the
slew once more. ``flow/groute.tcl`` repeats the repair on the global
routes, re-routing only the nets that it touches, and ends with a slew
repair, since hold buffers on one net of 117 loads left 490 ps of slew in
run 11.

The clock trunk is routed in detail before every other net
(``flow/trunk.tcl``). ``scripts/trunk_alone.py`` marks every other
routable net special and keeps its global guides in a file, because the
router skips special nets but still reads their guides. The router then
sees only the trunk, the grid and the cells' pins. After three iterations
the trunk has about 40 markers of its own, and the script gives the other
nets back with their guides. The main routing starts from the routed
trunk: the router keeps wires that are already there and reroutes them
only where a marker touches them.

Routed alone, the trunk still lands below M5 in places, so the cause is
not only the signal nets that it met in run 12 (1,156 shapes there):

=====================================  ================  ==================
Trunk rule on M6                       Shapes below M5   Of them M4 and
                                       after the trunk   VIA45
                                       routing
=====================================  ================  ==================
doubled spacing (run 13, first try)    665               550
the layer's own spacing (run 13)       502               409
=====================================  ================  ==================

Most are M4 dives with a VIA45 pair under the grid's M7 strap pairs. The
M2 to M7 stacks put a 0.054 um M6 pad at every rail under every strap, so
a horizontal M6 wire passes a strap pair only on a track that keeps its
spacing to pads 0.27 um apart in y. With doubled spacing the clear window
between two pads is 0.056 um, less than the 0.064 um track pitch, so about
one row in eight has no clear track and the rest have one. With the
layer's own spacing the window is 0.12 um, one or two tracks in every row.
The trunk therefore keeps the doubled spacing on M5 only, and the router
still took blocked M6 tracks in some rows. The rest are
track changes of vertical M5 trunks beside the macros' pin keep-outs and
pin stacks that reach more than 0.5 um along M2 or M3.

Limited to M5 and M6 (``set_routing_layers -signal M5-M6 -clock M5-M6``
and ``detailed_route -via_access_layer M5`` in the trunk stage, tried on
run 14's global routes outside the flow), the router stopped with 188
DRT-0255 errors, trunk nets for which it found no path, all over the block.

The reason is the pads' size, not only their place. pdngen lands each stack
on M6 with generated vias (``via5_6_24_32`` and ``via6_7_32_54``) whose M6
pad is 0.054 um high, and the technology's spacing table asks 0.072 um
beside M6 wider than 0.032 um. A pad so closes every track within
0.115 um of its centre, three or four of them, and the pads of both nets
under a strap pair, 0.27 um apart in y, leave a clear window of 0.04 um
in each 0.27 um: a track only where one happens to fall in it. Two changes
follow from that, one for each cause, and were tried from the power grid
on in a scratch build (trial C, on the Wiener region's placement):

* ``flow/pdn.tcl`` rebuilds each of the 33,320 stacks' top two levels from
  the kit's single-cut ``VIA56`` and ``VIA67`` on the M6 track nearest the
  rail, joined by an M6 pad of 0.070 x 0.032 um (the layer's minimum area
  needs 0.068 um of length at 0.032 um) and an M5 bar of at least
  0.084 um. A pad then closes its own track and no other. The grid check
  (``check_power_grid``) passes on both nets; the kit's deck run on three
  10 um windows of the grid (rows, macros, a corner) found no rule that the
  old stacks did not also break at the window's cut edges.
* ``scripts/trunk_alone.py`` blocks M1 to M4 for the trunk's own routing
  everywhere in the core except within 0.5 um of the trunk's pins, the
  rules report's pin access (2,678 blockages a layer), and removes exactly
  those blockages before the main routing.
* Since trial D, ``scripts/trunk_alone.py`` also cuts each pair of
  overlapping pin windows apart halfway between the two pins, with a
  blocked strip of 16 nm, so that every open region below M5 belongs to one
  pin (483 pairs split; 3 pairs of pins closer than 88 nm stay joined;
  3,170 blockages a layer). The rules report accepts a shape only inside
  the window of one pin of its own net, and a blockage belongs to no net:
  with shared windows a net came down in the window of the neighbouring pin
  (often the same buffer's output) and ran along M2 to M4 to its own pin.
  ``tests/cases/test_trunk_windows.py`` tests the split.
* Also since trial D, the trunk routing runs ten iterations (it left 3
  markers after two), and ``scripts/trunk_alone.py repair`` then finds the
  trunk nets with a shape below M5 outside their own pins' windows, removes
  their wires and fences M1 to M4 again with only those nets' own windows
  open, plus holes of 0.15 um around every other trunk net's shapes below
  M5 (with holes of 0.03 um the blockages stood too close to the kept wires:
  9,987 markers in the first iteration); ``flow/trunk_repair.tcl`` routes
  them alone. The main routing follows as before.
* The main routing and the ECO's routing can still rip up a trunk net and
  route it again without the fence. Between clock gates a few tenths of a
  micron apart the router then joins the pins on M3 and M4 (one net of
  eight gates in the rasterizer, three shapes, in run 20).
  ``scripts/trunk_fix.py`` finds such nets on the ECO's database, removes
  their wires and those of every other signal net with a shape below M5
  within 1 um of their pins, hides the latter as the trunk stage does, and
  fences M1 to M4 in that region except in the nets' own split windows.
  ``flow/trunk_fix.tcl`` routes the trunk nets alone there, and, once
  ``scripts/trunk_alone.py show`` has removed the fence and given the other
  nets back, routes those. With no such net the stage passes the database
  through.

====================================  ================  =======  =========
Trunk stage (run 14's placement       Shapes below M5   Of them  Trunk
with the Wiener region)               after the trunk   M4 and   markers
                                      routing           VIA45
====================================  ================  =======  =========
stock stacks (trial B, run 15)        423               353      45
stacks of every other rail removed    218               158      8
(routing probe only: those rails
were left unconnected)
narrow M6 pads                        175               116      0
narrow M6 pads and the M1-M4 fence    54                26       0
both, from the power grid on          56                23       1
(trial C)
trial C's global route, windows       7                 6        3
split (trial D)
the same, ten iterations              6                 6        0
the same, and the repair of the two   0                 0        0
nets left (trial D)
====================================  ================  =======  =========

The middle three rows changed trial B's database after global route, so
global routing had not seen the change; trial C built the grid with it
and ran every stage from the power grid on. The shapes left are pin stacks that run past 0.5 um of their own pin
inside another trunk pin's window (a buffer's input and output windows
overlap, and a blockage belongs to no net). The narrow pads also give the
signal nets more of M6: global route's repaired setup was -16.6 ps in
trial C against -28.5 ps with the stock stacks. Trial C then routed with
no marker, kept its 56 trunk shapes through the main routing and the ECO,
and passed sign-off's grid, routing, DRC (118 sampled windows) and LVS
sections; but its setup after the ECO read -1.0 ps at SS on the flow's
extraction, against +10.2 ps for run 15 (*Trial C* in ``runs/``). Trial D
split the windows on trial C's global route: 7 shapes after the trunk
stage and 13 after the main routing (0 markers), where one trunk net's
marker against VSS was repaired below M5 (*Trial D* in the same record).
Release 1.1 (runs 15 and 16) has the stock stacks and the unfenced trunk
stage. Release 1.2 (run 17, commit 61d5702) has the narrow pads, the split
windows and the ECO's margin, and ended with 13 shapes. Release 1.3 (run
18, commit 2a698d7) adds the ten iterations and the repair pass: 6 shapes
after the trunk routing, 0 after the repair, the main routing and the ECO,
with no marker at any stage (*Release 1.3* in ``runs/``).

The detailed router needs about 37 GB at this size, so only one routing
run fits on the machine at a time. It stops after 25 iterations: in run
11 it reached 13 markers by the 9th and 12 after the 60th, and the last 50
iterations took half of its 2.6 hours.

Stacked macros stand 42.624 um apart, a gap of 0.624 um. Where they
abutted, the router's wire to a bottom-edge data pin of an R0 macro met the
obstruction of the macro below it (M4 spacing, 6 of run 11's 12 markers),
and two rows (0.54 um) cured that. The pitch is rounded up to a multiple
of 0.192 um, the common multiple of the M6 track pitch (0.064 um) and the
0.048 um grid on which ``place_macro`` puts a macro (its M4 pins on the M4
tracks), so every macro of a column has the same offset from the M6
tracks.

That offset matters because the grid reaches each SRAM's M4 supply pins
(one every 0.384 um) through M4 to M7 via stacks, whose M6 pad is 0.054 um
high. A signal wire on M6 (0.032 um wide, 0.032 um spacing) must keep
0.075 um between its centre and the pad's centre:

==============================  ==============  ==========================
Pad centre from nearest track   Tracks blocked  Nearest free track's gap
==============================  ==============  ==========================
0                               3               0.021 um spare
16 nm (either side)             2               0.005 um short on one side
32 nm (between two tracks)      2               0.021 um spare each side
==============================  ==============  ==========================

At 16 nm one neighbouring track lies 5 nm inside the spacing rule without
touching the pad, and run 12's router put all of its 41 M6 markers on such
tracks over four macros at the offset below a track. ``flow/floorplan.tcl``
reads each macro's supply pins and moves the macro up the 0.048 um grid
until their centres lie 32 nm from the M6 tracks, and stops when no place
does. In run 13 every one of the 22 macros sits at that offset, and run
12's markers over the stripe and forward-transpose columns are gone. The
36 markers that run 13 kept all lie over the third macros of the spectrum
and inverse-transpose columns, where the wires between channels 2 and 3
cross on M6, the only horizontal layer over a macro below M8. The nets
there are the Wiener unit's Newton-step stage, which global placement
split across the pair (143 of its 2,709 named instances went to channel 3,
beside the inverse engine), so the window's rows carry 41 to 50% of the M6
tracks against at most 39% elsewhere over the pair. Taking the stack pads'
third of the tracks off M6 over the macros at global route sent the
crossing nets round the columns (-929.6 ps of setup before repair), and is
not used. Keeping the unit in channel 2 with a placement region cut the
window's M6 nets from 96 to 58 and cost 16 ps of setup at global route, and
a scratch build with it routed with no marker and ended the ECO at +10.2 ps
of setup. It is now a stage of the flow: ``make`` writes each instance's
unit to ``build/flow/cell_units.txt`` with ``scripts/unit_sizes.py
--units`` (the rules of the unit table in *Plan*), and ``flow/global.tcl``
puts the 30,146 cells of ``u_wiener`` in an inclusive region of x = 110.0
to 182.7 um and y = 35.0 to 160.0 um for global placement only, then
removes it; the stage stops if a Wiener cell of the file is missing from
the database or if the box reaches the forward-transpose or spectrum
columns. Its global placement equals the scratch build's (no instance at
another location, worst slack -167.4 ps after placement). Both trials are recorded in *Marker window: trials
judged at global route*.

The last violations are repaired by ``flow/eco.tcl`` on the routed
database. It reads the parasitics that ``flow/extract.tcl`` wrote in a
session of its own (extraction drops the router's patches from the
database in memory), repairs setup to a margin of 5 ps and then hold with
the shift paths free, legalizes only the cells that it added or resized
(the others are locked), and removes the wires of every net whose pins
changed or moved. A cell counts as changed by its layout (size, pin shapes
and obstructions on the routing and cut layers), not by its name, so a
threshold-voltage swap keeps its nets' wires. Both come from trial C's ECO
(*Trial D* in ``runs/trial_c.rst``): it swapped one gate to SLVT on the
estimate of +2.2 ps, rerouted that gate's three nets, the 30-pin net of a
BUFx10 among them, and the routed block read -1.0 ps at SS on another
branch of that net. Keeping the three nets' wires alone still read
-1.0 ps, so the estimate, not the new route, was short; with the margin
(three swaps) the same routed block ended at +6.8 ps.
``flow/eco_route.tcl`` routes those nets again in a session of its own,
through ``scripts/eco_route.sh``: in a trial on run 11's routed block the
router stopped with DRT-1231 (a pin without an access point) on a
scan-enable pin that the ECO had not touched and that stood beside no
changed cell, so the wrapper lists such a pin, removes its net's wires and
runs the stage again, at most four times. ``repair_design`` does not run
on the routed block: there it stopped with RSZ-0074 (a net whose global
route reached 1 of its 9 pins). The ECO therefore uses
``size_up_drivers`` with a slew margin of 2%, since its parasitics equal
sign-off's: on run 12's routed block it took the BUFx8 that drove the 20
pins over the limit at FF to a BUFx16f in four steps. ``flow/finish.tcl`` fills the rows with
filler cells only, because decap cells in the one-site margins would
break the padding rule.
