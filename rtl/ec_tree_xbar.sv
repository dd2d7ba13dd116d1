// Tree banks: 2,048 nodes in eight SRAM banks behind an 8x8 read crossbar
//
// Each tile's request is registered at the tile edge and then either granted
// at once or parked in that tile's eight-entry request queue. Only the head of
// each queue bids, so a tile wins at most one bank a cycle, and each bank
// grants one tile a cycle in round-robin order. The granted word passes the
// return multiplexer into the tile's return register two cycles after the
// grant, and the credit goes back one cycle after the grant.
module ec_tree_xbar
  import edgecheck_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  // node reads from each tile
  input  logic [TILES-1:0]            req_valid,
  input  logic [TILES*NODE_TAG_W-1:0] req_tag,
  input  logic [TILES*NODE_W-1:0]     req_addr,
  output logic [TILES-1:0]            req_credit,

  output logic [TILES-1:0]            rsp_valid,
  output logic [TILES*NODE_TAG_W-1:0] rsp_tag,
  output logic [TILES*128-1:0]        rsp_data,

  // load port writes, only while no tile is walking
  input  logic                        wr_valid,
  input  logic [NODE_W-1:0]           wr_index,
  input  logic [127:0]                wr_data,

  // bank reads granted in this cycle
  output logic [3:0]                  bank_reads,

  input  logic                        mbist_en,
  input  logic                        mbist_we,
  input  logic                        mbist_re,
  input  logic                        mbist_value,
  input  logic [7:0]                  mbist_addr,
  input  logic                        mbist_clear,
  output logic [7:0]                  mbist_fail
);

  // Checks start once a reset has held for four cycles (ec_check_enable).
  logic checks_on;

  ec_check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst),
    .checks_on (checks_on)
  );

  localparam int BANK_W = 3;
  localparam int TILE_W = 3;
  localparam int ROW_W = NODE_W - BANK_W;
  localparam int REQ_W = NODE_TAG_W + NODE_W;
  localparam int QUEUE_DEPTH = NODE_REQ_CREDITS;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // Per-tile request path
  logic [TILES-1:0]                 inbound_valid;
  logic [TILES-1:0][REQ_W-1:0]      inbound_request;
  logic [TILES-1:0][COUNT_W-1:0]    queue_count;
  logic [TILES-1:0]                 head_valid;
  logic [TILES-1:0][NODE_TAG_W-1:0] head_tag;
  logic [TILES-1:0][BANK_W-1:0]     head_bank;
  logic [TILES-1:0][ROW_W-1:0]      head_row;
  logic [TILES-1:0]                 granted;
  logic [TILES-1:0]                 enqueue;
  logic [TILES-1:0]                 dequeue;

  // Arbitration, indexed [bank][tile], and its grants by tile
  logic [TREE_BANKS-1:0][TILES-1:0] bid;
  logic [TREE_BANKS-1:0][TILES-1:0] grant;
  logic [TILES-1:0][TREE_BANKS-1:0] won;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [REQ_W-1:0]                  request_in;
    logic                              inbound_clk;
    logic [QUEUE_DEPTH-1:0][REQ_W-1:0] entry;
    logic [QUEUE_DEPTH-1:0]            entry_load;
    logic                              from_queue;
    logic [REQ_W-1:0]                  head;
    logic [COUNT_W-1:0]                write_slot;

    // Request register at the tile edge
    assign request_in = {req_tag[t*NODE_TAG_W +: NODE_TAG_W], req_addr[t*NODE_W +: NODE_W]};

    always_ff @(posedge clk) begin
      if (rst) begin
        inbound_valid[t] <= 1'b0;
      end else begin
        inbound_valid[t] <= req_valid[t];
      end
    end

    ec_clock_gate u_inbound_gate (
      .clk       (clk),
      .enable    (req_valid[t]),
      .rst       (rst),
      .test_mode (test_mode),
      .gated_clk (inbound_clk)
    );

    always_ff @(posedge inbound_clk) begin
      inbound_request[t] <= request_in;
    end

    // Queue head, or the inbound register when the queue is empty
    assign from_queue = queue_count[t] != '0;
    assign head = from_queue ? entry[0] : inbound_request[t];
    assign head_valid[t] = from_queue | inbound_valid[t];
    assign head_tag[t] = head[REQ_W-1 -: NODE_TAG_W];
    assign head_row[t] = head[NODE_W-1:BANK_W];
    assign head_bank[t] = head[BANK_W-1:0];

    // Queue update
    assign granted[t] = won[t] != '0;
    assign dequeue[t] = granted[t] & from_queue;
    assign enqueue[t] = inbound_valid[t] & (from_queue | ~granted[t]);
    assign write_slot = queue_count[t] - COUNT_W'(dequeue[t]);

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[t] <= '0;
      end else begin
        queue_count[t] <= write_slot + COUNT_W'(enqueue[t]);
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic             fill;
      logic             shift;
      logic [REQ_W-1:0] behind;
      logic             entry_clk;

      // The last entry never shifts, so its only source is the inbound register.
      if (i == QUEUE_DEPTH - 1) begin : g_last
        assign behind = inbound_request[t];
      end else begin : g_inner
        assign behind = entry[i + 1];
      end

      assign fill = enqueue[t] & (write_slot == COUNT_W'(i));
      assign shift = dequeue[t] & (queue_count[t] > COUNT_W'(i + 1));
      assign entry_load[i] = fill | shift;

      ec_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_load[i]),
        .rst       (rst),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[i] <= fill ? inbound_request[t] : behind;
      end
    end

    a_queue_never_overflows: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(enqueue[t] && !dequeue[t] && queue_count[t] == COUNT_W'(QUEUE_DEPTH)));
  end

  // Bank arbiters
  logic [TREE_BANKS-1:0][TILE_W-1:0] last_grant;
  logic [TREE_BANKS-1:0]             bank_granted;

  for (genvar b = 0; b < TREE_BANKS; b++) begin : g_arbiter
    logic [TILES-1:0] above_last;
    logic [TILES-1:0] masked;
    logic [TILES-1:0] candidates;

    for (genvar t = 0; t < TILES; t++) begin : g_bid
      assign bid[b][t] = head_valid[t] & (head_bank[t] == BANK_W'(b));
      assign won[t][b] = grant[b][t];
    end

    // Lowest bidder above the last grant, else the lowest bidder
    assign above_last = ~((TILES'(2) << last_grant[b]) - TILES'(1));
    assign masked = bid[b] & above_last;
    assign candidates = (masked != '0) ? masked : bid[b];
    assign grant[b] = candidates & (~candidates + TILES'(1));
    assign bank_granted[b] = grant[b] != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_grant[b] <= TILE_W'(TILES - 1);
      end else if (bank_granted[b]) begin
        last_grant[b] <= encode_tile(grant[b]);
      end
    end
  end

  // Banks
  logic [TREE_BANKS-1:0][127:0] bank_rdata;

  for (genvar b = 0; b < TREE_BANKS; b++) begin : g_bank
    logic             write_hit;
    logic [ROW_W-1:0] read_row;

    assign write_hit = wr_valid & (wr_index[BANK_W-1:0] == BANK_W'(b));

    always_comb begin
      read_row = '0;
      for (int t = 0; t < TILES; t++) begin
        read_row = read_row | (head_row[t] & {ROW_W{grant[b][t]}});
      end
    end

    ec_sram_256x128 u_sram (
      .clk         (clk),
      .rst         (rst),
      .ce          (bank_granted[b] | write_hit),
      .we          (write_hit),
      .addr        (write_hit ? wr_index[NODE_W-1:BANK_W] : read_row),
      .wdata       (wr_data),
      .rdata       (bank_rdata[b]),
      .mbist_en    (mbist_en),
      .mbist_we    (mbist_we),
      .mbist_re    (mbist_re),
      .mbist_value (mbist_value),
      .mbist_addr  (mbist_addr),
      .mbist_clear (mbist_clear),
      .mbist_fail  (mbist_fail[b])
    );

    a_no_write_during_walk: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(write_hit && bid[b] != '0));
  end

  // Return path
  logic [TILES-1:0] credit;

  for (genvar t = 0; t < TILES; t++) begin : g_return
    logic                  pending;
    logic [TREE_BANKS-1:0] pending_bank;
    logic [NODE_TAG_W-1:0] pending_tag;
    logic [127:0]          returned_word;
    logic [NODE_TAG_W-1:0] return_tag;
    logic [127:0]          return_word;
    logic                  return_valid;
    logic                  return_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
        return_valid <= 1'b0;
        credit[t] <= 1'b0;
      end else begin
        pending <= granted[t];
        return_valid <= pending;
        credit[t] <= granted[t];
      end
    end

    always_ff @(posedge clk) begin
      pending_bank <= won[t];
      pending_tag <= head_tag[t];
    end

    always_comb begin
      returned_word = '0;
      for (int b = 0; b < TREE_BANKS; b++) begin
        returned_word = returned_word | (bank_rdata[b] & {128{pending_bank[b]}});
      end
    end

    ec_clock_gate u_return_gate (
      .clk       (clk),
      .enable    (pending),
      .rst       (rst),
      .test_mode (test_mode),
      .gated_clk (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_word <= returned_word;
      return_tag <= pending_tag;
    end

    assign rsp_valid[t] = return_valid;
    assign rsp_tag[t*NODE_TAG_W +: NODE_TAG_W] = return_tag;
    assign rsp_data[t*128 +: 128] = return_word;

    a_uncontended_granted: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) head_valid[t] && ((bid[head_bank[t]] & ~(TILES'(1) << t)) == '0) |-> granted[t]);
    a_word_two_cycles_later: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) rsp_valid[t] == $past(granted[t], 2));
    a_word_keeps_its_tag: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) rsp_valid[t] |-> rsp_tag[t*NODE_TAG_W +: NODE_TAG_W] == $past(head_tag[t], 2));
  end

  assign req_credit = credit;

  // Bank read count
  logic [3:0] reads;

  always_comb begin
    reads = '0;
    for (int b = 0; b < TREE_BANKS; b++) begin
      reads = reads + 4'(bank_granted[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_reads <= '0;
    end else begin
      bank_reads <= reads;
    end
  end

  function automatic logic [TILE_W-1:0] encode_tile(input logic [TILES-1:0] one_hot);
    encode_tile = '0;
    for (int t = 0; t < TILES; t++) begin
      if (one_hot[t]) begin
        encode_tile = TILE_W'(t);
      end
    end
  endfunction

endmodule
