// Self-checking testbench of the engine top
`timescale 1ns/1ps

module edgecheck_tb;
  import edgecheck_pkg::*;
  import ec_bench_pkg::*;

  localparam int FAIL_LIMIT = 20;

  EdgecheckBench bench = new();
  real           period_ns = 0.952;
  real           watchdog_ns = 1000000.0;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  logic                      edge_valid = 1'b0;
  logic                      edge_ready;
  logic [EDGE_DATA_W-1:0]    edge_data = '0;
  logic                      verdict_valid;
  logic                      verdict_ready = 1'b0;
  logic [VERDICT_DATA_W-1:0] verdict_data;
  logic                      load_valid = 1'b0;
  logic                      load_ready;
  logic [LOAD_ADDR_W-1:0]    load_addr = '0;
  logic [LOAD_DATA_W-1:0]    load_data = '0;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:0]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // pclk starts at an odd phase against core_clk
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  edgecheck dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_data     (edge_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out      ()
  );

  // Every port of the engine is driven here, from the bench's requests

  // resets, off the clock edges
  initial begin
    forever begin
      wait (bench.core_rst_request !== core_rst_n);
      @(posedge core_clk);
      if (bench.core_rst_request) begin
        #(period_ns * 0.6);
        core_rst_n = 1'b1;
      end else begin
        #(period_ns * 0.3);
        core_rst_n = 1'b0;
        bench.note_core_reset();
      end
      bench.core_rst_n_driven = core_rst_n;
    end
  end

  initial begin
    forever begin
      wait (bench.presetn_request !== presetn);
      @(posedge pclk);
      if (bench.presetn_request) begin
        #6.3;
        presetn = 1'b1;
      end else begin
        #3.1;
        presetn = 1'b0;
      end
      bench.presetn_driven = presetn;
    end
  end

  // APB requester
  // We drive the port and look at the answer only on falling edges, clear of the rising edges that
  // the completer acts on, since a simulator may let a process woken by a rising edge change an input
  // before the design has sampled it there. A request posted within half a cycle of the rising edge
  // that completes an access starts its setup phase on the next falling edge, back to back.
  initial begin
    int waits;
    @(negedge pclk);
    forever begin
      if (bench.apb_pending !== 1'b1) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        @(negedge pclk);
      end else begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= bench.apb_request_write;
        apb_paddr <= bench.apb_request_addr;
        apb_pwdata <= bench.apb_request_data;
        @(negedge pclk);
        apb_penable <= 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
          @(negedge pclk);
          waits++;
        end
        bench.apb_response_data = apb_prdata;
        bench.apb_response_error = apb_pslverr;
        @(posedge pclk);
        bench.apb_response_waits = waits;
        bench.apb_response_ns = $realtime;
        bench.apb_pending = 1'b0;
        @(negedge pclk);
      end
    end
  end

  always @(posedge pclk) begin
    bench.apb_port_step(presetn, apb_pready, apb_pslverr);
    bench.pclk_cycle++;
  end

  // streams
  always @(posedge core_clk) begin
    bench.core_edge_ns = $realtime;
    bench.core_rst_n = core_rst_n;
    bench.edge_valid = edge_valid;
    bench.edge_ready = edge_ready;
    bench.edge_data = edge_data;
    bench.verdict_valid = verdict_valid;
    bench.verdict_ready = verdict_ready;
    bench.verdict_data = verdict_data;
    bench.load_valid = load_valid;
    bench.load_ready = load_ready;
    bench.load_addr = load_addr;
    bench.load_data = load_data;
    bench.source_step();
    bench.sink_step();
    bench.loader_step();
    bench.monitor_step();
    bench.cycle++;
    edge_valid <= bench.edge_next_valid;
    edge_data <= bench.edge_next_data;
    verdict_ready <= bench.verdict_next_ready;
    load_valid <= bench.load_next_valid;
    load_addr <= bench.load_next_addr;
    load_data <= bench.load_next_data;
  end

  // test
  initial begin
    bench.period_ns = 0.952;
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("case=%s", bench.case_name));
    void'($value$plusargs("seed=%d", bench.seed));
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    bench.run();
  end

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if (bench.failures >= FAIL_LIMIT) begin
        $display("BENCH FAIL: stopping after %0d failed checks", bench.failures);
        bench.finish_run();
      end
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog, still running after %0.0f ns", watchdog_ns);
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
