Release 1.0
===========

Release 1.0 is run 14: one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 155fecf, with no restart and no stage changed
during the run, followed by ``signoff run signoff/mesite_dbe.toml
--release`` on the same build. The block is **not signed off**: routing,
LVS and DRC fail on one window of router markers, and the project's rules
report counts clock trunk shapes below M5.

How it was built
----------------

* ``git clone`` of the working repository at 155fecf into an empty folder,
  with ``build/`` a link to an empty folder. Started at 23:36 UTC; synthesis through the views took 2 h 26 min
  (detailed routing 1 h 7 min; extraction, the ECO and its routing
  28 min), and the views were written at 02:03.
* The RTL is frozen at 8620f24. The stage scripts equal those of run 13
  (commit fc43585) except for ``flow/macros.tcl``, which now holds the SRAM
  supply-pin query of ``flow/floorplan.tcl`` (the floorplan log is the
  same line for line); the Makefile gained the first version of the
  ``model-check-bad`` target, and ``scripts/model_check.tcl`` changed
  after run 13's views were checked. Neither is a stage of the build.
* ``signoff run ... --release --out build/signoff/release`` was started
  at 02:07, once the views existed, while the record run's own
  ``signoff run`` (``build/signoff/full``) was going on. Both read the
  same finished build.
* An earlier clean-checkout build at 229d31c, with an M6 adjustment over
  the SRAMs at global route, was stopped at global route
  (*Marker window: trials judged at global route*); run 14 started again
  from an empty folder.

Run 14 reproduced run 13's figures: the same 95,064 synthesized cells, the
same slacks after the tree (+1.4 ps setup, +0.8 ps hold) and at global
route (-12.6 ps after repair), the same 502 trunk shapes after the trunk
routing, 74 markers after the main routing and 36
after the ECO, the same ``runs/signoff.csv`` (unchanged by ``--record``)
and a byte-identical layout picture.

Verdicts
--------

The record run (``make signoff SIGNOFF_FLAGS=--record``), as the tool
printed it::

  OPEN  lvs          6 of 7 items passed, 543 s
          fail shorts: 2 shorts: VSS to _003789_ to _089481_ to net5998, VDD to net6930 to net6932 [open: ...]
  OPEN  drc          3 of 4 items passed, 1522 s
          fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (217.21, 82.59) in mesite_dbe, (217.26, 82.59) in mesite_dbe; stock blocks have none [open: ...]
  OPEN  routing      4 of 7 items passed, 2356 s
          fail rules/Metal_Spacing/M6: 28 in .../routing/violations.txt: VDD and _003789_ at 195.920 81.403 um, ...
          fail rules/Short/M6: 8 in .../routing/violations.txt: VDD and net6930 at 195.920 84.549 um, ...
          fail shorts: 8 shorts: VDD to net6932 on M6 at 190.544 82.971 um, ...
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN mesite_dbe (not signed off): 25 passed; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (``signoff run signoff/mesite_dbe.toml --release``)::

  FAIL  lvs          6 of 7 items passed, 626 s
  FAIL  drc          3 of 4 items passed, 1622 s
  FAIL  routing      4 of 7 items passed, 2742 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL mesite_dbe (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` a pending row no longer turns a failure into an open
item, so the three open sections fail; the other 26 pass, the record
among them (every figure within 2% of ``runs/signoff.csv``).

The project's own checks in the same ``make signoff``: the rules report
fails on its trunk count (645), so ``make signoff`` exited with status 1;
the clock report, the floorplan targets, the scan-shift run on the final
netlist (8 chains, 12,580 flops, no mismatch and no unknown, 709 s) and the
four-state reset run (no judged output unknown after either reset) pass.

Figures
-------

All from run 14 (commit 155fecf). Timing is sign-off's, on its own
extraction, 5% derate, 30 ps setup and 8 ps hold uncertainty.

=====================================  ==========================================
Figure                                 Run 14
=====================================  ==========================================
setup, func                            +3.7 ps SS, +144.5 ps TT, +197.1 ps FF
setup, shift                           +7.33 ns SS
hold, func                             +20.5 ps SS, +14.4 ps TT, +5.2 ps FF
hold, shift                            +10.5 ps SS, +11.9 ps TT, +5.2 ps FF
skew / insertion, ``clk`` (own         SS 61.5 / 267.1 ps, FF 46.8 / 179.1 ps,
report, SRAM pins included)            12,160 sinks of which 22 SRAM clock pins
skew / insertion, ``ring_clk``         SS 16.0 / 107.4 ps, FF 10.9 / 66.3 ps
instances                              95,064 synthesized, 93,004 placed before
                                       the tree, 96,535 routed
SLVT share (placed)                    10.6% (9,887 of 93,004)
die                                    301.0 x 189.5 um, 57,051 um2
router markers after the ECO           36 (28 M6 spacing, 8 M6 shorts)
rules report                           trunk below M5 645, padding 0,
                                       reserved M7 0
power (workload, TT)                   156.0 mW, SRAMs 120.9 mW
wire length                            555,959 um, 986,093 vias
=====================================  ==========================================

Setup is the worst of the register and the output checks: at SS the
Wiener unit's ``correction_top_part[18]``, at TT and FF the output budget
of ``traj_ready`` behind the core reset synchronizer. IR drop passed; the per-rail figures are in
*Mesite-DBE integration notes* (VDD 1.89%, VSS 1.86% in run 13, the same
layout).

Worst setup endpoints
---------------------

``make worst-paths`` on the final database with sign-off's SS parasitics
gave the same 20 endpoints and slacks as run 13's record, from +3.7 ps
(``u_wiener.correction_top_part[18]``) to +22.5 ps
(``u_pix_out.pix_out_data[38]``): nine in the Wiener unit, four in the
rasterizer's splat sums, five on the pixel output register and one SRAM
chip enable of the inverse transpose.

Hand-off set
------------

``make views`` wrote ``build/views/``; its checksum file
``mesite_dbe.sha256`` reads::

  a0f520828d2c3220b33ef619b481d49dfa5222f2c55a25eec4367b98bb647dac  mesite_dbe.gds
  0046e66b93e03e54cfba7875124f5b86fef701a41b28c891dac94d5bfebde1dd  mesite_dbe.lef
  bfb109777a8b9e3f64c8ff96854197cd8a8f7edc4ba98e848db8dfa04ba1548f  mesite_dbe.v
  339e50226c82cd65dd9ac50bfa19c7626a574d7438b8a5ec57665e979f69c043  mesite_dbe_pg.v
  c1afd4d1542c9d291b2e76ad8a21a09b7d0ecfae75e4361791606f25bc5d7e91  mesite_dbe_slow.lib
  24d995975905b423a6e702824ba74ec9a485575b7684016e792f276ad3fc87eb  mesite_dbe_fast.lib
  2b3f9dcdc5e76625aad38ae69dc521d8f846fba31e462931ffb95e57909a22e1  mesite_dbe_slow.spef
  2c1820681987b989c5490c8dfdd85f30cfb7fa623849de37f7aa5062b4b012a2  mesite_dbe_fast.spef
  93f657b7cb8c89efabf34765324241b18df3559334860cc54864424581d271ba  mesite_dbe_func.sdc
  342977b61a9e0318d4e4cfe9d23aeee31c69dd195c4edebc384d127573cf41a6  mesite_dbe_shift.sdc
  54b52677a2fe1dfcdae9217e25cb3fe319ca7d95246cdf5713920b4526fa2e08  mesite_dbe_rules.txt
  93304e56d34b49d6327e227e00b0c2ee359b3a55cc930a89b50ad32246ac6309  mesite_dbe_rules.json

The rules report of the set is excerpted in ``rules_release_1_0.txt``.

Timing models
-------------

The model check (``scripts/model_check.tcl``, run directly with OpenROAD on
run 14's final database and views, one session per corner and side) passed
all 32 rows within 2 ps of their limits, with the same slacks as run 13's
(*Mesite-DBE hand-off views*, *Model check*). On a copy of the views whose
slow model was the fast one with its library renamed (``make
model-check-bad`` does the same), it exited 1 with all 16 slow rows
failing, for example::

  slow   pixel in    inputs  setup     390.74    257.65      133.09     26.90      24.90 to 28.90 fail

What is open
------------

=====================  =====================================================
Item                   Figure and cause
=====================  =====================================================
routing                36 markers (28 M6 spacing, 8 M6 shorts) in one
                       27 x 12 um window over the third macros of the
                       spectrum and inverse-transpose columns; the nets are
                       the Wiener unit's Newton step, split across the
                       macro pair. Three attempts (macro offset, scratch
                       reroute with M6 adjusted, M6 adjusted at global
                       route) have not closed it; a placement region for
                       the unit, in a scratch build after the release,
                       routed with no marker (*Marker window: trials
                       judged at global route*) and is the next change.
lvs                    2 shorts, the router's M6 shorts in that window
drc                    2 of M6.AUX.3 in that window
rules report           645 trunk shapes below M5: M4 dives under the grid's
                       M7 strap pairs, M5 track changes beside macro pin
                       keep-outs, long pin stacks on M2 and M3. Limited to
                       M5 and M6 on run 14's global routes, the trunk
                       stage stopped with 188 DRT-0255 (no path).
CI time                28 min 31 s (commit e4f2e98), against an aim of 20
=====================  =====================================================

Not run in this release: an LVS with devices (the kit has no deck; sign-off
traced metal and vias to the cells' pins), DRC outside the 118 of 589
windows that sign-off samples, and timing of the SRAMs at SS or FF (their
views are typical only).
