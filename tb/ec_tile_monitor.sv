// Checks at the ports of one tile: read tags, request credits, tasks held and result scores
`timescale 1ns/1ps

module ec_tile_monitor
  import edgecheck_pkg::*;
#(
  parameter int TILE = 0,
  // The bench runs see at most 46 cycles from a request to its response at the tile pins.
  parameter int READ_LIMIT = 256
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   task_valid,
  input  logic [TAG_W-1:0]       task_tag,
  input  logic [POSE_W-1:0]      task_angles,
  input  logic [LEN_W-1:0]       task_margin,
  input  logic                   result_valid,
  input  logic [TAG_W-1:0]       result_tag,
  input  logic                   result_hit,
  input  logic [SCORE_W-1:0]     result_score,

  input  logic                   node_req_valid,
  input  logic [NODE_TAG_W-1:0]  node_req_tag,
  input  logic [NODE_W-1:0]      node_req_addr,
  input  logic                   node_req_credit,
  input  logic                   node_rsp_valid,
  input  logic [NODE_TAG_W-1:0]  node_rsp_tag,
  input  logic [NODE_WORD_W-1:0] node_rsp_data,

  input  logic                   cfg_valid,
  input  logic [CFG_ADDR_W-1:0]  cfg_addr,
  input  logic [15:0]            cfg_data
);

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10)
      $error("TILE-PORTS FAIL: tile %0d: %s (%0.3f ns)", TILE, message, $realtime);
  endfunction

  // tags that exist
  a_request_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                  node_req_valid |-> node_req_tag < NODE_TAG_W'(NODE_READS_IN_FLIGHT))
    else fail($sformatf("a read goes out under tag %0d", node_req_tag));
  a_response_tag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   node_rsp_valid |-> node_rsp_tag < NODE_TAG_W'(NODE_READS_IN_FLIGHT))
    else fail($sformatf("a response comes back under tag %0d", node_rsp_tag));

  // reads in flight, one for each tag
  bit     tag_out [1 << NODE_TAG_W];
  longint tag_since [1 << NODE_TAG_W];
  longint cycle = 0;
  longint reads = 0;
  longint longest_read = 0;
  int     credits_spent = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      tag_out = '{default: 1'b0};
      credits_spent = 0;
    end else begin
      if (node_rsp_valid === 1'b1) begin
        if (!tag_out[node_rsp_tag])
          fail($sformatf("a response comes back under tag %0d, which has no read out", node_rsp_tag));
        else if (cycle - tag_since[node_rsp_tag] > longest_read)
          longest_read = cycle - tag_since[node_rsp_tag];
        tag_out[node_rsp_tag] = 1'b0;
      end

      if (node_req_valid === 1'b1) begin
        if (tag_out[node_req_tag])
          fail($sformatf("a read goes out under tag %0d, which has a read out since cycle %0d", node_req_tag,
                         tag_since[node_req_tag]));
        tag_out[node_req_tag] = 1'b1;
        tag_since[node_req_tag] = cycle;
        reads++;
      end

      foreach (tag_out[tag])
        if (tag_out[tag] && cycle - tag_since[tag] == READ_LIMIT)
          fail($sformatf("the read under tag %0d has not come back after %0d cycles", tag, READ_LIMIT));

      credits_spent += int'(node_req_valid === 1'b1) - int'(node_req_credit === 1'b1);
      if (credits_spent > NODE_REQ_CREDITS)
        fail($sformatf("%0d requests wait in the spine's queue, above its %0d credits", credits_spent,
                       NODE_REQ_CREDITS));
      else if (credits_spent < 0)
        fail("a request credit comes back with no request in the spine's queue");
    end
  end

  // tasks held, at most two
  bit     task_held [1 << TAG_W];
  int     held = 0;
  longint results = 0;
  longint hits = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      task_held = '{default: 1'b0};
      held = 0;
    end else begin
      if (result_valid === 1'b1) begin
        if (!task_held[result_tag])
          fail($sformatf("a result names task %0d, which the tile does not hold", result_tag));
        else
          held--;
        task_held[result_tag] = 1'b0;
        results++;
        hits += result_hit;

        // score hint: 16 for each sphere that touches the root, at most 255, and 0 when free
        if (result_hit === 1'b0 && result_score !== '0)
          fail($sformatf("a free result carries score %0d", result_score));
        else if (result_hit === 1'b1 && (result_score == '0 || (result_score[3:0] != 4'h0 && result_score != 8'hff)))
          fail($sformatf("a hit carries score %0d, which no count of touched spheres gives", result_score));
      end

      if (task_valid === 1'b1) begin
        if (task_held[task_tag])
          fail($sformatf("task %0d arrives while the tile still holds it", task_tag));
        else
          held++;
        task_held[task_tag] = 1'b1;
        if (held > TASK_SLOTS)
          fail($sformatf("the tile holds %0d tasks", held));
      end
    end
  end

  // With +tile_scores each result is printed with its task's pose and margin, after the geometry words and root
  // word that the tile was given, so that tests/tile_ports/scores.py can hold every score to the reference model.
  bit                     score_log = 1'b0;
  logic [POSE_W-1:0]      held_angles [1 << TAG_W];
  logic [LEN_W-1:0]       held_margin [1 << TAG_W];
  logic [NODE_W-1:0]      tag_address [1 << NODE_TAG_W];
  logic [NODE_WORD_W-1:0] root_word = '0;

  initial score_log = $test$plusargs("tile_scores");

  always @(posedge clk) begin
    if (score_log && rst_n === 1'b1) begin
      if (cfg_valid === 1'b1)
        $display("TILE-CFG %0d %0d %04h", TILE, cfg_addr, cfg_data);
      if (node_rsp_valid === 1'b1 && tag_address[node_rsp_tag] == '0 && node_rsp_data !== root_word) begin
        root_word = node_rsp_data;
        $display("TILE-ROOT %0d %028h", TILE, root_word);
      end
      if (node_req_valid === 1'b1)
        tag_address[node_req_tag] = node_req_addr;
      if (result_valid === 1'b1)
        $display("TILE-RESULT %0d %0d %0d %04h %028h", TILE, result_hit, result_score, held_margin[result_tag],
                 held_angles[result_tag]);
      if (task_valid === 1'b1) begin
        held_angles[task_tag] = task_angles;
        held_margin[task_tag] = task_margin;
      end
    end
  end

  final
    $display("TILE-PORTS tile %0d: %0d reads, longest %0d cycles, %0d results, %0d hits, %0d failures", TILE,
             reads, longest_read, results, hits, failures);

endmodule
