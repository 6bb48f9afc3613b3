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

The design is **not signed off**. Run 11 (commit 6d6cd72) has been routed,
filled and streamed to GDS, and the sign-off command's sections have run on
it in groups with `--only`, not in one piece: gatesim and rtl on the same
netlist finished from the global routes, bench, coverage and mutants on
the same RTL at commit efbdb91 (the record *First pass to a routed block*
in `runs/` lists them). `signoff/pending`
lists each failing or unjudged item with its figure and cause. Figures
name the commit whose files produced them.

| Target | Specification | Measured | Commit | Status |
|---|---|---|---|---|
| Tile period | 2,048 cycles | 2,048 (`bench_tile_cycles`) | 8620f24 | met |
| Tile latency | at most 4,800 cycles | 4,363 (`bench_tile_latency`) | 8620f24 | met |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.55% of branches | efbdb91 | met |
| Mutants | 85% of 30 and 70% of 20 control mutants caught | 29 of 30, 19 of 20 | efbdb91 | met |
| Deblurring gain (model) | positive at every `DATA_WIDTH` | +4.58 dB at width 14, +4.63 dB at 16 | 524c2e3 | met |
| Standard cells | about 50,000 placed | 95,358 synthesized, 93,898 placed, 97,849 routed (1.96 times the plan) | 6d6cd72 | open |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | 113 pins over the slew limit, worst 594 ps on one repair buffer's net | 6d6cd72 | open |
| Power (workload) | reported | 156.3 mW, of which SRAMs 120.9 mW and clock 7.7 mW | 6d6cd72 | figure |
| Setup at SS, 943 ps | no negative slack | +4.6 ps in func mode after routing (sign-off extraction); shift mode +7.29 ns | 6d6cd72 | met |
| Hold at SS and FF | no negative slack | func +19.4 ps at SS, +1.1 ps at FF; shift -25.2 ps at FF on 4 scan input paths | 6d6cd72 | open |
| Clock skew, `clk` | at most 80 ps, SRAM pins included | 71.6 ps at SS, 56.8 ps at FF (own report, routed and extracted); sign-off's figure 63.7 ps | 6d6cd72 | met |
| Clock insertion, `clk` | at most 350 ps | 272.1 ps at SS, 185.4 ps at FF (own report, routed and extracted) | 6d6cd72 | met |
| SLVT share | at most 35% of instances | 9.3% after placement | 8620f24 | met so far |
| Starting utilization, aspect | 50%, about 1.6:1 | 50.3%, core 298.8 x 187.4 um (1.59) | 8620f24 | met |
| Static IR drop | 3% per rail | 1.90% (13.3 mV) at 156.3 mW, fed every 50 um on M9 | 6d6cd72 | met |
| Rules report (trunk below M5, padding, reserved M7) | all zero | trunk 708, padding 0, reserved M7 0 | 6d6cd72 | open |
| Router markers, DRC, LVS | clean | LVS passes; DRC 2 V7.M7.EN.1 markers on the power grid at the die's top edge; 12 router markers (M4 and M6 spacing) | 6d6cd72 | open |
| Logic sign-off (equivalence, structure, crossings, gate-level bench) | pass | equiv, structure, crossings and gatesim pass; rtl open (782 array registers lose their names in synthesis) | 6d6cd72 | open |

What is closed: the specification, the reference model, the RTL (frozen at
commit 8620f24, see below), the testbench with coverage and mutants, the
constraints of both modes, and the flow from synthesis through the clock
tree, routing, fill and GDS, with the project's own checks. `make views`
has built the hand-off set (GDS, LEF, Liberty at SS and FF, netlists, SPEF,
SDC of both modes) from the routed block of run 11.
What is open: the instance count (about twice the plan at
every allowed width), hold in shift mode on four scan input paths and one
slewed net (the ECO stage exists but has not run), the router's last 12
markers (M4 spacing where stacked macros abut, M6 spacing over the west
columns), the power grid's V7 enclosure at the die's top edge, 708 clock
trunk shapes below M5, the `rtl` check (array registers unnamed by
synthesis), and one `make signoff` from a clean checkout, so `signoff run`
has not yet run in one piece or with `--record`. CI took about 30 minutes
at the last landing against the aim of 20.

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
