// Engine-wide sizes, formats and fixed constants
package edgecheck_pkg;

  // size parameter: sphere-box test units in each tile (range 1 to 6, plan 4)
  // Set from the first synthesis, whose tile came nearest 36,000 cells at 3.
  localparam int TEST_UNITS = 3;

  // engine organisation
  localparam int TILES = 8;
  localparam int TASK_SLOTS = 2;
  localparam int INFLIGHT_ENTRIES = TILES * TASK_SLOTS;
  localparam int TAG_W = 4;
  localparam int LIST_ENTRIES = 16;
  localparam int EDGE_SLOTS = 8;
  localparam int EDGE_SLOT_W = 3;
  localparam int MAX_DEPTH = 8;
  localparam int DEPTH_W = 4;
  localparam int START_W = 8;
  localparam int MID_W = 9;
  localparam int SCORE_W = 8;

  // robot
  localparam int JOINTS = 7;
  localparam int SPHERES = 16;
  localparam int ANGLE_W = 16;
  localparam int LEN_W = 16;
  localparam int POSE_W = JOINTS * ANGLE_W;

  // memories
  localparam int QUEUE_EDGES = 512;
  localparam int VERTICES = 1024;
  localparam int VERTEX_W = 10;
  localparam int NODES = 2048;
  localparam int NODE_W = 11;
  localparam int TREE_BANKS = 8;
  localparam int VERTEX_BANKS = 4;
  localparam int SRAM_ROWS = 256;
  localparam int MACROS = 14;

  // node reads between a tile and the spine
  localparam int NODE_TAG_W = 4;
  localparam int NODE_READS_IN_FLIGHT = 12;
  localparam int NODE_REQ_CREDITS = 8;

  // geometry words on the configuration bus
  localparam int CFG_WORDS = 111;
  localparam int CFG_ADDR_W = 7;
  localparam int CFG_JOINT_BASE = 0;
  localparam int CFG_SPHERE_BASE = 28;
  localparam int CFG_BASE_POS = 108;

  // geometry words per commit exchange over the pclk/core crossing
  localparam int CFG_GROUP_WORDS = 3;
  localparam int CFG_GROUPS = CFG_WORDS / CFG_GROUP_WORDS;
  localparam int CFG_GROUP_W = 6;

  // margin guard for fixed-point pose error, in length units (plan, Guard)
  localparam int GUARD = 32;

  // fixed-point kinematics
  localparam int TRIG_W = 18;
  localparam int POS_W = 22;
  localparam int POS_FRAC = 4;
  localparam int CORDIC_STEPS = 16;
  localparam int CORDIC_Z_W = 21;
  localparam logic signed [TRIG_W-1:0] CORDIC_GAIN = 18'sd39797;

  // stream formats
  localparam int EDGE_DATA_W = 64;
  localparam int VERDICT_DATA_W = 32;
  localparam int LOAD_DATA_W = 128;
  localparam int LOAD_ADDR_W = 12;

  // scan ports
  localparam int TOP_SCAN_CHAINS = 17;
  localparam int TILE_SCAN_CHAINS = 2;

  // subdivision core
  localparam int EDGE_ID_W = 16;
  localparam int BOUND_W = 20;
  localparam int INITIAL_SCORE = 128;
  localparam int ADMIT_FREE_ENTRIES = 10;

  // tile internals, used only inside edgecheck_tile
  localparam int FRAMES = JOINTS + 1;
  localparam int FRAME_W = 3;
  localparam int SPHERE_W = 4;
  localparam int CORDIC_PAIRS = CORDIC_STEPS / 2;
  localparam int CORDIC_PAIR_W = 3;
  localparam int PRODUCT_W = 34;
  localparam int ITEM_ENTRIES = 64;
  localparam int ITEM_COUNT_W = 7;
  localparam int MAX_LEVEL = 10;
  localparam int MAX_CHILDREN = 8;
  // An item is taken freely only below this many items plus reads in flight: its children then leave the store
  // at most MAX_LEVEL entries short of full for a depth-first walk.
  localparam int ITEM_TAKE_LIMIT = ITEM_ENTRIES - MAX_LEVEL - MAX_CHILDREN + 1;
  localparam int LEVEL_W = 4;
  localparam int CHILD_COUNT_W = 3;
  localparam int ITEM_W = NODE_W + CHILD_COUNT_W + SPHERES + LEVEL_W;
  localparam int OUTSTANDING_W = 5;
  localparam int BOX_W = 96;
  localparam int NODE_WORD_W = 111;
  localparam int BOX_TEST_STAGES = 3;

  function automatic logic [CORDIC_Z_W-1:0] cordic_atan(input int step);
    case (step)
      0: cordic_atan = 21'd131072;
      1: cordic_atan = 21'd77376;
      2: cordic_atan = 21'd40884;
      3: cordic_atan = 21'd20753;
      4: cordic_atan = 21'd10417;
      5: cordic_atan = 21'd5213;
      6: cordic_atan = 21'd2607;
      7: cordic_atan = 21'd1304;
      8: cordic_atan = 21'd652;
      9: cordic_atan = 21'd326;
      10: cordic_atan = 21'd163;
      11: cordic_atan = 21'd81;
      12: cordic_atan = 21'd41;
      13: cordic_atan = 21'd20;
      14: cordic_atan = 21'd10;
      default: cordic_atan = 21'd5;
    endcase
  endfunction

endpackage
