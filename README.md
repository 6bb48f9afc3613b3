# Mesite-DBE

Mesite-DBE is the motion-deblur engine of a phone camera ISP. It takes
still-capture luma in 128-pixel stripes together with the gyro trajectory
of the exposure, builds a blur kernel for every 32x32 tile on a 16-pixel
hop, deconvolves each tile with a Wiener filter between a forward and an
inverse 2-D FFT, and adds the tiles back into finished rows. One tile
completes every 2,048 cycles. The block is one flat level, `mesite_dbe`,
with 22 SRAM macros, for ASAP7 at 1.06 GHz.

![Layout](runs/layout.png)

The picture shows the finished block of release 1.5 (run 21, commit
7f5c81e) after the ECO, the trunk fix and fill (macros in blue with their
pin edge in red, cell density in green without the filler cells, the clock
wires on M5 and M6 in white), drawn by `scripts/draw_layout.py`. The Wiener
unit fills the middle of channel 2.

## Release 1.5

Release 1.5 (tag `release-1.5`) was built at commit 7f5c81e by `make signoff
SIGNOFF_FLAGS=--record` (run 21), with `signoff run signoff/mesite_dbe.toml
--release` on the same build:

    SIGNOFF PASS mesite_dbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mesite_dbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the record run, the second the release run. The block
is **signed off by the `signoff` command**, and the project's own checks
pass as well: the rules report counts no clock trunk shape below M5, no
padding violation and no shape on a reserved M7 track, so the hand-off
criteria are met and `make signoff` exits 0.

Run 21 used the build of run 20, a clean checkout of commit a23746b. Make
reruns a stage only when the content of its inputs changes, so synthesis to
global routing were not run again, the trunk stage ran again with an
identical result (its script was restructured), the ECO ran at d0e3de1,
whose stage inputs 7f5c81e keeps, and the new trunk fix stage, finishing,
the views and sign-off ran at 7f5c81e.

Release 1.5 repairs three RTL defects of releases 1.4 to 1.0, each found
at the ports and each with a bench test that fails on the old RTL: a
consumer far slower than the engine made the Wiener unit lose a tile
(commit 5f3ee14), the first status snapshot after a ring reset could be
older than the reset (2dc912b), and `START` with more than 4,096 rows was
accepted (a23746b). Releases 1.4 to 1.0 should not be used. The new
netlist was laid out again by the whole flow; no ECO patch or metal change
was applied to release 1.4, and the tree holds no such patch. Run 20 failed
sign-off on a hold path from `scan_in[2]` (-1.8 ps at FF), on register
names that synthesis changed in the Wiener unit's seed table, and on three
clock trunk shapes below M5 that the main routing left. The ECO now
delays the scan inputs at their chains' first flops where their hold slack
is thin, the sign-off configuration lists the seed register as moved by
synthesis, and a stage after the ECO routes such trunk nets again (record
*Release 1.5* in `runs/`). The specification pages were corrected where a
reader found them false or silent. The records of releases 1.4 to 1.0 give
their own figures.

## Targets and results

Figures come from run 21 (commit 7f5c81e, release 1.5) unless the commit
column names another. `signoff/pending` lists each open item with its
figure and cause; it has no row.

| Target | Specification | Measured | Commit | Status |
|---|---|---|---|---|
| Tile period | 2,048 cycles | 2,048 (`bench_tile_cycles`) | 7f5c81e | met |
| Tile latency | at most 4,800 cycles | 4,363 (`bench_tile_latency`) | 7f5c81e | met |
| Coverage | 90% of lines and branches | 99.66% of lines (2,062 of 2,069), 99.55% of branches (886 of 890) | 7f5c81e | met |
| Mutants | 85% of 30 and 70% of 20 control mutants caught | 96.7% and 95.0% (29 of 30, 19 of 20) | 7f5c81e | met |
| Deblurring gain (model) | positive at every `DATA_WIDTH` | +4.58 dB at width 14, +4.63 dB at 16 | 524c2e3 | met |
| Standard cells | about 50,000 placed as first estimated, about 95,000 at `DATA_WIDTH` 14 as corrected after synthesis of the frozen RTL | 95,690 synthesized, 93,836 placed before the tree, 97,271 routed (0.99 to 1.02 times the corrected plan) | 7f5c81e | met |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | no pin over at SS, TT or FF in either mode | 7f5c81e | met |
| Power (workload) | reported | 156.0 mW at TT, of which SRAMs 120.9 mW, clock 7.5 mW, leakage 3.0 mW | 7f5c81e | figure |
| Setup at SS, 943 ps | no negative slack | +10.2 ps in func mode (sign-off extraction), +160.1 ps TT, +212.0 ps FF; shift +7.37 ns | 7f5c81e | met |
| Hold at SS, TT and FF | no negative slack | func +17.0, +11.4, +4.2 ps; shift +17.0, +11.4, +4.2 ps | 7f5c81e | met |
| Clock skew, `clk` | at most 80 ps, SRAM pins included | 66.7 ps at SS, 47.7 ps at FF (own report, trunk-fix block, extracted); port skew 28.2 ps at SS (limit 47.15) | 7f5c81e | met |
| Clock insertion, `clk` | at most 350 ps | 263.2 ps at SS, 174.9 ps at FF (own report) | 7f5c81e | met |
| SLVT share | at most 35% of instances | 9.8% after placement | 7f5c81e | met |
| Outline, starting utilization, aspect | die at most 57,100 um2; 50%, about 1.6:1 | die 301.0 x 189.5 um (57,051 um2), 50.4%, core 298.8 x 187.4 um (1.595) | 7f5c81e | met |
| Static IR drop | 3% per rail | VDD 1.87% (13.1 mV), VSS 1.84% (12.9 mV), fed every 50 um on M9 | 7f5c81e | met |
| Rules report (trunk below M5, padding, reserved M7) | all zero | trunk 0 (3 in run 20 before the trunk fix stage), padding 0, reserved M7 0 | 7f5c81e | met |
| Router markers | none | 0 after the main routing, the ECO and the trunk fix | 7f5c81e | met |
| LVS | clean | pass (metal and vias traced to every pin; no device deck in the kit) | 7f5c81e | met |
| DRC | clean | pass, 258 rules on the 118 windows that sign-off samples (other draws not run on this release) | 7f5c81e | met |
| Logic sign-off (rtl, equiv, structure, crossings, gate-level bench) | pass | all pass; rtl with `u_wiener.seed[9]` listed as moved by synthesis, 205 of 39,946 points on random runs | 7f5c81e | met |
| Scan shift, four-state reset (own, final netlist) | pass | 8 chains, 12,581 flops, no mismatch; no control output unknown after reset | 7f5c81e | met |
| CI time | well inside 180 minutes, aim 20 | 18 min 56 s from a clean checkout with an empty HOME on an idle machine, exit 0 (14 min 4 s at 8597214; the cause of the difference was not looked into) | e744194 | met |

What is closed: the specification, the reference model, the RTL (see
below), the testbench with coverage and mutants, the constraints of both
modes, the flow from synthesis through the clock tree, routing, the ECO,
the trunk fix, fill and GDS, the hand-off set of `make views` with the
rules report, the timing model check, and each of the project's own
checks. Release 1.5 ends SIGNOFF PASS: timing closes in both modes at every
corner, routing, DRC and LVS are clean, IR drop, power, the grid and every
logic section pass, and the rules report passes with no trunk shape below
M5. The outline is fixed at the die of the specification's limit.

What is open:

* The least hold slack, +4.2 ps at FF in both modes (the rasterizer to the
  trajectory SRAM's address, on the SRAM's typical view), leaves little
  room for flat timing at a top, which the sign-off tool's notes put at 4
  to 6 ps worse than a block alone. The integration notes list it, and an
  ECO trial with a 10 ps hold margin failed (record *Hold margin*).
* The ECO's 20 ps threshold for the scan-in delay cells rests on its own
  timing, which gave `scan_in[5]` 20 ps or more at FF where sign-off reads
  +11.3 ps.
* Run 21 reused run 20's build through global routing by content stamps;
  no single clean `make signoff` was run at 7f5c81e (record *Release
  1.5*).
* The rtl section rests on random runs for the Wiener unit's `seed[9]`,
  which synthesis moved into a ROM read port.
* Reported by a reading of the pages, and neither checked further nor
  corrected, since the pages' corrections were limited to a listed set:
  *Reference model*, section *Bench data*, gives the bench data's width as 16 (the generator
  uses 14); *Overlap-add and pixel output* gives the `Z_FRACTION` default
  as `W-16` (the RTL has `W - 12`); several simple tables of *Control,
  registers and resets* wrap text into their first column, so they render
  with extra rows; that page says a reset reaches its domain two edges
  after the pin, where a late first stage makes it three; and the
  snapshot-age and `NOT_VALID` figures hold only where four `clk` periods
  fit in one `ring_clk` period, which the page states.
* Not run: an LVS with devices (the kit has no deck), DRC outside the
  default draw of windows on this release, and SRAM timing at SS or FF
  (typical views only). No limit of the locked file was found to misstate
  the requirements.

### RTL freeze

The RTL was frozen at commit 8620f24. Since then it changed only in
commits 5f3ee14, 2dc912b and a23746b, each for a defect shown at the ports
and named with its failing input in the commit message. A later RTL change
needs the same: a reason from a report, a review or a failing test. The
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
