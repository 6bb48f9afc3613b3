# Mesite-DBE

Mesite-DBE is the motion-deblur engine of a phone camera ISP. It takes
still-capture luma in 128-pixel stripes together with the gyro trajectory
of the exposure, builds a blur kernel for every 32x32 tile on a 16-pixel
hop, deconvolves each tile with a Wiener filter between a forward and an
inverse 2-D FFT, and adds the tiles back into finished rows. One tile
completes every 2,048 cycles. The block is one flat level, `mesite_dbe`,
with 22 SRAM macros, for ASAP7 at 1.06 GHz.

![Placed layout](runs/placement.png)

The picture shows the placed design (macros in blue with their pin edge in
red, cell density in green), drawn by `scripts/draw_layout.py`.

## Targets and results

The design is **not signed off**. It has reached detailed placement; clock
tree, routing and the full sign-off run are still to come. Figures name the
commit whose files produced them.

| Target | Specification | Measured | Commit | Status |
|---|---|---|---|---|
| Tile period | 2,048 cycles | 2,048 (`bench_tile_cycles`) | 78e2b48 | met |
| Tile latency | at most 4,800 cycles | 4,363 (`bench_tile_latency`) | 78e2b48 | met |
| Bench and mutants | every run passes; 85% of 30 and 70% of 20 control mutants caught | 12 of 12 runs; 26 of 30 and 18 of 20 (coverage passed at 9dcb7c2) | 78e2b48 | met |
| Deblurring gain (model) | positive at every `DATA_WIDTH` | +4.58 dB at width 14, +4.63 dB at 16 | 524c2e3 | met |
| Standard cells | about 50,000 placed | 93,050 synthesized, 94,787 placed, at `DATA_WIDTH` 14 | 78e2b48 | open |
| Setup at SS, 943 ps | no negative slack | WNS -27.9 ps, TNS -1.07 ns after placement (ideal clocks) | 78e2b48 | open |
| Hold at SS and FF | no negative slack | not run (no clock tree) | | open |
| Clock skew and insertion | 80 ps, 350 ps | not run | | open |
| SLVT share | at most 35% of instances | 10.0% after placement | 78e2b48 | met so far |
| Starting utilization, aspect | 50%, about 1.6:1 | 50.0%, core 296.9 x 186.3 um (1.59) | 78e2b48 | met |
| Static IR drop | 3% per rail | not run (analytic estimate 1.3%) | | open |
| Rules report (trunk below M5, padding, reserved M7) | all zero | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

What is closed: the specification, the reference model, the full RTL, the
testbench with its twelve runs, mutants, the constraints, and the flow
through detailed placement with `signoff --early` passing on the placed
database. What is open: the instance count, which stays near twice the
plan at every width, the last 28 ps of setup at placement, and everything
from the clock tree on. `signoff/pending` lists each open sign-off item.

## Using the repository

You need the tools installed on the project's machines: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys,
Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which
is the project's sign-off. `.ci/run` installs the packages it needs and runs
the test command:

    make test

It runs the model's tests, `signoff run signoff/mesite_dbe.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and scan check.

| Command | What it does |
|---|---|
| `make` | synthesis and the project's own stages through detailed placement |
| `make bench-signoff` | the testbench's twelve runs under `signoff` |
| `python3 -m model.deblur_gain` | the model's deblurring figures at every width |
| `python3 -m model.gen_cases` | regenerates the bench data in `tests/cases/bench` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench, unit testbenches and the macro models |
| `model/` | the bit-exact reference model and the data generators |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/`, `scripts/` | synthesis settings and the project's Tcl stages and checks |
| `signoff/` | the sign-off configuration, the specification's limits and open items |
| `doc/` | the specification (`plan.rst`), interface, unit pages, floorplan, verification, design review |
| `runs/` | the run table, run records and the layout picture |
| `tests/cases/` | the model's tests and the bench data |
