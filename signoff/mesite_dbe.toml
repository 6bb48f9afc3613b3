include = "signoff/mesite_dbe.limits.toml"
design = "design.json"
patience = 4

# The flow's folder; -D build=FOLDER judges a copy built elsewhere
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
# The kit's fakeram_256x64 model ORs writes into the old word, and the two
# fakeram7 macros ship no model, so all three use the project's own.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

# Registers that synthesis moved
# Yosys turns the seed table into a ROM, merges the seed[9] register into
# its read port (memory_dff) and maps it back with 15 registers of its own
# naming, so seed[9] of the netlist takes another next state. What seed[9]
# feeds rests on the random runs, and the gate-level bench runs through it.
[[retimed]]
registers = ["u_wiener.seed[9]*"]
reason = "Yosys merges the seed table's output register into a ROM read port and maps it back under other names"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at the pin and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asserted at the pin and released through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high while the chains shift"

# Crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_req", "u_cdc.snap_ack"]
to = ["u_cdc.u_core_sync.stage1*"]
reason = "START request and snapshot acknowledge from the ring, into the core's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snap_req", "u_cdc.start_ack", "u_core_reset.u_sync.sync_out*"]
to = ["u_cdc.u_ring_sync.stage1*"]
reason = "snapshot request, START acknowledge and the synchronized core reset, into the ring's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.start_bundle*"]
reason = "configuration words, held from START until the core's synchronized request loads them"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snap_bundle*"]
reason = "status snapshot, held while its request is offered until the ring's synchronized request captures it"

# Supply feed
# The SoC's bumps feed each rail every 50 um on the M9 straps. The points
# below are written by scripts/power_sources.py from the power grid.
[power]
mode = "func"
sources.VDD = [["M9", 24.580, 24.503], ["M9", 24.580, 71.347], ["M9", 24.580, 118.192], ["M9", 24.580, 165.037], ["M9", 74.580, 24.503], ["M9", 74.580, 71.347], ["M9", 74.580, 118.192], ["M9", 74.580, 165.037], ["M9", 124.580, 24.503], ["M9", 124.580, 71.347], ["M9", 124.580, 118.192], ["M9", 124.580, 165.037], ["M9", 174.580, 24.503], ["M9", 174.580, 71.347], ["M9", 174.580, 118.192], ["M9", 174.580, 165.037], ["M9", 224.580, 24.503], ["M9", 224.580, 71.347], ["M9", 224.580, 118.192], ["M9", 224.580, 165.037], ["M9", 274.580, 24.503], ["M9", 274.580, 71.347], ["M9", 274.580, 118.192], ["M9", 274.580, 165.037]]
sources.VSS = [["M9", 27.080, 24.503], ["M9", 27.080, 71.347], ["M9", 27.080, 118.192], ["M9", 27.080, 165.037], ["M9", 77.080, 24.503], ["M9", 77.080, 71.347], ["M9", 77.080, 118.192], ["M9", 77.080, 165.037], ["M9", 127.080, 24.503], ["M9", 127.080, 71.347], ["M9", 127.080, 118.192], ["M9", 127.080, 165.037], ["M9", 177.080, 24.503], ["M9", 177.080, 71.347], ["M9", 177.080, 118.192], ["M9", 177.080, 165.037], ["M9", 227.080, 24.503], ["M9", 227.080, 71.347], ["M9", 227.080, 118.192], ["M9", 227.080, 165.037], ["M9", 277.080, 24.503], ["M9", 277.080, 71.347], ["M9", 277.080, 118.192], ["M9", 277.080, 165.037]]

# Coverage exclusions
[[coverage.exclude]]
module = "dbe_twiddle_rom"
text = ["5'd11:", "5'd13:", "5'd16:", "5'd17:", "5'd19:", "5'd20:", "5'd22:", "5'd23:", "5'd24:", "5'd25:", "5'd26:", "5'd27:", "5'd28:", "5'd29:", "5'd30:", "5'd31:"]
reason = "the T3 stage of both engines reads the table at p[1:0] times the bit-reversed p[4:2] of its stream position, which gives only 0 to 10, 12, 14, 15, 18 and 21; the generator writes all 32 entries of the table"

[[coverage.exclude]]
module = "dbe_cdc"
text = ["end else if (snap_capture) begin", "if (start_request) begin", "end else if (config_load) begin", "if (snap_launch) begin"]
reason = "register on a gated clock whose enable is this condition or the reset, so with scan_en low the clock has no edge in which the else arm could run; it runs only while scan_en holds the gate open in shift mode"

[[coverage.exclude]]
module = "dbe_regs"
text = ["end else if (config_write) begin"]
reason = "register on a gated clock whose enable is config_write or the reset, so with scan_en low the clock has no edge in which the else arm could run; it runs only while scan_en holds the gate open in shift mode"

[[coverage.exclude]]
module = "dbe_regs"
text = ["default: ;"]
reason = "config_write is high only for addresses 0x03 to 0x09, and each of them has its own case item"

[[coverage.exclude]]
module = "dbe_fetch"
text = ["if (real_sum > $signed(24'((1 << (W - 1)) - 1)))", "else if (real_sum < -$signed(24'(1 << (W - 1))))"]
reason = "the windowed residual stays below 2**(W-4) in magnitude for every 10-bit tile and window (Numeric formats of the FFT path, section Tile input), so the saturation to W bits never acts"

[[coverage.exclude]]
module = "dbe_pix_out"
text = ["if (range_over && queue_valid) begin", "end else if (band_ready) begin"]
reason = "band b+1's last accumulator write goes to band b's row 15, word 31, which the overlap-add writes only after the pixel output has read it (Overlap-add and pixel output, section No unread word is overwritten), so band_ready never comes while a range is being read and the one-entry queue stays empty"

[[coverage.exclude]]
module = "dbe_sched"
text = ["end else if (slot_wait[slot] && traj_fire_q && traj_count == slot_band[slot]) begin"]
reason = "pix_allow admits a tile's completing pixel beat only when its kernel is built or its band's 16th sample is in (Control, registers and resets, section Rules), so the sample always comes first and slot_wait never rises"
