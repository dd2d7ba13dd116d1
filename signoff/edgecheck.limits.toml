# Engine top: spine with the scheduler, crossbar and all 14 SRAMs, around eight hardened tiles.

kind = "block"
kit = "asap7"

# Ceiling on the spine's own synthesized cells: twice the planned 30,000.
cells = 60000

[limits]
# Static drop is linear in current, so 2.2% at 1.25 times the power virus is 1.76% at the virus itself.
# Together with the tile's 0.8% (0.64% at the virus) the engine stays within 3% per rail.
ir_drop_pct = 1.76

[routing]
top_layer = "M7"

[power]
# SRAM power for IR analysis, read every cycle.
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge: edge intake and verdict streams, next to graph search.
[[timing.port]]
name = ["edge_*", "verdict_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# West edge: APB, against pclk.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# North edge: tree and vertex loads from the far DMA.
[[timing.port]]
name = "load_*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The workload run is the power virus: every test unit busy each cycle and every tree bank read each cycle.
# At 3 test units a tile the ceiling is 24 tests and 8 bank reads a cycle. Both goals are 93.75% of it.
[[goal]]
figure = "bench_tests_per_kcycle"
min = 22500

[[goal]]
figure = "bench_bank_reads_per_kcycle"
min = 7500

# Outline at RTL freeze: four 108 um tiles a row, 7.78 um channels and a 140 um spine (466.56 x 358.29 um).
[[goal]]
figure = "die_area_um2"
max = 167164
