# Mesite-DBE

Mesite-DBE is the motion-deblur engine of a phone camera ISP. It takes
still-capture luma in 128-pixel stripes together with the gyro trajectory
of the exposure, builds a blur kernel for every 32x32 tile on a 16-pixel
hop, deconvolves each tile with a Wiener filter between a forward and an
inverse 2-D FFT, and adds the tiles back into finished rows. One tile
completes every 2,048 cycles. The block is one flat level, `mesite_dbe`,
with 22 SRAM macros, for ASAP7 at 1.06 GHz.

![Layout](runs/layout.png)

The picture shows run 12's routed block after the ECO and fill (macros in
blue with their pin edge in red, cell density in green without the filler
cells, the clock wires on M5 and M6 in white), drawn by
`scripts/draw_layout.py`.

## Targets and results

The design is **not signed off**. Run 12 went from a clean checkout
through `make signoff SIGNOFF_FLAGS=--record`: synthesis, the flow to GDS,
the views, one `signoff run` of every section in both modes, then the
project's own checks (the record *Sign-off run from a clean checkout* in
`runs/` says how, including a restart of `make` after detailed routing
because the ECO stage changed during the run). Flow and ECO files are
those of commit fcea08f; the RTL is frozen at 8620f24. That run's verdict
was `SIGNOFF FAIL`: 23 sections passed; routing and electrical failed on
their own; drc, slack, goals and record failed only because their pending
rows no longer matched a failure, and those rows are gone since commit
bee8cc8. A second full `signoff run` on the same block with those rows
removed (commit bee8cc8, no `--record`) ended `SIGNOFF OPEN`: 27 passed,
record within 2% of `runs/signoff.csv`, open only routing and electrical.
`signoff/pending` lists each open item with its figure and
cause. Figures below name the commit whose files produced them (fcea08f
means run 12).

| Target | Specification | Measured | Commit | Status |
|---|---|---|---|---|
| Tile period | 2,048 cycles | 2,048 (`bench_tile_cycles`) | fcea08f | met |
| Tile latency | at most 4,800 cycles | 4,363 (`bench_tile_latency`) | fcea08f | met |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.55% of branches | fcea08f | met |
| Mutants | 85% of 30 and 70% of 20 control mutants caught | 96.7% and 95.0% (29 of 30, 19 of 20) | fcea08f | met |
| Deblurring gain (model) | positive at every `DATA_WIDTH` | +4.58 dB at width 14, +4.63 dB at 16 | 524c2e3 | met |
| Standard cells | about 50,000 placed as first estimated, about 95,000 at `DATA_WIDTH` 14 as corrected after synthesis of the frozen RTL | 95,064 synthesized, 92,883 placed before the tree, 96,575 routed (run 12; 0.98 to 1.02 times the corrected plan) | fcea08f | met |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | SS and TT clean (worst 319.6 ps at SS); FF 20 pins over 320 ps, worst 326 ps | fcea08f | open |
| Power (workload) | reported | 156.1 mW at TT, of which SRAMs 120.9 mW, clock 7.7 mW, leakage 3.0 mW | fcea08f | figure |
| Setup at SS, 943 ps | no negative slack | +4.6 ps in func mode (sign-off extraction), +137.4 ps TT, +196.6 ps FF; shift +7.29 ns | fcea08f | met |
| Hold at SS, TT and FF | no negative slack | func +27.3, +14.9, +4.8 ps; shift +21.6, +14.9, +4.8 ps | fcea08f | met |
| Clock skew, `clk` | at most 80 ps, SRAM pins included | 66.2 ps at SS, 54.8 ps at FF (own report, ECO block, extracted); sign-off's figure 59.2 ps | fcea08f | met |
| Clock insertion, `clk` | at most 350 ps | 266.1 ps at SS, 182.7 ps at FF (own report) | fcea08f | met |
| SLVT share | at most 35% of instances | 10.6% after placement | fcea08f | met |
| Starting utilization, aspect | 50%, about 1.6:1 | 50.3%, core 298.8 x 187.4 um (1.595) | fcea08f | met |
| Static IR drop | 3% per rail | VDD 1.91% (13.3 mV), VSS 1.87% (13.1 mV), fed every 50 um on M9 | fcea08f | met |
| Rules report (trunk below M5, padding, reserved M7) | all zero | trunk 1,156, padding 0, reserved M7 0 | fcea08f | open |
| DRC, LVS | clean | DRC passes (258 rules, 118 of 589 windows sampled); LVS passes | fcea08f | met |
| Router markers | none | 42 (41 M6, 1 M5 spacing at the grid's via stacks over two SRAMs) | fcea08f | open |
| Logic sign-off (rtl, equiv, structure, crossings, gate-level bench) | pass | all pass | fcea08f | met |
| Scan shift, four-state reset (own, final netlist) | pass | 8 chains, 12,580 flops, no mismatch; no control output unknown after reset | fcea08f | met |
| CI time | well inside 180 minutes, aim 20 | 23 min 29 s from a clean checkout (7 cores, beside a routing run) | 6830efc | open against the aim |

What is closed: the specification, the reference model, the RTL (frozen at
commit 8620f24, see below), the testbench with coverage and mutants, the
constraints of both modes, the flow from synthesis through the clock tree,
routing, the ECO, fill and GDS, the hand-off views of `make views`, and the
project's own checks. Timing closes in both modes at every corner, and
DRC, LVS, IR drop, power and every logic section pass.
What is open: 42 router markers (M6 spacing to the power grid's via
stacks over the two SRAMs of each column that sit at one offset from the
M6 tracks), 20 pins over the slew limit at FF by up to 6 ps, 1,156 clock
trunk shapes below M5 (M4 jogs between M5 segments), the instance count
(about twice the plan at every allowed width), and CI at 23 minutes
against the aim of 20. No limit of the locked file was found to misstate
the requirements.

### RTL freeze

The RTL is frozen at commit 8620f24. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. The
known candidates are the instance count (about twice the plan, which needs
an architectural change such as FFT delay lines in memory) and the
pixel-input valid path, whose fan-out makes it the worst port path after
routing.

## Using the repository

You need the tools installed on the project's machines: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys,
Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which
is the project's sign-off. `.ci/run` installs the packages it needs and runs
the test command:

    make test

It runs, side by side, the pytest cases (the model's tests and the own
checks on small bad and good inputs) with `signoff run
signoff/mesite_dbe.toml --only lock,design,bench,coverage,mutants`, and the flow
through global placement with `signoff run --early` on that database and
the floorplan and scan check.

| Command | What it does |
|---|---|
| `make` | synthesis and the project's own stages through detailed placement |
| `make routed` | clock tree, repair, global and detailed routing |
| `make eco` | extraction, the timing ECO on the routed block and the routing of the changed nets, retried on DRT-1231 |
| `make finish gds` | fill, final database, DEF, netlist and GDS |
| `make views` | the hand-off set in `build/views/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | everything above, `signoff run` in full, then the own checks; `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv` |
| `make rules-report clock-report target-report gate-checks` | the own checks alone |
| `make bench-signoff` | the testbench's twelve runs under `signoff` |
| `python3 -m model.deblur_gain` | the model's deblurring figures at every width |
| `python3 -m model.gen_cases` | regenerates the bench data in `tests/cases/bench` |

The tools are OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout's Python module and the `signoff`
command. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS
signs the block off. The checks that it does not make (the layout rules
report, clock skew and insertion, floorplan targets, scan shift and the
four-state reset run) are the project's own scripts, described in
*Mesite-DBE layout checks* and *Gate-level checks* under `doc/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench, unit testbenches and the macro models |
| `model/` | the bit-exact reference model and the data generators |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/`, `scripts/` | synthesis settings and the project's Tcl stages and checks |
| `signoff/` | the sign-off configuration, the specification's limits and open items |
| `doc/` | the specification (`plan.rst`), interface, unit pages, floorplan, verification, checks, views, design review |
| `runs/` | the run table, run records and the layout picture |
| `tests/cases/` | the model's tests, the bench data and the own checks' test cases |
