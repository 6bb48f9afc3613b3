Release 1.4
===========

Release 1.4 is run 19: one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 3a1fb59 (00:30 to 03:34 UTC on 2026-12-25), with
no restart and no stage changed during the run, followed by ``signoff run
signoff/mesite_dbe.toml --release --out build/signoff/release`` on the
same build. It carries the grid fix of the record *DRC beyond the sampled
windows* and the faster global placement of the record *CI time*, and is
otherwise release 1.3.

What changed since release 1.3
------------------------------

* The grid stage extends the eight M7 strap ends that pdngen trimmed to an
  M8 strap's edge to 16 nm past their end cut, and stops if any strap
  still ends within 11 nm of a V7 cut (commit 1295b0e). Release 1.3's GDS
  breaks V7.M7.EN.1 at those eight places.
* Global placement frees the supply pins while the placer runs (commit
  5115666): 4 min 56 s in this run against 20 min 36 s in run 18 and
  17 min 18 s alone on the machine (record *CI time*), with the same
  placement.
* The grid check runs from the saved grid in a target of its own (5115666),
  and one proc lists a special via's shapes for the grid and rules stages
  (3a1fb59).

Every instance and net of run 19 matches run 18's after the clock tree
(a comparison of ``cts.odb`` by instance place, master and net pins), the
netlist, abstract, Liberty models, SDC and rules report of the hand-off
set are byte for byte release 1.3's, and the SPEF files differ only in
their date line. The GDS differs in the eight strap ends.

Verdicts
--------

The record run (excerpt)::

  PASS  grid         7 of 7 items passed, 304 s
  PASS  lvs          7 of 7 items passed, 630 s
  PASS  drc          3 of 3 items passed, 1268 s
  PASS  slack        36 of 36 items passed, 1417 s
  PASS  ir           2 of 2 items passed, 1915 s
  PASS  routing      6 of 6 items passed, 2068 s
  SIGNOFF PASS mesite_dbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (03:17 to 03:51 UTC, started once the record run had
written ``runs/signoff.csv``, while the own checks went on)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mesite_dbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open; every section passed.

The sections took longer than in run 18 because the drc check ran on two
other draws of run 19's GDS at the same time. With seed 2, whose draw had
found two of the eight strap ends in release 1.3, the check passed (1,920
s). With seed 5, whose draw had found the other two, it passed as well (1,787 s).

The project's own checks in the same ``make signoff`` all pass: the rules
report (0 trunk shapes below M5, 0 padding violations, 0 shapes on
reserved M7 tracks), the clock report, the floorplan targets, the
scan-shift run on the final netlist (8 chains, 12,580 flops, no mismatch)
and the four-state reset run. ``make model-check`` on run 19's views
passed all 32 rows with the same figures as run 18.

Figures
-------

Every figure of the sign-off report equals run 18's (the RTL simulation's
run time aside), and ``runs/signoff.csv`` was written with the same
values. They are given in *Release 1.3*, section *Figures*: setup func
+6.4 ps SS, +167.7 ps TT, +231.2 ps FF, shift +7.40 ns SS; hold func
+19.2, +13.6, +5.0 ps, shift +2.5, +7.9, +5.0 ps; ``clk`` skew and
insertion 59.0 and 259.1 ps at SS, 45.2 and 174.0 ps at FF; ``ring_clk``
10.3 and 108.9 ps at SS, 7.1 and 66.0 ps at FF; IR drop VDD 1.87%, VSS
1.84%; SLVT 10.6%; die 57,051 um2; 0 router markers; rules report 0, 0, 0.

Hand-off set
------------

``make views`` wrote ``build/views/``; its checksum file
``mesite_dbe.sha256`` reads::

  e1b4170d09a656017c34fc435d9bc04ef2f105f1a5e64d9e10afbf3cf4e71df6  mesite_dbe.gds
  0046e66b93e03e54cfba7875124f5b86fef701a41b28c891dac94d5bfebde1dd  mesite_dbe.lef
  b962a4fc30837373b098b100e6f6ec9db95d3c3316b7156bca0124067c7fc1b7  mesite_dbe.v
  aeeb7993ae57241e4db5fe63b1d8daba917f8f49dae87af72cc8fe3bd3125e0d  mesite_dbe_pg.v
  ac156a6c7a236aa78ced2102aefa086dfc8a1de9774a73a7652fe6b1ce79de20  mesite_dbe_slow.lib
  01016956898433600eb69d9c16938b942c1002435efd543f8455b7bc0900e38b  mesite_dbe_fast.lib
  61f20a0783aa2f94bc09d63694188106ebabd6c4a79351e341d49fc75f1b3849  mesite_dbe_slow.spef
  f0683441b9f26aacc1cc6f3c20d3314eb9f7b147e8073efdf606986e28b38f5e  mesite_dbe_fast.spef
  dcbd51ef680e1c332349c6f167408719b4870a60240a2f8662c6538166ea694b  mesite_dbe_func.sdc
  594f52a8254ff1d41c3bb84453b090a88f626b9492133313630a9e61cd8d45e4  mesite_dbe_shift.sdc
  7df7f17d53ef8b5658ca950d89d193d4049cc2134bb4d471a7e1cd35df73c5da  mesite_dbe_rules.txt
  f8b250b69fa3b19785e271ea5738dbabcae91bfc6232e06bff501fa0a8660c54  mesite_dbe_rules.json

What is open
------------

The least hold slacks (+2.5 ps shift at SS, +5.0 ps func at FF) are as in
release 1.3 (record *Hold margin*). Not run in this release: an LVS with
devices (the kit has no deck), DRC outside the windows of the default draw
and seeds 2 and 5 on this release (3 and 4 on release 1.3), and timing of the SRAMs at SS or FF (their views
are typical only).
