// Core-domain registers, counters, port enables and MBIST start.
// A register access arrives from the pclk side as one exchange of the register crossing,
// and is answered in the cycle it arrives with the register's value or with a refusal.
// The port enables and the status bits that the pclk side synchronises are all taken
// from registers here, so each crossing starts at a flop. The MBIST state crosses as
// three bits of which each change flips exactly one, so a read on the pclk side sees
// either the old state or the new one, never DONE with a FAIL that is not yet final.
module ec_ctl_core_regs
  import edgecheck_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // register crossing, answering side
  input  logic                      req_valid,
  input  logic [5:0]                req_word,
  output logic                      req_answer,
  output logic [32:0]               rsp_word,

  // CTRL.HOLD from the pclk side
  input  logic                      hold_async,

  // engine state and events
  input  logic                      geo_valid,
  input  logic                      subdivide_idle,
  input  logic [9:0]                queue_level,
  input  logic                      queue_head_valid,
  input  logic                      edge_accepted,
  input  logic                      verdict_sent,
  input  logic                      collision_sent,
  input  logic [TILES*3-1:0]        result_tests,
  input  logic [3:0]                bank_reads,

  // MBIST controller
  output logic                      mbist_start,
  input  logic                      mbist_busy,
  input  logic                      mbist_done,
  input  logic                      mbist_fail,
  input  logic [MACROS-1:0]         mbist_result,

  // control towards the engine
  output logic                      accept_enable,
  output logic                      load_enable,
  output logic                      admission_hold,
  output logic                      clear_errors,

  // status bits for the pclk side
  output logic                      status_idle,
  output logic                      status_mbist_run,
  output logic                      status_mbist_pass,
  output logic                      status_mbist_fail,

  // load errors, requesting side of the error crossing
  input  logic                      load_error,
  output logic                      error_start,
  input  logic                      error_ready,
  input  logic                      error_done,
  input  logic                      error_failed
);

  localparam logic [3:0] REG_CMD = 4'd2;
  localparam logic [3:0] REG_MBIST_RESULT = 4'd4;
  localparam logic [3:0] REG_EDGE_COUNT = 4'd5;
  localparam logic [3:0] REG_VERDICT_COUNT = 4'd6;
  localparam logic [3:0] REG_COLLISION_COUNT = 4'd7;
  localparam logic [3:0] REG_TEST_COUNT = 4'd8;
  localparam logic [3:0] REG_BANK_READ_COUNT = 4'd9;
  localparam logic [3:0] REG_QUEUE_LEVEL = 4'd10;

  logic        hold;
  logic        hold_delayed;
  logic        mbist_started;
  logic        mbist_active;
  logic        mbist_allowed;
  logic        mbist_launch;
  logic        cmd_mbist;
  logic        cmd_clear;
  logic [3:0]  index;
  logic        cmd_access;
  logic        cmd_refused;
  logic        edge_pulse;
  logic        verdict_pulse;
  logic        collision_pulse;
  logic [5:0]  tests_sum;
  logic [5:0]  tests_cycle;
  logic [3:0]  bank_reads_cycle;
  logic [31:0] edge_count;
  logic [31:0] verdict_count;
  logic [31:0] collision_count;
  logic [31:0] test_count;
  logic [31:0] bank_read_count;
  logic [31:0] read_value;
  logic        error_pending;

  // HOLD synchroniser
  ec_sync2 u_hold_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (hold_async),
    .sync_out (hold)
  );

  // Request decode
  assign cmd_clear = req_word[5];
  assign cmd_mbist = req_word[4];
  assign index = req_word[3:0];
  assign cmd_access = req_valid & (index == REG_CMD);

  // MBIST start
  // We hold a start in mbist_started until the controller raises busy, to keep the
  // edge port closed in the cycles between. An edge taken in the start's own cycle is
  // not yet in the queue level, so it refuses the start, and the port enable falls at
  // the start's clock edge rather than one cycle later.
  assign mbist_active = mbist_started | mbist_busy;
  assign mbist_allowed = subdivide_idle & hold & (queue_level == '0) & ~queue_head_valid & ~edge_accepted;
  assign mbist_launch = cmd_access & cmd_mbist & mbist_allowed;
  assign cmd_refused = cmd_mbist & ~mbist_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_start <= 1'b0;
      mbist_started <= 1'b0;
      clear_errors <= 1'b0;
    end else begin
      mbist_start <= mbist_launch;
      clear_errors <= cmd_access & cmd_clear & ~cmd_refused;
      if (mbist_launch) begin
        mbist_started <= 1'b1;
      end else if (mbist_busy) begin
        mbist_started <= 1'b0;
      end
    end
  end

  // Port enables and status
  // We hold admission one cycle longer than the load enable, because the load port can
  // still write a bank in the cycle in which its enable falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_delayed <= 1'b1;
      accept_enable <= 1'b0;
      load_enable <= 1'b0;
      admission_hold <= 1'b1;
      status_idle <= 1'b0;
      status_mbist_run <= 1'b0;
      status_mbist_pass <= 1'b0;
      status_mbist_fail <= 1'b0;
    end else begin
      accept_enable <= geo_valid & ~mbist_active & ~mbist_launch;
      load_enable <= hold & subdivide_idle & ~mbist_active;
      hold_delayed <= hold;
      admission_hold <= hold | hold_delayed | mbist_active;
      status_idle <= subdivide_idle;
      status_mbist_run <= mbist_active | mbist_done;
      status_mbist_pass <= mbist_done & ~mbist_fail;
      status_mbist_fail <= mbist_done & mbist_fail;
    end
  end

  // Event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_pulse <= 1'b0;
      verdict_pulse <= 1'b0;
      collision_pulse <= 1'b0;
      tests_cycle <= '0;
      bank_reads_cycle <= '0;
    end else begin
      edge_pulse <= edge_accepted;
      verdict_pulse <= verdict_sent;
      collision_pulse <= collision_sent;
      tests_cycle <= tests_sum;
      bank_reads_cycle <= bank_reads;
    end
  end

  always_comb begin
    tests_sum = '0;
    for (int t = 0; t < TILES; t++) begin
      tests_sum = tests_sum + 6'(result_tests[3*t +: 3]);
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_count <= '0;
      verdict_count <= '0;
      collision_count <= '0;
      test_count <= '0;
      bank_read_count <= '0;
    end else begin
      edge_count <= edge_count + 32'(edge_pulse);
      verdict_count <= verdict_count + 32'(verdict_pulse);
      collision_count <= collision_count + 32'(collision_pulse);
      test_count <= test_count + 32'(tests_cycle);
      bank_read_count <= bank_read_count + 32'(bank_reads_cycle);
    end
  end

  // Read answer
  always_comb begin
    case (index)
      REG_MBIST_RESULT: read_value = 32'(mbist_result);
      REG_EDGE_COUNT: read_value = edge_count;
      REG_VERDICT_COUNT: read_value = verdict_count;
      REG_COLLISION_COUNT: read_value = collision_count;
      REG_TEST_COUNT: read_value = test_count;
      REG_BANK_READ_COUNT: read_value = bank_read_count;
      REG_QUEUE_LEVEL: read_value = 32'(queue_level);
      default: read_value = '0;
    endcase
  end

  assign req_answer = req_valid;
  assign rsp_word = {cmd_access & cmd_refused, read_value};

  // Load error events
  // Errors that arrive while a report is in flight fold into the next one, and we send
  // a report again when the pclk side refused it after its own reset.
  assign error_start = error_pending & error_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pending <= 1'b0;
    end else begin
      error_pending <= (error_pending & ~error_start) | load_error | (error_done & error_failed);
    end
  end

endmodule
