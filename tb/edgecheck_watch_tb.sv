// The engine testbench with a monitor on the ports of each tile
`timescale 1ns/1ps

module edgecheck_watch_tb;
  import edgecheck_pkg::*;

  edgecheck_tb bench_top ();

  // Sign-off's bench may not look inside the engine, so the tile ports are
  // read here, by hierarchical reference from above the testbench top.
`define EC_TILE_MONITOR(n) \
  ec_tile_monitor #(.TILE(n)) u_monitor_``n ( \
    .clk             (bench_top.core_clk), \
    .rst_n           (bench_top.dut.u_tile_``n.core_rst_n), \
    .task_valid      (bench_top.dut.u_tile_``n.task_valid), \
    .task_tag        (bench_top.dut.u_tile_``n.task_tag), \
    .task_angles     (bench_top.dut.u_tile_``n.task_angles), \
    .task_margin     (bench_top.dut.u_tile_``n.task_margin), \
    .result_valid    (bench_top.dut.u_tile_``n.result_valid), \
    .result_tag      (bench_top.dut.u_tile_``n.result_tag), \
    .result_hit      (bench_top.dut.u_tile_``n.result_hit), \
    .result_score    (bench_top.dut.u_tile_``n.result_score), \
    .node_req_valid  (bench_top.dut.u_tile_``n.node_req_valid), \
    .node_req_tag    (bench_top.dut.u_tile_``n.node_req_tag), \
    .node_req_addr   (bench_top.dut.u_tile_``n.node_req_addr), \
    .node_req_credit (bench_top.dut.u_tile_``n.node_req_credit), \
    .node_rsp_valid  (bench_top.dut.u_tile_``n.node_rsp_valid), \
    .node_rsp_tag    (bench_top.dut.u_tile_``n.node_rsp_tag), \
    .node_rsp_data   (bench_top.dut.u_tile_``n.node_rsp_data), \
    .cfg_valid       (bench_top.dut.u_tile_``n.cfg_valid), \
    .cfg_addr        (bench_top.dut.u_tile_``n.cfg_addr), \
    .cfg_data        (bench_top.dut.u_tile_``n.cfg_data) \
  );

  `EC_TILE_MONITOR(0)
  `EC_TILE_MONITOR(1)
  `EC_TILE_MONITOR(2)
  `EC_TILE_MONITOR(3)
  `EC_TILE_MONITOR(4)
  `EC_TILE_MONITOR(5)
  `EC_TILE_MONITOR(6)
  `EC_TILE_MONITOR(7)

`undef EC_TILE_MONITOR

endmodule
