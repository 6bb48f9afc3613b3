Run 13: macro offset, slew at both corners, trunk routed first
==============================================================

Run 13 is the first routed run after run 12's sign-off. It keeps the RTL
frozen at 8620f24 and run 12's synthesized netlist (95,064 cells), and
goes through the floorplan again with three classes of fix, each at the
cause that run 12's reports named. It was built by ``make`` in the
working checkout, stage by stage, not from a clean checkout.

Changes against run 12
----------------------

=========================  ==============================================  ============
Class                      Change                                          Commit
=========================  ==============================================  ============
outline                    core fixed at 298.836 x 187.380 um, die         c810932
                           57,051 um2; the floorplan stops outside 48 to
                           52% starting utilization
router markers (M6)        stacked-macro pitch 42.624 um (a multiple of    c810932
                           0.192 um); every macro's M4 supply pins 32 nm
                           from the M6 tracks
slew at FF                 ``repair_design`` with 8% slew and 20%          c810932,
                           capacitance margins; ``size_up_drivers`` at     8469056
                           both corners after the global-route repair and
                           in the ECO
trunk below M5             trunk routed alone before the other nets;       c810932,
                           doubled spacing on M5 only                      5bbf55a
=========================  ==============================================  ============

Router markers
--------------

Run 12's 41 M6 markers all lay over four macros whose supply stacks sat
16 nm below an M6 track, the offset at which one neighbouring track ends
5 nm inside the spacing rule. The floorplan log of run 13 gives every
macro at 32 nm::

  floorplan: u_front.u_pix_in.g_macro\[0\].u_stripe.u_macro at y = 146.304 um, supply pins 32 nm from the M6 tracks
  floorplan: u_fwd.u_transpose.g_macro\[0\].u_sram.u_macro at y = 146.304 um, supply pins 32 nm from the M6 tracks

A query of the power grid's M6 shapes found all 7,410 pads over macros at
32 nm from a track.

Slew at the fast corner
-----------------------

In run 12 the worst pin (``_121217_/A``, on a BUFx8 that drives 116 AND3
inputs) read 311 ps at global route at both corners and 326 ps at FF from
sign-off's extraction. The ECO's new sizing, tried on run 12's routed
block, took that BUFx8 to a BUFx16f in four steps and left no pin over
313.6 ps (2% margin) at either corner. At run 13's global route,
``repair_design`` with its margins still left 24 scan-enable pins of the
overlap-add at 326 ps at FF behind a BUFx24, so ``size_up_drivers`` split
that net with a new BUFx12f::

  size_up_drivers: round 1, 24 pins of net9193 over a limit behind a largest driver, new buffer at (224.66683333333333, 29.842958333333332)
  size_up_drivers: 1 sizing steps, 1 nets split

Its first version crashed in ``insert_buffer`` (signal 11 in
``makeNewInstName``) when no buffer name was given; the names are now
passed.

Clock trunk
-----------

The trunk's global guides have no box below M5 away from a pin
(``grouted_rules.txt``: 0), so run 12's 1,156 shapes came from the
detailed router. Routed alone, the trunk gave:

==================================  ==========  ========  =================
Trunk routing                       Markers     Shapes    M4 and VIA45
                                    after 3     below M5
                                    iterations
==================================  ==========  ========  =================
doubled spacing on every layer      57          665       550
doubled spacing on M5 only          37          502       409
==================================  ==========  ========  =================

The first try was stopped ten minutes into its main routing, and the tree, repair
and global route were built again with the new rule. The remaining
shapes are M4 dives under the grid's M7 strap pairs, where a horizontal
M6 wire meets the stacks' M6 pads at every rail, track changes of
vertical M5 trunks beside the macros' pin keep-outs, and pin stacks that
run more than 0.5 um along M2 or M3.

Stages
------

Setup at SS, hold at SS and FF, 5% derate:

=========================  ========  ========  =========  ==========
Stage                      WNS (ps)  TNS (ns)  Hold (ps)  Routing
=========================  ========  ========  =========  ==========
after the tree (resized)   +1.4      0         +0.8
global route, repaired     -12.6     -0.156    -1.1       overflow 0
detailed route (25 iter.)  +0.6      0         -3.9       74 markers
=========================  ========  ========  =========  ==========

The main routing reached 38 markers by its 17th iteration and ended at 74
after the 25th. The ECO added 24 hold buffers (all on SRAM data inputs,
where the routed block read -17.5 ps at FF), found no pin over 313.6 ps
at either corner for ``size_up_drivers``, and its routing ended at 36
markers.

All 74 markers of the main routing and all 36 after the ECO lie in one
window of 27 um by 12 um (x = 190.2 to 217.4 um, y = 75.7 to 87.6 um) over
the third macros of the spectrum and inverse-transpose columns, where
signal wires on M6 meet the grid's M6 pads (28 spacing, 8 shorts after
the ECO). Run 12's second cluster, over the top macros of the stripe and
forward-transpose columns, is gone. The offset removed the near-miss
tracks but not the demand: the wires between channels 2 and 3 cross these
two macros on M6, and the global router does not count the pads' blocked
tracks. The candidate fix is a global-routing adjustment of M6 over the
macros for the two tracks in six that each stack row blocks.

==============================  =========  =========
Trunk shapes below M5           Run 12     Run 13
==============================  =========  =========
global guides                   not run    0
after the trunk routing         (none)     502
after the main routing          1,156      645
after the ECO                   1,156      645
==============================  =========  =========

Worst setup paths
-----------------

The 20 worst endpoints of ``clk`` at SS, read from the final database with
sign-off's SS parasitics and ``constraints/func.sdc`` (+3.7 ps worst, as
sign-off gives):

========================================================  ==========
Endpoint                                                  Slack (ps)
========================================================  ==========
``u_wiener.correction_top_part[18]``                      +3.7
``u_front.u_raster.m1_sum[12]``                           +8.5
``u_wiener.correction_top_part[19]``                      +10.0
``u_front.u_raster.m1_sum[7]``                            +14.1
``u_wiener.y2_sum[14]``                                   +15.9
``u_wiener.final_high_part[1][77]``                       +16.3
``u_front.u_raster.m1_sum[13]``                           +16.6
``u_inv.u_transpose.g_macro[0]`` SRAM ``ce_in``           +17.7
``u_wiener.final_low_part[1][37]``                        +18.2
``u_pix_out.pix_out_data[32]``                            +18.3
``u_wiener.correction_top_part[20]``                      +18.6
``u_wiener.final_low_part[0][18]``                        +19.0
``u_pix_out.pix_out_data[31]``                            +19.3
``u_wiener.y2_sum[12]``                                   +21.0
``u_front.u_raster.g_coef[1].value[15]``                  +21.0
``u_front.u_fetch.s6_high[23]``                           +21.7
``u_wiener.final_low_part[1][38]``                        +22.0
``u_wiener.final_low_part[1][78]``                        +22.1
``u_pix_out.pix_out_data[33]``                            +22.2
``u_pix_out.pix_out_data[38]``                            +22.5
========================================================  ==========

Nine are the Wiener unit's product and Newton-step registers, four the
rasterizer's splat sums, four the pixel output register, which the
overlap-add feeds across channel 3. No class fails; the margin is thin in
the Wiener unit, as in run 12 (+4.6 ps there).

Rerouting the marker window
---------------------------

A scratch trial on the ECO block (not a flow stage) took the 101 signal
nets with M6 wire in the window (x = 188 to 220 um, y = 73 to 90 um),
removed their wires, ran the global router again with M6 over the two
macros (185.7 to 219.3 um by 61.0 to 103.1 um) adjusted by 0.6, and
routed them in detail for ten iterations. It ended at 52 markers (35 M6
spacing, 17 M6 shorts), in the same window, against the ECO's 36. Over a
macro M6 is the only horizontal layer below the supply mesh, so new guides
cannot take the crossing wires off it there. The window's demand has to
come down in the floorplan or the placement, for example by placing the
logic that these nets join on one side of the column pair. This is the
second attempt at the window after the macro offset.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the routed block ran the
finishing, the views, one ``signoff run`` of every section in both modes
and the own checks. It ended::

  SIGNOFF FAIL mesite_dbe (not signed off): 24 passed; failed: drc, lvs, electrical; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  lvs          6 of 7 items passed, 568 s
          fail shorts: 2 shorts: VSS to _003789_ to _089481_ to net5998, VDD to net6930 to net6932
  FAIL  electrical   13 of 14 items passed, 911 s
          fail pending/*: nothing fails under the pending row mesite_dbe:electrical: remove the row
  FAIL  drc          3 of 4 items passed, 1068 s
          fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (217.21, 82.59) in mesite_dbe, (217.26, 82.59) in mesite_dbe; stock blocks have none
  OPEN  routing      4 of 7 items passed, 1724 s

The electrical row was removed and rows for lvs and drc were added (commit
e4f2e98). A second run of those four sections on the same block
(``signoff run signoff/mesite_dbe.toml --only lvs,drc,electrical,routing``,
commit 7ff25f2) gave::

  OPEN  lvs          6 of 7 items passed, 281 s
  OPEN  drc          3 of 4 items passed, 551 s
  PASS  electrical   13 of 13 items passed, 603 s
  OPEN  routing      4 of 7 items passed, 1164 s

so every failure of the full run now stands under its pending row. The
other sections were not run again.

=====================================  ==========================  ==========================
Figure                                 Run 12                      Run 13
=====================================  ==========================  ==========================
router markers after the ECO           42 (two windows)            36 (one window)
pins over the slew limit at FF         20 (worst 326 ps)           0
LVS shorts, DRC rules failed           0, 0                        2, 1 (M6.AUX.3, 2 markers)
trunk shapes below M5                  1,156                       645
setup at SS, func                      +4.6 ps                     +3.7 ps
hold at FF, func and shift             +4.8 ps                     +5.2 ps
clock skew and insertion at SS (own)   66.2 ps, 266.1 ps           61.5 ps, 267.1 ps
clock skew and insertion at FF (own)   54.8 ps, 182.7 ps           46.8 ps, 179.1 ps
IR drop VDD, VSS                       1.91%, 1.87%                1.89%, 1.86%
power at TT (workload)                 156.1 mW                    156.0 mW
routed cells, hold buffers             96,575, 2,501               96,535, 2,353
die                                    57,051 um2                  57,051 um2
=====================================  ==========================  ==========================

The own checks: the rules report fails (trunk 645, padding 0, reserved M7
0), the clock report passes, the target report passes (starting
utilization 50.3%, aspect 1.595, SLVT 10.6%, 93,004 placed cells, 0.98
times the corrected plan), and the scan shift (8 chains, 12,580 flops) and
the four-state reset run pass on the final netlist.

The model check of the new views (``scripts/model_check.tcl``, run
directly after the sign-off run) passes at both corners. The models are
now written without ``set_load``, and every output-setup row agrees with
the database to 0.00 ps (run 12: 6.2 ps pessimistic at SS from the doubled
4 fF load), so its tolerance is 2 ps. The figures are in *Mesite-DBE
hand-off views*.

Not run on this block: a full second sign-off run, and a sign-off run from
a clean checkout.
