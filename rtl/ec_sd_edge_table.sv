// Edge table: identifier, start angles, joint motion and bound of each edge slot
module ec_sd_edge_table
  import edgecheck_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  input  logic                        write_valid,
  input  logic [EDGE_SLOT_W-1:0]      write_slot,
  input  logic [EDGE_ID_W-1:0]        write_identifier,
  input  logic [POSE_W-1:0]           write_angles,
  input  logic [POSE_W-1:0]           write_delta,
  input  logic [BOUND_W-1:0]          write_bound,

  input  logic [EDGE_SLOT_W-1:0]      motion_slot,
  output logic [POSE_W-1:0]           motion_delta,
  output logic [BOUND_W-1:0]          motion_bound,

  input  logic [EDGE_SLOT_W-1:0]      angles_slot,
  output logic [POSE_W-1:0]           angles,

  input  logic [EDGE_SLOT_W-1:0]      identifier_slot,
  output logic [EDGE_ID_W-1:0]        identifier
);

  logic [EDGE_SLOTS-1:0][EDGE_ID_W-1:0] slot_identifier;
  logic [EDGE_SLOTS-1:0][POSE_W-1:0]    slot_angles;
  logic [EDGE_SLOTS-1:0][POSE_W-1:0]    slot_delta;
  logic [EDGE_SLOTS-1:0][BOUND_W-1:0]   slot_bound;

  // one gated bank a slot
  // Each slot's registers feed three read ports that lie apart, so the slot has a gate beside each group: the
  // motion words, the start angles and the identifier. The copies share one enable.
  for (genvar slot = 0; slot < EDGE_SLOTS; slot++) begin : g_slot
    logic slot_write;
    logic motion_clk;
    logic angles_clk;
    logic identifier_clk;

    assign slot_write = write_valid && write_slot == EDGE_SLOT_W'(slot);

    ec_clock_gate u_motion_gate (
      .clk       (clk),
      .enable    (slot_write),
      .rst       (rst),
      .test_mode (test_mode),
      .gated_clk (motion_clk)
    );

    ec_clock_gate u_angles_gate (
      .clk       (clk),
      .enable    (slot_write),
      .rst       (rst),
      .test_mode (test_mode),
      .gated_clk (angles_clk)
    );

    ec_clock_gate u_identifier_gate (
      .clk       (clk),
      .enable    (slot_write),
      .rst       (rst),
      .test_mode (test_mode),
      .gated_clk (identifier_clk)
    );

    logic [EDGE_ID_W-1:0] identifier_q;
    logic [POSE_W-1:0]    angles_q;
    logic [POSE_W-1:0]    delta_q;
    logic [BOUND_W-1:0]   bound_q;

    always_ff @(posedge motion_clk) begin
      delta_q <= write_delta;
      bound_q <= write_bound;
    end

    always_ff @(posedge angles_clk) begin
      angles_q <= write_angles;
    end

    always_ff @(posedge identifier_clk) begin
      identifier_q <= write_identifier;
    end

    assign slot_identifier[slot] = identifier_q;
    assign slot_angles[slot] = angles_q;
    assign slot_delta[slot] = delta_q;
    assign slot_bound[slot] = bound_q;
  end

  // read ports
  assign motion_delta = slot_delta[motion_slot];
  assign motion_bound = slot_bound[motion_slot];
  assign angles = slot_angles[angles_slot];
  assign identifier = slot_identifier[identifier_slot];

endmodule
