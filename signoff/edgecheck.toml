include = ["signoff/edgecheck.limits.toml", "flow/power/edgecheck_sources.toml"]
design = "designs/edgecheck.json"

# Results folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/edgecheck/1_synth.v"
def = "$build/edgecheck/final.def"
gds = "$build/edgecheck/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edgecheck.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edgecheck.shift.sdc"]

# Scan ports. Chains 0 to 15 shift on core_clk, chain 16 on pclk. In mission mode the chain ends keep the
# stream budget of their clock; in shift the tester takes 30% of the 10 ns cycle on each side.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Functional ports in shift keep their mission shares of the 10 ns clock, so capture cycles stay timed.
[[timing.port]]
name = ["edge_*", "verdict_*", "load_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and static test pins: driven from the board, with no budget. The resets are bounded by
# set_max_delay, and test_mode and scan_en are held by case analysis in each mode.
[[timing.port]]
name = ["core_clk", "pclk", "core_rst_n", "presetn", "test_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

# Power virus: the workload's steady window. The bumps' feed points come from the included list.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Each tile draws at its power pins what its own whole run measures under the same workload and window (7.89 mW,
# record Release 1.4 sign-off), so that the top's drop counts the tiles' current.
macro_mw.edgecheck_tile = 7.89

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "edgecheck_tile"
lef = "$build/edgecheck_tile/edgecheck_tile.lef"
gds = "$build/edgecheck_tile/final.gds"
report = "$build/signoff/edgecheck_tile/report.json"
lib = { slow = "$build/edgecheck_tile/edgecheck_tile_slow.lib", typical = "$build/edgecheck_tile/edgecheck_tile_typical.lib", fast = "$build/edgecheck_tile/edgecheck_tile_fast.lib" }

# Clock-domain crossings between pclk and core_clk, and the two reset inputs

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes = ["func"]
reason = "core reset synchroniser: asserted at once, released after two core_clk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_n", "u_apb_reset_sync.stage2_n"]
modes = ["func"]
reason = "APB reset synchroniser: asserted at once, released after two pclk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_apb.u_core_up_sync.stage1"]
modes = ["func"]
reason = "the pclk side reads the core reset as a level (CORE_UP and the abort of core exchanges) through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.hold", "u_commit.commit_error", "u_commit.geo_valid", "u_core_regs.status_idle", "u_core_regs.status_mbist_run", "u_core_regs.status_mbist_pass", "u_core_regs.status_mbist_fail"]
reason = "static or slow levels (CTRL.HOLD and the STATUS bits), each through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_link.src_req", "u_reg_link.dst_ack", "u_commit.u_word_link.src_req", "u_commit.u_word_link.dst_ack", "u_error_link.src_req", "u_error_link.dst_ack"]
reason = "four-phase request and acknowledge levels of the register, commit and load-error exchanges"

[[crossing]]
scheme = "qualified"
from = ["u_reg_link.src_word", "u_commit.u_word_link.src_word"]
to = ["u_reg_link.dst_req_data", "u_commit.u_word_link.dst_req_data"]
reason = "request words held from req rising until ack falls, captured once the synchronised req reads high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_link.dst_word", "u_reg_link.dst_refused", "u_commit.u_word_link.dst_refused", "u_error_link.dst_refused"]
to = ["u_reg_link.src_rsp_data", "u_reg_link.src_refused", "u_commit.u_word_link.src_refused", "u_error_link.src_refused"]
reason = "answer words held from ack rising until req falls, captured once the synchronised ack reads high"

# Register-level ports that the standards fix wider than the engine needs
[[allow]]
what = "constant_output"
names = ["verdict_data[25]", "verdict_data[26]", "verdict_data[27]", "verdict_data[28]", "verdict_data[29]", "verdict_data[30]", "verdict_data[31]"]
reason = "bits [31:25] of the 32-bit verdict word are reserved and read 0 (interface, Verdict word)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB accesses are whole 32-bit words, so the byte address is ignored, and no register holds more than 16 writable bits"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a spine scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
