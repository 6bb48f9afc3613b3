Release 1.2
===========

Release 1.2 is run 17: one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 61d5702 (12:43 to 15:13 UTC), with no restart and
no stage changed during the run, followed by ``signoff run
signoff/mesite_dbe.toml --release --out build/signoff/release`` on the same
build. The record run ended **SIGNOFF PASS**; ``make signoff`` still
failed, because the project's rules report counts 13 clock trunk shapes
below M5 (593 in release 1.1).

A first start of the same run at 5f97ad9 was stopped by hand in global
placement once the ECO's setup margin had been found (below), and started
again at 61d5702 from an empty folder.

What changed since release 1.1
------------------------------

* ``flow/pdn.tcl`` rebuilds the top of each of the 33,320 grid stacks from
  single-cut ``VIA56`` and ``VIA67`` on one M6 track with a 0.070 x
  0.032 um pad, where pdngen's generated pads, 0.054 um high, closed three
  or four M6 tracks each (commit 24e8a59).
* ``scripts/trunk_alone.py`` blocks M1 to M4 for the trunk's own routing
  outside 0.5 um windows around the trunk's pins (24e8a59), and cuts each
  pair of overlapping windows apart halfway between the pins with a 16 nm
  blocked strip, so that every open region belongs to one pin (5f97ad9).
* ``flow/eco.tcl`` compares a net's cells by their layout, not their name,
  so a threshold-voltage swap keeps its nets' wires (5f97ad9), and repairs
  setup to a margin of 5 ps (61d5702), because in trial C the repair's
  estimate after its swap (+2.2 ps) was 3.2 ps better than the routed and
  extracted block (-1.0 ps).

The trials behind them are in ``trial_c.rst`` (trials C and D). No RTL,
constraint or other stage changed; the RTL is still frozen at 8620f24.

Verdicts
--------

The record run, as the tool printed it (excerpt)::

  PASS  lvs          7 of 7 items passed, 517 s
  PASS  grid         7 of 7 items passed, 1115 s
  PASS  power        4 of 4 items passed, 1282 s
  PASS  drc          3 of 3 items passed, 1371 s
  PASS  slack        36 of 36 items passed, 1513 s
  PASS  ir           2 of 2 items passed, 1654 s
  PASS  routing      6 of 6 items passed, 2148 s
  SIGNOFF PASS mesite_dbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every section passed (lock, size, structure, design, bench, crossings,
equiv, coverage, lvs, placement, grid, power, drc, mutants, gatesim,
parasitics, electrical, slack, corners, ir, macros, exceptions,
constrained, clocks, sdc, routing, rtl, goals). ``--record`` rewrote
``runs/signoff.csv`` with run 17's figures.

The release run (``signoff run signoff/mesite_dbe.toml --release --out
build/signoff/release``, 14:56 to 15:39 UTC, started while the record
run's own checks went on)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mesite_dbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open; every section passed, the record
among them (every figure within 2% of ``runs/signoff.csv``).

The project's own checks in the same ``make signoff``: the rules report
fails on its trunk count (13), so ``make signoff`` failed (make's status
2); the clock report, the floorplan targets, the scan-shift run on the
final netlist (8 chains, 12,580 flops, no mismatch, 824 s) and the
four-state reset run pass.

Figures
-------

All from run 17 (commit 61d5702). Timing is sign-off's, on its own
extraction, 5% derate, 30 ps setup and 8 ps hold uncertainty.

=====================================  ==========================================
Figure                                 Run 17 (release 1.1, run 16)
=====================================  ==========================================
setup, func                            +6.5 ps SS, +167.0 ps TT, +231.8 ps FF
                                       (+10.2, +153.1, +216.4)
setup, shift                           +7.40 ns SS (+7.39)
hold, func                             +19.1 ps SS, +13.5 ps TT, +5.0 ps FF
                                       (+19.2, +12.9, +3.2)
hold, shift                            +2.8 ps SS, +7.1 ps TT, +5.0 ps FF
                                       (+14.2, +12.9, +3.2)
skew / insertion, ``clk`` (own         SS 59.1 / 259.1 ps, FF 45.2 / 174.0 ps,
report, SRAM pins included)            12,160 sinks of which 22 SRAM clock pins
                                       (SS 57.6 / 255.4, FF 46.2 / 174.2)
skew / insertion, ``ring_clk``         SS 10.3 / 108.9 ps, FF 7.1 / 66.0 ps
port skew, ``clk``, func               29.5 ps SS (limit 47.15), the core
                                       reset synchroniser's output flop the
                                       earliest (17.3)
IR drop                                VDD 1.87% (13.1 mV), VSS 1.84% (12.9 mV),
                                       unchanged by the narrowed stacks
instances                              95,064 synthesized, 93,156 placed before
                                       the tree, 96,579 routed
SLVT share (placed)                    10.6% (9,892 of 93,156)
die                                    301.0 x 189.5 um, 57,051 um2
router markers                         0 after the main routing, 0 after the
                                       ECO (50 cells changed: 3 VT swaps, 46
                                       hold buffers, 1 driver sized up)
rules report                           trunk below M5 **13** (593), padding 0,
                                       reserved M7 0
power (workload, TT)                   155.9 mW, SRAMs 120.9 mW, clock 7.5 mW,
                                       leakage 3.0 mW
wire length                            573,125 um (571,875)
=====================================  ==========================================

The trunk count by stage: 7 after the trunk routing (with 3 markers), 13
after the main routing (which repaired one trunk marker against VSS below
M5) and 13 after the ECO. The 13 shapes:

* ``clock_tree_8_net`` and ``clock_tree_18_net``: an M4 bridge between two
  VIA45 joining two M6 wires of the net on neighbouring tracks, 6 shapes;
* ``clock_group_56_net``: an M2 wire of 0.6 um between two sink pins of
  the net, through the blocked strip of a split window (the trunk stage's
  short marker), 1 shape;
* ``clock_tree_21_net``: 6 shapes where the main routing repaired the trunk
  stage's spacing marker against VSS.

Setup at SS is the pixel output register behind the first accumulator
SRAM's read data, as in release 1.1. The least hold margin, +2.8 ps at SS
in shift mode, is the scan input port ``scan_in[0]`` to its chain's first
flop; at FF in func mode it runs between two of the Wiener unit's
``final_high_part`` registers (+5.0 ps).

Worst setup endpoints
---------------------

``make worst-paths`` on the final database with sign-off's SS parasitics
gave 20 endpoints from +6.5 ps (``u_pix_out.pix_out_data[7]``, from
``u_ola.g_macro[0]``'s read data) to +16.4 ps: eight on the pixel output
register behind the accumulator SRAMs, three on the scheduler's
``max_tile_latency`` statistics register (from ``tiles_done[1]``), and
nine in the Wiener unit (the reciprocal, final product and Newton-step
stages).

Hand-off set
------------

``make views`` wrote ``build/views/``; its checksum file
``mesite_dbe.sha256`` reads::

  f7ed1aad9eb871f4ebdded47c1a124571df6152b9a6830959b94cef866a924b2  mesite_dbe.gds
  0046e66b93e03e54cfba7875124f5b86fef701a41b28c891dac94d5bfebde1dd  mesite_dbe.lef
  851544bd759f5794bd9d4828cf91637a017d54e03abe74060fc48e3cb7ab2a0b  mesite_dbe.v
  5775125624965eaf27fb45061e3c1dc0ab2c298af803f385097c8fc3b625fb0d  mesite_dbe_pg.v
  d1346ab5e188a771391628bb0117924f36ae6407349e13a32cbf9d56b7d994ef  mesite_dbe_slow.lib
  82b85155eec82a8d391e15af5c3fecef3e6eda67684d8924daad99fc10835b96  mesite_dbe_fast.lib
  5170a13da09e32d2e899d29df3945028f61651a0c76f2ecfa96bd57b3bbce30b  mesite_dbe_slow.spef
  8e54a18cdbc826336cb320fd1c19cc0b09be1a2458f4e7a3f02bdb1ae60546ba  mesite_dbe_fast.spef
  dcbd51ef680e1c332349c6f167408719b4870a60240a2f8662c6538166ea694b  mesite_dbe_func.sdc
  594f52a8254ff1d41c3bb84453b090a88f626b9492133313630a9e61cd8d45e4  mesite_dbe_shift.sdc
  a775459fe0aa1373bb2a42cd4f42ce3ed39b67570632027bfdeca79ef313bc59  mesite_dbe_rules.txt
  a4e43fa4adb3fb4547065d04f64e92c855338a64229473d342683290fb18bfec  mesite_dbe_rules.json

The LEF is the same as release 1.1's. The rules report of the set is
copied whole in ``rules_release_1_2.txt``.

Timing models
-------------

``make model-check`` on run 17's final database and views (one session per
corner and side) passed all 32 rows within 2 ps of their limits; for
example the slow pixel-in input setup model 297.82 ps against 270.94 ps in
the database, a difference of 26.88 ps, the derate limit. ``make
model-check-bad`` was not run on this release; on release 1.0 it failed all
16 slow rows, as it must.

What is open
------------

=====================  =====================================================
Item                   Figure and cause
=====================  =====================================================
rules report           13 trunk shapes below M5 (above). After this
                       release the trunk routing runs ten iterations (0
                       markers in trial D, 6 shapes: the two M4 bridges) and
                       a repair pass routes again, alone in their own
                       pins' windows, the nets still outside them: 0 shapes
                       and 0 markers after the trunk stage in trial D
                       (``trial_c.rst``), not yet through a full run.
CI time                28 min 31 s (commit e4f2e98), against an aim of 20;
                       not measured again on this release (run 17's
                       synthesis took 3.6 min and its global placement
                       13.8 min beside other jobs, which is no CI figure)
=====================  =====================================================

Not run in this release: an LVS with devices (the kit has no deck; sign-off
traced metal and vias to the cells' pins), DRC outside the 118 windows that
sign-off samples, timing of the SRAMs at SS or FF (their views are typical
only), and ``make model-check-bad``.
