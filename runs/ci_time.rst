CI time: where it goes and what was tried
=========================================

CI (``make test``) aims at 20 minutes. At commit 48a88d2 it took 32 min
34 s from a clean checkout with an empty HOME on an otherwise idle machine,
and at commit 19d4f35, which runs Yosys once, 27 min 51 s (1,671 s, exit
0), measured the same way. This record splits that time by step from the
CI log and the files' times, and gives the trials on the largest step,
global placement. The trials ran
on 2026-12-24 from the rules-stage database of run 18 (release 1.3, commit
2a698d7), in scratch folders outside the repository; none of them changed
the flow.

Steps
-----

=======================================  ==========  ==========  =========================
Step                                     48a88d2     19d4f35     Source
=======================================  ==========  ==========  =========================
Package installation and synthesis       8.7 min     4.5 min     CI log, ``orfs`` logs and
(Yosys, then the platform's database)                            results' times
Floorplan, scan swap, power grid, rules  3.6 min     3.7 min     stage databases' times
Global placement                         17.7 min    17.3 min    stage databases' times
Scan chains, ``--early``, floorplan      2.5 min     2.4 min     stage databases' times,
and scan check                                                   CI log
Function checks (pytest, design,         beside the  beside the  CI log (``make -j2``)
bench, coverage, mutants)                flow        flow
Total                                    32.6 min    27.9 min    CI log
=======================================  ==========  ==========  =========================

At 19d4f35 the global placement and scan chain databases were
byte-identical to run 18's (release 1.3), the function checks passed
(pytest 102 passed and 3 expected failures; design, bench, coverage and
mutants pass), ``--early`` passed placement, sdc, constrained and
exceptions, and the floorplan and scan check passed. As at 48a88d2, the
``lock`` section was not applicable: the clone had no locked copy beside
it to compare.

Synthesis ran Yosys twice. The platform's Makefile names the netlist and
its SDC as two targets of one recipe; under CI's ``make -j2 test`` the
jobserver reached the platform's make, which then built each target with
its own run of the recipe: 4 min 22 s and 3 min 51 s in the CI log, where
a serial make (the sign-off runs) builds both in one run (4 min 28 s in
run 18). Commit 19d4f35 runs the platform's make with ``-j1``. The netlist
is the same, so no signed-off result changes.

In the power-grid stage, ``check_power_grid`` takes 92 s of the stage's
2 min 32 s (the stack narrowing 41 s, pdngen 3 s). It stays: it is CI's
only check of the grid's connectivity.

Global placement
----------------

A profile of the stage as committed (8 threads, idle machine, 19:50 to
20:08 UTC) took 17 min 18 s, and its database was byte-identical to run
18's. Time by phase, from a time stamp on every log line:

==============================================  ===========
Phase                                           Time
==============================================  ===========
Reading, region, initial placement              25 s
Nesterov to the first timing-driven point       21 s
(iteration 266, overflow 0.634)
First timing-driven point, in all               14 min 31 s
- repair_design (1,332 buffers in 401 nets)     37 s
- timing update before the rebuffer             2 min 3 s
- rebuffer: 8,007 buffers removed, 3,435 added  11 min 43 s
Nesterov to the second point (overflow 0.193)   10 s
Second timing-driven point, in all              1 min 34 s
- rebuffer: 3,496 removed, 4,302 added          40 s
Rest of Nesterov, region removal, save          17 s
==============================================  ===========

The first point's rebuffer removes the 6,684 buffers that synthesis put
into the netlist (2,844 trees, up to 13 deep; the largest,
``u_ola.inv_en``, drives 3,364 sinks through 373 buffers) and builds new
trees. Stack samples in that phase were in
``rsz::Rebuffer::fullyRebuffer`` → ``est::EstimateParasitics::updateParasitics``
→ ``sta::Sta::delaysInvalidFromFanin``, iterating every pin connected to
each updated net; ``perf`` gave 23% to ``dbNetwork::id``, 17% to ``malloc``
and 11% to tree iteration. The second point's rebuffer handles the trees
that the first one built, in 40 s.

Trials, each from the same database, each changing one thing:

=====  ===========================================  =================================================
Trial  Change                                       Result
=====  ===========================================  =================================================
A      timing-driven point at overflow 0.20 only    first rebuffer at the same pace (62,300 pins
                                                    in 4 min 13 s, 4 min 0 s as committed); stopped
B, C   points at 0.40 and 0.20,                     same pace (4 min 10 s and 4 min 18 s);
       at 0.30 and 0.20                             stopped
D      ``remove_buffers`` before placement          the first point's repair_design had not ended
                                                    after 10 min (``repairNet`` → ``findDelays``);
                                                    stopped
E      ``scan_en`` and ``test_mode`` free of        repair_design buffered ``scan_en`` (2,442
       case analysis during placement               buffers); rebuffer at the same pace (3 min 59 s),
                                                    so the 12,675-pin scan enable is not the cause;
                                                    stopped
H      the nine synthesis trees of 300 sinks or     rebuffer 10 min 49 s (beside trial N); worst
       more (888 buffers) held dont-touch during    slack at the first point -610 ps against
       placement                                    -78.5 ps; stopped
N      no timing-driven mode                        placement 1 min; after detailed placement and
                                                    repair -64.1 ps (TNS -7.8 ns) against -5.4 ps
                                                    (-16.5 ps) in run 18; after the clock tree
                                                    -114.1 ps against -38.4 ps; global route stopped
                                                    with GRT-0228 (edge usage 65,535 against 3,300)
P      N's placement, ``remove_buffers`` and        repair_design had not ended after 5 min
       repair_design, then timing-driven placement  (Prim-Dijkstra trees of the unbuffered nets);
       from unplaced cells                          stopped
Q      ``set_routing_alpha 0`` during placement     rebuffer at the same pace; stopped
=====  ===========================================  =================================================

None of the trials cut the first rebuffer without a large loss of timing
or routability, so global placement stays as signed off. Any change to it
changes the placement, and so needs a new clean run and a new release
before it could land.

Not tried: a synthesis script that leaves fewer buffer trees (it changes
the netlist of the frozen RTL, and trial D suggests repair_design would
then take the time instead); other OpenROAD versions.
