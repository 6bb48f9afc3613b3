Mesite-DBE runs
===============

Each row is one run of the flow, at ``DATA_WIDTH`` 16 up to run 6 and 14
from run 7. Setup is at the slow corner (SS, 0.63 V, 100 C), with 5%
derate and 30 ps of setup uncertainty: with ideal clocks and placement
parasitics up to run 7, and with the clock tree from run 8. Hold is the
worst of SS and FF with 8 ps of uncertainty. TNS sums the failing
endpoints. DRC counts the detailed router's markers.

===  ==========  ====================  ========  ========  ===========  ========  =============  ===================
Run  Netlist     Stage reached         WNS (ps)  TNS (ns)  Hold (ps)    Overflow  DRC            Area
===  ==========  ====================  ========  ========  ===========  ========  =============  ===================
1    stand-in,   power grid: PDN-0179  not run   not run   no           no        no             core 276.5 x 173.9
     65,540
     cells
2    RTL,        global placement,     -314      not run   no           0.10      no             core 311.6 x 195.5,
     117,641     then repair_timing                                                              cells +7.2%
     cells       stopped after 25 min
3    same        detailed placement:   -149      -112.2    no           0.10      no             same
                 DPL-0036
4    same        detailed placement    -148      -103.2    no           0.10      no             same
                 legal, check:
                 DPL-0033 (end caps)
5    RTL,        placed, checks pass,  -31.3     -2.2      no           0.10      no             core 312.1 x 195.5,
     115,847     scan_en unbuffered                                                              52.5% utilization
     cells       (max slew)
6    same        placed, scan_en and   -31.3     -2.2      no           0.10      no             52.6% utilization,
                 ties repaired, 7                                                                118,948 cells
                 slew misses of 3 ps
7    RTL at      placed, checks pass   -27.9     -1.07     no           0.10      no             core 296.9 x 186.3,
     width 14,                                                                                   52.4% utilization,
     93,050                                                                                      94,787 cells
     cells
8    same        tool's clock tree,    -199.5    -13.95    -22.3        0         27,750         5,581 hold buffers
                 global route;                                          (global)  after iter. 0
                 stopped in
                 detailed route
9    RTL of      placed, checks pass   -1.2      -0.001    no           0.10      no             core 298.8 x 187.4,
     8620f24,                                                                                    52.0% utilization,
     95,358                                                                                      93,898 cells
     cells
10   same        tool's clock tree,    -103.7    -4.00     -4.3         0         28,928         1,777 hold buffers
                 global route;                                          (global)  after iter. 0
                 stopped in
                 detailed route
11   same,       routed, filled,       +4.6      0         +1.1 (func)  0         12             97,849 cells,
     scripted    GDS; sign-off                                          (global)                 2,762 hold buffers
     clock tree  sections run
     (6d6cd72)
12   RTL of      routed, ECO, GDS,     +4.6      0          +4.8 (both  0         42             96,575 cells,
     8620f24,    views; one full                            modes)      (global)                 2,501 hold buffers,
     95,064      sign-off run                                                                    die 301.0 x 189.5
     cells
     (fcea08f)
13   same        routed, ECO, GDS,     +3.7      0          +5.2 (both  0         36 (one        96,535 cells,
     netlist;    views; one full                            modes)      (global)  window)        2,353 hold buffers,
     fixed       sign-off run                                                                    trunk 645 shapes
     outline                                                                                     below M5
     (fc43585)
14   same        release 1.0: clean    +3.7      0          +5.2 (both  0         36 (one        identical to run 13
     netlist     checkout, GDS,                             modes)      (global)  window)        (96,535 cells)
     (155fecf)   views, full sign-off
                 and --release
15   same        clean checkout with   +10.2     0          +3.2 (both  0         0              96,547 cells,
     netlist,    the Wiener region;                         modes)      (global)                 trunk 593 shapes
     Wiener      all sections pass,                                                              below M5
     region      verdict FAIL: three
     (ee12633)   stale pending rows
16   same        release 1.1: clean    +10.2     0          +3.2 (both  0         0              identical to run 15
     (23188f8)   checkout, pending                          modes)      (global)                 (96,547 cells)
                 rows removed, full
                 sign-off and
                 --release
17   same        release 1.2: clean    +6.5      0          +2.8        0         0              96,579 cells,
     netlist,    checkout, narrow M6                        (shift SS)  (global)                 trunk 13 shapes
     narrow      pads, fenced trunk                                                              below M5
     pads,       with split windows,
     fence,      ECO margin 5 ps;
     ECO margin  full sign-off and
     (61d5702)   --release
18   same,       release 1.3: clean    +6.4      0          +2.5        0         0              96,580 cells,
     trunk       checkout, trunk                            (shift SS)  (global)                 trunk 0 shapes
     repair      stage with ten                                                                  below M5
     pass        iterations and the
     (2a698d7)   repair pass; full
                 sign-off and
                 --release
19   same,       release 1.4: clean    +6.4      0          +2.5        0         0              96,580 cells,
     grid        checkout, M7 strap                         (shift SS)  (global)                 trunk 0 shapes
     strap       ends carried past                                                               below M5
     ends        their cuts, supply
     (3a1fb59)   pins freed in global
                 placement; full
                 sign-off and
                 --release
20   RTL of      clean checkout,       +10.2     0          -1.8        0         0              97,269 cells,
     a23746b     routed, ECO, GDS,                          (shift FF)  (global)                 trunk 3 shapes
     (three      views; sign-off                                                                 below M5
     repairs),   FAIL: rtl, slack,
     95,690      record
     cells
21   same        release 1.5: run      +10.2     0          +4.2        0         0              97,271 cells,
     netlist,    20's build to global                       (both       (global)                 trunk 0 shapes
     scan-in     routing; ECO with                          modes FF)                            below M5
     delay       scan-in delay cells,
     cells,      trunk fix stage;
     trunk fix   full sign-off and
     (7f5c81e)   --release
===  ==========  ====================  ========  ========  ===========  ========  =============  ===================

Two trials between runs 13 and 14 were judged at global route and not
routed (``window_trials.rst``): M6 over the SRAMs adjusted by a third
(-929.6 ps before repair, stopped) and a placement region for the Wiener
unit (-28.5 ps after repair, the window's M6 nets from 96 to 58), which a
scratch build then routed with no marker (+10.2 ps after the ECO on the
flow's extraction).

Trial C (scratch build after run 15, not a clean run) built the power grid
with narrow M6 stack pads and routed the clock trunk with M1 to M4 blocked
outside pin access: trunk shapes below M5 423 -> 56 after the trunk stage,
56 after the main routing and after the ECO, 0 markers after both, global
route's repaired setup -16.6 ps against -28.5 (*Mesite-DBE floorplan and
flow*, clock trunk; ``trial_c.rst``).

Trial D (scratch, from trial C's databases) split the overlapping pin
windows (trunk stage 7 shapes, main routing 13, 0 markers), found the ECO's
lost 1.0 ps to be the repair's estimate (+6.8 ps with a margin of 5 ps on
the same routed block), and after release 1.2 took the trunk stage to 0
shapes and 0 markers with ten iterations and a repair pass for the two
nets left (``trial_c.rst``). Run 18 carried that through the main
routing and the ECO with 0 shapes and 0 markers.

Records:

* ``power_grid_blockages.rst``: the grid is built before the reserved M7
  tracks are blocked (run 1), and its M7 straps sit on free tracks with
  0.048 um of clearance (run 5).
* ``first_placement.rst``: bounded setup repair, trajectory pins beside the
  kernel buffer, rows cut at the pin keep-out, and the buffer tree on
  ``scan_en`` (runs 2 to 6).
* ``width14_placement.rst``: the pipelined RTL at ``DATA_WIDTH`` 14 (run 7).
* ``clock_tree.rst``: the tool's clock trees against the scripted one
  (runs 8 to 11).
* ``first_full_pass.rst``: the first routed block and the sign-off
  sections run on it (run 11).
* ``clean_pass.rst``: ``make signoff`` from a clean checkout, the ECO and
  one full sign-off run (run 12).
* ``closure_run13.rst``: the macro offset, slew at both corners and the
  trunk routed first, with one sign-off run (run 13).
* ``window_trials.rst``: what crosses the marker window, and the two
  trials against it judged at global route.
* ``release_1_0.rst``: release 1.0 (run 14) from a clean checkout, both
  verdicts, the figures, the hand-off set's checksums and what is open;
  ``rules_release_1_0.txt`` is an excerpt of its rules report.
* ``release_1_1.rst``: runs 15 and 16 with the Wiener region, release 1.1
  (run 16), both verdicts, the figures, the checksums and what is open;
  ``rules_release_1_1.txt`` is an excerpt of its rules report.
* ``trial_c.rst``: the narrow M6 stack pads and the fenced trunk routing
  in a scratch build, stage by stage (trial C), then the split pin
  windows, the ECO's margin and the trunk repair pass (trial D).
* ``release_1_2.rst``: release 1.2 (run 17), both verdicts, the figures,
  the checksums and what is open; ``rules_release_1_2.txt`` is a copy
  of its rules report.
* ``release_1_5.rst``: release 1.5 (runs 20 and 21), the three RTL
  repairs and their tests, run 20's three sign-off failures, their causes
  and fixes (scan-in delay cells, the trunk fix stage, ``seed[9]`` listed
  as moved by synthesis), both verdicts of run 21, the figures, the
  checksums and what is open; ``rules_release_1_5.txt`` is a copy of its
  rules report.
* ``release_1_4.rst``: release 1.4 (run 19), what changed, both verdicts,
  the DRC draws on its GDS, the checksums and what is open.
* ``release_1_3.rst``: release 1.3 (run 18), the trunk by stage, both
  verdicts, the figures, the checksums and what is open;
  ``rules_release_1_3.txt`` is a copy of its rules report.
* ``ci_time.rst``: CI's time by step at 48a88d2, 19d4f35 and 5115666, the
  profile of global placement, nine trials on its first timing-driven
  point, and the cause found at last (the supply nets' delays invalidated
  at every removed buffer) with its fix.
* ``drc_windows.rst``: the drc check on other draws of windows of run
  18's GDS (seeds 2 to 5), the eight M7 strap ends that break V7.M7.EN.1,
  their cause in pdngen's trimming and the grid stage's fix.
* ``hold_margin.rst``: an ECO trial with a hold margin of 10 ps on run 18's
  routed database (332 hold buffers, one endpoint left at -4.97 ps,
  incremental global route congested); not taken into the flow.

``layout.png`` shows the finished block of run 21 (release 1.5, commit
7f5c81e) after the ECO, the trunk fix and fill, with the clock wires on M5
and M6 in white and the filler cells left out, and
``placement.png`` the
placed design of run 7 (macros in blue with their pin edge in red, cell
density in green). Both are drawn by ``scripts/draw_layout.py`` from the
database.
