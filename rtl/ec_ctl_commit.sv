// Geometry commit: pclk sequencer, group crossing and the core-side receiver.
// The sequencer sends the 111 GEO words in order, three words an exchange, and sends a
// group again when its exchange was abandoned or refused because of a core reset. The
// core side broadcasts the words of a group on the cfg bus one a cycle and answers after
// the third. The first word clears GEO_VALID and the abort flag, which every core reset
// sets, and the last word sets GEO_VALID only if the flag is still clear, or
// COMMIT_ERROR if it is not. A commit whose first word finds admission running or an
// edge active is dropped whole: none of its words is broadcast, GEO_VALID keeps its
// value and the last word sets COMMIT_ERROR.
module ec_ctl_commit
  import edgecheck_pkg::*;
(
  // pclk side
  input  logic                      pclk,
  input  logic                      prst,
  input  logic                      core_down,
  input  logic                      start,
  output logic                      busy,
  output logic [CFG_GROUP_W-1:0]    geo_index,
  input  logic [16*CFG_GROUP_WORDS-1:0] geo_words,
  input  logic                      geo_words_valid,

  // core side
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      clear_errors,
  input  logic                      engine_idle,
  input  logic                      admission_hold,
  output logic                      geo_valid,
  output logic                      commit_error,
  output logic                      cfg_valid,
  output logic [CFG_ADDR_W-1:0]     cfg_addr,
  output logic [15:0]               cfg_data
);

  localparam int DATA_W = 16 * CFG_GROUP_WORDS;
  localparam int GROUP_MSG_W = CFG_GROUP_W + DATA_W;
  localparam logic [CFG_GROUP_W-1:0] LAST_GROUP = CFG_GROUP_W'(CFG_GROUPS - 1);
  localparam logic [1:0] LAST_SLOT = 2'(CFG_GROUP_WORDS - 1);

  logic              sent;
  logic              link_start;
  logic              link_ready;
  logic              link_done;
  logic              link_failed;
  logic              link_rsp_unused;
  logic                   group_valid;
  logic [GROUP_MSG_W-1:0] group;
  logic [CFG_GROUP_W-1:0] group_index;
  logic                   sending;
  logic [1:0]             slot;
  logic [15:0]            slot_word;
  logic                   sent_all;
  logic                   abort_flag;
  logic                   first_word;
  logic                   last_word;
  logic                   engine_quiet;
  logic                   dropping;
  logic                   drop;

  // Sequencer
  assign link_start = busy & ~sent & link_ready & ~core_down & geo_words_valid;

  always_ff @(posedge pclk) begin
    if (prst) begin
      busy <= 1'b0;
      sent <= 1'b0;
      geo_index <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        sent <= 1'b0;
        geo_index <= '0;
      end else if (link_start) begin
        sent <= 1'b1;
      end else if (sent & link_done) begin
        sent <= 1'b0;
        if (~link_failed) begin
          if (geo_index == LAST_GROUP) begin
            busy <= 1'b0;
          end else begin
            geo_index <= geo_index + 1'b1;
          end
        end
      end
    end
  end

  // Group crossing
  ec_ctl_handshake #(
    .REQ_W (GROUP_MSG_W),
    .RSP_W (1)
  ) u_word_link (
    .src_clk      (pclk),
    .src_rst      (prst),
    .src_abort    (core_down),
    .src_start    (link_start),
    .src_req_data ({geo_index, geo_words}),
    .src_ready    (link_ready),
    .src_done     (link_done),
    .src_failed   (link_failed),
    .src_rsp_data (link_rsp_unused),
    .dst_clk      (core_clk),
    .dst_rst      (core_rst),
    .dst_valid    (group_valid),
    .dst_req_data (group),
    .dst_answer   (sent_all),
    .dst_rsp_data (1'b0)
  );

  // Broadcast, one word a cycle
  // The crossing holds the group's word until we answer, so we read it in place.
  assign group_index = group[GROUP_MSG_W-1:DATA_W];
  assign sent_all = sending & (slot == LAST_SLOT);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sending <= 1'b0;
      slot <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= sending & ~drop;
      if (group_valid) begin
        sending <= 1'b1;
        slot <= '0;
      end else if (sent_all) begin
        sending <= 1'b0;
      end else if (sending) begin
        slot <= slot + 1'b1;
      end
    end
  end

  // The slot counter has a fourth value that is never sent, so the word is a mux over the three that exist.
  always_comb begin
    slot_word = '0;
    for (int w = 0; w < CFG_GROUP_WORDS; w++) begin
      if (slot == 2'(w)) begin
        slot_word = group[16*w +: 16];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sending) begin
      cfg_addr <= CFG_ADDR_W'(group_index) * CFG_ADDR_W'(CFG_GROUP_WORDS) + CFG_ADDR_W'(slot);
      cfg_data <= slot_word;
    end
  end

  // Admission check
  // The pclk side accepts a commit on a synchronised IDLE, which can lag the core by a
  // few cycles, so we look again at the first word. Admission is stopped in this cycle,
  // and from the next one GEO_VALID is clear, so a commit that passes here meets no edge.
  assign first_word = sending & (slot == '0) & (group_index == '0);
  assign last_word = sent_all & (group_index == LAST_GROUP);
  assign engine_quiet = engine_idle & (admission_hold | ~geo_valid);
  assign drop = first_word ? ~engine_quiet : dropping;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dropping <= 1'b0;
    end else if (first_word) begin
      dropping <= ~engine_quiet;
    end
  end

  // GEO_VALID, abort flag and COMMIT_ERROR
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      abort_flag <= 1'b1;
      geo_valid <= 1'b0;
      commit_error <= 1'b0;
    end else begin
      if (first_word & engine_quiet) begin
        abort_flag <= 1'b0;
        geo_valid <= 1'b0;
      end
      if (last_word & ~abort_flag & ~drop) begin
        geo_valid <= 1'b1;
      end
      if (last_word & (abort_flag | drop)) begin
        commit_error <= 1'b1;
      end else if (clear_errors) begin
        commit_error <= 1'b0;
      end
    end
  end

endmodule
