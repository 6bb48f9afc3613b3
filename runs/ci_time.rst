CI time: where it goes and what was tried
=========================================

CI (``make test``) aims at 20 minutes. Measured from a clean checkout with
an empty HOME on an otherwise idle machine, it took 32 min 34 s at commit
48a88d2, 27 min 51 s at commit 19d4f35, which runs Yosys once, and 13 min
29 s (809 s, exit 0) at commit 5115666, where global placement frees the
supply pins while the placer runs. This record splits that time by step
from the CI log and the files' times, gives the profile of global
placement, the trials on it and the cause that was found at last. The
trials ran on 2026-12-24 from the rules-stage database of run 18 (release
1.3, commit 2a698d7), in scratch folders outside the repository.

Steps
-----

=======================================  ==========  ==========  ==========  =========================
Step                                     48a88d2     19d4f35     5115666     Source
=======================================  ==========  ==========  ==========  =========================
Package installation and synthesis       8.7 min     4.5 min     4.9 min     CI log, ``orfs`` logs and
(Yosys, then the platform's database)                                        results' times
Floorplan, scan swap, power grid, rules  3.6 min     3.7 min     1.9 min     stage databases' times
Grid check (``check_power_grid``)        in the      in the      2.0 min,    stage log's time
                                         grid stage  grid stage  beside
Global placement                         17.7 min    17.3 min    4.8 min     stage databases' times
Scan chains, ``--early``, floorplan      2.5 min     2.4 min     1.9 min     stage databases' times,
and scan check                                                               CI log
Function checks (pytest, design,         beside the  beside the  beside the  CI log
bench, coverage, mutants)                flow        flow        flow
Total                                    32.6 min    27.9 min    13.5 min    CI log
=======================================  ==========  ==========  ==========  =========================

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

None of these trials cut the first rebuffer without a large loss of
timing or routability, and none of them looked at what each rebuilt tree
cost. The next section does.

The cause: the supply nets
--------------------------

Trial T printed a line for each driver pin that the first point's
rebuffer visits (``set_debug_level RSZ rebuffer 1``), with a time stamp to
the millisecond. Of the rebuffer's 617 s over 89,881 driver pins, 2,845
drivers took 50 ms or more each, 609 s in all (up to 7.6 s for
``u_ola.inv_en``), about as many as the synthesis buffer trees (2,844),
and 87,015 took under 10 ms each, 14 s in all. Trial T2 added the estimator's debug lines
(``set_debug_level EST estimate_parasitics 1``), which name each net whose
delays the resizer invalidates after a change:

.. code-block:: text

   [DEBUG EST-estimate_parasitics] net VDD delays from fanin invalidated
   [DEBUG EST-estimate_parasitics] net VSS delays from fanin invalidated

Both lines came once for every removed buffer (439 each by the 26,700th
driver, when 439 buffers had been removed), and each took about 80 ms:
removing a buffer disconnects its supply pins, so both supply nets count
as changed, and the invalidation visits every one of their 101,000 pins.
The timing graph has no supply pin, so the work changes no delay.

The global placement stage now disconnects every VDD and VSS pin before
the placer starts and connects the pins of the remaining instances again
when it ends, in reverse order, which restores each net's order of pins
(the database lists a net's pins newest first). New buffers stay
unconnected until the next stage's ``global_connect``, as before. A first
trial (W) freed the standard cells' pins only: it placed every instance
exactly as run 18 did, but left the SRAMs' pins elsewhere in the supply
nets' lists. Freeing every pin (trial W2) gave a global.odb byte-identical
to run 18's. Times of trial W2, alone on the machine, against the profile
above:

==============================================  ===========  ===========
Phase                                           Run 18's     Trial W2
                                                stage
==============================================  ===========  ===========
Reading, region, freeing the pins, initial      46 s         44 s
placement, Nesterov to the first point
First timing-driven point, in all               14 min 31 s  1 min 47 s
- repair_design                                 37 s         23 s
- timing update before the rebuffer             2 min 3 s    7 s
- rebuffer: 8,007 buffers removed, 3,435 added  11 min 43 s  49 s
Nesterov to the second point                    10 s         9 s
Second timing-driven point, in all              1 min 34 s   1 min 38 s
Rest, connecting the pins again, save           17 s         27 s
Stage                                           17 min 18 s  4 min 45 s
==============================================  ===========  ===========

Commit 5115666 takes this into the flow, with two smaller changes: the
grid check runs from the saved grid in a target of its own
(``flow/pdn_check.tcl``), beside the rules stage and global placement, and
CI's make runs with ``-j4`` so that the flow's spare jobs take the grid
check and, at the end, ``--early`` and the floorplan and scan check side by
side. The grid stage's database is byte-identical without the check. The
check still fails on a bad grid: with VDD's 1,904 M7 to M8 vias removed
from run 18's grid it stopped with ``[ERROR PSM-0069] Check connectivity
failed on VDD`` and exit 1, and wrote no pass file.

CI at commit 5115666, from a clean clone with an empty HOME on the idle
machine (2026-12-24, 23:40 to 23:54 UTC), took 13 min 29 s and exited 0.
Every stage database from the floorplan to the scan chains was
byte-identical to run 18's. The function checks passed (pytest 102 passed
and 3 expected failures; design, bench, coverage and mutants pass),
``--early`` passed placement, constrained, exceptions and sdc, and the
floorplan and scan check passed. The ``lock`` section was not applicable,
as before, because the clone had no locked copy beside it.

Commit 1295b0e later added a repair of the grid's M7 strap ends to the
grid stage (record *DRC beyond the sampled windows*), which made that stage
18 s longer in run 19 (74 s against 56 s in CI at 5115666). CI at commit
8597214 (release 1.4's records), measured the same way on 2026-12-25,
took 14 min 4 s and exited 0, with the same checks passing, and its global
placement and scan chain databases were byte-identical to run 19's.

The later stages that repair with the resizer (detailed placement's
repair, the tree's repair, global routing's repair and the ECO) still pay
the same cost whenever they remove a buffer. They are outside CI and were
not changed: a change there must be shown byte-identical, or judged in a
full run, before it can land.
