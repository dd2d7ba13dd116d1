include = "signoff/edgecheck_tile.limits.toml"
design = "designs/edgecheck_tile.json"

# Results folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/edgecheck_tile/1_synth.v"
def = "$build/edgecheck_tile/final.def"
gds = "$build/edgecheck_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edgecheck_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edgecheck_tile.shift.sdc"]

# Tile ports: both ends are registered, and the top routes up to about 250 um between the spine's
# port register and the tile pin. A spine flop launches in 58 ps at SS and 250 um of M5 with two
# BUFx8 adds 206 ps derated; with the spine's setup and 120 ps of skew between the two ends the
# outside takes about 340 ps, so 500 ps each way leaves both sides over 100 ps.
[[timing.port]]
name = "*"
input_ns = [0.015, 0.5]
output_ns = [-0.025, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# Power virus: the workload's steady window. The tile is fed over its M6 pins.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The tile is tested where it stands, by the engine's bench, whose spine holds the SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
