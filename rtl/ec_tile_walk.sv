// Tree walk control: items, node reads, tags, credits and the verdict
//
// The walk starts from the root and keeps its items in a last-in first-out
// store, and the current item's children are read one a cycle under a free
// tag and a request credit. An item is taken freely while the store has room
// for every read still out and for all of its children, with enough left for
// a depth-first walk. Otherwise the walk goes depth first: one read at a time,
// and a touched inner child swaps places with the rest of its parent. A
// touched leaf ends the walk at once, and the reads it leaves out keep their
// tags until their words come back and are dropped. A walk that would go below
// level 10 or read more nodes than the banks hold ends the same way, as a hit,
// so that a tree which breaks the interface's rules (a loop left by a cut
// update, say) still ends every task.
module ec_tile_walk
  import edgecheck_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,

  input  logic                          start,
  output logic                          active,
  output logic                          done,
  output logic                          done_hit,
  output logic [SCORE_W-1:0]            done_score,

  output logic                          request_valid,
  output logic [NODE_TAG_W-1:0]         request_tag,
  output logic [NODE_W-1:0]             request_address,
  input  logic                          request_credit,

  input  logic                          response_valid,
  input  logic [NODE_TAG_W-1:0]         response_tag,
  input  logic [NODE_WORD_W-1:0]        response_word,

  output logic                          offer_valid,
  output logic [NODE_TAG_W-1:0]         offer_tag,
  output logic [SPHERES-1:0]            offer_mask,
  input  logic                          take,
  input  logic [NODE_TAG_W-1:0]         fetch_tag,
  output logic [NODE_WORD_W-1:0]        fetch_word,
  output logic [LEVEL_W-1:0]            fetch_level,
  input  logic                          release_valid,
  output logic                          flush,

  input  logic                          group_valid,
  input  logic                          group_last,
  input  logic                          group_leaf,
  input  logic [NODE_W-1:0]             group_first_child,
  input  logic [CHILD_COUNT_W-1:0]      group_extra_children,
  input  logic [LEVEL_W-1:0]            group_level,
  input  logic [SPHERES-1:0]            group_hits,
  input  logic [2:0]                    group_hit_count
);

  // Checks start once a reset has held for four cycles (ec_check_enable).
  logic checks_on;

  ec_check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst),
    .checks_on (checks_on)
  );

  localparam int CREDIT_W = $clog2(NODE_REQ_CREDITS + 1);

  localparam int TOUCHED_W = 5;

  function automatic logic [SCORE_W-1:0] score_of(input logic [TOUCHED_W-1:0] touched);
    score_of = touched[4] ? 8'hff : {touched[3:0], 4'b0000};
  endfunction

  // node completion
  logic [SPHERES-1:0] node_hits;
  logic [SPHERES-1:0] accumulated;
  logic [TOUCHED_W-1:0] touched;
  logic [TOUCHED_W-1:0] accumulated_touched;
  logic               complete;
  logic               too_deep;
  logic               too_long;
  logic               abort;
  logic               push;
  logic [SCORE_W-1:0] root_score;
  logic [SCORE_W-1:0] score_now;

  // Each sphere is tested once a node, so the hit counts of its groups add
  // up to the popcount of its mask without a count over the mask.
  assign node_hits = accumulated | group_hits;
  assign touched = accumulated_touched + TOUCHED_W'(group_hit_count);
  assign complete = group_valid && group_last;
  assign too_deep = group_level >= LEVEL_W'(MAX_LEVEL);
  assign abort = (complete && (node_hits != '0) && (group_leaf || too_deep)) || too_long;
  assign push = complete && !group_leaf && !too_deep && (node_hits != '0);
  assign score_now = (complete && group_level == '0) ? score_of(touched) : root_score;
  assign flush = abort;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      accumulated <= '0;
      accumulated_touched <= '0;
    end else if (group_valid) begin
      accumulated <= group_last ? '0 : node_hits;
      accumulated_touched <= group_last ? '0 : touched;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && group_level == '0) begin
      root_score <= score_of(touched);
    end
  end

  // item store
  logic                    pop;
  logic                    descend;
  logic [ITEM_W-1:0]       child_item;
  logic [ITEM_W-1:0]       rest_item;
  logic [ITEM_W-1:0]       top_item;
  logic [ITEM_COUNT_W-1:0] item_count;

  ec_tile_item_store u_items (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .clear     (abort),
    .push      (push),
    .push_item (descend ? rest_item : child_item),
    .pop       (pop),
    .top_item  (top_item),
    .count     (item_count)
  );

  // current item
  logic                     current_valid;
  logic [NODE_W-1:0]        current_address;
  logic [CHILD_COUNT_W-1:0] current_left;
  logic [SPHERES-1:0]       current_mask;
  logic [LEVEL_W-1:0]       current_level;
  logic                     current_stepwise;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic [CREDIT_W-1:0]      credits;
  logic [NODE_READS_IN_FLIGHT-1:0] tag_busy;
  logic [NODE_READS_IN_FLIGHT-1:0] tag_data;
  logic [NODE_READS_IN_FLIGHT-1:0] tag_ready;
  logic [NODE_READS_IN_FLIGHT-1:0] tag_stale;
  logic                            response_stale;
  logic                     roomy;
  logic                     tag_free;
  logic [NODE_TAG_W-1:0]    free_tag;
  logic                     issue;
  logic                     issue_wanted;
  logic [NODE_W:0]          reads;
  logic                     walk_free;

  assign roomy = (ITEM_COUNT_W + 1)'(item_count) + (ITEM_COUNT_W + 1)'(outstanding)
               < (ITEM_COUNT_W + 1)'(ITEM_TAKE_LIMIT);
  assign tag_free = !(&tag_busy);

  always_comb begin
    free_tag = '0;
    for (int t = NODE_READS_IN_FLIGHT - 1; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        free_tag = NODE_TAG_W'(t);
      end
    end
  end

  // A stepwise item has at most one read out, so the node that completes
  // is its child. A touched inner child becomes the current item, and the
  // rest of its parent, which still has a child to read, goes onto the store.
  assign child_item = {group_first_child, group_extra_children, node_hits, LEVEL_W'(group_level + 1'b1)};
  assign rest_item = {current_address, current_left, current_mask, current_level};
  assign descend = push && current_valid && current_stepwise;

  assign issue_wanted = active && current_valid && (credits != '0) && tag_free
                     && (!current_stepwise || outstanding == '0);
  assign issue = issue_wanted && !abort;

  // read bound
  // A walk of a legal tree reads each node once at most, so a read past NODES
  // means the tree loops.
  assign too_long = issue_wanted && reads[NODE_W];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      reads <= '0;
    end else if (issue) begin
      reads <= reads + 1'b1;
    end
  end
  assign pop = active && !abort && (item_count != '0)
            && (!current_valid || (issue && current_left == '0))
            && (roomy || (!current_valid && outstanding == '0));
  assign walk_free = active && !current_valid && (item_count == '0) && (outstanding == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (start) begin
      current_valid <= 1'b1;
    end else if (abort) begin
      current_valid <= 1'b0;
    end else if (pop || descend) begin
      current_valid <= 1'b1;
    end else if (issue && current_left == '0) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_stepwise <= 1'b0;
    end else if (start) begin
      current_stepwise <= 1'b0;
    end else if (pop) begin
      current_stepwise <= !roomy;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_address <= '0;
      current_left <= '0;
      current_mask <= '1;
      current_level <= '0;
    end else if (pop) begin
      {current_address, current_left, current_mask, current_level} <= top_item;
    end else if (descend) begin
      {current_address, current_left, current_mask, current_level} <= child_item;
    end else if (issue) begin
      current_address <= current_address + 1'b1;
      current_left <= current_left - 1'b1;
    end
  end

  // walk state
  assign done = abort || walk_free;
  assign done_hit = abort;
  assign done_score = abort ? score_now : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(issue) - OUTSTANDING_W'(complete);
    end
  end

  // request credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(NODE_REQ_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(request_credit);
    end
  end

  assign request_valid = issue;
  assign request_tag = free_tag;
  assign request_address = current_address;

  // tags
  for (genvar t = 0; t < NODE_READS_IN_FLIGHT; t++) begin : g_tag
    logic allocate;
    logic answered;
    logic taken;
    logic released;

    assign allocate = issue && free_tag == NODE_TAG_W'(t);
    assign answered = response_valid && response_tag == NODE_TAG_W'(t);
    assign taken = take && offer_tag == NODE_TAG_W'(t);
    assign released = release_valid && fetch_tag == NODE_TAG_W'(t);

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_busy[t] <= 1'b0;
        tag_data[t] <= 1'b0;
        tag_ready[t] <= 1'b0;
        tag_stale[t] <= 1'b0;
      end else if (abort) begin
        if (answered || tag_data[t]) begin
          tag_busy[t] <= 1'b0;
          tag_stale[t] <= 1'b0;
        end else begin
          tag_stale[t] <= tag_busy[t];
        end
        tag_data[t] <= 1'b0;
        tag_ready[t] <= 1'b0;
      end else if (allocate) begin
        tag_busy[t] <= 1'b1;
        tag_data[t] <= 1'b0;
        tag_ready[t] <= 1'b0;
        tag_stale[t] <= 1'b0;
      end else if (answered && tag_stale[t]) begin
        tag_busy[t] <= 1'b0;
        tag_stale[t] <= 1'b0;
      end else if (answered) begin
        tag_data[t] <= 1'b1;
        tag_ready[t] <= 1'b1;
      end else if (released) begin
        tag_busy[t] <= 1'b0;
        tag_data[t] <= 1'b0;
      end else if (taken) begin
        tag_ready[t] <= 1'b0;
      end
    end
  end

  // offer the lowest buffered node
  always_comb begin
    offer_tag = '0;
    for (int t = NODE_READS_IN_FLIGHT - 1; t >= 0; t--) begin
      if (tag_ready[t]) begin
        offer_tag = NODE_TAG_W'(t);
      end
    end
  end

  assign offer_valid = (tag_ready != '0);

  // A response's tag selects its stale flag by a mux over the twelve tags that exist; a tag past them (never given
  // out) reads as not stale, and the node buffer has no entry for it to write.
  always_comb begin
    response_stale = 1'b0;
    for (int t = 0; t < NODE_READS_IN_FLIGHT; t++) begin
      if (response_tag == NODE_TAG_W'(t)) begin
        response_stale = tag_stale[t];
      end
    end
  end

  // node buffer
  ec_tile_node_buffer u_node_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .context_write (issue),
    .context_tag   (free_tag),
    .context_mask  (current_mask),
    .context_level (current_level),
    .word_write    (response_valid && !response_stale),
    .word_tag      (response_tag),
    .word          (response_word),
    .offer_tag     (offer_tag),
    .offer_mask    (offer_mask),
    .fetch_tag     (fetch_tag),
    .fetch_word    (fetch_word),
    .fetch_level   (fetch_level)
  );

  // A depth-first item has at most its one read out, and only that read can swap with it.
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
                   current_valid && current_stepwise |-> outstanding <= OUTSTANDING_W'(1));
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) descend |-> outstanding == OUTSTANDING_W'(1));

  // read bookkeeping
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) issue |-> !tag_busy[free_tag]);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) credits <= CREDIT_W'(NODE_REQ_CREDITS));
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
                   request_credit && !issue |-> credits < CREDIT_W'(NODE_REQ_CREDITS));
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
                   response_valid |-> tag_busy[response_tag] && !tag_data[response_tag]);

endmodule
