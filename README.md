# Mesite-DBE

Mesite-DBE is the motion-deblur engine of a phone camera ISP. It takes
still-capture luma in 128-pixel stripes together with the gyro trajectory
of the exposure, builds a blur kernel for every 32x32 tile on a 16-pixel
hop, deconvolves each tile with a Wiener filter between a forward and an
inverse 2-D FFT, and adds the tiles back into finished rows. One tile
completes every 2,048 cycles. The block is one flat level, `mesite_dbe`,
with 22 SRAM macros, for ASAP7 at 1.06 GHz.

![Layout](runs/layout.png)

The picture shows the finished block of release 1.4 (run 19, commit
3a1fb59) after the ECO and fill (macros in blue with their pin edge in red,
cell density in green without the filler cells, the clock wires on M5 and
M6 in white), drawn by `scripts/draw_layout.py`. The Wiener unit fills the
middle of channel 2.

## Release 1.4

Release 1.4 (tag `release-1.4`) was built from commit 3a1fb59 by one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout (run 19), with
`signoff run signoff/mesite_dbe.toml --release` on the same build:

    SIGNOFF PASS mesite_dbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mesite_dbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the record run, the second the release run. The block
is **signed off by the `signoff` command**, and the project's own checks
pass as well: the rules report counts no clock trunk shape below M5, no
padding violation and no shape on a reserved M7 track, so the hand-off
criteria are met and `make signoff` exits 0.

Release 1.4 is release 1.3 with eight M7 strap ends of the power grid
repaired. pdngen had trimmed them to an M8 strap's edge beside SRAMs,
where the end cut kept 4 nm of M7 against the 11 nm of V7.M7.EN.1.
Sign-off's default draw of DRC windows missed them, and its draws with
seeds 2 and 5 on release 1.3 found four (record *DRC beyond the sampled
windows*). Seeds 2 and 5 pass on release 1.4. The netlist, the placement, the
clock tree, every sign-off figure and the hand-off set other than the GDS
are the same as in release 1.3, and global placement now takes 5 minutes
in place of 17 to 20 (record *CI time*). The records *Release 1.4* and
*Release 1.3* in `runs/` give the tool's lines, the figures, the hand-off
sets' checksums and what is open; releases 1.2 to 1.0 have records of
their own. Release 1.3's GDS should not be used.

## Targets and results

Figures come from run 19 (commit 3a1fb59, release 1.4) unless the commit
column names another. Every sign-off figure of run 19 equals run 18's
(release 1.3, commit 2a698d7). `signoff/pending` lists each open item with its
figure and cause; it has no row since CI met its aim.

| Target | Specification | Measured | Commit | Status |
|---|---|---|---|---|
| Tile period | 2,048 cycles | 2,048 (`bench_tile_cycles`) | 3a1fb59 | met |
| Tile latency | at most 4,800 cycles | 4,363 (`bench_tile_latency`) | 3a1fb59 | met |
| Coverage | 90% of lines and branches | 99.66% of lines, 99.55% of branches | 3a1fb59 | met |
| Mutants | 85% of 30 and 70% of 20 control mutants caught | 96.7% and 95.0% (29 of 30, 19 of 20) | 3a1fb59 | met |
| Deblurring gain (model) | positive at every `DATA_WIDTH` | +4.58 dB at width 14, +4.63 dB at 16 | 524c2e3 | met |
| Standard cells | about 50,000 placed as first estimated, about 95,000 at `DATA_WIDTH` 14 as corrected after synthesis of the frozen RTL | 95,064 synthesized, 93,156 placed before the tree, 96,580 routed (0.98 to 1.02 times the corrected plan) | 3a1fb59 | met |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | no pin over at SS, TT or FF in either mode | 3a1fb59 | met |
| Power (workload) | reported | 155.9 mW at TT, of which SRAMs 120.9 mW, clock 7.5 mW, leakage 3.0 mW | 3a1fb59 | figure |
| Setup at SS, 943 ps | no negative slack | +6.4 ps in func mode (sign-off extraction), +167.7 ps TT, +231.2 ps FF; shift +7.40 ns | 3a1fb59 | met |
| Hold at SS, TT and FF | no negative slack | func +19.2, +13.6, +5.0 ps; shift +2.5, +7.9, +5.0 ps | 3a1fb59 | met |
| Clock skew, `clk` | at most 80 ps, SRAM pins included | 59.0 ps at SS, 45.2 ps at FF (own report, ECO block, extracted); port skew 29.6 ps at SS (limit 47.15) | 3a1fb59 | met |
| Clock insertion, `clk` | at most 350 ps | 259.1 ps at SS, 174.0 ps at FF (own report) | 3a1fb59 | met |
| SLVT share | at most 35% of instances | 10.6% after placement | 3a1fb59 | met |
| Outline, starting utilization, aspect | die at most 57,100 um2; 50%, about 1.6:1 | die 301.0 x 189.5 um (57,051 um2), 50.3%, core 298.8 x 187.4 um (1.595) | 3a1fb59 | met |
| Static IR drop | 3% per rail | VDD 1.87% (13.1 mV), VSS 1.84% (12.9 mV), fed every 50 um on M9 | 3a1fb59 | met |
| Rules report (trunk below M5, padding, reserved M7) | all zero | trunk 0 (13 in release 1.2, 593 in release 1.1, 645 in release 1.0), padding 0, reserved M7 0 | 3a1fb59 | met |
| Router markers | none | 0 after the main routing and after the ECO (36 in release 1.0) | 3a1fb59 | met |
| LVS | clean | pass (metal and vias traced to every pin; no device deck in the kit) | 3a1fb59 | met |
| DRC | clean | pass, 258 rules on the 118 windows that sign-off samples, and on the draws of seeds 2 and 5 (eight V7.M7.EN.1 strap ends of release 1.3 repaired) | 3a1fb59 | met |
| Logic sign-off (rtl, equiv, structure, crossings, gate-level bench) | pass | all pass | 3a1fb59 | met |
| Scan shift, four-state reset (own, final netlist) | pass | 8 chains, 12,580 flops, no mismatch; no control output unknown after reset | 3a1fb59 | met |
| CI time | well inside 180 minutes, aim 20 | 14 min 4 s from a clean checkout with an empty HOME on an idle machine (13 min 29 s at 5115666, 27 min 51 s at 19d4f35, 32 min 34 s at 48a88d2) | 8597214 | met |

What is closed: the specification, the reference model, the RTL (frozen at
commit 8620f24, see below), the testbench with coverage and mutants, the
constraints of both modes, the flow from synthesis through the clock tree,
routing, the ECO, fill and GDS, the hand-off set of `make views` with the
rules report, the timing model check, and each of the project's own checks.
Release 1.4 ends SIGNOFF PASS from a clean checkout: timing closes in both
modes at every corner, routing, DRC and LVS are clean, IR drop, power, the
grid and every logic section pass, and the rules report passes with no
trunk shape below M5. The outline is fixed at the die of the
specification's limit.

CI now meets its aim of 20 minutes (13.5 minutes at commit 5115666). Its
largest step, global placement, had spent 12 of its 17 minutes
invalidating the delays of the supply nets' pins at every buffer that the
placer's resizer removed; freeing the supply pins while the placer runs
removed that cost and left the placement byte for byte the same (record
*CI time* in `runs/`). With the grid stage's strap repair, CI took 14
minutes at commit 8597214.

What is open: the least hold slacks (+2.5 ps in shift at SS, +5.0 ps in
func at FF) leave little room for flat timing at a top, which the sign-off
tool's notes put at 4 to 6 ps worse than a block alone; the integration
notes list it, and an ECO trial with a 10 ps hold margin failed (record
*Hold margin* in `runs/`). The integration notes in `doc/` give run 18's
figures, which run 19 repeats. The views page gives run 19's model check
and run times that were not measured again (it says so). Not run: an LVS
with devices (the kit has no deck), DRC outside the default draw of
windows and the other draws listed in *Release 1.4*, and SRAM timing at
SS or FF (typical views only). No limit of the locked file was found to
misstate the requirements.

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
through global placement with the grid check, then `signoff run --early` on
that database beside the floorplan and scan check.

| Command | What it does |
|---|---|
| `make` | synthesis and the project's own stages through detailed placement |
| `make routed` | clock tree, repair, global routing, the clock trunk's own detailed routing, then every net's |
| `make eco` | extraction, the timing ECO on the routed block and the routing of the changed nets, retried on DRT-1231 |
| `make trunkfix` | clock trunk nets that the later routing took below M5 routed again alone, then the nets around them, and extraction |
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
