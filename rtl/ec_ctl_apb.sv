// APB completer with the pclk register file (ID, CTRL, CMD, STATUS, GEO).
// An access is taken in its first cycle with psel high, normally the setup phase, and
// pclk registers answer from flops in the access phase with no wait state. Accesses
// that need the core go over the register crossing and hold pready low until it
// answers, and are refused at once while the synchronised core reset reads low.
// The port is closed by the pclk reset synchroniser's own output, so no access is
// taken or completed while presetn is low or the reset tree has yet to reach us.
module ec_ctl_apb
  import edgecheck_pkg::*;
(
  input  logic                      pclk,
  input  logic                      rst,
  input  logic                      port_up,

  // APB
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // core reset and status flops, synchronised here
  input  logic                      core_rst_n,
  input  logic                      core_geo_valid,
  input  logic                      core_idle,
  input  logic                      core_commit_error,
  input  logic                      core_mbist_run,
  input  logic                      core_mbist_pass,
  input  logic                      core_mbist_fail,

  output logic                      hold,
  output logic                      core_down,

  // register crossing, requesting side
  output logic                      reg_start,
  output logic [5:0]                reg_req_word,
  input  logic                      reg_ready,
  input  logic                      reg_done,
  input  logic                      reg_failed,
  input  logic [32:0]               reg_rsp_word,

  // commit sequencer
  output logic                      commit_start,
  input  logic                      commit_busy,
  input  logic [CFG_GROUP_W-1:0]    commit_index,
  output logic [16*CFG_GROUP_WORDS-1:0] geo_words,
  output logic                      geo_words_valid,

  // dropped load writes reported by the core
  input  logic                      load_error_event
);

  localparam logic [31:0] ID_VALUE = 32'h4543_4B01;
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_CMD = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_CORE_FIRST = 10'd4;
  localparam logic [9:0] WORD_CORE_LAST = 10'd10;
  localparam logic [9:0] WORD_GEO_FIRST = 10'd64;
  localparam logic [9:0] WORD_GEO_LAST = 10'(64 + CFG_WORDS - 1);

  logic                  core_up;
  logic                  geo_valid_sync;
  logic                  idle_sync;
  logic                  commit_error_sync;
  logic                  mbist_run_sync;
  logic                  mbist_pass_sync;
  logic                  mbist_fail_sync;
  logic                  mbist_busy;
  logic                  mbist_done;

  logic [9:0]            word;
  logic                  take;
  logic                  complete;
  logic                  is_id;
  logic                  is_ctrl;
  logic                  is_cmd;
  logic                  is_status;
  logic                  is_core;
  logic                  is_geo;
  logic [CFG_ADDR_W-1:0] geo_offset;
  logic [CFG_GROUP_W-1:0] geo_group;
  logic [1:0]            geo_slot;
  logic [CFG_GROUP_W-1:0] geo_select;
  logic [15:0]           geo_word;
  logic                  cmd_commit;
  logic                  cmd_mbist;
  logic                  cmd_clear;
  logic                  commit_refused;
  logic                  local_error;
  logic                  needs_core;
  logic                  commit_now;
  logic                  clear_now;
  logic [31:0]           local_value;
  logic [8:0]            status;

  logic                  active;
  logic                  pready_q;
  logic                  pslverr_q;
  logic                  core_pending;
  logic                  core_waiting;
  logic                  pending_commit;
  logic                  pending_clear;
  logic                  load_error;
  logic [15:0]           geo [CFG_GROUPS][CFG_GROUP_WORDS];
  logic [17:0]           ignored_bits_unused;

  // Core reset and status synchronisers
  ec_sync2 u_core_up_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  ec_sync2 u_geo_valid_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_geo_valid),
    .sync_out (geo_valid_sync)
  );

  ec_sync2 u_idle_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_idle),
    .sync_out (idle_sync)
  );

  ec_sync2 u_commit_error_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_commit_error),
    .sync_out (commit_error_sync)
  );

  ec_sync2 u_mbist_run_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_mbist_run),
    .sync_out (mbist_run_sync)
  );

  ec_sync2 u_mbist_pass_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_mbist_pass),
    .sync_out (mbist_pass_sync)
  );

  ec_sync2 u_mbist_fail_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (core_mbist_fail),
    .sync_out (mbist_fail_sync)
  );

  assign core_down = ~core_up;

  // Address decode
  assign ignored_bits_unused = {apb_paddr[1:0], apb_pwdata[31:16]};
  assign word = apb_paddr[11:2];
  assign take = apb_psel & ~active & port_up;
  assign complete = apb_psel & apb_penable & apb_pready;

  assign is_id = (word == WORD_ID);
  assign is_ctrl = (word == WORD_CTRL);
  assign is_cmd = (word == WORD_CMD);
  assign is_status = (word == WORD_STATUS);
  assign is_core = (word >= WORD_CORE_FIRST) & (word <= WORD_CORE_LAST);
  assign is_geo = (word >= WORD_GEO_FIRST) & (word <= WORD_GEO_LAST);
  assign geo_offset = CFG_ADDR_W'(word - WORD_GEO_FIRST);
  assign geo_group = CFG_GROUP_W'(geo_offset / CFG_ADDR_W'(CFG_GROUP_WORDS));
  assign geo_slot = 2'(geo_offset % CFG_ADDR_W'(CFG_GROUP_WORDS));

  // Command checks
  assign cmd_commit = apb_pwdata[0];
  assign cmd_mbist = apb_pwdata[1];
  assign cmd_clear = apb_pwdata[2];
  // A commit needs admission stopped by HOLD, or by GEO_VALID clear, as well as IDLE,
  // because IDLE alone still reads 1 for a few cycles after HOLD is cleared.
  assign commit_refused = cmd_commit & (~(hold | ~geo_valid_sync) | ~idle_sync | commit_busy);

  always_comb begin
    local_error = 1'b1;
    needs_core = 1'b0;
    if (is_id | is_status) begin
      local_error = apb_pwrite;
    end else if (is_ctrl) begin
      local_error = 1'b0;
    end else if (is_geo) begin
      local_error = apb_pwrite & commit_busy;
    end else if (is_cmd) begin
      local_error = core_down | (apb_pwrite & commit_refused);
      needs_core = apb_pwrite & (cmd_mbist | cmd_clear) & ~local_error;
    end else if (is_core) begin
      local_error = apb_pwrite | core_down;
      needs_core = ~local_error;
    end
  end

  // GEO read port, one group of words, shared with the commit sequencer
  // An APB access has the port in its take cycle, and the sequencer waits that cycle.
  assign geo_select = take ? geo_group : commit_index;
  assign geo_words_valid = ~take;

  // Both selects are written as muxes over the words that exist, so that a group or slot number past the end
  // reads as zero rather than past the array.
  always_comb begin
    geo_words = '0;
    for (int g = 0; g < CFG_GROUPS; g++) begin
      if (geo_select == CFG_GROUP_W'(g)) begin
        for (int k = 0; k < CFG_GROUP_WORDS; k++) begin
          geo_words[16*k +: 16] = geo[g][k];
        end
      end
    end
  end

  always_comb begin
    geo_word = '0;
    for (int k = 0; k < CFG_GROUP_WORDS; k++) begin
      if (geo_slot == 2'(k)) begin
        geo_word = geo_words[16*k +: 16];
      end
    end
  end

  // Read data
  assign mbist_done = mbist_pass_sync | mbist_fail_sync;
  assign mbist_busy = mbist_run_sync & ~mbist_done;
  assign status = {load_error, mbist_fail_sync, mbist_done, mbist_busy, commit_error_sync, commit_busy, idle_sync, geo_valid_sync, core_up};

  always_comb begin
    local_value = '0;
    if (~apb_pwrite) begin
      if (is_id) begin
        local_value = ID_VALUE;
      end else if (is_ctrl) begin
        local_value = 32'(hold);
      end else if (is_status) begin
        local_value = 32'(status);
      end else if (is_geo) begin
        local_value = 32'(geo_word);
      end
    end
  end

  // Core accesses
  assign reg_start = core_pending & ~core_waiting & ~core_down & reg_ready;

  always_ff @(posedge pclk) begin
    if (take & needs_core) begin
      reg_req_word <= {cmd_clear & is_cmd, cmd_mbist & is_cmd, word[3:0]};
      pending_commit <= cmd_commit;
      pending_clear <= cmd_clear;
    end
  end

  // Access control
  assign commit_now = (take & is_cmd & apb_pwrite & cmd_commit & ~local_error & ~needs_core)
                    | (port_up & core_waiting & reg_done & ~reg_failed & ~reg_rsp_word[32] & pending_commit);
  assign clear_now = port_up & core_waiting & reg_done & ~reg_failed & ~reg_rsp_word[32] & pending_clear;

  always_ff @(posedge pclk) begin
    if (rst) begin
      active <= 1'b0;
      core_pending <= 1'b0;
      core_waiting <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      commit_start <= 1'b0;
    end else begin
      commit_start <= commit_now;
      if (complete) begin
        active <= 1'b0;
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
      end else if (take) begin
        active <= 1'b1;
        core_pending <= needs_core;
        pready_q <= ~needs_core;
        pslverr_q <= local_error;
      end else if (core_pending & ~core_waiting & core_down) begin
        core_pending <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
      end else if (reg_start) begin
        core_waiting <= 1'b1;
      end else if (core_waiting & reg_done) begin
        core_pending <= 1'b0;
        core_waiting <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= reg_failed | reg_rsp_word[32];
      end
    end
  end

  assign apb_pready = pready_q & port_up;
  assign apb_pslverr = pslverr_q & port_up;

  always_ff @(posedge pclk) begin
    if (take) begin
      apb_prdata <= local_value;
    end else if (core_waiting & reg_done) begin
      apb_prdata <= (reg_failed | reg_rsp_word[32]) ? '0 : reg_rsp_word[31:0];
    end
  end

  // CTRL
  always_ff @(posedge pclk) begin
    if (rst) begin
      hold <= 1'b0;
    end else if (take & is_ctrl & apb_pwrite) begin
      hold <= apb_pwdata[0];
    end
  end

  // GEO words, never reset
  always_ff @(posedge pclk) begin
    if (take & is_geo & apb_pwrite & ~commit_busy) begin
      geo[geo_group][geo_slot] <= apb_pwdata[15:0];
    end
  end

  // LOAD_ERROR
  always_ff @(posedge pclk) begin
    if (rst) begin
      load_error <= 1'b0;
    end else if (load_error_event) begin
      load_error <= 1'b1;
    end else if (clear_now) begin
      load_error <= 1'b0;
    end
  end

endmodule
