include = "signoff/mesite_dbe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
sources.VDD = [["M9", 24.580, 25.515], ["M9", 24.580, 74.385], ["M9", 24.580, 123.255], ["M9", 24.580, 172.125], ["M9", 69.580, 25.515], ["M9", 69.580, 74.385], ["M9", 69.580, 123.255], ["M9", 69.580, 172.125], ["M9", 114.580, 25.515], ["M9", 114.580, 74.385], ["M9", 114.580, 123.255], ["M9", 114.580, 172.125], ["M9", 154.580, 25.515], ["M9", 154.580, 74.385], ["M9", 154.580, 123.255], ["M9", 154.580, 172.125], ["M9", 199.580, 25.515], ["M9", 199.580, 74.385], ["M9", 199.580, 123.255], ["M9", 199.580, 172.125], ["M9", 244.580, 25.515], ["M9", 244.580, 74.385], ["M9", 244.580, 123.255], ["M9", 244.580, 172.125], ["M9", 289.580, 25.515], ["M9", 289.580, 74.385], ["M9", 289.580, 123.255], ["M9", 289.580, 172.125]]
sources.VSS = [["M9", 22.080, 25.515], ["M9", 22.080, 74.385], ["M9", 22.080, 123.255], ["M9", 22.080, 172.125], ["M9", 67.080, 25.515], ["M9", 67.080, 74.385], ["M9", 67.080, 123.255], ["M9", 67.080, 172.125], ["M9", 112.080, 25.515], ["M9", 112.080, 74.385], ["M9", 112.080, 123.255], ["M9", 112.080, 172.125], ["M9", 157.080, 25.515], ["M9", 157.080, 74.385], ["M9", 157.080, 123.255], ["M9", 157.080, 172.125], ["M9", 202.080, 25.515], ["M9", 202.080, 74.385], ["M9", 202.080, 123.255], ["M9", 202.080, 172.125], ["M9", 247.080, 25.515], ["M9", 247.080, 74.385], ["M9", 247.080, 123.255], ["M9", 247.080, 172.125], ["M9", 292.080, 25.515], ["M9", 292.080, 74.385], ["M9", 292.080, 123.255], ["M9", 292.080, 172.125]]
