Release 1.3
===========

Release 1.3 is run 18: one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 2a698d7 (14:47 to 17:51 UTC), with no restart
and no stage changed during the run, followed by ``signoff run
signoff/mesite_dbe.toml --release --out build/signoff/release`` on the same
build. Both ended **SIGNOFF PASS**, and the project's rules report counts
no clock trunk shape below M5 for the first time, so every own check
passes too: ``make signoff`` exited 0.

What changed since release 1.2
------------------------------

* ``flow/trunk.tcl`` routes the trunk with ten iterations in place of two
  (commit 59a0ab9). With two, trial D left 3 markers, one of them a short
  through a split window's strip, and the main routing repaired them below
  M5.
* ``scripts/trunk_alone.py repair`` and ``flow/trunk_repair.tcl`` then route
  again the trunk nets that still have a shape below M5 outside their own
  pins' windows, each alone in those windows: M1 to M4 are fenced except
  there and in holes of 0.15 um around the other trunk nets' lower shapes,
  which keep their wires (59a0ab9).
* Comment and test changes only otherwise (2a698d7 and earlier); the RTL is
  still frozen at 8620f24.

The clock trunk by stage
------------------------

=================================  ============  =========  ============
Stage                              Shapes below  Markers    Time
                                   M5
=================================  ============  =========  ============
trunk routing (ten iterations)     6             0          10.7 min
repair of ``clock_tree_8_net``     0             0          11.5 min
and ``clock_tree_18_net``
main routing                       0             0          35.8 min
ECO                                0             0          18.8 min
=================================  ============  =========  ============

The times run from the end of the stage before, helper scripts
included. The repair fenced 680, 2,602, 3,642 and 4,540 holes on M1 to M4 (1,841,
4,277, 5,214 and 6,283 blockages). In release 1.2 the same nets left 13
shapes (``release_1_2.rst``).

Verdicts
--------

The record run (excerpt)::

  PASS  grid         7 of 7 items passed, 260 s
  PASS  lvs          7 of 7 items passed, 527 s
  PASS  slack        36 of 36 items passed, 805 s
  PASS  drc          3 of 3 items passed, 1032 s
  PASS  ir           2 of 2 items passed, 1446 s
  PASS  routing      6 of 6 items passed, 1558 s
  SIGNOFF PASS mesite_dbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every section passed, as in release 1.2. The release run (17:37 to 18:10
UTC, started once the record run had written ``runs/signoff.csv``, while
the own checks went on)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mesite_dbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open; every section passed, the record
among them.

The project's own checks in the same ``make signoff`` all pass: the rules
report (0 trunk shapes below M5, 0 padding violations, 0 shapes on
reserved M7 tracks), the clock report, the floorplan targets, the
scan-shift run on the final netlist (8 chains, 12,580 flops, no mismatch,
711 s) and the four-state reset run.

Figures
-------

All from run 18 (commit 2a698d7). Timing is sign-off's, on its own
extraction, 5% derate, 30 ps setup and 8 ps hold uncertainty.

=====================================  ==========================================
Figure                                 Run 18 (release 1.2, run 17)
=====================================  ==========================================
setup, func                            +6.4 ps SS, +167.7 ps TT, +231.2 ps FF
                                       (+6.5, +167.0, +231.8)
setup, shift                           +7.40 ns SS (+7.40)
hold, func                             +19.2 ps SS, +13.6 ps TT, +5.0 ps FF
                                       (+19.1, +13.5, +5.0)
hold, shift                            +2.5 ps SS, +7.9 ps TT, +5.0 ps FF
                                       (+2.8, +7.1, +5.0)
skew / insertion, ``clk`` (own         SS 59.0 / 259.1 ps, FF 45.2 / 174.0 ps,
report, SRAM pins included)            12,160 sinks of which 22 SRAM clock pins
skew / insertion, ``ring_clk``         SS 10.3 / 108.9 ps, FF 7.1 / 66.0 ps
port skew, ``clk``, func               29.6 ps SS (limit 47.15)
IR drop                                VDD 1.87% (13.1 mV), VSS 1.84% (12.9 mV)
instances                              95,064 synthesized, 93,156 placed before
                                       the tree, 96,580 routed
SLVT share (placed)                    10.6% (9,892 of 93,156)
die                                    301.0 x 189.5 um, 57,051 um2
router markers                         0 after the trunk stage, 0 after the
                                       main routing, 0 after the ECO (51
                                       cells changed: 3 VT swaps, 47 hold
                                       buffers, 1 driver sized up)
rules report                           trunk below M5 **0** (13), padding 0,
                                       reserved M7 0
power (workload, TT)                   155.9 mW, SRAMs 120.9 mW, clock 7.5 mW,
                                       leakage 3.0 mW
wire length                            573,119 um (573,125)
=====================================  ==========================================

Run 18's global-route database is byte for byte run 17's, so placement,
the clock tree and global routing are the same; only the trunk's wires,
what the main routing and the ECO did around them, and what follows
differ.

Worst setup endpoints
---------------------

``make worst-paths`` on the final database with sign-off's SS parasitics
gave 20 endpoints from +6.4 ps (``u_pix_out.pix_out_data[7]``, from
``u_ola.g_macro[0]``'s read data) to +16.0 ps: nine on the pixel output
register behind the accumulator SRAMs, three on the scheduler's
``max_tile_latency`` statistics register and eight in the Wiener unit, as
in release 1.2.

Hand-off set
------------

``make views`` wrote ``build/views/``; its checksum file
``mesite_dbe.sha256`` reads::

  e03e9fb3cc2d7f340ac0c0e591048822fe06b3903f61739d44cb7eec3c90e2bf  mesite_dbe.gds
  0046e66b93e03e54cfba7875124f5b86fef701a41b28c891dac94d5bfebde1dd  mesite_dbe.lef
  b962a4fc30837373b098b100e6f6ec9db95d3c3316b7156bca0124067c7fc1b7  mesite_dbe.v
  aeeb7993ae57241e4db5fe63b1d8daba917f8f49dae87af72cc8fe3bd3125e0d  mesite_dbe_pg.v
  ac156a6c7a236aa78ced2102aefa086dfc8a1de9774a73a7652fe6b1ce79de20  mesite_dbe_slow.lib
  01016956898433600eb69d9c16938b942c1002435efd543f8455b7bc0900e38b  mesite_dbe_fast.lib
  bde726ae9bc13063e6b40b56e57d263607d309234e206263a7f428f07af013be  mesite_dbe_slow.spef
  0790507a442918f5bf1daf9d517ff6a7a3f45190b7302a18cc788f4b8cc3786a  mesite_dbe_fast.spef
  dcbd51ef680e1c332349c6f167408719b4870a60240a2f8662c6538166ea694b  mesite_dbe_func.sdc
  594f52a8254ff1d41c3bb84453b090a88f626b9492133313630a9e61cd8d45e4  mesite_dbe_shift.sdc
  7df7f17d53ef8b5658ca950d89d193d4049cc2134bb4d471a7e1cd35df73c5da  mesite_dbe_rules.txt
  f8b250b69fa3b19785e271ea5738dbabcae91bfc6232e06bff501fa0a8660c54  mesite_dbe_rules.json

The rules report of the set is copied whole in ``rules_release_1_3.txt``.

Timing models
-------------

``make model-check`` on run 18's final database and views passed all 32
rows within 2 ps of their limits; for example the slow pixel-in input
setup model 297.80 ps against 270.92 ps in the database, a difference of
26.88 ps, the derate limit. ``make model-check-bad`` was run on run 18's
views after the release (2026-12-24, ``make -o views model-check-bad`` on
the release build, at commit 663dc58): with the fast model in place of the
slow one, the check failed all 16 slow rows (the first, slow pixel-in
input setup, 396.54 ps against 270.92 ps, a difference of 125.62 ps
against the limit of 26.88 ps), passed the 16 fast rows and exited 1, so
the target passed.

What is open
------------

=====================  =====================================================
Item                   Figure and cause
=====================  =====================================================
CI time                32 min 34 s from a clean checkout of 48a88d2 (this
                       release's records) on the otherwise idle machine,
                       against an aim of 20; global placement took 17.7
                       min of it (28 min 31 s at e4f2e98)
=====================  =====================================================

Not run in this release: an LVS with devices (the kit has no deck; sign-off
traced metal and vias to the cells' pins), DRC outside the 118 windows that
sign-off samples, and timing of the SRAMs at SS or FF (their views are
typical only).
