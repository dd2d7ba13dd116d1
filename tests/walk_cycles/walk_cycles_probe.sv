// Cycle account of each tile's test units in the workload window
module walk_cycles_probe;
  edgecheck_tb bench ();

  localparam int CLASSES = 9;

  real from_ns;
  real to_ns;
  longint count [8][CLASSES];
  longint cycles;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
      $fatal(1, "WALK-CYCLES FAIL: +from_ns and +to_ns are needed");
    end
    foreach (count[t, c]) count[t][c] = 0;
    cycles = 0;
  end

  // One class a cycle, the first that applies: all units busy, some busy, no task, pose, store rule,
  // crossbar, credits or tags, read in flight, anything else.
`define WALK_CYCLES_TILE(N) \
  always @(posedge bench.dut.u_tile_``N.core_clk) begin \
    if ($realtime >= from_ns && $realtime < to_ns) begin \
      automatic logic [TEST_UNITS-1:0] units; \
      automatic int c; \
      units = bench.dut.u_tile_``N.u_tests.current_valid ? bench.dut.u_tile_``N.u_tests.unit_valid : '0; \
      if (&units) c = 0; \
      else if (|units) c = 1; \
      else if (!bench.dut.u_tile_``N.u_walk.active && !bench.dut.u_tile_``N.pose_busy) c = 2; \
      else if (!bench.dut.u_tile_``N.u_walk.active) c = 3; \
      else if (!bench.dut.u_tile_``N.u_walk.roomy) c = 4; \
      else if (bench.dut.u_tree.head_valid[N] && !bench.dut.u_tree.granted[N]) c = 5; \
      else if (bench.dut.u_tile_``N.u_walk.credits == '0 || &bench.dut.u_tile_``N.u_walk.tag_busy) c = 6; \
      else if (bench.dut.u_tile_``N.u_walk.issue || bench.dut.u_tile_``N.u_walk.outstanding != '0) c = 7; \
      else c = 8; \
      count[N][c]++; \
      if (N == 0) cycles++; \
    end \
  end

  import edgecheck_pkg::TEST_UNITS;

  `WALK_CYCLES_TILE(0)
  `WALK_CYCLES_TILE(1)
  `WALK_CYCLES_TILE(2)
  `WALK_CYCLES_TILE(3)
  `WALK_CYCLES_TILE(4)
  `WALK_CYCLES_TILE(5)
  `WALK_CYCLES_TILE(6)
  `WALK_CYCLES_TILE(7)

  final begin
    $display("WALK-CYCLES window %0d", cycles);
    for (int t = 0; t < 8; t++) begin
      $write("WALK-CYCLES tile %0d", t);
      for (int c = 0; c < CLASSES; c++) $write(" %0d", count[t][c]);
      $write("\n");
    end
  end
endmodule
