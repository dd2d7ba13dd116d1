// Stimulus, scoreboard and tests of the engine testbench
`timescale 1ns/1ps

package ec_bench_pkg;
  import edgecheck_pkg::*;
  import ec_case_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_RESULT = 12'h010;
  localparam logic [11:0] ADDR_EDGE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_VERDICT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_COLLISION_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_TEST_COUNT = 12'h020;
  localparam logic [11:0] ADDR_BANK_READ_COUNT = 12'h024;
  localparam logic [11:0] ADDR_QUEUE_LEVEL = 12'h028;
  localparam logic [11:0] ADDR_GEO = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4543_4B01;

  localparam logic [31:0] CMD_COMMIT = 32'h1;
  localparam logic [31:0] CMD_MBIST_START = 32'h2;
  localparam logic [31:0] CMD_CLEAR_ERRORS = 32'h4;

  // STATUS bits
  localparam int CORE_UP = 0;
  localparam int GEO_VALID = 1;
  localparam int IDLE = 2;
  localparam int COMMIT_BUSY = 3;
  localparam int COMMIT_ERROR = 4;
  localparam int MBIST_BUSY = 5;
  localparam int MBIST_DONE = 6;
  localparam int MBIST_FAIL = 7;
  localparam int LOAD_ERROR = 8;

  // stream driver modes
  localparam int PORT_IDLE = 0;
  localparam int PORT_RUN = 1;
  localparam int PORT_PROBE = 2;

  // edges that the source tops itself up with
  localparam int REFILL_NONE = 0;
  localparam int REFILL_CASE = 1;
  localparam int REFILL_STILL = 2;


  // A CTRL write reaches the core through a two-flop synchroniser, and we
  // allow one core cycle more than its three. A presetn clears CTRL through
  // the pclk reset tree first, which may take up to four pclk cycles.
  localparam longint HOLD_LAG_CYCLES = 4;
  localparam real PRESETN_HOLD_LAG_NS = 40.0;

  localparam int APB_WAIT_LIMIT = 256;

  // edge offers against an MBIST start, in core cycles after its post
  localparam int MBIST_RACE_FIRST = 22;
  localparam int MBIST_RACE_ATTEMPTS = 8;

  // A presetn that cuts a tree update leaves a loop or a deep fan-out in the
  // banks. The engine reads IDLE 814 ns and 117,394 ns after HOLD is written
  // again, and we allow about twice each.
  localparam real CUT_UPDATE_IDLE_NS = 1600.0;
  localparam real FAN_UPDATE_IDLE_NS = 240000.0;

  // Load port closing: its causes, the reserved word's first offer in core
  // cycles after the trigger, and the attempts to meet the closing cycle
  localparam int CLOSE_BY_HOLD = 0;
  localparam int CLOSE_BY_PRESETN = 1;
  localparam int CLOSE_BY_MBIST = 2;
  localparam int CLOSE_FIRST_OFFER = 150;
  localparam int CLOSE_ATTEMPTS = 6;

  // commits against HOLD: edges queued for the race, and the orders of the writes
  localparam int RACE_EDGES = 12;
  localparam int RACE_CLEAR_THEN_COMMIT = 0;
  localparam int RACE_COMMIT_THEN_CLEAR = 1;
  localparam int RACE_CLEAR_SET_COMMIT = 2;

  // queue tests of the random runs
  localparam int FULL_RATE_EDGES = 16;
  localparam int FULL_QUEUE_VERDICTS = 24;

  // In the workload we keep 16 edges queued behind the 8 active ones, which
  // keeps the scheduler full without filling the queue.
  localparam int WORKLOAD_OUTSTANDING = 24;
  localparam int WORKLOAD_WINDOW = 3000;
  localparam int REFILL_LEVEL = 96;
  localparam real STATUS_LAG_NS = 40.0;

  // The workload's rates must stay at 93.75% of the ceiling of three test
  // units and one bank read a cycle for each tile.
  localparam longint WORKLOAD_TESTS_PER_KCYCLE = 22500;
  localparam longint WORKLOAD_READS_PER_KCYCLE = 7500;

  class EdgecheckBench;
    CaseFiles scene;

    // Port values at the last core_clk edge, handed over by the testbench top.
    // The top alone drives the engine's ports. We hold no virtual interface,
    // because the Verilator build leaves design logic that reads only what
    // class code writes without its updates.
    longint                    cycle = 0;
    longint                    pclk_cycle = 0;
    real                       core_edge_ns = 0.0;
    logic                      core_rst_n = 1'b0;
    logic                      edge_valid = 1'b0;
    logic                      edge_ready = 1'b0;
    logic [EDGE_DATA_W-1:0]    edge_data = '0;
    logic                      verdict_valid = 1'b0;
    logic                      verdict_ready = 1'b0;
    logic [VERDICT_DATA_W-1:0] verdict_data = '0;
    logic                      load_valid = 1'b0;
    logic                      load_ready = 1'b0;
    logic [LOAD_ADDR_W-1:0]    load_addr = '0;
    logic [LOAD_DATA_W-1:0]    load_data = '0;

    // reset levels as the testbench top drives them
    logic core_rst_n_driven = 1'b0;
    logic presetn_driven = 1'b0;

    // run settings
    real   period_ns = 0.952;
    string test_name = "smoke";
    string case_name = "random_a";
    int    seed = 1;

    // failures
    int failures = 0;
    bit reported [string];

    // random streams
    int unsigned source_random;
    int unsigned sink_random;
    int unsigned load_random;

    // scoreboard
    expect_t     awaiting [int];
    bit          lost_id [int];
    bit          id_used [int];
    int          next_fresh_id = 0;
    logic [63:0] edge_queue [$];
    expect_t     edge_expect_queue [$];
    int          edges_since_reset = 0;
    int          verdicts_since_reset = 0;
    int          collisions_since_reset = 0;
    int          verdicts_total = 0;
    longint      last_verdict_cycle = 0;
    int          core_reset_events = 0;

    // Edges judged on a mixed tree need only one verdict under their own
    // identifier. Edges that may meet either of two geometries have a second
    // expectation, and we keep which of the two each verdict fits.
    bit          any_verdict [int];
    expect_t     other_expect [int];
    bit [1:0]    verdict_fits [int];

    // edge source
    int          source_mode = PORT_IDLE;
    int          source_gap_pct = 0;
    int          source_refill = REFILL_NONE;
    int          source_limit = 0;
    longint      source_from_cycle = 0;
    longint      last_edge_cycle = 0;
    int          refill_next = 0;
    bit          edge_offer_probe = 1'b0;
    logic [63:0] probe_edge_word = 64'h0000_FFFF_0000_0001;

    // verdict sink
    int sink_ready_pct = 100;

    // load driver
    int           load_mode = PORT_IDLE;
    int           load_gap_pct = 0;
    bit           load_offer_probe = 1'b0;
    logic [11:0]  load_addr_queue [$];
    logic [127:0] load_data_queue [$];
    longint       last_load_cycle = 0;
    logic [127:0] last_load_data = '0;
    int           reserved_loads = 0;
    longint       load_from_cycle = 0;

    // the cycle in which load_ready last fell, and the first cycle of the word on offer
    longint       load_close_cycle = 0;
    longint       load_offer_cycle = 0;
    bit           load_ready_before = 1'b0;
    bit           load_offer_held = 1'b0;

    // port monitors
    bit     monitors_on = 1'b0;
    bit     hold_set = 1'b0;
    longint hold_deadline = 0;
    bit     commit_since_reset = 1'b0;
    bit     ready_watch = 1'b0;
    real    ready_high_times [$];
    longint quiet_since = 0;
    longint max_quiet = 0;

    function new();
      scene = new();
    endfunction

    // State that other processes read is written through these functions.
    // The Verilator build drops the first of two direct writes to one member
    // from a task when only a wait lies between them.
    function void set_source_mode(int mode);
      source_mode = mode;
    endfunction

    function void set_load_mode(int mode);
      load_mode = mode;
    endfunction

    function void set_withdraw(bit edge_value, bit load_value);
      withdraw_edge_request = edge_value;
      withdraw_load_request = load_value;
    endfunction

    function void set_source_from(longint first_cycle);
      source_from_cycle = first_cycle;
    endfunction

    function void set_load_from(longint first_cycle);
      load_from_cycle = first_cycle;
    endfunction

    function void set_refill(int kind, int limit = 0);
      refill_next = 0;
      source_refill = kind;
      source_limit = limit;
    endfunction

    function void set_ready_watch(bit value);
      ready_watch = value;
    endfunction

    function void set_sink_ready(int percent);
      sink_ready_pct = percent;
    endfunction

    function void note_hold(bit value, longint lag = HOLD_LAG_CYCLES);
      hold_set = value;
      if (!value)
        hold_deadline = cycle + lag;
    endfunction

    bit first_after_presetn = 1'b0;

    function void note_presetn_release();
      first_after_presetn = 1'b1;
    endfunction

    function void clear_first_after_presetn();
      first_after_presetn = 1'b0;
    endfunction

    function void set_reset_requests(logic core_level, logic apb_level);
      core_rst_request = core_level;
      presetn_request = apb_level;
    endfunction

    // failures
    function void fail(string message);
      failures++;
      $display("BENCH FAIL: %s (%0.3f ns, cycle %0d)", message, $realtime, cycle);
    endfunction

    // Port monitors would repeat a fault in every cycle, so they report each kind once
    function void fail_once(string kind, string message);
      if (reported.exists(kind))
        return;
      reported[kind] = 1'b1;
      fail(message);
    endfunction

    function void finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
        $error("test %s failed", test_name);
      end
      $finish;
    endfunction

    // random numbers
    function int unsigned step_random(inout int unsigned state);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function bit chance(inout int unsigned state, input int percent);
      return (step_random(state) % 100) < percent;
    endfunction

    // edge identifiers
    function int fresh_id();
      while (id_used.exists(next_fresh_id))
        next_fresh_id++;
      id_used[next_fresh_id] = 1'b1;
      return next_fresh_id;
    endfunction

    // Edges of the case go out under their own identifiers the first time and
    // under fresh ones after that, so every edge of a run has its own identifier.
    function void queue_case_edges(int first, int count);
      logic [63:0] word;
      int          id;
      for (int k = first; k < first + count && k < scene.edge_total; k++) begin
        word = scene.edges[k];
        id = int'(word[47:32]);
        if (id_used.exists(id))
          id = fresh_id();
        else
          id_used[id] = 1'b1;
        word[47:32] = id[15:0];
        edge_queue.push_back(word);
        edge_expect_queue.push_back(scene.expects[k]);
      end
    endfunction

    function void queue_all_edges();
      queue_case_edges(0, scene.edge_total);
    endfunction

    // Edges of a count case stay at one pose, and all of them are free
    function void queue_still_edges(int count);
      logic [63:0] word;
      for (int k = 0; k < count; k++) begin
        word = scene.edges[k % scene.edge_total];
        word[47:32] = 16'(fresh_id());
        edge_queue.push_back(word);
        edge_expect_queue.push_back('0);
      end
    endfunction

    function bit fits(logic [31:0] word, expect_t expected);
      if (word[16] != expected[256])
        return 1'b0;
      return word[16] ? expected[int'(word[24:17])] : word[24:17] == 0;
    endfunction

    function void take_verdict(logic [31:0] word);
      int      id;
      int      start;
      expect_t expected;

      if ($isunknown(word)) begin
        fail($sformatf("verdict word %08h has unknown bits", word));
        return;
      end
      id = int'(word[15:0]);
      start = int'(word[24:17]);
      if (lost_id.exists(id)) begin
        fail($sformatf("verdict %08h names edge %04h, which was accepted before the last core reset", word, id));
        return;
      end
      if (!awaiting.exists(id)) begin
        fail($sformatf("verdict %08h names edge %04h, which is not waiting for a verdict", word, id));
        return;
      end
      expected = awaiting[id];
      awaiting.delete(id);
      verdicts_since_reset++;
      verdicts_total++;
      last_verdict_cycle = cycle;
      if (word[16])
        collisions_since_reset++;

      if (word[31:25] != 0)
        fail($sformatf("verdict %08h has reserved bits set", word));
      if (any_verdict.exists(id)) begin
        any_verdict.delete(id);
        if (!word[16] && start != 0)
          fail($sformatf("free verdict for edge %04h carries start %0d", id, start));
        return;
      end
      if (other_expect.exists(id)) begin
        verdict_fits[id] = {fits(word, other_expect[id]), fits(word, expected)};
        other_expect.delete(id);
        if (verdict_fits[id] == 2'b00 && word[16])
          fail($sformatf("edge %04h judged a collision at start %0d, which neither geometry gives", id, start));
        else if (verdict_fits[id] == 2'b00)
          fail($sformatf("edge %04h judged free, which neither geometry gives", id));
        return;
      end
      if (word[16] != expected[256])
        fail($sformatf("edge %04h judged %s, expected %s", id, word[16] ? "collision" : "free",
                       expected[256] ? "collision" : "free"));
      else if (word[16] && !expected[start])
        fail($sformatf("edge %04h collides at start %0d, which is not an acceptable start", id, start));
      else if (!word[16] && start != 0)
        fail($sformatf("free verdict for edge %04h carries start %0d", id, start));
    endfunction

    // edge source, stepped by the testbench top at every core_clk edge
    bit          edge_next_valid = 1'b0;
    logic [63:0] edge_next_data = '0;
    bit          withdraw_edge_request = 1'b0;
    bit          withdraw_load_request = 1'b0;

    function void source_step();
      if (edge_valid && edge_ready === 1'b1) begin
        if (edge_offer_probe) begin
          fail_once("probe_edge", "an edge offered around a core reset was taken");
        end else begin
          void'(edge_queue.pop_front());
          if (core_rst_n) begin
            awaiting[int'(edge_data[47:32])] = edge_expect_queue.pop_front();
            edges_since_reset++;
            last_edge_cycle = cycle;
          end else begin
            void'(edge_expect_queue.pop_front());
            lost_id[int'(edge_data[47:32])] = 1'b1;
          end
        end
      end

      if (source_refill == REFILL_CASE && edge_queue.size() < REFILL_LEVEL) begin
        queue_case_edges(refill_next, 32);
        refill_next = (refill_next + 32 >= scene.edge_total) ? 0 : refill_next + 32;
      end else if (source_refill == REFILL_STILL && edge_queue.size() < REFILL_LEVEL) begin
        queue_still_edges(32);
      end

      edge_next_valid = edge_valid;
      edge_next_data = edge_data;
      if (withdraw_edge_request) begin
        edge_offer_probe = 1'b0;
        edge_next_valid = 1'b0;
      end else if (!edge_valid || edge_ready === 1'b1) begin
        case (source_mode)
          PORT_RUN: begin
            edge_offer_probe = 1'b0;
            edge_next_valid = edge_queue.size() > 0 && !chance(source_random, source_gap_pct) &&
                              (source_limit == 0 || awaiting.size() < source_limit) && cycle >= source_from_cycle;
            if (edge_next_valid)
              edge_next_data = edge_queue[0];
          end
          PORT_PROBE: begin
            edge_offer_probe = 1'b1;
            edge_next_valid = 1'b1;
            edge_next_data = probe_edge_word;
          end
          default: begin
            edge_offer_probe = 1'b0;
            edge_next_valid = 1'b0;
          end
        endcase
      end
    endfunction

    // Offers are given up only when a test withdraws them after a reset
    task withdraw_edge();
      set_source_mode(PORT_IDLE);
      set_withdraw(1'b1, 1'b0);
      wait_core_cycles(2);
      set_withdraw(1'b0, 1'b0);
    endtask

    task withdraw_load();
      set_load_mode(PORT_IDLE);
      set_withdraw(1'b0, 1'b1);
      wait_core_cycles(2);
      set_withdraw(1'b0, 1'b0);
    endtask

    // verdict sink
    bit          verdict_next_ready = 1'b0;
    logic        verdict_held = 1'b0;
    logic [31:0] verdict_held_data;
    int          verdict_held_resets = 0;

    function void sink_step();
      if (monitors_on) begin
        if (verdict_held && verdict_held_resets == core_reset_events && core_rst_n) begin
          if (verdict_valid !== 1'b1)
            fail_once("verdict_drop", "verdict_valid fell before its transfer");
          else if (verdict_data !== verdict_held_data)
            fail_once("verdict_change", "verdict_data changed before its transfer");
        end
        if (verdict_valid === 1'b1 && verdict_ready)
          take_verdict(verdict_data);
      end
      verdict_held = monitors_on && verdict_valid === 1'b1 && !verdict_ready;
      verdict_held_data = verdict_data;
      verdict_held_resets = core_reset_events;
      verdict_next_ready = chance(sink_random, sink_ready_pct);
    endfunction

    // load driver
    bit           load_next_valid = 1'b0;
    logic [11:0]  load_next_addr = '0;
    logic [127:0] load_next_data = '0;

    function void loader_step();
      if (load_valid && load_ready === 1'b1) begin
        if (load_offer_probe) begin
          fail_once("probe_load", "a load offered around a core reset was taken");
        end else begin
          void'(load_addr_queue.pop_front());
          void'(load_data_queue.pop_front());
          last_load_cycle = cycle;
          last_load_data = load_data;
          if (load_addr >= 12'hC00)
            reserved_loads++;
        end
      end

      if (load_ready !== 1'b1 && load_ready_before)
        load_close_cycle = cycle;
      if (load_valid && !load_offer_held)
        load_offer_cycle = cycle;
      load_ready_before = load_ready === 1'b1;
      load_offer_held = load_valid && load_ready !== 1'b1;

      load_next_valid = load_valid;
      load_next_addr = load_addr;
      load_next_data = load_data;
      if (withdraw_load_request) begin
        load_offer_probe = 1'b0;
        load_next_valid = 1'b0;
      end else if (!load_valid || load_ready === 1'b1) begin
        case (load_mode)
          PORT_RUN: begin
            load_offer_probe = 1'b0;
            load_next_valid = load_addr_queue.size() > 0 && !chance(load_random, load_gap_pct) &&
                              cycle >= load_from_cycle;
            if (load_next_valid) begin
              load_next_addr = load_addr_queue[0];
              load_next_data = load_data_queue[0];
            end
          end
          PORT_PROBE: begin
            load_offer_probe = 1'b1;
            load_next_valid = 1'b1;
            load_next_addr = 12'h000;
            load_next_data = '0;
          end
          default: begin
            load_offer_probe = 1'b0;
            load_next_valid = 1'b0;
          end
        endcase
      end
    endfunction

    // port monitors
    logic core_rst_seen = 1'b0;

    function void monitor_step();
      longint since;
      begin
        if (monitors_on) begin
          if ($isunknown({edge_ready, load_ready, verdict_valid}))
            fail_once("x_handshake", "edge_ready, load_ready or verdict_valid is unknown after reset");

          if (!core_rst_n) begin
            if (edge_ready === 1'b1)
              fail_once("edge_ready_reset", "edge_ready is high while core_rst_n is asserted");
            if (load_ready === 1'b1)
              fail_once("load_ready_reset", "load_ready is high while core_rst_n is asserted");
            if (verdict_valid === 1'b1)
              fail_once("verdict_valid_reset", "verdict_valid is high while core_rst_n is asserted");
          end else begin
            if (!core_rst_seen) begin
              if (edge_ready === 1'b1)
                fail_once("edge_ready_release", "edge_ready is high in the first cycle after core reset");
              if (load_ready === 1'b1)
                fail_once("load_ready_release", "load_ready is high in the first cycle after core reset");
            end
            if (edge_ready === 1'b1 && !commit_since_reset)
              fail_once("edge_ready_geo", "edge_ready rose after a core reset before any commit");
            if (load_ready === 1'b1 && !hold_set && cycle > hold_deadline)
              fail_once("load_ready_hold", "load_ready is high while CTRL.HOLD is clear");
          end

          if (ready_watch && (edge_ready === 1'b1 || load_ready === 1'b1))
            ready_high_times.push_back($realtime);

          // longest wait for a verdict while edges are active and the sink is ready
          if (awaiting.size() == 0 || sink_ready_pct < 100) begin
            quiet_since = cycle;
          end else begin
            since = last_verdict_cycle > quiet_since ? last_verdict_cycle : quiet_since;
            if (cycle - since > max_quiet)
              max_quiet = cycle - since;
          end
        end
        core_rst_seen = core_rst_n;
      end
    endfunction

    // The workload's window, for the project's tile-load check, which watches
    // the tile ports from outside the bench
    bit window_open = 1'b0;

    function void set_window(bit value);
      window_open = value;
    endfunction

    function void start();
      source_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
      sink_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
      load_random = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    endfunction

    // APB accesses
    function bit pclk_register(logic [11:0] addr);
      logic [11:0] word = {addr[11:2], 2'b00};
      return word <= ADDR_STATUS || (word >= ADDR_GEO && 32'(word) < 32'(ADDR_GEO) + 4 * CFG_WORDS);
    endfunction

    // The testbench top runs the APB requester. It drives the setup phase as
    // soon as a request is posted, so a test can start an access between
    // clock edges (right after presetn rises, for example).
    bit          apb_pending = 1'b0;
    bit          apb_request_write;
    logic [11:0] apb_request_addr;
    logic [31:0] apb_request_data;
    logic [31:0] apb_response_data;
    logic        apb_response_error;
    int          apb_response_waits;
    real         apb_response_ns;

    // pclk edges at which the completer answered while presetn was low
    int          apb_answers_in_reset = 0;
    real         apb_answer_in_reset_ns = 0.0;

    function void apb_port_step(logic presetn_level, logic pready, logic pslverr);
      if (monitors_on && presetn_level === 1'b0 && (pready === 1'b1 || pslverr === 1'b1)) begin
        if (apb_answers_in_reset == 0)
          apb_answer_in_reset_ns = $realtime;
        apb_answers_in_reset++;
      end
    endfunction

    task apb_post(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
      apb_request_write = write;
      apb_request_addr = addr;
      apb_request_data = wdata;
      apb_pending = 1'b1;
      wait (!apb_pending);
    endtask

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, input bit expect_error);
      string kind = write ? "write" : "read";
      bit    crossing;

      // A CMD write with MBIST_START or CLEAR_ERRORS asks the core, and the
      // first access after presetn meets the completer's reset synchroniser.
      crossing = (write && addr[11:2] == ADDR_CMD[11:2] && (wdata & (CMD_MBIST_START | CMD_CLEAR_ERRORS)) != 0) ||
                 first_after_presetn;
      clear_first_after_presetn();

      apb_post(write, addr, wdata);
      rdata = apb_response_data;

      if (apb_response_waits >= APB_WAIT_LIMIT)
        fail($sformatf("APB %s of %03h never completed", kind, addr));
      else if (apb_response_error !== expect_error)
        fail($sformatf("APB %s of %03h completed with pslverr %b, expected %b", kind, addr, apb_response_error,
                       expect_error));
      else if (!expect_error && pclk_register(addr) && !crossing && apb_response_waits != 0)
        fail($sformatf("APB %s of pclk register %03h took %0d wait states", kind, addr, apb_response_waits));
    endtask

    task apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
      logic [31:0] unused;
      apb_access(1'b1, addr, data, unused, expect_error);
    endtask

    task apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
      apb_access(1'b0, addr, '0, data, expect_error);
    endtask

    task expect_register(input logic [11:0] addr, input logic [31:0] expected, input string name);
      logic [31:0] value;
      apb_read(addr, value);
      if (value !== expected)
        fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    endtask

    task read_status(output logic [31:0] status);
      apb_read(ADDR_STATUS, status);
    endtask

    task expect_status_bit(input int index, input bit value, input string name);
      logic [31:0] status;
      read_status(status);
      if (status[index] !== value)
        fail($sformatf("STATUS.%s is %b, expected %b (STATUS %03h)", name, status[index], value, status[8:0]));
    endtask

    task wait_status_bit(input int index, input bit value, input string name, input int reads = 2000);
      logic [31:0] status;
      for (int k = 0; k < reads; k++) begin
        read_status(status);
        if (status[index] === value)
          return;
      end
      fail($sformatf("STATUS.%s did not become %b (STATUS %03h)", name, value, status[8:0]));
    endtask

    // control
    task set_hold(input bit value);
      if (value)
        note_hold(1'b1);
      apb_write(ADDR_CTRL, {31'b0, value});
      if (!value)
        note_hold(1'b0);
    endtask

    task wait_core_cycles(input int count);
      longint target = cycle + count;
      wait (cycle >= target);
    endtask

    task wait_pclk_cycles(input int count);
      longint target = pclk_cycle + count;
      wait (pclk_cycle >= target);
    endtask

    // Resets are driven by the testbench top, off the clock edges, on request.
    // It calls note_core_reset at the very moment core_rst_n falls.
    logic core_rst_request = 1'b0;
    logic presetn_request = 1'b0;

    function void note_core_reset();
      core_reset_events++;
      commit_since_reset = 1'b0;
      foreach (awaiting[id])
        lost_id[id] = 1'b1;
      awaiting.delete();
      edges_since_reset = 0;
      verdicts_since_reset = 0;
      collisions_since_reset = 0;
    endfunction

    task assert_core_reset();
      set_reset_requests(1'b0, presetn_request);
      wait (core_rst_n_driven === 1'b0);
    endtask

    task release_core_reset();
      set_reset_requests(1'b1, presetn_request);
      wait (core_rst_n_driven === 1'b1);
    endtask

    task assert_apb_reset();
      set_reset_requests(core_rst_request, 1'b0);
      wait (presetn_driven === 1'b0);
      note_hold(1'b0, longint'(PRESETN_HOLD_LAG_NS / period_ns) + 1);
    endtask

    task release_apb_reset();
      set_reset_requests(core_rst_request, 1'b1);
      wait (presetn_driven === 1'b1);
      note_presetn_release();
    endtask

    // Both domains from power-up. Gate-level runs start from random state, so
    // nothing is judged until the reset has been held for a while.
    task reset_both();
      wait_core_cycles(16);
      monitors_on = 1'b1;
      wait_pclk_cycles(8);
      release_apb_reset();
      wait_pclk_cycles(3);
      release_core_reset();
      wait_pclk_cycles(2);
      wait_status_bit(CORE_UP, 1'b1, "CORE_UP", 50);
    endtask

    // case files and set-up
    task read_case_files(input string name);
      string problem;
      problem = scene.read_case(name);
      if (problem != "") begin
        fail({"case ", name, ": ", problem});
        finish_run();
      end
    endtask

    logic [15:0] committed_geometry [CFG_WORDS];

    task write_geometry();
      for (int k = 0; k < CFG_WORDS; k++)
        apb_write(ADDR_GEO + 12'(4 * k), {16'h0, scene.geometry[k]});
      committed_geometry = scene.geometry;
    endtask

    task check_geometry(input string when, input int stride = 1);
      logic [31:0] value;
      for (int k = 0; k < CFG_WORDS; k += stride) begin
        apb_read(ADDR_GEO + 12'(4 * k), value);
        if (value !== {16'h0, scene.geometry[k]}) begin
          fail($sformatf("GEO[%0d] reads %08h %s, expected %04h", k, value, when, scene.geometry[k]));
          return;
        end
      end
    endtask

    task commit_geometry();
      logic [31:0] status;
      commit_since_reset = 1'b1;
      apb_write(ADDR_CMD, CMD_COMMIT);
      wait_status_bit(COMMIT_BUSY, 1'b0, "COMMIT_BUSY");
      wait_status_bit(GEO_VALID, 1'b1, "GEO_VALID", 20);
      read_status(status);
      if (status[COMMIT_ERROR] !== 1'b0)
        fail("STATUS.COMMIT_ERROR is set after a clean commit");
    endtask

    // We load only the nodes that hold a word and the vertices that an edge
    // names, which saves thousands of load cycles. No tree reaches an all-zero
    // node, because that word is an inner node whose one child is the root.
    function void queue_memory_loads();
      bit named [int];
      foreach (scene.edges[k]) begin
        named[int'(scene.edges[k][9:0])] = 1'b1;
        named[int'(scene.edges[k][25:16])] = 1'b1;
      end
      for (int n = 0; n < NODES; n++)
        if (scene.nodes[n] != 0) begin
          load_addr_queue.push_back(12'(n));
          load_data_queue.push_back(scene.nodes[n]);
        end
      for (int v = 0; v < VERTICES; v++)
        if (named.exists(v) || scene.vertices[v] != 0) begin
          load_addr_queue.push_back(12'h800 + 12'(v));
          load_data_queue.push_back(scene.vertices[v]);
        end
    endfunction

    task run_loads(input string what);
      longint start = cycle;
      set_load_mode(PORT_RUN);
      while (load_addr_queue.size() > 0 || load_valid) begin
        wait_core_cycles(1);
        if (cycle - start > 40000) begin
          fail($sformatf("%s: %0d loads still not taken", what, load_addr_queue.size()));
          break;
        end
      end
      set_load_mode(PORT_IDLE);
    endtask

    task load_memories();
      queue_memory_loads();
      run_loads("tree and vertex load");
    endtask

    // The loads go in through the load port while the geometry crosses over APB
    task setup_case(input string name);
      read_case_files(name);
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      fork
        load_memories();
        begin
          write_geometry();
          commit_geometry();
        end
      join
      set_hold(1'b0);
    endtask

    // A count case keeps the committed arm and loads a tree on which every
    // walk of its edges makes the same reads and tests (see the generator).
    logic [31:0] count_tests_start;
    logic [31:0] count_reads_start;

    task setup_count_case(input string name);
      read_case_files(name);
      foreach (committed_geometry[k])
        if (scene.geometry[k] !== committed_geometry[k]) begin
          fail($sformatf("case %s has another GEO[%0d] than the committed arm", name, k));
          break;
        end
      if (scene.walk_reads == 0)
        fail($sformatf("case %s gives no reads and tests of its walks", name));
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      apb_read(ADDR_TEST_COUNT, count_tests_start);
      apb_read(ADDR_BANK_READ_COUNT, count_reads_start);
      load_memories();
      set_hold(1'b0);
    endtask

    // Every walk since setup_count_case must have made the case's reads and
    // tests, so the totals keep that ratio. Call it with the engine idle.
    task check_walk_counts(input string when);
      logic [31:0] tests;
      logic [31:0] reads;
      longint      walks;
      apb_read(ADDR_TEST_COUNT, tests);
      apb_read(ADDR_BANK_READ_COUNT, reads);
      tests -= count_tests_start;
      reads -= count_reads_start;
      walks = longint'(reads) / scene.walk_reads;
      if (reads == 0 || longint'(reads) != walks * scene.walk_reads || longint'(tests) != walks * scene.walk_tests)
        fail($sformatf("%0d tests and %0d bank reads %s, expected %0d and %0d for each walk", tests, reads, when,
                       scene.walk_tests, scene.walk_reads));
      $display("walks %s: %0d, with %0d tests and %0d bank reads (cycle %0d)", when, walks, tests, reads, cycle);
    endtask

    // traffic
    function void stream(int gap_pct, int ready_pct);
      source_gap_pct = gap_pct;
      sink_ready_pct = ready_pct;
      source_mode = PORT_RUN;
    endfunction

    // The run ends here on a time-out, because any later step would judge the
    // missing edges against another scene or count them wrongly.
    task wait_for_verdicts(input string what, input longint limit = 400000);
      longint start = cycle;
      while (edge_queue.size() > 0 || edge_valid || awaiting.size() > 0) begin
        wait_core_cycles(1);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d edges queued and %0d accepted edges without a verdict after %0d cycles",
                         what, edge_queue.size(), awaiting.size(), limit));
          finish_run();
        end
      end
    endtask

    task wait_for_verdict_count(input int count, input string what);
      longint start = cycle;
      while (verdicts_since_reset < count) begin
        wait_core_cycles(1);
        if (cycle - start > 100000) begin
          fail($sformatf("%s: only %0d of %0d verdicts", what, verdicts_since_reset, count));
          return;
        end
      end
    endtask

    task check_counters(input string when, input int queued = -1);
      logic [31:0] tests;
      logic [31:0] reads;
      expect_register(ADDR_EDGE_COUNT, edges_since_reset, {"EDGE_COUNT ", when});
      expect_register(ADDR_VERDICT_COUNT, verdicts_since_reset, {"VERDICT_COUNT ", when});
      expect_register(ADDR_COLLISION_COUNT, collisions_since_reset, {"COLLISION_COUNT ", when});
      expect_register(ADDR_QUEUE_LEVEL, queued < 0 ? edge_queue.size() : queued, {"QUEUE_LEVEL ", when});
      apb_read(ADDR_TEST_COUNT, tests);
      apb_read(ADDR_BANK_READ_COUNT, reads);

      // Every test reads at least the root, and a read is tested by at most 16 spheres
      if (reads < edges_since_reset)
        fail($sformatf("BANK_READ_COUNT %0d is below the %0d edges accepted %s", reads, edges_since_reset, when));
      if (64'(tests) > 64'(reads) * SPHERES)
        fail($sformatf("TEST_COUNT %0d exceeds 16 tests for each of %0d bank reads %s", tests, reads, when));
      if (edges_since_reset > 0 && tests == 0)
        fail($sformatf("TEST_COUNT is 0 %s", when));
      $display("counters %s: %0d edges, %0d verdicts, %0d collisions, %0d tests, %0d bank reads (cycle %0d)",
               when, edges_since_reset, verdicts_since_reset, collisions_since_reset, tests, reads, cycle);
    endtask

    task expect_zero_counters(input string when);
      expect_register(ADDR_EDGE_COUNT, 0, {"EDGE_COUNT ", when});
      expect_register(ADDR_VERDICT_COUNT, 0, {"VERDICT_COUNT ", when});
      expect_register(ADDR_COLLISION_COUNT, 0, {"COLLISION_COUNT ", when});
      expect_register(ADDR_TEST_COUNT, 0, {"TEST_COUNT ", when});
      expect_register(ADDR_BANK_READ_COUNT, 0, {"BANK_READ_COUNT ", when});
      expect_register(ADDR_QUEUE_LEVEL, 0, {"QUEUE_LEVEL ", when});
    endtask

    // A whole case with its own edges, from reset to the counter check
    task run_case(input string name, input int gap_pct, input int ready_pct);
      reset_both();
      setup_case(name);
      queue_all_edges();
      stream(gap_pct, ready_pct);
      wait_for_verdicts(name);
      check_counters({"after ", name});
    endtask

    // tests
    task test_smoke();
      logic [31:0] status;

      // state after reset
      reset_both();
      read_status(status);
      if (status[8:0] !== 9'b0_0000_0101)
        fail($sformatf("STATUS after reset is %03h, expected CORE_UP and IDLE alone", status[8:0]));
      expect_register(ADDR_ID, ID_VALUE, "ID");
      expect_register(ADDR_ID + 12'h3, ID_VALUE, "ID at a byte offset");
      expect_register(ADDR_CTRL, 32'h0, "CTRL after reset");
      expect_zero_counters("after reset");

      // geometry words read back
      read_case_files("smoke");
      write_geometry();
      check_geometry("after writing");
      apb_write(ADDR_GEO + 12'h2, 32'hFFFF_1234);
      expect_register(ADDR_GEO, 32'h0000_1234, "GEO[0] written at a byte offset with upper bits set");
      apb_write(ADDR_GEO, {16'h0, scene.geometry[0]});

      // one pass of the case
      commit_geometry();
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      load_memories();
      set_hold(1'b0);
      queue_all_edges();
      stream(30, 70);
      wait_for_verdicts("smoke");
      check_counters("after smoke");

      // admission is open, so the engine is not idle
      wait_pclk_cycles(4);
      read_status(status);
      if (status[8:0] !== 9'b0_0000_0011)
        fail($sformatf("STATUS after traffic is %03h, expected CORE_UP and GEO_VALID alone", status[8:0]));
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      expect_register(ADDR_CTRL, 32'h1, "CTRL with HOLD");
    endtask

    task test_random();
      longint      start;
      int          stalled;
      logic [31:0] level;

      // the case, with random stalls on both streams
      reset_both();
      setup_case(case_name);
      queue_all_edges();
      stream(40, 60);
      wait_for_verdicts("random stalls");
      check_counters({"after ", case_name});

      // The queue tests take the still edges of the count case, whose verdict
      // needs one test. The scheduler still starts about 16 tests for each of
      // them before that result returns. At full rate pushes and pops meet
      // near empty.
      setup_count_case({case_name, "_count"});
      queue_still_edges(FULL_RATE_EDGES);
      stream(0, 100);
      wait_for_verdicts("full rate");

      // fill the queue with no verdict taken
      set_refill(REFILL_STILL);
      stream(0, 0);
      stalled = 0;
      start = cycle;
      while (stalled < 256) begin
        wait_core_cycles(1);
        if (edge_valid && edge_ready !== 1'b1)
          stalled++;
        else
          stalled = 0;
        if (cycle - start > 20000) begin
          fail($sformatf("the edge queue did not fill after %0d edges", edges_since_reset));
          break;
        end
      end
      apb_read(ADDR_QUEUE_LEVEL, level);
      if (level !== 32'd512)
        fail($sformatf("QUEUE_LEVEL reads %0d with edge_ready held low, expected 512", level));
      $display("queue full after %0d edges accepted", edges_since_reset);

      // Draining all 512 would take about 90,000 cycles, so we take a number
      // of verdicts while pushes go on at full occupancy, then stop the
      // pushes and count what the queue holds.
      stream(20, 50);
      wait_for_verdict_count(verdicts_since_reset + FULL_QUEUE_VERDICTS, "verdicts from the full queue");
      set_refill(REFILL_NONE);
      set_source_mode(PORT_IDLE);
      while (edge_valid)
        wait_core_cycles(1);
      edge_queue.delete();
      edge_expect_queue.delete();
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      wait_core_cycles(32);
      check_counters("with the queue held full", awaiting.size());
      check_walk_counts("on the count tree");

      // a core reset empties the queue, and none of its edges may come out
      core_reset_with_probes(4, 1'b0);
      set_sink_ready(100);
      wait_core_cycles(300);
      expect_zero_counters("after the core reset on a full queue");
    endtask

    // Review finding S1: the full tree of fanout 2, then a tree that fills
    // the walk's store past its take limit (see the generator). Both share
    // one arm. The still edge of store_fill walks that tree with every test,
    // and its reads and tests are counted before the colliding edge runs.
    task test_full_tree();
      run_case("full_tree", 20, 80);
      setup_count_case("store_fill");
      queue_case_edges(1, 1);
      stream(20, 80);
      wait_for_verdicts("store_fill still edge");
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      check_walk_counts("on the store_fill tree");
      set_hold(1'b0);
      queue_case_edges(0, 1);
      wait_for_verdicts("store_fill");
      check_counters("after store_fill");
    endtask

    task test_list_fill();
      longint bound = 20000;
      run_case("list_fill", 0, 100);
      $display("longest wait for a verdict with edges active: %0d cycles", max_quiet);
      if (max_quiet > bound)
        fail($sformatf("%0d cycles passed without a verdict while edges were active (bound %0d)", max_quiet, bound));
    endtask

    // A probe is an edge and a load offered from the reset edge until after the
    // release. They must not be taken, and we withdraw them afterwards.
    task core_reset_with_probes(input int hold_pclk_cycles, input bit access_in_reset);
      logic [31:0] status;
      logic [31:0] value;
      set_source_mode(PORT_PROBE);
      set_load_mode(PORT_PROBE);
      assert_core_reset();
      edge_queue.delete();
      edge_expect_queue.delete();
      load_addr_queue.delete();
      load_data_queue.delete();
      if (access_in_reset) begin
        wait_pclk_cycles(4);
        apb_read(ADDR_VERDICT_COUNT, value, 1'b1);
        apb_read(ADDR_QUEUE_LEVEL, value, 1'b1);
        read_status(status);
        if (status[CORE_UP] !== 1'b0)
          fail("STATUS.CORE_UP is set while core_rst_n is asserted");
      end
      wait_pclk_cycles(hold_pclk_cycles);
      release_core_reset();

      // The load may go in a few cycles later when HOLD is still set, so its
      // probe stops after the first cycle. The edge must wait for a commit.
      wait_core_cycles(1);
      withdraw_load();
      wait_core_cycles(8);
      withdraw_edge();
      wait_status_bit(CORE_UP, 1'b1, "CORE_UP", 50);
    endtask

    task test_core_reset();
      logic [31:0] status;

      // reset in mid-traffic
      reset_both();
      setup_case("smoke");
      queue_case_edges(0, 16);
      stream(10, 80);
      wait_for_verdict_count(4, "traffic before the core reset");
      core_reset_with_probes(12, 1'b1);
      expect_status_bit(GEO_VALID, 1'b0, "GEO_VALID after a core reset");
      expect_zero_counters("after a core reset");

      // stale verdicts would show up here
      set_sink_ready(100);
      wait_core_cycles(500);

      check_geometry("after a core reset", 5);

      // reset during a commit, while GEO_VALID is still clear
      apb_write(ADDR_CMD, CMD_COMMIT);
      wait_pclk_cycles(6);
      read_status(status);
      if (status[COMMIT_BUSY] !== 1'b1)
        fail("the commit had ended before the core reset could interrupt it");
      core_reset_with_probes(20, 1'b0);
      wait_status_bit(COMMIT_BUSY, 1'b0, "COMMIT_BUSY");
      wait_pclk_cycles(4);
      read_status(status);
      if (status[COMMIT_ERROR] !== 1'b1)
        fail("STATUS.COMMIT_ERROR is clear after a core reset during a commit");
      if (status[GEO_VALID] !== 1'b0)
        fail("STATUS.GEO_VALID is set after a core reset during a commit");
      apb_write(ADDR_CMD, CMD_CLEAR_ERRORS);
      wait_pclk_cycles(4);
      expect_status_bit(COMMIT_ERROR, 1'b0, "COMMIT_ERROR after CLEAR_ERRORS");

      // the engine works again
      commit_geometry();
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      load_memories();
      set_hold(1'b0);
      queue_case_edges(0, 8);
      stream(10, 80);
      wait_for_verdicts("after both core resets");
      check_counters("after both core resets");
    endtask

    // presetn pulse with an access in the first pclk cycle after it
    task apb_reset_with_first_access(input int word);
      logic [15:0] original = scene.geometry[word];
      assert_apb_reset();
      wait_pclk_cycles(5);
      release_apb_reset();
      apb_write(ADDR_GEO + 12'(4 * word), {16'h0, ~original});
      expect_register(ADDR_GEO + 12'(4 * word), {16'h0, ~original}, "GEO word written in the first cycle after presetn");
      apb_write(ADDR_GEO + 12'(4 * word), {16'h0, original});
      expect_register(ADDR_ID, ID_VALUE, "ID after presetn");
      expect_register(ADDR_CTRL, 32'h0, "CTRL after presetn");
    endtask

    task test_apb_reset();
      logic [31:0] status;

      // presetn in mid-traffic, with HOLD set so that its clearing shows
      reset_both();
      setup_case("smoke");
      queue_case_edges(0, 16);
      stream(20, 80);
      wait_for_verdict_count(4, "traffic before presetn");
      set_hold(1'b1);
      wait_core_cycles(20);
      apb_reset_with_first_access(5);
      check_geometry("after presetn", 5);
      wait_for_verdicts("after presetn in mid-traffic");
      check_counters("after presetn in mid-traffic");

      // presetn in mid-commit, with edges waiting in the queue
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      queue_case_edges(0, 8);
      wait_core_cycles(200);
      apb_write(ADDR_CMD, CMD_COMMIT);
      wait_pclk_cycles(4);
      read_status(status);
      if (status[COMMIT_BUSY] !== 1'b1)
        fail("the commit had ended before presetn could interrupt it");
      apb_reset_with_first_access(100);
      wait_pclk_cycles(10);
      read_status(status);
      if (status[COMMIT_BUSY] !== 1'b0 || status[GEO_VALID] !== 1'b0)
        fail($sformatf("STATUS is %03h after presetn during a commit, expected COMMIT_BUSY and GEO_VALID clear",
                       status[8:0]));
      wait_status_bit(IDLE, 1'b1, "IDLE");
      commit_geometry();
      wait_for_verdicts("after presetn in mid-commit");
      check_counters("after presetn in mid-commit");
    endtask

    task test_workload();
      logic [31:0] tests_start;
      logic [31:0] tests_end;
      logic [31:0] reads_start;
      logic [31:0] reads_end;
      longint      tests_start_cycle;
      longint      tests_end_cycle;
      longint      reads_start_cycle;
      longint      reads_end_cycle;
      real         window_start_ns;
      real         window_end_ns;
      longint      tests_rate;
      longint      reads_rate;
      logic [31:0] level;

      reset_both();
      setup_case("workload");
      set_refill(REFILL_CASE, WORKLOAD_OUTSTANDING);
      stream(0, 100);
      wait_core_cycles(1000);

      // measured window
      window_start_ns = $realtime;
      apb_read(ADDR_TEST_COUNT, tests_start);
      tests_start_cycle = cycle;
      set_window(1'b1);
      apb_read(ADDR_BANK_READ_COUNT, reads_start);
      reads_start_cycle = cycle;
      wait_core_cycles(WORKLOAD_WINDOW);
      apb_read(ADDR_TEST_COUNT, tests_end);
      tests_end_cycle = cycle;
      set_window(1'b0);
      apb_read(ADDR_BANK_READ_COUNT, reads_end);
      reads_end_cycle = cycle;
      window_end_ns = $realtime;
      apb_read(ADDR_QUEUE_LEVEL, level);
      if (level == 0)
        fail("the edge queue ran empty during the measured window");

      tests_rate = 64'(tests_end - tests_start) * 1000 / (tests_end_cycle - tests_start_cycle);
      reads_rate = 64'(reads_end - reads_start) * 1000 / (reads_end_cycle - reads_start_cycle);
      $display("FIGURE tests_per_kcycle %0d", tests_rate);
      $display("FIGURE bank_reads_per_kcycle %0d", reads_rate);
      if (tests_rate < WORKLOAD_TESTS_PER_KCYCLE)
        fail($sformatf("the workload made %0d tests per 1,000 cycles, below %0d", tests_rate,
                       WORKLOAD_TESTS_PER_KCYCLE));
      if (reads_rate < WORKLOAD_READS_PER_KCYCLE)
        fail($sformatf("the workload made %0d bank reads per 1,000 cycles, below %0d", reads_rate,
                       WORKLOAD_READS_PER_KCYCLE));
      $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
      $display("FIGURE window_end_ns %0d", longint'(window_end_ns));

      // The workload's edges take tens of thousands of cycles each, and the
      // first verdict comes long after the window. We end the traffic with a
      // core reset, and the run checks the state it leaves.
      set_refill(REFILL_NONE);
      core_reset_with_probes(4, 1'b0);
      expect_status_bit(GEO_VALID, 1'b0, "GEO_VALID after a core reset");
      expect_zero_counters("after the workload");
    endtask

    // Review finding S6. Each attempt posts an MBIST start at a pclk edge and
    // offers one edge a core cycle later than the attempt before. An edge taken
    // before or in the cycle that decides the start must refuse it and wait in
    // the queue, and we let it through before the next attempt. Once a start is
    // accepted, no edge may have gone in since the post, so edge_ready fell at
    // the clock edge that accepted the start, and the edge waits for MBIST.
    longint offer_cycle = 0;

    task start_mbist_against_edge();
      logic [31:0] status;
      longint      posted;
      int          refusals = 0;
      real         phase;

      for (int offset = MBIST_RACE_FIRST; offset < MBIST_RACE_FIRST + MBIST_RACE_ATTEMPTS; offset++) begin
        set_source_mode(PORT_IDLE);
        queue_case_edges(0, 1);

        // A post away from the core edges is decided the same number of core
        // cycles later in every attempt.
        do begin
          wait_pclk_cycles(1);
          phase = ($realtime - core_edge_ns) / period_ns;
        end while (phase < 0.1 || phase > 0.8);
        posted = cycle;
        offer_cycle = posted + offset;
        ready_high_times.delete();
        set_ready_watch(1'b1);
        set_source_from(offer_cycle);
        stream(0, 100);
        apb_post(1'b1, ADDR_CMD, CMD_MBIST_START);
        if (apb_response_waits >= APB_WAIT_LIMIT) begin
          fail("an MBIST start against an edge offer never completed");
          return;
        end

        if (apb_response_error === 1'b0) begin
          if (last_edge_cycle > posted)
            fail($sformatf("an edge went in %0d cycles after an MBIST start that was accepted",
                           last_edge_cycle - posted));
          if (refusals == 0)
            fail("the first MBIST start against an edge offer was accepted, so no edge met the deciding cycle");
          $display("MBIST start accepted with the edge offered %0d cycles after the post, after %0d refusals",
                   offset, refusals);
          return;
        end

        if (last_edge_cycle <= posted)
          fail("an MBIST start was refused with the queue empty and no edge taken");
        $display("MBIST start refused by an edge taken %0d cycles after the post", last_edge_cycle - posted);
        refusals++;
        set_ready_watch(1'b0);
        while (edge_valid)
          wait_core_cycles(1);
        wait_core_cycles(4);
        expect_register(ADDR_QUEUE_LEVEL, 1, "QUEUE_LEVEL after a refused MBIST start");
        read_status(status);
        if (status[MBIST_BUSY] !== 1'b0 || status[MBIST_DONE] !== 1'b0)
          fail($sformatf("STATUS is %03h after a refused MBIST start, expected MBIST_BUSY and MBIST_DONE clear",
                         status[8:0]));
        set_hold(1'b0);
        wait_for_verdicts("the edge that refused an MBIST start");
        set_hold(1'b1);
        wait_status_bit(IDLE, 1'b1, "IDLE");
      end
      fail($sformatf("no MBIST start was accepted with the edge offered up to %0d cycles after it",
                     MBIST_RACE_FIRST + MBIST_RACE_ATTEMPTS - 1));
    endtask

    task test_update();
      logic [31:0]  status;
      logic [31:0]  value;
      logic [11:0]  address;
      logic [127:0] everything_leaf;
      longint       taken_cycle;
      int           verdicts_at_load;
      real          first_busy_ns;
      real          last_busy_ns;

      // A leaf that every sphere touches: if the engine took it with an edge
      // active, that edge would end as a collision.
      everything_leaf = '0;
      everything_leaf[47:0] = {3{16'h8000}};
      everything_leaf[95:48] = {3{16'h7FFF}};
      everything_leaf[110] = 1'b1;

      reset_both();
      setup_case("smoke");
      queue_case_edges(0, 16);
      stream(20, 100);
      wait_for_verdict_count(4, "traffic before the update");

      // requests that traffic must refuse
      load_addr_queue.push_back(12'h000);
      load_data_queue.push_back(everything_leaf);
      set_load_mode(PORT_RUN);
      apb_write(ADDR_CMD, CMD_COMMIT, 1'b1);
      apb_write(ADDR_CMD, CMD_MBIST_START, 1'b1);
      read_status(status);
      if (status[COMMIT_BUSY] !== 1'b0 || status[MBIST_BUSY] !== 1'b0 || status[GEO_VALID] !== 1'b1)
        fail($sformatf("STATUS is %03h after a refused commit and MBIST start", status[8:0]));
      wait_core_cycles(300);
      if (load_addr_queue.size() != 1)
        fail("the load offered during traffic was taken");

      // The load may go in once HOLD has stopped admission and the engine is
      // idle. No verdict may follow it, because no edge may still be active.
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      while (load_addr_queue.size() > 0 || load_valid)
        wait_core_cycles(1);
      set_load_mode(PORT_IDLE);
      taken_cycle = last_load_cycle;
      wait_core_cycles(32);
      verdicts_at_load = verdicts_total;
      wait_core_cycles(400);
      if (verdicts_total != verdicts_at_load)
        fail($sformatf("%0d verdicts came more than 32 cycles after the load at cycle %0d",
                       verdicts_total - verdicts_at_load, taken_cycle));

      // restore the root, then a write to a reserved address
      load_addr_queue.push_back(12'h000);
      load_data_queue.push_back(scene.nodes[0]);
      for (int k = 0; k < 4; k++) begin
        load_addr_queue.push_back(12'hC00 + 12'(scene.edges[k][9:0]));
        load_data_queue.push_back({8{16'h4000}});
      end
      run_loads("root restore and reserved writes");
      wait_pclk_cycles(4);
      expect_status_bit(LOAD_ERROR, 1'b1, "LOAD_ERROR after a reserved load address");
      apb_write(ADDR_CMD, CMD_CLEAR_ERRORS);
      wait_pclk_cycles(4);
      expect_status_bit(LOAD_ERROR, 1'b0, "LOAD_ERROR after CLEAR_ERRORS");

      // MBIST refused while edges wait in the queue
      queue_case_edges(0, 4);
      while (edge_queue.size() > 0 || edge_valid)
        wait_core_cycles(1);
      wait_core_cycles(8);
      expect_register(ADDR_QUEUE_LEVEL, awaiting.size(), "QUEUE_LEVEL with HOLD set");
      apb_write(ADDR_CMD, CMD_MBIST_START, 1'b1);
      set_hold(1'b0);
      wait_for_verdicts("after the update hold");
      check_counters("after the update hold");

      // MBIST with HOLD set on an empty queue, started against an edge offer
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      expect_register(ADDR_QUEUE_LEVEL, 0, "QUEUE_LEVEL before MBIST");
      expect_status_bit(MBIST_DONE, 1'b0, "MBIST_DONE before MBIST");
      start_mbist_against_edge();
      first_busy_ns = 0.0;
      last_busy_ns = 0.0;
      for (int k = 0; k < 5000; k++) begin
        read_status(status);
        if (status[MBIST_BUSY] === 1'b1) begin
          if (first_busy_ns == 0.0)
            first_busy_ns = $realtime;
          last_busy_ns = $realtime;
        end
        if (status[MBIST_DONE] === 1'b1 && status[MBIST_BUSY] === 1'b0)
          break;
      end
      set_ready_watch(1'b0);
      if (status[MBIST_DONE] !== 1'b1)
        fail("STATUS.MBIST_DONE never rose");
      if (status[MBIST_FAIL] !== 1'b0)
        fail("STATUS.MBIST_FAIL is set with fault-free memories");
      if (first_busy_ns == 0.0)
        fail("STATUS.MBIST_BUSY was never seen while MBIST ran");
      foreach (ready_high_times[k])
        if (ready_high_times[k] > first_busy_ns && ready_high_times[k] < last_busy_ns - STATUS_LAG_NS) begin
          fail($sformatf("edge_ready or load_ready high at %0.3f ns while MBIST ran", ready_high_times[k]));
          break;
        end
      expect_register(ADDR_MBIST_RESULT, 32'h0, "MBIST_RESULT");

      // the edge held off by the start goes in once MBIST has ended
      while (edge_queue.size() > 0 || edge_valid) begin
        wait_core_cycles(1);
        if (cycle - offer_cycle > 20000) begin
          fail("the edge held off by the MBIST start was never taken");
          break;
        end
      end
      set_source_from(0);
      wait_core_cycles(8);
      expect_register(ADDR_QUEUE_LEVEL, 1, "QUEUE_LEVEL after MBIST with the held-off edge");

      // reload after MBIST and run again
      load_memories();
      set_hold(1'b0);
      queue_case_edges(0, 8);
      stream(20, 80);
      wait_for_verdicts("after MBIST");
      check_counters("after MBIST");

      // a new case while its edges wait in the queue under HOLD
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      read_case_files("order_hold");
      queue_all_edges();
      write_geometry();
      commit_geometry();
      load_memories();
      set_hold(1'b0);
      wait_for_verdicts("order_hold");
      check_counters("after order_hold");

      // unmapped addresses and read-only registers
      for (int k = 0; k < 6; k++) begin
        case (k)
          0: address = 12'h02C;
          1: address = 12'h030;
          2: address = 12'h0FC;
          3: address = 12'h2BC;
          4: address = 12'h800;
          default: address = 12'hFFC;
        endcase
        apb_read(address, value, 1'b1);
        apb_write(address, 32'hFFFF_FFFF, 1'b1);
      end
      apb_write(ADDR_ID, 32'h0, 1'b1);
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
      apb_write(ADDR_EDGE_COUNT, 32'h0, 1'b1);
      apb_write(ADDR_QUEUE_LEVEL, 32'h3FF, 1'b1);
      expect_register(ADDR_ID, ID_VALUE, "ID after a refused write");
      check_counters("after refused writes");
    endtask

    // Load port closing. A word offered in the cycle in which load_ready falls
    // is not transferred and must not be written. The cause closes the port:
    // HOLD cleared, a presetn pulse, or an accepted MBIST start.
    task close_load_port(input int cause);
      case (cause)
        CLOSE_BY_HOLD:
          set_hold(1'b0);
        CLOSE_BY_PRESETN: begin
          assert_apb_reset();
          wait_pclk_cycles(3);
          release_apb_reset();
        end
        default:
          apb_write(ADDR_CMD, CMD_MBIST_START);
      endcase
    endtask

    function string cause_name(int cause);
      case (cause)
        CLOSE_BY_HOLD: return "HOLD cleared";
        CLOSE_BY_PRESETN: return "a presetn pulse";
        default: return "an MBIST start";
      endcase
    endfunction

    // A pclk edge whose phase against core_clk lies in a window, so that a
    // crossing takes the same number of core cycles in attempts that share it
    task wait_core_phase(input real low, input real high, output real phase);
      do begin
        wait_pclk_cycles(1);
        phase = ($realtime - core_edge_ns) / period_ns;
      end while (phase < low || phase > high);
    endtask

    task wait_load_ready(input string when);
      longint start = cycle;
      while (load_ready !== 1'b1) begin
        wait_core_cycles(1);
        if (cycle - start > 2000) begin
          fail($sformatf("load_ready did not rise %s", when));
          return;
        end
      end
    endtask

    // The DMA writes node 0 in every cycle, the root and a leaf that every
    // sphere touches in turn, while one free edge waits under HOLD. Its verdict
    // and that of a copy sent long afterwards must follow the last word
    // transferred, not the one offered when the port closed.
    task node_stream_against_close(input int cause, input int free_edge);
      logic [127:0] everything_leaf;
      expect_t      expected;
      longint       posted;
      int           id;
      string        last_word;

      everything_leaf = '0;
      everything_leaf[47:0] = {3{16'h8000}};
      everything_leaf[95:48] = {3{16'h7FFF}};
      everything_leaf[110] = 1'b1;

      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      queue_case_edges(free_edge, 1);
      id = int'(edge_queue[$][47:32]);
      stream(0, 100);
      while (edge_queue.size() > 0 || edge_valid)
        wait_core_cycles(1);
      set_source_mode(PORT_IDLE);

      wait_load_ready("for the node stream");
      for (int k = 0; k < 1000; k++) begin
        load_addr_queue.push_back(12'h000);
        load_data_queue.push_back(k % 2 ? everything_leaf : scene.nodes[0]);
      end
      set_load_mode(PORT_RUN);
      wait_core_cycles(9);
      posted = cycle;

      // The verdict can follow the closing within a few hundred cycles, so its
      // expectation is set as soon as the port has closed.
      fork
        close_load_port(cause);
        begin
          while (load_close_cycle <= posted)
            wait_core_cycles(1);
          expected = '0;
          if (last_load_data === scene.nodes[0]) begin
            last_word = "the root";
            expected = scene.expects[free_edge];
          end else begin
            last_word = "the leaf";
            expected = {1'b1, {256{1'b1}}};
          end
          if (awaiting.exists(id))
            awaiting[id] = expected;
          while (load_addr_queue.size() > 1) begin
            void'(load_addr_queue.pop_back());
            void'(load_data_queue.pop_back());
          end
          set_load_mode(PORT_IDLE);
        end
      join
      $display("node 0 stream closed by %s %0d cycles after the trigger, last word transferred: %s",
               cause_name(cause), load_close_cycle - posted, last_word);
      wait_for_verdicts({"the edge after the node stream closed by ", cause_name(cause)});

      wait_core_cycles(1000);
      queue_case_edges(free_edge, 1);
      edge_expect_queue[$] = expected;
      stream(0, 100);
      wait_for_verdicts({"the edge sent long after the node stream closed by ", cause_name(cause)});

      // the held word goes in, then the root again
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      while (load_addr_queue.size() > 0 || load_valid)
        wait_core_cycles(1);
      load_addr_queue.push_back(12'h000);
      load_data_queue.push_back(scene.nodes[0]);
      run_loads("root restore after the node stream");
      set_hold(1'b0);
    endtask

    // A reserved word is offered from a chosen cycle after the trigger. The
    // first attempt offers it late and finds the cycle in which load_ready
    // falls, and the next ones offer it in that very cycle, triggered at about
    // the same phase against core_clk. LOAD_ERROR must then stay clear until
    // the port opens again and the word goes in.
    task reserved_word_against_close(input int cause);
      logic [31:0] status;
      longint      posted;
      int          offset;
      int          closed;
      int          taken_before;
      bit          taken;
      bit          hit;
      logic [11:0] address;
      real         phase;
      real         aim;
      string       outcome;

      offset = CLOSE_FIRST_OFFER;
      hit = 1'b0;
      for (int attempt = 0; attempt < CLOSE_ATTEMPTS && !hit; attempt++) begin
        set_hold(1'b1);
        wait_status_bit(IDLE, 1'b1, "IDLE");
        wait_load_ready("before a reserved word");
        address = 12'hC00 + 12'(attempt);

        if (attempt == 0)
          wait_core_phase(0.1, 0.8, phase);
        else
          wait_core_phase(aim - 0.08, aim + 0.08, phase);
        aim = phase;
        posted = cycle;
        taken_before = reserved_loads;
        load_addr_queue.push_back(address);
        load_data_queue.push_back('0);
        set_load_from(posted + offset - 1);
        set_load_mode(PORT_RUN);
        close_load_port(cause);
        while (load_close_cycle <= posted || cycle <= posted + offset + 1) begin
          wait_core_cycles(1);
          if (cycle - posted > 2000) begin
            fail($sformatf("load_ready did not fall after %s", cause_name(cause)));
            return;
          end
        end
        closed = int'(load_close_cycle - posted);
        taken = reserved_loads != taken_before;
        hit = !taken && load_offer_cycle == load_close_cycle;
        outcome = "held";
        if (taken)
          outcome = "transferred";
        else if (hit)
          outcome = "held from the closing cycle";
        $display("reserved word offered %0d cycles after %s, load_ready fell after %0d: %s", offset,
                 cause_name(cause), closed, outcome);

        wait_pclk_cycles(20);
        read_status(status);
        if (!taken && status[LOAD_ERROR] !== 1'b0)
          fail($sformatf({"STATUS.LOAD_ERROR is set after %s, though the reserved load offered from cycle %0d ",
                          "was never transferred (load_ready fell in cycle %0d)"}, cause_name(cause), offset, closed));
        if (taken && cause != CLOSE_BY_PRESETN && status[LOAD_ERROR] !== 1'b1)
          fail("STATUS.LOAD_ERROR is clear after a reserved load was transferred");

        // the word goes in once the port opens again
        if (cause == CLOSE_BY_MBIST) begin
          wait_status_bit(MBIST_DONE, 1'b1, "MBIST_DONE", 5000);
          wait_status_bit(MBIST_BUSY, 1'b0, "MBIST_BUSY", 50);
        end else begin
          set_hold(1'b1);
          wait_status_bit(IDLE, 1'b1, "IDLE");
        end
        while (load_addr_queue.size() > 0 || load_valid) begin
          wait_core_cycles(1);
          if (cycle - posted > 20000) begin
            fail("the held reserved load never went in");
            break;
          end
        end
        set_load_mode(PORT_IDLE);
        set_load_from(0);
        if (!taken) begin
          wait_pclk_cycles(8);
          expect_status_bit(LOAD_ERROR, 1'b1, "LOAD_ERROR after the held reserved load went in");
        end
        apb_write(ADDR_CMD, CMD_CLEAR_ERRORS);
        wait_pclk_cycles(4);
        expect_status_bit(LOAD_ERROR, 1'b0, "LOAD_ERROR after CLEAR_ERRORS");
        offset = closed;
      end
      if (!hit)
        fail($sformatf("no reserved load was offered in the cycle in which load_ready fell after %s",
                       cause_name(cause)));
    endtask

    task test_load_close();
      int free_edge = -1;
      setup_case("smoke");
      foreach (scene.expects[k])
        if (free_edge < 0 && !scene.expects[k][256])
          free_edge = k;
      node_stream_against_close(CLOSE_BY_HOLD, free_edge);
      node_stream_against_close(CLOSE_BY_PRESETN, free_edge);
      for (int cause = CLOSE_BY_HOLD; cause <= CLOSE_BY_MBIST; cause++)
        reserved_word_against_close(cause);

      // reload after MBIST, and the free edge again
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      load_memories();
      set_hold(1'b0);
      queue_case_edges(free_edge, 1);
      stream(20, 80);
      wait_for_verdicts("after the load port tests");
      check_counters("after the load port tests");
    endtask

    // The edges of the queue that stand behind a cut tree update are judged
    // on a mix of two trees, where a verdict means nothing. Each must still
    // get one verdict under its own identifier.
    task queue_unjudged_edges(input int first, input int count);
      int queued = edge_queue.size();
      queue_case_edges(first, count);
      for (int k = queued; k < edge_queue.size(); k++)
        any_verdict[int'(edge_queue[k][47:32])] = 1'b1;
    endtask

    // A presetn in the middle of a tree update: a few nodes of tree b go in over
    // tree a, and the presetn clears HOLD with edges queued. Once HOLD is set
    // again, the engine must reach IDLE in a bounded time and open the load
    // port, and after the update has been run again the queue's new edges get
    // the model's verdicts.
    task cut_tree_update(input string old_case, input string new_case, input int first_node, input int node_count,
                         input real idle_limit_ns);
      logic [31:0] status;
      real         hold_ns;
      real         idle_ns;
      bit          idle;

      setup_case(old_case);
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      read_case_files(new_case);
      queue_unjudged_edges(0, scene.edge_total);
      stream(0, 100);
      while (edge_queue.size() > 0 || edge_valid)
        wait_core_cycles(1);

      // the cut
      for (int n = first_node; n < first_node + node_count; n++) begin
        load_addr_queue.push_back(12'(n));
        load_data_queue.push_back(scene.nodes[n]);
      end
      run_loads($sformatf("nodes %0d to %0d of %s", first_node, first_node + node_count - 1, new_case));
      assert_apb_reset();
      wait_pclk_cycles(3);
      release_apb_reset();

      hold_ns = $realtime;
      set_hold(1'b1);
      idle = 1'b0;
      while (!idle && $realtime - hold_ns < idle_limit_ns) begin
        read_status(status);
        idle = status[IDLE] === 1'b1;
      end
      idle_ns = $realtime - hold_ns;
      if (!idle) begin
        fail($sformatf("STATUS.IDLE did not return within %0.0f ns of setting HOLD after presetn cut the update to %s (STATUS %03h)",
                       idle_limit_ns, new_case, status[8:0]));
        finish_run();
      end
      $display("IDLE read %0.0f ns after HOLD was set again on the cut update to %s, bound %0.0f ns",
               idle_ns, new_case, idle_limit_ns);
      wait_load_ready({"after the engine was idle again on the cut update to ", new_case});

      // the update again from its start
      load_memories();
      set_hold(1'b0);
      wait_for_verdicts({"the edges queued behind the cut update to ", new_case});
      queue_all_edges();
      stream(10, 80);
      wait_for_verdicts({new_case, " after the update was run again"});
      check_counters({"after the cut update to ", new_case});
    endtask

    // The mix of the first pair is a loop, whose walks end at the level bound.
    // That of the second fans out eightfold down five levels, and its walks end
    // at the read bound.
    task test_cut_update();
      cut_tree_update("cut_update_a", "cut_update_b", 2, 1, CUT_UPDATE_IDLE_NS);
      cut_tree_update("fan_update_a", "fan_update_b", 9, 8, FAN_UPDATE_IDLE_NS);
    endtask

    // Commits against HOLD. The queue holds RACE_EDGES edges under HOLD while
    // the GEO registers hold arm b and arm a is in force. Each order of CTRL
    // and CMD writes ends with the commit refused, completed with GEO_VALID,
    // or ended with COMMIT_ERROR and GEO_VALID set. A verdict may fit either
    // arm, but never neither, and once the outcome is known every verdict of
    // a refused or failed commit must fit arm a, and the edges sent afterwards
    // must fit the arm in force.
    CaseFiles race_new;

    function string race_order_name(int order);
      case (order)
        RACE_CLEAR_THEN_COMMIT: return "CTRL cleared, then CMD.COMMIT";
        RACE_COMMIT_THEN_CLEAR: return "CMD.COMMIT, then CTRL cleared";
        default: return "CTRL cleared and set again, then CMD.COMMIT";
      endcase
    endfunction

    task write_geometry_of(CaseFiles source);
      for (int k = 0; k < CFG_WORDS; k++)
        apb_write(ADDR_GEO + 12'(4 * k), {16'h0, source.geometry[k]});
    endtask

    task queue_race_edges(input int first, input int count, input bit either);
      int queued = edge_queue.size();
      queue_case_edges(first, count);
      if (either)
        for (int k = queued; k < edge_queue.size(); k++)
          other_expect[int'(edge_queue[k][47:32])] = race_new.expects[first + k - queued];
    endtask

    task commit_race(input int order);
      logic [31:0] status;
      bit          refused;
      bit          new_in_force;
      int          ids [$];
      string       outcome;

      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      verdict_fits.delete();
      queue_race_edges(0, RACE_EDGES, 1'b1);
      foreach (edge_queue[k])
        ids.push_back(int'(edge_queue[k][47:32]));
      stream(0, 100);
      while (edge_queue.size() > 0 || edge_valid)
        wait_core_cycles(1);
      wait_core_cycles(8);
      expect_register(ADDR_QUEUE_LEVEL, RACE_EDGES, "QUEUE_LEVEL before the commit race");

      // back-to-back writes
      case (order)
        RACE_CLEAR_THEN_COMMIT: begin
          set_hold(1'b0);
          apb_post(1'b1, ADDR_CMD, CMD_COMMIT);
        end
        RACE_COMMIT_THEN_CLEAR: begin
          apb_post(1'b1, ADDR_CMD, CMD_COMMIT);
          set_hold(1'b0);
        end
        default: begin
          set_hold(1'b0);
          set_hold(1'b1);
          apb_post(1'b1, ADDR_CMD, CMD_COMMIT);
        end
      endcase
      refused = apb_response_error === 1'b1;
      if (order == RACE_CLEAR_THEN_COMMIT && !refused)
        fail("a commit written right after CTRL.HOLD was cleared completed without apb_pslverr");

      wait_status_bit(COMMIT_BUSY, 1'b0, "COMMIT_BUSY");
      wait_pclk_cycles(4);
      read_status(status);
      new_in_force = 1'b0;
      if (!refused) begin
        if (status[COMMIT_ERROR] === 1'b1) begin
          if (status[GEO_VALID] !== 1'b1)
            fail($sformatf("STATUS is %03h after a commit that ended with COMMIT_ERROR, expected GEO_VALID set",
                           status[8:0]));
        end else if (status[GEO_VALID] === 1'b1) begin
          new_in_force = 1'b1;
        end else begin
          fail($sformatf("STATUS is %03h after a commit, with neither GEO_VALID nor COMMIT_ERROR set", status[8:0]));
        end
      end
      outcome = "ended with COMMIT_ERROR";
      if (refused)
        outcome = "was refused";
      else if (new_in_force)
        outcome = "completed";
      $display("%s: the commit %s (STATUS %03h)", race_order_name(order), outcome, status[8:0]);

      set_hold(1'b0);
      wait_for_verdicts({"the edges queued before ", race_order_name(order)});
      if (!new_in_force)
        foreach (ids[k])
          if (verdict_fits.exists(ids[k]) && !verdict_fits[ids[k]][0])
            fail($sformatf("edge %04h got the verdict of arm b, though the commit %s", ids[k], outcome));

      // edges sent afterwards, which collide on arm a alone, must fit the arm in force
      for (int k = 0; k < RACE_EDGES; k++)
        if (scene.expects[k] != race_new.expects[k]) begin
          queue_case_edges(k, 1);
          if (new_in_force)
            edge_expect_queue[$] = race_new.expects[k];
        end
      stream(10, 80);
      wait_for_verdicts({"the edges sent after ", race_order_name(order)});

      // arm a in force again, and arm b in the GEO registers
      set_hold(1'b1);
      wait_status_bit(IDLE, 1'b1, "IDLE");
      if (status[COMMIT_ERROR] === 1'b1) begin
        apb_write(ADDR_CMD, CMD_CLEAR_ERRORS);
        wait_pclk_cycles(4);
      end
      if (new_in_force) begin
        write_geometry_of(scene);
        commit_geometry();
        write_geometry_of(race_new);
      end
      set_hold(1'b0);
    endtask

    task test_commit_race();
      setup_case("commit_race_a");
      race_new = new();
      begin
        string problem = race_new.read_case("commit_race_b");
        if (problem != "")
          fail({"case commit_race_b: ", problem});
      end
      write_geometry_of(race_new);
      for (int order = RACE_CLEAR_THEN_COMMIT; order <= RACE_CLEAR_SET_COMMIT; order++)
        commit_race(order);
      check_counters("after the commit races");
    endtask

    // APB accesses against presetn. The requester is not reset by presetn, so
    // an access can start with presetn falling in its setup phase or just
    // after and staying low for a few pclk cycles. apb_pready must stay low
    // while presetn is low, and the access completes after the release as if
    // it had started then.
    int access_problems = 0;

    task access_against_presetn(input int kind, input int offset, input int length, input int word,
                                input logic [15:0] value);
      string       name;
      bit          write;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] expected;
      logic [31:0] rdata;
      real         fall_ns;
      real         rise_ns;
      bit          cut;
      string       when;
      bit          wrong;

      case (kind)
        0: begin name = "ID read"; write = 1'b0; address = ADDR_ID; data = '0; expected = ID_VALUE; end
        1: begin name = "CTRL write"; write = 1'b1; address = ADDR_CTRL; data = 32'h1; expected = '0; end
        2: begin name = "GEO write"; write = 1'b1; address = ADDR_GEO + 12'(4 * word); data = {16'h0, value};
                 expected = '0; end
        default: begin name = "EDGE_COUNT read"; write = 1'b0; address = ADDR_EDGE_COUNT; data = '0;
                       expected = 32'(edges_since_reset); end
      endcase
      when = $sformatf("presetn falling %0d pclk cycles after the setup phase began, low for %0d", offset, length);

      wait_pclk_cycles(1);
      apb_answers_in_reset = 0;
      fork
        begin
          wait_pclk_cycles(1);
          if (kind == 1)
            note_hold(1'b1);
          apb_post(write, address, data);
        end
        begin
          wait_pclk_cycles(offset);
          assert_apb_reset();
          fall_ns = $realtime;
          wait_pclk_cycles(length - 1);
          release_apb_reset();
          rise_ns = $realtime;

          // A CTRL write held through presetn may set HOLD from here on
          if (kind == 1)
            note_hold(1'b1);
        end
      join
      rdata = apb_response_data;
      cut = apb_response_ns > fall_ns;
      wrong = 1'b0;

      // Each kind of fault is reported once, with the first try that shows it
      if (apb_answers_in_reset != 0) begin
        wrong = 1'b1;
        fail_once({"answer_in_reset ", name}, $sformatf(
            "the %s saw apb_pready or apb_pslverr high at %0.3f ns while presetn was low (%s)", name,
            apb_answer_in_reset_ns, when));
      end
      if (apb_response_waits >= APB_WAIT_LIMIT) begin
        wrong = 1'b1;
        fail_once({"never ", name}, $sformatf("the %s never completed (%s)", name, when));
      end else if (cut && apb_response_ns < rise_ns) begin
        wrong = 1'b1;
        fail_once({"in_reset ", name}, $sformatf("the %s completed at %0.3f ns, while presetn was low (%s)", name,
                                                 apb_response_ns, when));
      end
      if (apb_response_error !== 1'b0) begin
        wrong = 1'b1;
        fail_once({"error ", name}, $sformatf("the %s completed with apb_pslverr (%s)", name, when));
      end else if (!write && rdata !== expected) begin
        wrong = 1'b1;
        fail_once({"data ", name}, $sformatf("the %s returned %08h, expected %08h (%s)", name, rdata, expected,
                                             when));
      end

      // the effect of a write cut by presetn is that of one made after the release
      if (kind == 1) begin
        apb_read(ADDR_CTRL, rdata);
        if (rdata !== {31'b0, cut}) begin
          wrong = 1'b1;
          fail_once("effect CTRL", $sformatf("CTRL reads %08h after a CTRL write of 1 (%s)", rdata, when));
        end
      end else if (kind == 2) begin
        apb_read(address, rdata);
        if (rdata !== data) begin
          wrong = 1'b1;
          fail_once("effect GEO", $sformatf("GEO[%0d] reads %08h after a write of %08h (%s)", word, rdata, data,
                                            when));
        end
      end
      if (wrong)
        access_problems++;
    endtask

    task test_access_reset();
      logic [31:0] original;
      int          tries = 0;
      int          word = 17;

      apb_read(ADDR_GEO + 12'(4 * word), original);
      access_problems = 0;
      for (int kind = 0; kind < 4; kind++)
        for (int offset = 0; offset < 3; offset++)
          for (int length = 4; length <= 7; length++) begin
            access_against_presetn(kind, offset, length, word, 16'(16'h5A00 + 16 * offset + length));
            tries++;
          end
      $display("APB accesses against presetn: %0d of %0d went wrong", access_problems, tries);
      apb_write(ADDR_GEO + 12'(4 * word), original);
      expect_register(ADDR_CTRL, 32'h0, "CTRL after the accesses against presetn");
    endtask

    task run();
      if (test_name == "random")
        $display("test %s, case %s, seed %0d, core_clk %0.3f ns", test_name, case_name, seed, period_ns);
      else
        $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);
      start();
      case (test_name)
        "smoke":      test_smoke();
        "random":     test_random();
        "list_fill":  test_list_fill();
        "core_reset": test_core_reset();
        "apb_reset": begin
          test_apb_reset();
          test_access_reset();
          test_cut_update();
        end
        "workload":   test_workload();
        "update": begin
          test_update();
          test_load_close();
          test_commit_race();
        end
        "full_tree":  test_full_tree();
        "load_close": begin reset_both(); test_load_close(); end
        "cut_update": begin reset_both(); test_cut_update(); end
        "commit_race": begin reset_both(); test_commit_race(); end
        "access_reset": begin reset_both(); test_access_reset(); end
        "bank_conflict", "thin_odd":
          run_case(test_name, 20, 80);
        "reuse":
          run_case(test_name, 10, 70);
        default:
          fail({"unknown test ", test_name});
      endcase
      finish_run();
    endtask

  endclass

endpackage
