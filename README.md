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
| Tile period | 2,048 cycles | 2,048 (`bench_tile_cycles`) | cfe1be6 | met |
| Tile latency | at most 4,800 cycles | 4,363 (`bench_tile_latency`) | cfe1be6 | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% / 70% mutants | 12 of 12 runs; coverage passes; 26 of 30 and 18 of 20 mutants | cda9653 | met |
| Deblurring gain (model) | positive at every `DATA_WIDTH` | +4.58 to +4.63 dB at widths 14 to 18 | 524c2e3 | met |
| Standard cells | about 50,000 placed | 115,420 synthesized | cfe1be6 | open |
| Setup at SS, 943 ps | WNS 0 | -5 ps at ideal clocks after synthesis; placed figure in `runs/` | cfe1be6 | open |
| Hold at SS and FF | 0 | not run (no clock tree) | | open |
| Clock skew and insertion | 80 ps, 350 ps | not run | | open |
| SLVT share | at most 35% | 14% after synthesis | cfe1be6 | open until routed |
| Starting utilization, aspect | 50%, about 1.6:1 | see `runs/README.rst` | | met at floorplan |
| Static IR drop | 3% per rail | not run | | open |
| Rules report (trunk layers, padding, reserved M7) | all zero | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

## Using the repository

You need the tools installed on the project's machines: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys,
Verilator, Python 3 with NumPy and pytest, and the `signoff` command, which
is the project's sign-off. `.ci/run` installs the packages it needs and runs
the test command:

    make test

It runs the model's tests, `signoff run signoff/mesite_dbe.toml --only
lock,design,bench`, the flow through global placement, `signoff run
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
