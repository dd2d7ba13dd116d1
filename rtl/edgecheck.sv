// Engine top: spine with the scheduler, crossbar and all 14 SRAMs, around eight tiles
module edgecheck
  import edgecheck_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        pclk,
  input  logic                        presetn,

  input  logic                        edge_valid,
  output logic                        edge_ready,
  input  logic [EDGE_DATA_W-1:0]      edge_data,

  output logic                        verdict_valid,
  input  logic                        verdict_ready,
  output logic [VERDICT_DATA_W-1:0]   verdict_data,

  input  logic                        load_valid,
  output logic                        load_ready,
  input  logic [LOAD_ADDR_W-1:0]      load_addr,
  input  logic [LOAD_DATA_W-1:0]      load_data,

  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  // Reset tree leaves
  localparam int CORE_LEAVES = 8 + TILES;
  localparam int LEAF_SUBDIVIDE = 0;
  localparam int LEAF_QUEUE = 1;
  localparam int LEAF_VERTEX = 2;
  localparam int LEAF_TREE = 3;
  localparam int LEAF_LOAD = 4;
  localparam int LEAF_MBIST = 5;
  localparam int LEAF_REGS = 6;
  localparam int LEAF_COMMIT = 7;
  localparam int LEAF_TILE = 8;

  localparam int APB_LEAVES = 3;
  localparam int PLEAF_REGS = 0;
  localparam int PLEAF_COMMIT = 1;
  localparam int PLEAF_ERROR = 2;

  // Resets
  logic                         core_reset_now;
  logic                         core_up;
  logic                         apb_up;
  logic                         apb_reset_now;
  logic [CORE_LEAVES-1:0]       core_rst;
  logic [APB_LEAVES-1:0]        apb_rst;

  // Engine ports after the reset gate
  logic                         queue_push_valid;
  logic                         queue_push_ready;
  logic                         load_port_valid;
  logic                         load_port_ready;
  logic                         subdivide_verdict_valid;
  logic                         subdivide_verdict_ready;

  // Edge queue and admission
  logic                         head_valid;
  logic [EDGE_DATA_W-1:0]       head_data;
  logic                         head_pop;
  logic [9:0]                   queue_level;
  logic                         vtx_rd_valid;
  logic [VERTEX_W-1:0]          vtx_rd_index;
  logic [127:0]                 vtx_rd_data;
  logic                         subdivide_idle;
  logic                         edge_admitted_unused;
  logic                         verdict_sent;
  logic                         collision_sent;

  // Load port
  logic                         tree_wr_valid;
  logic [NODE_W-1:0]            tree_wr_index;
  logic                         vtx_wr_valid;
  logic [VERTEX_W-1:0]          vtx_wr_index;
  logic [127:0]                 load_wr_data;
  logic                         load_addr_error;

  // Memory BIST
  logic                         mbist_start;
  logic                         mbist_busy;
  logic                         mbist_done;
  logic                         mbist_fail;
  logic [MACROS-1:0]            mbist_result;
  logic                         mbist_en;
  logic                         mbist_we;
  logic                         mbist_re;
  logic                         mbist_value;
  logic [7:0]                   mbist_addr;
  logic                         mbist_clear;
  logic [MACROS-1:0]            mbist_fail_bits;

  // Control and status
  logic                         accept_enable;
  logic                         load_enable;
  logic                         admission_hold;
  logic                         clear_errors;
  logic                         status_idle;
  logic                         status_mbist_run;
  logic                         status_mbist_pass;
  logic                         status_mbist_fail;
  logic                         hold;
  logic                         core_down;
  logic                         geo_valid;
  logic                         commit_error;
  logic                         commit_start;
  logic                         commit_busy;
  logic [CFG_GROUP_W-1:0]       commit_index;
  logic [16*CFG_GROUP_WORDS-1:0] geo_words;
  logic                         geo_words_valid;
  logic                         cfg_valid;
  logic [CFG_ADDR_W-1:0]        cfg_addr;
  logic [15:0]                  cfg_data;

  // Register crossing
  logic                         reg_start;
  logic [5:0]                   reg_req_word;
  logic                         reg_ready;
  logic                         reg_done;
  logic                         reg_failed;
  logic [32:0]                  reg_rsp_word;
  logic                         reg_valid;
  logic [5:0]                   reg_word;
  logic                         reg_answer;
  logic [32:0]                  reg_answer_word;

  // Load error crossing
  logic                         error_start;
  logic                         error_ready;
  logic                         error_done;
  logic                         error_failed;
  logic                         error_rsp_unused;
  logic                         error_event;
  logic                         error_word_unused;

  // Spine side of the tile links
  logic [TILES-1:0]             task_valid;
  logic [TAG_W-1:0]             task_tag;
  logic [POSE_W-1:0]            task_angles;
  logic [LEN_W-1:0]             task_margin;
  logic [TILES-1:0]             result_valid;
  logic [TILES*TAG_W-1:0]       result_tag;
  logic [TILES-1:0]             result_hit;
  logic [TILES*SCORE_W-1:0]     result_score;
  logic [TILES*3-1:0]           result_tests;
  logic [TILES-1:0]             node_req_valid;
  logic [TILES*NODE_TAG_W-1:0]  node_req_tag;
  logic [TILES*NODE_W-1:0]      node_req_addr;
  logic [TILES-1:0]             node_req_credit;
  logic [TILES-1:0]             node_rsp_valid;
  logic [TILES*NODE_TAG_W-1:0]  node_rsp_tag;
  logic [TILES*128-1:0]         node_rsp_data;
  logic [3:0]                   bank_reads;

  // Reset synchronisers
  ec_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_sync    (core_reset_now)
  );

  ec_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst_sync    (apb_reset_now)
  );

  ec_ctl_reset_tree #(
    .LEAVES (CORE_LEAVES)
  ) u_core_reset_tree (
    .clk     (core_clk),
    .rst_in  (core_reset_now),
    .rst_out (core_rst)
  );

  ec_ctl_reset_tree #(
    .LEAVES (APB_LEAVES)
  ) u_apb_reset_tree (
    .clk     (pclk),
    .rst_in  (apb_reset_now),
    .rst_out (apb_rst)
  );

  // Port gating in reset
  // We close the stream ports and the APB port with their synchronisers' outputs, which
  // assert with core_rst_n and presetn themselves, instead of waiting for the registered
  // trees to reach the engine and the register file.
  assign core_up = ~core_reset_now;
  assign apb_up = ~apb_reset_now;
  assign queue_push_valid = edge_valid & core_up;
  assign edge_ready = queue_push_ready & core_up;
  assign load_port_valid = load_valid & core_up;
  assign load_ready = load_port_ready & core_up;
  assign verdict_valid = subdivide_verdict_valid & core_up;
  assign subdivide_verdict_ready = verdict_ready & core_up;

  // pclk scan chain
  // The last chain holds only pclk flops, which the layout stitches between
  // its ports, so the RTL leaves its input open and ties its output low.
  logic apb_scan_in_unused;

  assign apb_scan_in_unused = scan_in[TOP_SCAN_CHAINS-1];
  assign scan_out[TOP_SCAN_CHAINS-1] = 1'b0;

  // Edge queue
  ec_edge_queue u_edge_queue (
    .clk           (core_clk),
    .rst           (core_rst[LEAF_QUEUE]),
    .test_mode     (test_mode),
    .accept_enable (accept_enable),
    .push_valid    (queue_push_valid),
    .push_ready    (queue_push_ready),
    .push_data     (edge_data),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (head_pop),
    .level         (queue_level),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_value   (mbist_value),
    .mbist_addr    (mbist_addr),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail_bits[1:0])
  );

  // Vertex table
  ec_vertex_table u_vertex_table (
    .clk         (core_clk),
    .rst         (core_rst[LEAF_VERTEX]),
    .test_mode   (test_mode),
    .rd_valid    (vtx_rd_valid),
    .rd_index    (vtx_rd_index),
    .rd_data     (vtx_rd_data),
    .wr_valid    (vtx_wr_valid),
    .wr_index    (vtx_wr_index),
    .wr_data     (load_wr_data),
    .mbist_en    (mbist_en),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_value (mbist_value),
    .mbist_addr  (mbist_addr),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail_bits[5:2])
  );

  // Subdivision and scheduling
  ec_subdivide u_subdivide (
    .clk            (core_clk),
    .rst            (core_rst[LEAF_SUBDIVIDE]),
    .test_mode      (test_mode),
    .edge_valid     (head_valid),
    .edge_data      (head_data),
    .edge_pop       (head_pop),
    .vtx_rd_valid   (vtx_rd_valid),
    .vtx_rd_index   (vtx_rd_index),
    .vtx_rd_data    (vtx_rd_data),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .geo_valid      (geo_valid),
    .hold           (admission_hold),
    .idle           (subdivide_idle),
    .task_valid     (task_valid),
    .task_tag       (task_tag),
    .task_angles    (task_angles),
    .task_margin    (task_margin),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_hit     (result_hit),
    .result_score   (result_score),
    .verdict_valid  (subdivide_verdict_valid),
    .verdict_ready  (subdivide_verdict_ready),
    .verdict_data   (verdict_data),
    .edge_admitted  (edge_admitted_unused),
    .verdict_sent   (verdict_sent),
    .collision_sent (collision_sent)
  );

  // Tree banks and crossbar
  ec_tree_xbar u_tree (
    .clk         (core_clk),
    .rst         (core_rst[LEAF_TREE]),
    .test_mode   (test_mode),
    .req_valid   (node_req_valid),
    .req_tag     (node_req_tag),
    .req_addr    (node_req_addr),
    .req_credit  (node_req_credit),
    .rsp_valid   (node_rsp_valid),
    .rsp_tag     (node_rsp_tag),
    .rsp_data    (node_rsp_data),
    .wr_valid    (tree_wr_valid),
    .wr_index    (tree_wr_index),
    .wr_data     (load_wr_data),
    .bank_reads  (bank_reads),
    .mbist_en    (mbist_en),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_value (mbist_value),
    .mbist_addr  (mbist_addr),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail_bits[13:6])
  );

  // Load port
  ec_load_port u_load (
    .clk           (core_clk),
    .rst           (core_rst[LEAF_LOAD]),
    .enable        (load_enable),
    .load_valid    (load_port_valid),
    .load_ready    (load_port_ready),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .tree_wr_valid (tree_wr_valid),
    .tree_wr_index (tree_wr_index),
    .vtx_wr_valid  (vtx_wr_valid),
    .vtx_wr_index  (vtx_wr_index),
    .wr_data       (load_wr_data),
    .addr_error    (load_addr_error)
  );

  // Memory BIST
  ec_mbist_ctrl u_mbist (
    .clk         (core_clk),
    .rst         (core_rst[LEAF_MBIST]),
    .start       (mbist_start),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .result      (mbist_result),
    .mbist_en    (mbist_en),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_value (mbist_value),
    .mbist_addr  (mbist_addr),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail_bits)
  );

  // APB register file
  ec_ctl_apb u_apb (
    .pclk              (pclk),
    .rst               (apb_rst[PLEAF_REGS]),
    .port_up           (apb_up),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_rst_n        (core_rst_n),
    .core_geo_valid    (geo_valid),
    .core_idle         (status_idle),
    .core_commit_error (commit_error),
    .core_mbist_run    (status_mbist_run),
    .core_mbist_pass   (status_mbist_pass),
    .core_mbist_fail   (status_mbist_fail),
    .hold              (hold),
    .core_down         (core_down),
    .reg_start         (reg_start),
    .reg_req_word      (reg_req_word),
    .reg_ready         (reg_ready),
    .reg_done          (reg_done),
    .reg_failed        (reg_failed),
    .reg_rsp_word      (reg_rsp_word),
    .commit_start      (commit_start),
    .commit_busy       (commit_busy),
    .commit_index      (commit_index),
    .geo_words         (geo_words),
    .geo_words_valid   (geo_words_valid),
    .load_error_event  (error_event)
  );

  // Register crossing
  ec_ctl_handshake #(
    .REQ_W (6),
    .RSP_W (33)
  ) u_reg_link (
    .src_clk      (pclk),
    .src_rst      (apb_rst[PLEAF_REGS]),
    .src_abort    (core_down),
    .src_start    (reg_start),
    .src_req_data (reg_req_word),
    .src_ready    (reg_ready),
    .src_done     (reg_done),
    .src_failed   (reg_failed),
    .src_rsp_data (reg_rsp_word),
    .dst_clk      (core_clk),
    .dst_rst      (core_rst[LEAF_REGS]),
    .dst_valid    (reg_valid),
    .dst_req_data (reg_word),
    .dst_answer   (reg_answer),
    .dst_rsp_data (reg_answer_word)
  );

  // Core registers
  ec_ctl_core_regs u_core_regs (
    .clk               (core_clk),
    .rst               (core_rst[LEAF_REGS]),
    .req_valid         (reg_valid),
    .req_word          (reg_word),
    .req_answer        (reg_answer),
    .rsp_word          (reg_answer_word),
    .hold_async        (hold),
    .geo_valid         (geo_valid),
    .subdivide_idle    (subdivide_idle),
    .queue_level       (queue_level),
    .queue_head_valid  (head_valid),
    .edge_accepted     (queue_push_valid & queue_push_ready),
    .verdict_sent      (verdict_sent),
    .collision_sent    (collision_sent),
    .result_tests      (result_tests),
    .bank_reads        (bank_reads),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_result      (mbist_result),
    .accept_enable     (accept_enable),
    .load_enable       (load_enable),
    .admission_hold    (admission_hold),
    .clear_errors      (clear_errors),
    .status_idle       (status_idle),
    .status_mbist_run  (status_mbist_run),
    .status_mbist_pass (status_mbist_pass),
    .status_mbist_fail (status_mbist_fail),
    .load_error        (load_addr_error),
    .error_start       (error_start),
    .error_ready       (error_ready),
    .error_done        (error_done),
    .error_failed      (error_failed)
  );

  // Load error crossing
  ec_ctl_handshake #(
    .REQ_W (1),
    .RSP_W (1)
  ) u_error_link (
    .src_clk      (core_clk),
    .src_rst      (core_rst[LEAF_REGS]),
    .src_abort    (1'b0),
    .src_start    (error_start),
    .src_req_data (1'b1),
    .src_ready    (error_ready),
    .src_done     (error_done),
    .src_failed   (error_failed),
    .src_rsp_data (error_rsp_unused),
    .dst_clk      (pclk),
    .dst_rst      (apb_rst[PLEAF_ERROR]),
    .dst_valid    (error_event),
    .dst_req_data (error_word_unused),
    .dst_answer   (error_event),
    .dst_rsp_data (1'b0)
  );

  // Geometry commit
  ec_ctl_commit u_commit (
    .pclk           (pclk),
    .prst           (apb_rst[PLEAF_COMMIT]),
    .core_down      (core_down),
    .start          (commit_start),
    .busy           (commit_busy),
    .geo_index      (commit_index),
    .geo_words       (geo_words),
    .geo_words_valid (geo_words_valid),
    .core_clk       (core_clk),
    .core_rst       (core_rst[LEAF_COMMIT]),
    .clear_errors   (clear_errors),
    .engine_idle    (subdivide_idle),
    .admission_hold (admission_hold),
    .geo_valid      (geo_valid),
    .commit_error   (commit_error),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  // Tiles and their transport registers
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                   tile_rst_n;
    logic                   tile_task_valid;
    logic [TAG_W-1:0]       tile_task_tag;
    logic [POSE_W-1:0]      tile_task_angles;
    logic [LEN_W-1:0]       tile_task_margin;
    logic                   tile_cfg_valid;
    logic [CFG_ADDR_W-1:0]  tile_cfg_addr;
    logic [15:0]            tile_cfg_data;
    logic                   tile_node_req_credit;
    logic                   tile_node_rsp_valid;
    logic [NODE_TAG_W-1:0]  tile_node_rsp_tag;
    logic [NODE_WORD_W-1:0] tile_node_rsp_data;
    logic                   tile_result_valid;
    logic [TAG_W-1:0]       tile_result_tag;
    logic                   tile_result_hit;
    logic [SCORE_W-1:0]     tile_result_score;
    logic [2:0]             tile_result_tests;
    logic                   tile_node_req_valid;
    logic [NODE_TAG_W-1:0]  tile_node_req_tag;
    logic [NODE_W-1:0]      tile_node_req_addr;

    ec_ctl_tile_link u_link (
      .clk                   (core_clk),
      .rst                   (core_rst[LEAF_TILE + t]),
      .test_mode             (test_mode),
      .spine_task_valid      (task_valid[t]),
      .spine_task_tag        (task_tag),
      .spine_task_angles     (task_angles),
      .spine_task_margin     (task_margin),
      .spine_cfg_valid       (cfg_valid),
      .spine_cfg_addr        (cfg_addr),
      .spine_cfg_data        (cfg_data),
      .spine_node_req_credit (node_req_credit[t]),
      .spine_node_rsp_valid  (node_rsp_valid[t]),
      .spine_node_rsp_tag    (node_rsp_tag[NODE_TAG_W*t +: NODE_TAG_W]),
      .spine_node_rsp_data   (node_rsp_data[128*t +: NODE_WORD_W]),
      .spine_result_valid    (result_valid[t]),
      .spine_result_tag      (result_tag[TAG_W*t +: TAG_W]),
      .spine_result_hit      (result_hit[t]),
      .spine_result_score    (result_score[SCORE_W*t +: SCORE_W]),
      .spine_result_tests    (result_tests[3*t +: 3]),
      .spine_node_req_valid  (node_req_valid[t]),
      .spine_node_req_tag    (node_req_tag[NODE_TAG_W*t +: NODE_TAG_W]),
      .spine_node_req_addr   (node_req_addr[NODE_W*t +: NODE_W]),
      .tile_rst_n            (tile_rst_n),
      .tile_task_valid       (tile_task_valid),
      .tile_task_tag         (tile_task_tag),
      .tile_task_angles      (tile_task_angles),
      .tile_task_margin      (tile_task_margin),
      .tile_cfg_valid        (tile_cfg_valid),
      .tile_cfg_addr         (tile_cfg_addr),
      .tile_cfg_data         (tile_cfg_data),
      .tile_node_req_credit  (tile_node_req_credit),
      .tile_node_rsp_valid   (tile_node_rsp_valid),
      .tile_node_rsp_tag     (tile_node_rsp_tag),
      .tile_node_rsp_data    (tile_node_rsp_data),
      .tile_result_valid     (tile_result_valid),
      .tile_result_tag       (tile_result_tag),
      .tile_result_hit       (tile_result_hit),
      .tile_result_score     (tile_result_score),
      .tile_result_tests     (tile_result_tests),
      .tile_node_req_valid   (tile_node_req_valid),
      .tile_node_req_tag     (tile_node_req_tag),
      .tile_node_req_addr    (tile_node_req_addr)
    );
  end

  // Tile instances
  // Scan chain 2t + k of the top runs through chain k of tile t. The spine flops at
  // the head of each chain are inserted by the layout.

  edgecheck_tile u_tile_0 (
    .core_clk        (core_clk),
    .core_rst_n      (g_tile[0].tile_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .task_valid      (g_tile[0].tile_task_valid),
    .task_tag        (g_tile[0].tile_task_tag),
    .task_angles     (g_tile[0].tile_task_angles),
    .task_margin     (g_tile[0].tile_task_margin),
    .result_valid    (g_tile[0].tile_result_valid),
    .result_tag      (g_tile[0].tile_result_tag),
    .result_hit      (g_tile[0].tile_result_hit),
    .result_score    (g_tile[0].tile_result_score),
    .result_tests    (g_tile[0].tile_result_tests),
    .node_req_valid  (g_tile[0].tile_node_req_valid),
    .node_req_tag    (g_tile[0].tile_node_req_tag),
    .node_req_addr   (g_tile[0].tile_node_req_addr),
    .node_req_credit (g_tile[0].tile_node_req_credit),
    .node_rsp_valid  (g_tile[0].tile_node_rsp_valid),
    .node_rsp_tag    (g_tile[0].tile_node_rsp_tag),
    .node_rsp_data   (g_tile[0].tile_node_rsp_data),
    .cfg_valid       (g_tile[0].tile_cfg_valid),
    .cfg_addr        (g_tile[0].tile_cfg_addr),
    .cfg_data        (g_tile[0].tile_cfg_data)
  );

  edgecheck_tile u_tile_1 (
    .core_clk        (core_clk),
    .core_rst_n      (g_tile[1].tile_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .task_valid      (g_tile[1].tile_task_valid),
    .task_tag        (g_tile[1].tile_task_tag),
    .task_angles     (g_tile[1].tile_task_angles),
    .task_margin     (g_tile[1].tile_task_margin),
    .result_valid    (g_tile[1].tile_result_valid),
    .result_tag      (g_tile[1].tile_result_tag),
    .result_hit      (g_tile[1].tile_result_hit),
    .result_score    (g_tile[1].tile_result_score),
    .result_tests    (g_tile[1].tile_result_tests),
    .node_req_valid  (g_tile[1].tile_node_req_valid),
    .node_req_tag    (g_tile[1].tile_node_req_tag),
    .node_req_addr   (g_tile[1].tile_node_req_addr),
    .node_req_credit (g_tile[1].tile_node_req_credit),
    .node_rsp_valid  (g_tile[1].tile_node_rsp_valid),
    .node_rsp_tag    (g_tile[1].tile_node_rsp_tag),
    .node_rsp_data   (g_tile[1].tile_node_rsp_data),
    .cfg_valid       (g_tile[1].tile_cfg_valid),
    .cfg_addr        (g_tile[1].tile_cfg_addr),
    .cfg_data        (g_tile[1].tile_cfg_data)
  );

  edgecheck_tile u_tile_2 (
    .core_clk        (core_clk),
    .core_rst_n      (g_tile[2].tile_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .task_valid      (g_tile[2].tile_task_valid),
    .task_tag        (g_tile[2].tile_task_tag),
    .task_angles     (g_tile[2].tile_task_angles),
    .task_margin     (g_tile[2].tile_task_margin),
    .result_valid    (g_tile[2].tile_result_valid),
    .result_tag      (g_tile[2].tile_result_tag),
    .result_hit      (g_tile[2].tile_result_hit),
    .result_score    (g_tile[2].tile_result_score),
    .result_tests    (g_tile[2].tile_result_tests),
    .node_req_valid  (g_tile[2].tile_node_req_valid),
    .node_req_tag    (g_tile[2].tile_node_req_tag),
    .node_req_addr   (g_tile[2].tile_node_req_addr),
    .node_req_credit (g_tile[2].tile_node_req_credit),
    .node_rsp_valid  (g_tile[2].tile_node_rsp_valid),
    .node_rsp_tag    (g_tile[2].tile_node_rsp_tag),
    .node_rsp_data   (g_tile[2].tile_node_rsp_data),
    .cfg_valid       (g_tile[2].tile_cfg_valid),
    .cfg_addr        (g_tile[2].tile_cfg_addr),
    .cfg_data        (g_tile[2].tile_cfg_data)
  );

  edgecheck_tile u_tile_3 (
    .core_clk        (core_clk),
    .core_rst_n      (g_tile[3].tile_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .task_valid      (g_tile[3].tile_task_valid),
    .task_tag        (g_tile[3].tile_task_tag),
    .task_angles     (g_tile[3].tile_task_angles),
    .task_margin     (g_tile[3].tile_task_margin),
    .result_valid    (g_tile[3].tile_result_valid),
    .result_tag      (g_tile[3].tile_result_tag),
    .result_hit      (g_tile[3].tile_result_hit),
    .result_score    (g_tile[3].tile_result_score),
    .result_tests    (g_tile[3].tile_result_tests),
    .node_req_valid  (g_tile[3].tile_node_req_valid),
    .node_req_tag    (g_tile[3].tile_node_req_tag),
    .node_req_addr   (g_tile[3].tile_node_req_addr),
    .node_req_credit (g_tile[3].tile_node_req_credit),
    .node_rsp_valid  (g_tile[3].tile_node_rsp_valid),
    .node_rsp_tag    (g_tile[3].tile_node_rsp_tag),
    .node_rsp_data   (g_tile[3].tile_node_rsp_data),
    .cfg_valid       (g_tile[3].tile_cfg_valid),
    .cfg_addr        (g_tile[3].tile_cfg_addr),
    .cfg_data        (g_tile[3].tile_cfg_data)
  );

  edgecheck_tile u_tile_4 (
    .core_clk        (core_clk),
    .core_rst_n      (g_tile[4].tile_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .task_valid      (g_tile[4].tile_task_valid),
    .task_tag        (g_tile[4].tile_task_tag),
    .task_angles     (g_tile[4].tile_task_angles),
    .task_margin     (g_tile[4].tile_task_margin),
    .result_valid    (g_tile[4].tile_result_valid),
    .result_tag      (g_tile[4].tile_result_tag),
    .result_hit      (g_tile[4].tile_result_hit),
    .result_score    (g_tile[4].tile_result_score),
    .result_tests    (g_tile[4].tile_result_tests),
    .node_req_valid  (g_tile[4].tile_node_req_valid),
    .node_req_tag    (g_tile[4].tile_node_req_tag),
    .node_req_addr   (g_tile[4].tile_node_req_addr),
    .node_req_credit (g_tile[4].tile_node_req_credit),
    .node_rsp_valid  (g_tile[4].tile_node_rsp_valid),
    .node_rsp_tag    (g_tile[4].tile_node_rsp_tag),
    .node_rsp_data   (g_tile[4].tile_node_rsp_data),
    .cfg_valid       (g_tile[4].tile_cfg_valid),
    .cfg_addr        (g_tile[4].tile_cfg_addr),
    .cfg_data        (g_tile[4].tile_cfg_data)
  );

  edgecheck_tile u_tile_5 (
    .core_clk        (core_clk),
    .core_rst_n      (g_tile[5].tile_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .task_valid      (g_tile[5].tile_task_valid),
    .task_tag        (g_tile[5].tile_task_tag),
    .task_angles     (g_tile[5].tile_task_angles),
    .task_margin     (g_tile[5].tile_task_margin),
    .result_valid    (g_tile[5].tile_result_valid),
    .result_tag      (g_tile[5].tile_result_tag),
    .result_hit      (g_tile[5].tile_result_hit),
    .result_score    (g_tile[5].tile_result_score),
    .result_tests    (g_tile[5].tile_result_tests),
    .node_req_valid  (g_tile[5].tile_node_req_valid),
    .node_req_tag    (g_tile[5].tile_node_req_tag),
    .node_req_addr   (g_tile[5].tile_node_req_addr),
    .node_req_credit (g_tile[5].tile_node_req_credit),
    .node_rsp_valid  (g_tile[5].tile_node_rsp_valid),
    .node_rsp_tag    (g_tile[5].tile_node_rsp_tag),
    .node_rsp_data   (g_tile[5].tile_node_rsp_data),
    .cfg_valid       (g_tile[5].tile_cfg_valid),
    .cfg_addr        (g_tile[5].tile_cfg_addr),
    .cfg_data        (g_tile[5].tile_cfg_data)
  );

  edgecheck_tile u_tile_6 (
    .core_clk        (core_clk),
    .core_rst_n      (g_tile[6].tile_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .task_valid      (g_tile[6].tile_task_valid),
    .task_tag        (g_tile[6].tile_task_tag),
    .task_angles     (g_tile[6].tile_task_angles),
    .task_margin     (g_tile[6].tile_task_margin),
    .result_valid    (g_tile[6].tile_result_valid),
    .result_tag      (g_tile[6].tile_result_tag),
    .result_hit      (g_tile[6].tile_result_hit),
    .result_score    (g_tile[6].tile_result_score),
    .result_tests    (g_tile[6].tile_result_tests),
    .node_req_valid  (g_tile[6].tile_node_req_valid),
    .node_req_tag    (g_tile[6].tile_node_req_tag),
    .node_req_addr   (g_tile[6].tile_node_req_addr),
    .node_req_credit (g_tile[6].tile_node_req_credit),
    .node_rsp_valid  (g_tile[6].tile_node_rsp_valid),
    .node_rsp_tag    (g_tile[6].tile_node_rsp_tag),
    .node_rsp_data   (g_tile[6].tile_node_rsp_data),
    .cfg_valid       (g_tile[6].tile_cfg_valid),
    .cfg_addr        (g_tile[6].tile_cfg_addr),
    .cfg_data        (g_tile[6].tile_cfg_data)
  );

  edgecheck_tile u_tile_7 (
    .core_clk        (core_clk),
    .core_rst_n      (g_tile[7].tile_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .task_valid      (g_tile[7].tile_task_valid),
    .task_tag        (g_tile[7].tile_task_tag),
    .task_angles     (g_tile[7].tile_task_angles),
    .task_margin     (g_tile[7].tile_task_margin),
    .result_valid    (g_tile[7].tile_result_valid),
    .result_tag      (g_tile[7].tile_result_tag),
    .result_hit      (g_tile[7].tile_result_hit),
    .result_score    (g_tile[7].tile_result_score),
    .result_tests    (g_tile[7].tile_result_tests),
    .node_req_valid  (g_tile[7].tile_node_req_valid),
    .node_req_tag    (g_tile[7].tile_node_req_tag),
    .node_req_addr   (g_tile[7].tile_node_req_addr),
    .node_req_credit (g_tile[7].tile_node_req_credit),
    .node_rsp_valid  (g_tile[7].tile_node_rsp_valid),
    .node_rsp_tag    (g_tile[7].tile_node_rsp_tag),
    .node_rsp_data   (g_tile[7].tile_node_rsp_data),
    .cfg_valid       (g_tile[7].tile_cfg_valid),
    .cfg_addr        (g_tile[7].tile_cfg_addr),
    .cfg_data        (g_tile[7].tile_cfg_data)
  );

endmodule
