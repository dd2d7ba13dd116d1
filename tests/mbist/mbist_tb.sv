// Memory BIST run of the engine over APB
`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD_NS = 0.952;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 50;
  localparam real MBIST_LIMIT_NS = 20000.0;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_RESULT = 12'h010;

  localparam logic [31:0] CTRL_HOLD = 32'h1;
  localparam logic [31:0] CMD_MBIST_START = 32'h2;

  // STATUS bits
  localparam int CORE_UP = 0;
  localparam int IDLE = 2;
  localparam int MBIST_BUSY = 5;
  localparam int MBIST_DONE = 6;
  localparam int MBIST_FAIL = 7;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         edge_ready;
  logic         verdict_valid;
  logic [31:0]  verdict_data;
  logic         load_ready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  logic [13:0] expected_result;
  int failures = 0;
  string first_failure = "";

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // pclk keeps an odd phase against core_clk
  initial begin
    #3.7;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  edgecheck dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .edge_valid    (1'b0),
    .edge_ready    (edge_ready),
    .edge_data     (64'd0),
    .verdict_valid (verdict_valid),
    .verdict_ready (1'b1),
    .verdict_data  (verdict_data),
    .load_valid    (1'b0),
    .load_ready    (load_ready),
    .load_addr     (12'd0),
    .load_data     (128'd0),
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
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  function automatic void report(string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    $display("%t: %s", $realtime, message);
  endfunction

`ifdef EC_SYNC_LATE
  // STATUS watch
  // We take the register file's STATUS vector at every pclk edge, as a read in that cycle
  // would, because a late synchroniser can leave a wrong value there for one cycle only.
  bit busy_watched = 1'b0;
  bit watch_failed = 1'b0;
  logic [8:0] watched;
  string problem;

  always @(posedge pclk) begin
    if (presetn === 1'b1 && !watch_failed) begin
      watched = dut.u_apb.status;
      problem = "";
      if ($isunknown(watched[MBIST_FAIL:MBIST_BUSY]))
        problem = $sformatf("STATUS %03h has an unknown MBIST bit", watched);
      else if (watched[MBIST_DONE] && watched[MBIST_FAIL] != (expected_result != 0))
        problem = $sformatf("STATUS %03h has MBIST_DONE set with MBIST_FAIL %b, the result gives %b",
                            watched, watched[MBIST_FAIL], expected_result != 0);
      else if (busy_watched && !watched[MBIST_BUSY] && !watched[MBIST_DONE])
        problem = $sformatf("STATUS %03h has MBIST_BUSY and MBIST_DONE clear after MBIST_BUSY was set", watched);
      if (problem != "") begin
        report(problem);
        watch_failed = 1'b1;
      end
      if (watched[MBIST_BUSY])
        busy_watched = 1'b1;
    end
  end
`endif

  // APB access
  // pready and prdata are looked at in the low half of the access phase, and the access is
  // closed just after the rising edge that completes it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] data, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    #1;
    while (apb_pready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge pclk);
      #1;
      waits++;
    end
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      report($sformatf("access to 0x%03h got no pready in %0d cycles", address, WAIT_LIMIT));
      error = 1'b1;
    end
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] data;
    logic error;
    apb_access(1'b1, address, write_data, data, error);
    if (error !== 1'b0)
      report($sformatf("write of %h to 0x%03h gave pslverr %b", write_data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      report($sformatf("read of 0x%03h gave pslverr %b", address, error));
  endtask

  // wait_status BIT: polls STATUS until the bit is set
  task automatic wait_status(input int status_bit, input string name, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[status_bit] !== 1'b1 && polls < POLL_LIMIT);
    if (status[status_bit] !== 1'b1)
      report($sformatf("STATUS.%s not set after %0d reads (STATUS %h)", name, polls, status));
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] result;
    bit busy_seen;
    realtime started;

    $timeformat(-9, 3, " ns", 0);

    if (!$value$plusargs("expect_result=%h", expected_result)) begin
      $error("MBIST FAIL: no +expect_result given");
      $finish;
    end

    // Reset
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #0.3;
    core_rst_n = 1'b1;
    #3.3;
    presetn = 1'b1;
    wait_status(CORE_UP, "CORE_UP", status);

    // Hold and idle
    apb_write(ADDR_CTRL, CTRL_HOLD);
    wait_status(IDLE, "IDLE", status);

    // Test
    apb_write(ADDR_CMD, CMD_MBIST_START);
    started = $realtime;
    busy_seen = 1'b0;
    do begin
      apb_read(ADDR_STATUS, status);
      if (status[MBIST_BUSY] === 1'b1)
        busy_seen = 1'b1;
    end while (status[MBIST_DONE] !== 1'b1 && $realtime - started < MBIST_LIMIT_NS);
    if (status[MBIST_DONE] !== 1'b1)
      report($sformatf("MBIST_DONE not set %0.0f ns after the start (STATUS %h)", MBIST_LIMIT_NS, status));
    if (!busy_seen)
      report("MBIST_BUSY never read as set");

    // Result
    apb_read(ADDR_MBIST_RESULT, result);
    $display("STATUS %h, MBIST_RESULT %h after %0.0f ns", status, result, $realtime - started);
    if (status[MBIST_FAIL] !== (expected_result != 0))
      report($sformatf("STATUS.MBIST_FAIL is %b, expected %b", status[MBIST_FAIL], expected_result != 0));
    if (result !== {18'd0, expected_result})
      report($sformatf("MBIST_RESULT is %h, expected %h", result, expected_result));

    if (failures == 0)
      $display("MBIST PASS: MBIST_RESULT %h", result[13:0]);
    else
      $error("MBIST FAIL: %s", first_failure);
    $finish;
  end

endmodule
