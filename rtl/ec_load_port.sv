// Load port: decodes 128-bit writes into the tree banks and the vertex table
module ec_load_port
  import edgecheck_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // high while the core is up, MBIST idle, and HOLD granted with the engine idle
  input  logic                        enable,

  input  logic                        load_valid,
  output logic                        load_ready,
  input  logic [LOAD_ADDR_W-1:0]      load_addr,
  input  logic [LOAD_DATA_W-1:0]      load_data,

  output logic                        tree_wr_valid,
  output logic [NODE_W-1:0]           tree_wr_index,
  output logic                        vtx_wr_valid,
  output logic [VERTEX_W-1:0]         vtx_wr_index,
  output logic [127:0]                wr_data,
  output logic                        addr_error
);

  // Ready
  logic ready;
  logic accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= enable;
    end
  end

  // enable comes from a register in the core's control block, so this gate
  // keeps the timing of a flop at the port and still closes the port in the
  // same cycle as the enable. A word is written only when it is transferred,
  // so accept takes the same gate.
  assign load_ready = ready & enable;
  assign accept = load_valid & load_ready;

  // Decode
  logic tree_target;
  logic vertex_target;
  logic reserved_target;

  assign tree_target = ~load_addr[11];
  assign vertex_target = load_addr[11] & ~load_addr[10];
  assign reserved_target = load_addr[11] & load_addr[10];

  // Write stage
  logic [NODE_W-1:0] index;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_wr_valid <= 1'b0;
      vtx_wr_valid <= 1'b0;
      addr_error <= 1'b0;
    end else begin
      tree_wr_valid <= accept & tree_target;
      vtx_wr_valid <= accept & vertex_target;
      addr_error <= accept & reserved_target;
    end
  end

  // We sample address and data in every cycle, with no enable, because the
  // valid bits above say which cycles hold a write.
  always_ff @(posedge clk) begin
    index <= load_addr[NODE_W-1:0];
    wr_data <= load_data;
  end

  assign tree_wr_index = index;
  assign vtx_wr_index = index[VERTEX_W-1:0];

endmodule
