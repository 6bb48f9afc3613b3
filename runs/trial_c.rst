Trial C: narrow M6 stack pads and a fenced trunk
================================================

A scratch build after run 15, not a clean run and not signed off in full.
It tests the next change against the clock-trunk count of the rules report
(593 shapes below M5 outside pin access after run 15's ECO).

The cause
---------

Of run 15's 593 trunk shapes, 472 are M4 wires and VIA45 cuts, most of
them dives of a horizontal M6 trunk under an M7 strap pair (for example
``clock_tree_0_net`` on the M6 track at y = 96.976 um dives to M4 under
every pair, 5.376 um apart). pdngen lands each M2-to-M7 stack on M6 with
generated vias whose M6 pad is 0.054 um high. The technology LEF's M6
spacing table asks 0.072 um beside a shape wider than 0.032 um, so a pad
closes every track whose centre lies within 0.115 um of its own: three or
four M6 tracks. Under a strap pair the VDD pads (on the VDD rails) and the
VSS pads (on the VSS rails) stand 0.27 um apart in y, and leave a clear
window of 0.04 um in each 0.27 um, less than the 0.064 um track pitch. A
horizontal M6 wire can cross the pair only where a track happens to fall
in that window, which is why the M5-and-M6-only trunk stage of run 14
found no path for 188 nets. The rest of the count are pin stacks that run
more than 0.5 um along M2 to M4.

The changes
-----------

* ``flow/pdn.tcl``: after ``pdngen``, each of the 33,320 stacks under the
  M7 straps and over the SRAMs keeps its lower vias and gets, in place of
  the generated ``via5_6`` and ``via6_7`` and their pad, the kit's
  single-cut ``VIA56`` and ``VIA67`` on the M6 track nearest the stack,
  an M6 pad of 0.070 x 0.032 um (the layer's minimum area needs 0.068 um
  of length at 0.032 um) and an M5 bar of at least 0.084 um from the old
  via's place to the track. Such a pad closes its own track only.
  ``check_power_grid`` reports both nets connected.
* ``scripts/trunk_alone.py``: for the trunk's own routing, blockages on M1
  to M4 cover the core except within 0.5 um of the trunk's pins (1,144 pin
  windows, 2,678 blockages a layer); the script removes exactly those
  blockages before the main routing and stops if one is missing.

How it was built
----------------

From run 14's synthesis, floorplan and scan databases (the same as run
15's), in a worktree of commit ee12633 with the two changes and the thread
count at 6, ``make`` ran every stage from the power grid through the ECO;
placement and the clock tree came out as in run 15 (worst slack -167.4 ps
after global placement, -38.4 ps after the tree). The first detailed
routing was killed by the kernel's out-of-memory handler while run 15's
two sign-off runs were going on (the trial's jobs had an OOM score of
1000); the stage was run again later from the same trunk database.

Results
-------

==========================================  ==============  ==============
Figure                                      Run 15          Trial C
==========================================  ==============  ==============
setup after global route and repair (ps)    -28.5           -16.6
hold after global route (ps)                +2.9            -2.4
trunk shapes below M5, trunk stage          423             56
trunk markers after the trunk stage         45              1
markers after the main routing              0               0
main routing time                           37 min (8       35 min (6
                                            threads)        threads)
setup / hold, routed, flow's extraction     -2.6 / +3.2     -0.5 / -6.8
(ps)
cells added, resized or moved by the ECO    6               51
markers after the ECO                       0               0
trunk shapes below M5 after the main        593             56
routing and after the ECO
==========================================  ==============  ==============

The main routing and the ECO left the fenced trunk as it was: the count
stayed at 56 from the trunk stage to the end. Of the 56, 23 are M4 wires
and VIA45 cuts and 33 are on M2 and M3; they are pin stacks that run past
0.5 um of their own pin inside a window of another trunk pin (a buffer's
input and output windows overlap, and a blockage belongs to no net).

After fill and GDS, ``signoff run signoff/mesite_dbe.toml --only
routing,drc,lvs,grid`` on the trial's build (worktree at ee12633, whose
``signoff/pending`` still had the routing, LVS and DRC rows)::

  PASS  grid         7 of 7 items passed, 267 s
  FAIL  lvs          7 of 8 items passed, 270 s
          fail pending/*: nothing fails under the pending row mesite_dbe:lvs: remove the row
  FAIL  drc          3 of 4 items passed, 630 s
          fail pending/*: nothing fails under the pending row mesite_dbe:drc: remove the row
  FAIL  routing      6 of 7 items passed, 767 s
          fail pending/*: nothing fails under the pending row mesite_dbe:routing: remove the row

Every design item of the four sections passed, the kit's deck on its 118
sampled windows among them; the three failures are the stale rows alone.
The own clock report on the ECO block (flow's extraction) passed: ``clk``
skew and insertion 59.7 / 259.7 ps at SS and 46.3 / 175.1 ps at FF,
``ring_clk`` 10.1 / 108.9 and 7.0 / 66.0 ps. The same session read setup
at **-1.0 ps** at SS after the ECO (run 15: +10.2 ps on the same
extraction, +10.2 ps at sign-off). The ECO repaired hold (-6.8 ps after
routing, 51 cells against run 15's 6), and setup ended 1.0 ps short once
the changed nets were routed again; which change cost it was not read.
That has to close before the change can go into a clean run.

Not run on trial C: the timing, power, IR-drop, logic and function sections
of sign-off, the views, and a clean-checkout build. The DRC deck probe of
the narrow pads before the trial (three clipped 10 um windows of the grid,
rows, macros and a corner, with the flow's KLayout deck) found no rule that
the stock stacks did not also break at the windows' cut edges.

Next
----

Read the worst paths after trial C's ECO and recover the 1.0 ps (the
ECO repairs setup before hold and routes once; a setup pass after the hold
repair is one candidate), then make both changes
part of a clean-checkout run, judge the 56 shapes left
(per-net windows, for example routing each trunk net with only its own
windows open, or pin access planned to M5 on the buffers' own pins), and
read the IR drop of the narrowed stacks at sign-off.

Trial D: split pin windows and the ECO's setup margin
-----------------------------------------------------

Two scratch builds from trial C's databases, at commit 46a12d0 with the
changes of 5f97ad9 and 61d5702 applied; not clean runs.

**The ECO.** The worst path after trial C's ECO (sign-off style report on
the ECO block, SS, the flow's extraction) runs from
``u_wiener.reciprocal_base[13]`` through ``place7476`` (BUFx10, 29 loads,
52 ps of wire to one of them) to ``u_wiener.final_high_part[1][17]``,
-1.0 ps. Before the ECO the same endpoint read -0.5 ps through another
branch of that net, the OR2 gate ``_153820_``; the ECO swapped that gate
to SLVT on an estimate of +2.2 ps and, since the net record named the
cell's master, removed and rerouted the gate's three nets (107 nets
changed). Three runs of the ECO on the same routed block:

===========================================  ==========  ==========  =========
ECO                                          Nets        Setup at    Hold at
                                             rerouted    SS (ps)     FF (ps)
===========================================  ==========  ==========  =========
trial C (net record by master name, margin   107         -1.0        not read
0 ps)
cells compared by layout, margin 0 ps        104         -1.0        not read
cells compared by layout, margin 5 ps        104         **+6.8**    +5.0
(three VT swaps)
===========================================  ==========  ==========  =========

Keeping the swapped gate's wires did not move the slack, so the repair's
estimate, not the new route, was short by 3.2 ps; the margin of 5 ps
covers that. Each run added 49 hold buffers on scan inputs and routed with
0 markers (11.5 minutes, 8 threads, last run).

**The split windows.** ``scripts/trunk_alone.py hide`` on trial C's
global-route database split 483 pairs of overlapping pin windows and left
3 pairs of pins closer than 88 nm joined (3,170 blockages a layer, against
2,678). The trunk stage (11.8 minutes, 6 threads) then left 7 shapes below
M5 and 3 markers (one short, one metal spacing, one cut spacing); the main
routing (35.5 minutes, 6 threads) ended with 0 markers and 13 shapes:

* ``clock_tree_8_net`` and ``clock_tree_18_net``: an M4 bridge of 0.12 um
  between two VIA45, 6 shapes, at the same places as in trial C;
* ``clock_group_56_net``: an M2 wire of 0.6 um, 1 shape;
* ``clock_tree_21_net``: 6 shapes where the main routing repaired the
  trunk stage's spacing marker against VSS below M5.

The trunk stage again from the same hidden database with ten iterations
in place of two (9.4 minutes): 0 markers, and 6 shapes, the two M4
bridges alone. Each bridge joins two M6 wires of its net on neighbouring
tracks (``clock_tree_8_net`` at y = 124.304 and 124.368 um beside a VDD
strap's stack at x = 50.768 um): M5 would need two VIA56 cuts 0.064 um
apart and M7 is reserved there, so the router jogs on M4 inside another
trunk net's window, where the shared fence is open.

A repair pass then took those two nets' wires away and fenced M1 to M4
again with only their own pins' windows open and holes around every other
trunk net's shapes below M5. With holes of 0.03 um the first iteration
reported 9,987 markers, nearly all metal spacing and end-of-line rules on
M4 between the blockages and the kept wires, and was stopped; with holes of
0.15 um it routed the two nets in 13.4 minutes (4 threads) with 0 markers,
and the rules report on the shown database counted **0 trunk shapes below
M5**. The pass is ``scripts/trunk_alone.py repair`` and
``flow/trunk_repair.tcl``; its fence equals the scratch prototype's
(17,615 blockages, compared entry by entry).

Not run to the end on trial D: the main routing after the repair (a main
routing of the ten-iteration trunk was killed by the out-of-memory handler
while a sign-off run went on, and the one after the repair was stopped by
hand in its second iteration to free the machine for a clean run), the ECO
on trial D's routing, the rest of the flow and any sign-off section. The split windows and the ECO's margin went into
the clean run that followed (run 17); the ten iterations and the repair
came after it.
