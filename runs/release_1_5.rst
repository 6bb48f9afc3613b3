Release 1.5
===========

Release 1.5 carries three RTL repairs and is a new layout of the whole
block. No ECO patch or metal-only change was applied to release 1.4: the
netlist changed, so every stage ran again from synthesis. Run 20 laid out
the repaired RTL from a clean checkout and failed sign-off in three places;
run 21 carries the three fixes that followed and is the release.

RTL repairs
-----------

A probe at the ports of release 1.4's RTL (commit 7068775, frozen at
8620f24) found three defects against the specification. Each commit below
gives the failing input and the cause.

=========  ======================================  ==========================================
Commit     Defect                                  Repair
=========  ======================================  ==========================================
5f3ee14    A consumer that took one beat in 21     The Wiener unit holds a second go behind
           cycles made the Wiener unit lose a      the pending one. The older-work rule
           ``wiener_go``: wrong rows from row 16   allows no third.
           at 64 rows, a hang at 48.
2dc912b    The first snapshot after a ring reset   The ring side holds the snapshot
           was taken before it: ``STATUS`` read    acknowledge at 1 through its reset, so
           0x02 or 0x00 after a ``START`` that     the core offers a fresh snapshot after
           the core had taken, counters 120 to     the release.
           240 ns old.
a23746b    ``START`` with ``STRIPE_ROWS`` above    ``STRIPE_ROWS`` must also be at most
           4,096 opened a stripe.                  4,096.
=========  ======================================  ==========================================

Four bench tests (commit a2d640e) fail on the RTL of 7068775 and pass on
that of a23746b, in ``signoff run signoff/mesite_dbe.toml --only
lock,design,bench`` with the default seeds:

====================  ==================================  ==========================
Test                  RTL of 7068775                      RTL of a23746b
====================  ==================================  ==========================
``slow_consumer``     fails: assertion ``a_one_pending``  passes, 3,584 beats
                      of the Wiener unit                  compared
``snapshot_age``      fails: ``CYCLE_COUNT 40328 is       passes, every value 22 to
                      132.73 ns old at byte 2 of its      43 ns old
                      read``
``ring_reset_start``  fails in round 0: ``STATUS reads    passes, the core took all
                      00000002 once NOT_VALID clears,     16 ``START`` writes
                      but the core took the START``
``rows_limit``        fails: ``START with STRIPE_ROWS     passes, ``STATUS`` 0x08
                      4112 opened a stripe: ready rose    for 4,112, 8,192 and
                      16 cycles after byte 6``            65,520
====================  ==================================  ==========================

The eight other runs and the tests that lead the four paired runs pass on
both RTLs. Built by hand with ``--no-assert``, ``slow_consumer`` also fails
on the older RTL by the bench's own checks: an output mismatch in row 16 of
the 64-row stripe (``a97ff00000`` for ``a8fff00000``), and a watchdog
time-out when the 48-row stripe comes first. Whether a stale snapshot
reaches the first read of ``ring_reset_start`` depends on the phase of the
snapshot handshake at byte 6; a copy of the bench that watched the
crossing found the older RTL's defect in 2 or 3 of the 6 phases, and 40 of
40 seeds failed on it by round 4. The specification pages were corrected
in the same series (commits 6a525f6 to 24b8e71).

Run 20: the repaired RTL from a clean checkout
----------------------------------------------

``make signoff`` ran from a clean checkout of a23746b (12:21 to 14:53 UTC
on 2026-12-25). Synthesis gave 95,690 cells (95,064 before) and 12,581
flops. The flow ran through without a stop, with 0 router markers after the
main routing and after the ECO. Sign-off ended::

  FAIL  slack        35 of 36 items passed, 1532 s
        fail hold/shift/FF: -0.001812 ns (at least 0), scan_in[2] to u_front.u_fetch.s3_low[10]$_DFF_P_/SI; 1 of 27452 endpoints miss, by 0.001812 ns in all
  FAIL  rtl          5 of 6 items passed, 2028 s
        fail registers: 15 of 12806 registers' next states differ from the RTL: u_wiener.seed[9][0], u_wiener.seed[9][10], u_wiener.seed[9][11], u_wiener.seed[9][12], u_wiener.seed[9][13] and 10 more
  FAIL  record       16 of 17 items passed, 0 s
  SIGNOFF FAIL mesite_dbe (not signed off): 26 passed; failed: rtl, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

and the rules report of the routed block counted three trunk shapes below
M5::

  clock_group_42_net: wire on M3 at (4.824, 100.584) to (4.842, 101.880) um
  clock_group_42_net: wire on M4 at (4.821, 101.856) to (6.069, 101.880) um
  clock_group_42_net: wire on M4 at (6.045, 101.856) to (6.789, 101.880) um

The record section failed because the recorded figures were release 1.4's
(``excepted_endpoints`` 6,344 against 6,336); a ``--record`` run rewrites
them.

Causes and fixes
----------------

Hold. ``scan_in[2]``'s minimum delay is 0 at the clock's mean arrival,
which sign-off takes from a flop clocked at 130.2 ps at FF, and the routed
tree clocked the chain's first flop at 146.1 ps. The ECO's repair had left
the path at its 5 ps margin on the flow's extraction, 7 ps above sign-off's
figure. Release 1.4 had +2.5 ps on the same class of path (record *Hold
margin*). Shift paths have microseconds of setup slack, so the ECO now puts
a delay cell ahead of every chain's first flop whose scan-in hold slack at
FF is under 20 ps (commit d0e3de1).

Register names. Yosys turned the Wiener unit's seed table into a ROM,
merged the ``seed[9]`` register into its read port and mapped it back with
15 registers of its own naming, so the netlist's ``seed[9]`` has another
next state. The sign-off configuration lists ``u_wiener.seed[9]`` under
``[[retimed]]`` (commit 7f5c81e): what it feeds then rests on the rtl
section's random runs. Run on run 20's netlist with that entry, the rtl
section passed (7 of 7 items, 996 s; 205 of 39,946 points on random
cycles). The gate-level bench and equiv had passed on that netlist.

Clock trunk. The main routing had ripped up ``clock_group_42_net``, a
buffer and eight clock gates of the rasterizer within 5 um, and joined
their pins on M3 and M4; the trunk stage had routed it with no shape below
M5. A stage after the ECO (``make trunkfix``, commit 7f5c81e) now finds
such nets, removes their wires and those of the 200 signal nets with a
shape below M5 within 1 um of their pins, hides the latter, fences M1 to M4
there except in the trunk nets' own split pin windows, routes the trunk
nets alone, and then routes the hidden nets without the fence. On run 20's
ECO database, in a scratch build:

=========================================  =============  ============  ==========
Try                                        Trunk shapes   Router        Time
                                           below M5       markers
=========================================  =============  ============  ==========
run 20 after the ECO                       3              0
fence around the net, other nets kept      1              23 (16        26 min
with holes of 50 nm around their shapes                   against the
                                                          fence)
other nets hidden, then routed (the        0              0             15 + 26
stage as committed)                                                     min
=========================================  =============  ============  ==========

In the first try the router moved some of the kept nets, whose holes then
let the trunk net through the fence on M4.

Run 21: the release
-------------------

Run 21 started from run 20's build. ``make eco`` at commit 8cc9140 and
d0e3de1 (14:32 to 15:20 UTC) found every stage through global routing
unchanged by content and did not run them. The trunk stage ran again,
because ``scripts/trunk_alone.py`` had been restructured, and wrote a
``trunk.odb`` identical to run 20's, so the main routing was not run again
either. The ECO stage ran with the scan-in delay cells::

  eco: delay cell ahead of u_front.u_fetch.s3_low[10]$_DFF_P_/SI for scan_in[2], 7.7 ps of hold slack at FF
  eco: delay cell ahead of u_front.u_raster.yaw[10]$_DFF_P_/SI for scan_in[0], 16.0 ps of hold slack at FF

Then ``make signoff SIGNOFF_FLAGS=--record`` at commit 7f5c81e (15:20 to
17:13 UTC) ran the trunk fix stage, finishing, the views and sign-off:

====================================  =============  =============  =========
Trunk fix stage                       Trunk shapes   Markers left   Time
                                      below M5
====================================  =============  =============  =========
after the ECO                         3              0
trunk round (one net, 200 hidden)     0              0              19 min
others round (200 nets)               0              0              20 min
====================================  =============  =============  =========

The record run (excerpt)::

  PASS  lvs          7 of 7 items passed, 687 s
  PASS  slack        36 of 36 items passed, 1156 s
  PASS  drc          3 of 3 items passed, 1376 s
  PASS  ir           2 of 2 items passed, 1742 s
  PASS  rtl          7 of 7 items passed, 1971 s
  PASS  routing      6 of 6 items passed, 2082 s
  SIGNOFF PASS mesite_dbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (``signoff run signoff/mesite_dbe.toml --release --out
build/signoff/release``, 16:53 to 17:30 UTC, started once the record run had
written ``runs/signoff.csv``, while the own checks went on)::

  PASS  rtl          7 of 7 items passed, 2014 s
  PASS  routing      6 of 6 items passed, 2184 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mesite_dbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open; every section passed.

The project's own checks in the same ``make signoff`` all pass: the rules
report (0 trunk shapes below M5, 0 padding violations, 0 shapes on reserved
M7 tracks), the clock report, the floorplan targets, the scan-shift run on
the final netlist (8 chains, 12,581 flops, no mismatch) and the four-state reset run. ``make
model-check`` on run 21's views passed all 32 rows (*Mesite-DBE hand-off
views*, section *Results of release 1.5*).

Figures
-------

==========================================  =====================  =====================
Figure                                      Release 1.4 (run 19)   Release 1.5 (run 21)
==========================================  =====================  =====================
synthesized cells                           95,064                 95,690
placed cells before the tree                93,156                 93,836
routed cells                                96,580                 97,271
setup, func, SS / TT / FF (ps)              +6.4 / +167.7 /        +10.2 / +160.1 /
                                            +231.2                 +212.0
setup, shift, SS (ns)                       +7.40                  +7.37
hold, func, SS / TT / FF (ps)               +19.2 / +13.6 / +5.0   +17.0 / +11.4 / +4.2
hold, shift, SS / TT / FF (ps)              +2.5 / +7.9 / +5.0     +17.0 / +11.4 / +4.2
``clk`` skew / insertion, SS (ps)           59.0 / 259.1           66.7 / 263.2
``clk`` skew / insertion, FF (ps)           45.2 / 174.0           47.7 / 174.9
``ring_clk`` skew / insertion, SS (ps)      10.3 / 108.9           14.2 / 109.4
IR drop VDD / VSS                           1.87% / 1.84%          1.87% / 1.84%
power at TT (mW)                            155.9                  156.0
SLVT share after placement                  10.6%                  9.8%
router markers                              0                      0
rules report (trunk, padding, M7)           0, 0, 0                0, 0, 0
==========================================  =====================  =====================

The least hold slack at FF, +4.2 ps in both modes, is the path from the
rasterizer's ``project_count[4]`` to the trajectory SRAM's ``addr_in[2]``,
whose timing rests on the SRAM's typical view. No scan-in path is among
the ten least hold slacks at FF (+10.9 ps and up); at SS the least is
``scan_in[5]`` at +17.2 ps, which has no delay cell.

Hand-off set
------------

``make views`` wrote ``build/views/``; its checksum file
``mesite_dbe.sha256`` reads::

  a18447ace25c8508cf400089b667ab6889de55ad8e17665e6ed49246e788c7db  mesite_dbe.gds
  0046e66b93e03e54cfba7875124f5b86fef701a41b28c891dac94d5bfebde1dd  mesite_dbe.lef
  32c59c31dc9d286203b33f95a85e08c6f94a7074b5268e2cf9138527a91d6292  mesite_dbe.v
  ba18e571d829d68f5c17a9882363ce9d81d9a978056c6c2a90bd87fa22e92910  mesite_dbe_pg.v
  e1874a9b6b489ef0158192965adad9957a0e48e82e674de61569e549e0bc8f86  mesite_dbe_slow.lib
  0b4c58a5ad0c7d66243ccbb560fb3d1601f908e162202952496e545a1b98202a  mesite_dbe_fast.lib
  e5df3fd1df81dd51f36f3b4220986cadd406a3bfc7b1828b39a91f759cf7a9bf  mesite_dbe_slow.spef
  d671e612bf3f7bb90e8d28060d6438ac7b2ff708b1bc8f2aa752e3b603441a80  mesite_dbe_fast.spef
  4f62cb4c4a4a5f728131a8c49d34d12315421107e6b79cacfa748103672867a9  mesite_dbe_func.sdc
  f211d59dfca4a0e759f493e569b8a64a66c954dd7d11670a79ed44195408dec6  mesite_dbe_shift.sdc
  13da1c8cf9d5fc862f6edafc395a941439b21d549afd3270993eaa2954092e94  mesite_dbe_rules.txt
  f8b250b69fa3b19785e271ea5738dbabcae91bfc6232e06bff501fa0a8660c54  mesite_dbe_rules.json

``runs/rules_release_1_5.txt`` is a copy of the rules report.

What is open
------------

* The least hold slack, +4.2 ps at FF in both modes, leaves little room for
  flat timing at a top, which the sign-off tool's notes put at 4 to 6 ps
  worse than a block alone (record *Hold margin*).
* The ECO judges the scan-in paths on its own timing, before the trunk fix.
  It gave ``scan_in[5]`` 20 ps or more at FF, and sign-off reads +11.3 ps
  there (``sta.tsv`` of the shift mode at FF), so the 20 ps threshold is
  not a sign-off margin.
* Run 21 reused run 20's build through global routing by content stamps
  instead of starting from an empty folder. The stamps hashed the same
  inputs, and the trunk stage's identical output shows that the flow
  repeats, but no single clean ``make signoff`` at 7f5c81e was run.
* The rtl section rests on random runs for ``seed[9]`` and what it feeds;
  the gate-level bench passed on the final netlist.
* Not run: an LVS with devices (the kit has no deck), DRC outside the
  default draw of windows (seeds 2 to 5 were run on releases 1.3 and 1.4
  only), and timing of the SRAMs at SS or FF (their views are typical
  only).
