# Mesite-DBE

Mesite-DBE is the motion-deblur engine of a phone camera ISP. It takes
still-capture luma in 128-pixel stripes together with the gyro trajectory
of the exposure, builds a blur kernel for every 32x32 tile on a 16-pixel
hop, deconvolves each tile with a Wiener filter between a forward and an
inverse 2-D FFT, and adds the tiles back into finished rows. One tile
completes every 2,048 cycles. The block is one flat level, `mesite_dbe`,
with 22 SRAM macros, for ASAP7 at 1.06 GHz.

![Layout](runs/layout.png)

The picture shows the routed block of release 1.0 (run 14) after the ECO
and fill (macros in blue with their pin edge in red, cell density in green
without the filler cells, the clock wires on M5 and M6 in white), drawn by
`scripts/draw_layout.py`.

## Release 1.0

Release 1.0 (tag `release-1.0`) was built from commit 155fecf by one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout (run 14), with
`signoff run signoff/mesite_dbe.toml --release` on the same build. The
block is **not signed off**:

    SIGNOFF OPEN mesite_dbe (not signed off): 25 passed; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mesite_dbe (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the record run, the second the release run, where a
pending row no longer makes a failure open. Both stop on one window of 36
router markers over two SRAMs, whose M6 shorts and one jog are also LVS's
2 shorts and DRC's 2 markers; the project's rules report also fails, on
645 clock trunk shapes below M5. Run 14 reproduced run 13's figures (same
slacks, markers, counts, `runs/signoff.csv` and layout picture). The record *Release 1.0*
in `runs/` gives the tool's lines, the figures, the hand-off set's
checksums and what is open.

## Targets and results

Figures come from run 14 (commit 155fecf, release 1.0) unless the commit
column names another. `signoff/pending` lists each open item with its
figure and cause.

| Target | Specification | Measured | Commit | Status |
|---|---|---|---|---|
| Tile period | 2,048 cycles | 2,048 (`bench_tile_cycles`) | 155fecf | met |
| Tile latency | at most 4,800 cycles | 4,363 (`bench_tile_latency`) | 155fecf | met |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.55% of branches | 155fecf | met |
| Mutants | 85% of 30 and 70% of 20 control mutants caught | 96.7% and 95.0% (29 of 30, 19 of 20) | 155fecf | met |
| Deblurring gain (model) | positive at every `DATA_WIDTH` | +4.58 dB at width 14, +4.63 dB at 16 | 524c2e3 | met |
| Standard cells | about 50,000 placed as first estimated, about 95,000 at `DATA_WIDTH` 14 as corrected after synthesis of the frozen RTL | 95,064 synthesized, 93,004 placed before the tree, 96,535 routed (0.98 to 1.02 times the corrected plan) | 155fecf | met |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | no pin over at SS, TT or FF in either mode | 155fecf | met |
| Power (workload) | reported | 156.0 mW at TT, of which SRAMs 120.9 mW, clock 7.6 mW, leakage 3.0 mW | 155fecf | figure |
| Setup at SS, 943 ps | no negative slack | +3.7 ps in func mode (sign-off extraction), +144.5 ps TT, +197.1 ps FF; shift +7.33 ns | 155fecf | met |
| Hold at SS, TT and FF | no negative slack | func +20.5, +14.4, +5.2 ps; shift +10.5, +11.9, +5.2 ps | 155fecf | met |
| Clock skew, `clk` | at most 80 ps, SRAM pins included | 61.5 ps at SS, 46.8 ps at FF (own report, ECO block, extracted); port skew 35.2 ps at SS | 155fecf | met |
| Clock insertion, `clk` | at most 350 ps | 267.1 ps at SS, 179.1 ps at FF (own report) | 155fecf | met |
| SLVT share | at most 35% of instances | 10.6% after placement | 155fecf | met |
| Outline, starting utilization, aspect | die at most 57,100 um2; 50%, about 1.6:1 | die 301.0 x 189.5 um (57,051 um2), 50.3%, core 298.8 x 187.4 um (1.595) | 155fecf | met |
| Static IR drop | 3% per rail | VDD 1.89% (13.2 mV), VSS 1.86% (13.0 mV), fed every 50 um on M9 | 155fecf | met |
| Rules report (trunk below M5, padding, reserved M7) | all zero | trunk 645 (1,156 in run 12), padding 0, reserved M7 0 | 155fecf | open |
| Router markers | none | 36 (28 M6 spacing, 8 M6 shorts to the grid's via stacks, all in one 27 x 12 um window over two SRAMs) | 155fecf | open |
| LVS | clean | 2 shorts, from the router's M6 shorts in that window | 155fecf | open |
| DRC | clean | 2 of M6.AUX.3 in that window; every other rule of 258 passes (118 of 589 windows sampled) | 155fecf | open |
| Logic sign-off (rtl, equiv, structure, crossings, gate-level bench) | pass | all pass | 155fecf | met |
| Scan shift, four-state reset (own, final netlist) | pass | 8 chains, 12,580 flops, no mismatch; no control output unknown after reset | 155fecf | met |
| CI time | well inside 180 minutes, aim 20 | 28 min 31 s from a clean checkout on an idle machine, 16.5 of them in global placement | e4f2e98 | open against the aim |

What is closed: the specification, the reference model, the RTL (frozen at
commit 8620f24, see below), the testbench with coverage and mutants, the
constraints of both modes, the flow from synthesis through the clock tree,
routing, the ECO, fill and GDS, the hand-off set of `make views` with the
rules report, the timing model check, and the project's own checks. Timing
closes in both modes at every corner with no pin over the slew or
capacitance limit, and IR drop, power and every logic section pass. The
outline is fixed at the die of the specification's limit.

What is open: one window of 36 router markers over the third macros of
the spectrum and inverse-transpose columns, whose 8 M6 shorts to the
grid's via stacks make LVS and DRC fail there. Its nets are the Wiener
unit's Newton step, which placement split across the macro pair; three
attempts have not closed it. A placement region for the unit, tried in a
scratch build after the release, routed with no marker at all and +10.2 ps
of setup after the ECO on the flow's extraction (*Marker window: trials
judged at global route*); it is the change for the next run. Also open: 645 clock trunk shapes below
M5 (M4 dives under the grid's strap pairs, M5 track changes, long pin
stacks), and CI at 28.5 minutes against the aim of 20, most of it in global
placement. No limit of the locked file was found to misstate the
requirements.

### RTL freeze

The RTL is frozen at commit 8620f24. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. The
known candidate is the pixel-input valid path, whose fan-out makes it the
worst port path after routing at TT and FF.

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
| `make routed` | clock tree, repair, global routing, the clock trunk's own detailed routing, then every net's |
| `make eco` | extraction, the timing ECO on the routed block and the routing of the changed nets, retried on DRT-1231 |
| `make finish gds` | fill, final database, DEF, netlist and GDS |
| `make views` | the hand-off set in `build/views/` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, the rules report) |
| `make model-check` | each Liberty model against the final database and its SPEF, per corner and interface |
| `make model-check-bad` | the model check on a copy of the views whose slow model is the fast one; passes only if the check fails |
| `make worst-paths` | the 20 worst setup endpoints of `clk` at SS, with sign-off's parasitics |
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
| `doc/` | the specification (`plan.rst`), interface, unit pages, floorplan, verification, checks, views, integration notes, design review |
| `runs/` | the run table, run records and the layout picture |
| `tests/cases/` | the model's tests, the bench data and the own checks' test cases |
