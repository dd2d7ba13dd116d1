// Node words and read context, indexed by read tag
module ec_tile_node_buffer
  import edgecheck_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  input  logic                    context_write,
  input  logic [NODE_TAG_W-1:0]   context_tag,
  input  logic [SPHERES-1:0]      context_mask,
  input  logic [LEVEL_W-1:0]      context_level,

  input  logic                    word_write,
  input  logic [NODE_TAG_W-1:0]   word_tag,
  input  logic [NODE_WORD_W-1:0]  word,

  input  logic [NODE_TAG_W-1:0]   offer_tag,
  output logic [SPHERES-1:0]      offer_mask,
  input  logic [NODE_TAG_W-1:0]   fetch_tag,
  output logic [NODE_WORD_W-1:0]  fetch_word,
  output logic [LEVEL_W-1:0]      fetch_level
);

  logic [NODE_READS_IN_FLIGHT-1:0][SPHERES-1:0]     mask;
  logic [NODE_READS_IN_FLIGHT-1:0][LEVEL_W-1:0]     level;
  logic [NODE_READS_IN_FLIGHT-1:0][NODE_WORD_W-1:0] node;

  for (genvar t = 0; t < NODE_READS_IN_FLIGHT; t++) begin : g_tag
    logic                   context_clk;
    logic                   word_clk;
    logic [SPHERES-1:0]     mask_value;
    logic [LEVEL_W-1:0]     level_value;
    logic [NODE_WORD_W-1:0] word_value;

    ec_clock_gate u_context_gate (
      .clk       (clk),
      .enable    (context_write && context_tag == NODE_TAG_W'(t)),
      .rst       (rst),
      .test_mode (test_mode),
      .gated_clk (context_clk)
    );

    ec_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_write && word_tag == NODE_TAG_W'(t)),
      .rst       (rst),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge context_clk) begin
      mask_value <= context_mask;
      level_value <= context_level;
    end

    always_ff @(posedge word_clk) word_value <= word;

    assign mask[t] = mask_value;
    assign level[t] = level_value;
    assign node[t] = word_value;
  end

  // The selects are muxes over the twelve entries that exist: a tag past them (12 to 15, never given out) reads
  // an all-zero mask, word and level rather than past the arrays.
  always_comb begin
    offer_mask = '0;
    fetch_word = '0;
    fetch_level = '0;
    for (int t = 0; t < NODE_READS_IN_FLIGHT; t++) begin
      if (offer_tag == NODE_TAG_W'(t)) begin
        offer_mask = mask[t];
      end
      if (fetch_tag == NODE_TAG_W'(t)) begin
        fetch_word = node[t];
        fetch_level = level[t];
      end
    end
  end

endmodule
