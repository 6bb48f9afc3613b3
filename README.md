# Mesite-DBE

Mesite-DBE is the motion-deblur engine of a phone camera ISP. It takes
still-capture luma in 128-pixel stripes together with the gyro trajectory
of the exposure, builds a blur kernel for every 32x32 tile on a 16-pixel
hop, deconvolves each tile with a Wiener filter between a forward and an
inverse 2-D FFT, and adds the tiles back into finished rows. One tile
completes every 2,048 cycles. The block is one flat level, `mesite_dbe`,
with 22 SRAM macros, for ASAP7 at 1.06 GHz.

![Layout](runs/layout.png)

The picture shows run 11 after global routing, with the clock tree and
every repair buffer (macros in blue with their pin edge in red, cell
density in green), drawn by `scripts/draw_layout.py`.

## Targets and results

The design is **not signed off**. Run 11 (commit 6d6cd72) has been routed
in detail. The sign-off command has run its logic, gate-level, placement,
macro and grid sections on the same netlist and placement, finished from
the global routes, and its DRC on that copy's GDS. `signoff/pending` lists
each failing or unjudged item with its figure and cause. Figures name the
commit whose files produced them.

| Target | Specification | Measured | Commit | Status |
|---|---|---|---|---|
| Tile period | 2,048 cycles | 2,048 (`bench_tile_cycles`) | 8620f24 | met |
| Tile latency | at most 4,800 cycles | 4,363 (`bench_tile_latency`) | 8620f24 | met |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.55% of branches | efbdb91 | met |
| Mutants | 85% of 30 and 70% of 20 control mutants caught | 29 of 30, 19 of 20 | efbdb91 | met |
| Deblurring gain (model) | positive at every `DATA_WIDTH` | +4.58 dB at width 14, +4.63 dB at 16 | 524c2e3 | met |
| Standard cells | about 50,000 placed | 95,358 synthesized, 93,898 placed, 97,849 after the clock tree and repair | 6d6cd72 | open |
| Setup at SS, 943 ps | no negative slack | WNS -26.7 ps, TNS -0.37 ns after repair on the global routes; the routed block is being extracted | 6d6cd72 | open |
| Hold at SS and FF | no negative slack | +1.0 ps after repair on the global routes, scan paths included | 6d6cd72 | met so far |
| Clock skew, `clk` | at most 80 ps, SRAM pins included | 72.9 ps at SS, 57.0 ps at FF (global-route parasitics) | 6d6cd72 | met so far |
| Clock insertion, `clk` | at most 350 ps | 320.8 ps at SS, 213.3 ps at FF (global-route parasitics) | 6d6cd72 | met so far |
| SLVT share | at most 35% of instances | 9.3% after placement | 8620f24 | met so far |
| Starting utilization, aspect | 50%, about 1.6:1 | 50.3%, core 298.8 x 187.4 um (1.59) | 8620f24 | met |
| Static IR drop | 3% per rail | not run on the routed block (analytic estimate 1.3%) | 6d6cd72 | open |
| Rules report (trunk below M5, padding, reserved M7) | all zero | padding 0 and reserved-M7 shapes 0 before detailed routing; the trunk count needs the routed block | 6d6cd72 | open |
| Router markers, DRC, LVS | clean | 13 router markers (M4 and M6 spacing) in the router's last iterations; 8 V7.M7.EN.1 markers on the power grid in the GDS streamed before detailed routing | 6d6cd72 | open |
| Logic sign-off (equivalence, structure, crossings, gate-level bench) | pass | equiv, structure, crossings and gatesim pass; rtl open (782 array registers lose their names in synthesis) | 6d6cd72 | open |

What is closed: the specification, the reference model, the RTL (frozen at
commit 8620f24, see below), the testbench with coverage and mutants, the
constraints of both modes, and the flow from synthesis through the clock
tree, routing, fill and GDS, with the project's own checks.
What is open: the instance count (about twice the plan at
every allowed width), the routed timing and the ECO, the router's last 13
markers (M4 spacing where stacked macros abut, M6 spacing over the west
columns), the power grid's V7 enclosure at the die's top edge, the `rtl`
check (array registers unnamed by synthesis), IR drop and power on the
routed block, and one `make signoff` from a clean checkout. CI takes about
30 minutes against the aim of 20.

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
signoff/mesite_dbe.toml --only lock,design,bench,mutants`, and the flow
through global placement with `signoff run --early` on that database and
the floorplan and scan check.

| Command | What it does |
|---|---|
| `make` | synthesis and the project's own stages through detailed placement |
| `make routed` | clock tree, repair, global and detailed routing |
| `make eco` | extraction and the timing ECO on the routed block |
| `make finish gds` | fill, final database, DEF, netlist and GDS |
| `make views` | the hand-off set in `build/views/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | everything above, `signoff run` in full, then the own checks |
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
