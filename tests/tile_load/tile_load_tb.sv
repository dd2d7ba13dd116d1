// Tile load in the workload's window, watched at the tile ports
`timescale 1ns/1ps

module tile_load_tb;
  import edgecheck_pkg::*;

  edgecheck_tb bench_top ();

  // Each tile is a hardened partition whose ports the interface document
  // gives, so we read them by hierarchical reference below the engine's ports.
  logic [TILES-1:0]   task_valid;
  logic [TILES-1:0]   result_valid;
  logic [3*TILES-1:0] result_tests;

  assign task_valid = {bench_top.dut.u_tile_7.task_valid, bench_top.dut.u_tile_6.task_valid,
                       bench_top.dut.u_tile_5.task_valid, bench_top.dut.u_tile_4.task_valid,
                       bench_top.dut.u_tile_3.task_valid, bench_top.dut.u_tile_2.task_valid,
                       bench_top.dut.u_tile_1.task_valid, bench_top.dut.u_tile_0.task_valid};
  assign result_valid = {bench_top.dut.u_tile_7.result_valid, bench_top.dut.u_tile_6.result_valid,
                         bench_top.dut.u_tile_5.result_valid, bench_top.dut.u_tile_4.result_valid,
                         bench_top.dut.u_tile_3.result_valid, bench_top.dut.u_tile_2.result_valid,
                         bench_top.dut.u_tile_1.result_valid, bench_top.dut.u_tile_0.result_valid};
  assign result_tests = {bench_top.dut.u_tile_7.result_tests, bench_top.dut.u_tile_6.result_tests,
                         bench_top.dut.u_tile_5.result_tests, bench_top.dut.u_tile_4.result_tests,
                         bench_top.dut.u_tile_3.result_tests, bench_top.dut.u_tile_2.result_tests,
                         bench_top.dut.u_tile_1.result_tests, bench_top.dut.u_tile_0.result_tests};

  // The share of window cycles in which each tile must hold both of its tasks
  int both_tasks_permille = 990;

  int     held [TILES];
  longint busy [TILES];
  longint tests [TILES];
  longint both [TILES];
  longint cycles = 0;
  longint all_both = 0;
  bit     was_open = 1'b0;
  int     faults = 0;
  string  idle_tiles = "";

  initial void'($value$plusargs("both_tasks_permille=%d", both_tasks_permille));

  // tasks sent minus results returned, and the window's counts
  always @(posedge bench_top.core_clk) begin
    bit every_tile_both;
    every_tile_both = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (bench_top.core_rst_n !== 1'b1)
        held[t] = 0;
      else
        held[t] += int'(task_valid[t] === 1'b1) - int'(result_valid[t] === 1'b1);
      if (held[t] < TASK_SLOTS)
        every_tile_both = 1'b0;
    end

    if (bench_top.bench.window_open) begin
      cycles++;
      all_both += every_tile_both;
      for (int t = 0; t < TILES; t++) begin
        busy[t] += result_tests[3*t +: 3] === 3'(TEST_UNITS);
        tests[t] += result_tests[3*t +: 3];
        both[t] += held[t] == TASK_SLOTS;
        if (held[t] < 1 || held[t] > TASK_SLOTS) begin
          if (faults == 0)
            idle_tiles = $sformatf("tile %0d holds %0d tasks in window cycle %0d", t, held[t], cycles);
          faults++;
        end
      end
    end else if (was_open) begin
      report();
    end
    was_open = bench_top.bench.window_open;
  end

  function automatic void report();
    longint busy_total = 0;
    longint fewest = cycles;
    int     fewest_tile = 0;
    string  shares = "";
    foreach (busy[t]) begin
      busy_total += busy[t];
      shares = {shares, $sformatf(" %0d", both[t])};
      if (both[t] < fewest) begin
        fewest = both[t];
        fewest_tile = t;
      end
    end
    $display("FIGURE unit_busy_pct %0d", (busy_total * 100 + TILES * cycles / 2) / (TILES * cycles));
    // The flat drop analysis scales each tile copy's power by these counts.
    foreach (tests[t])
      $display("TILE-TESTS u_tile_%0d %0d", t, tests[t]);
    $display("both tasks held by tiles 0 to 7 in%s of %0d window cycles, by all eight at once in %0d", shares,
             cycles, all_both);
    if (cycles == 0)
      $display("TILE-LOAD FAIL: the workload's window was empty");
    else if (faults != 0)
      $display("TILE-LOAD FAIL: %s, and %0d more such tile cycles", idle_tiles, faults - 1);
    else if (fewest * 1000 < cycles * both_tasks_permille)
      $display("TILE-LOAD FAIL: tile %0d held both tasks in %0d of %0d window cycles, below %0d per mille",
               fewest_tile, fewest, cycles, both_tasks_permille);
    else
      $display("TILE-LOAD PASS: every tile held a task in each of %0d window cycles and both in at least %0d",
               cycles, fewest);
  endfunction

endmodule
