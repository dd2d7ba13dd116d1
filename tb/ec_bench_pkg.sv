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

  // queue tests of the random runs
  localparam int FULL_RATE_EDGES = 16;
  localparam int FULL_QUEUE_VERDICTS = 24;

  // In the workload we keep 16 edges queued behind the 8 active ones, which
  // keeps the scheduler full without filling the queue.
  localparam int WORKLOAD_OUTSTANDING = 24;
  localparam int WORKLOAD_WINDOW = 3000;
  localparam int REFILL_LEVEL = 96;
  localparam real STATUS_LAG_NS = 40.0;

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
        end
      end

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
            load_next_valid = load_addr_queue.size() > 0 && !chance(load_random, load_gap_pct);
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

      $display("FIGURE tests_per_kcycle %0d",
               64'(tests_end - tests_start) * 1000 / (tests_end_cycle - tests_start_cycle));
      $display("FIGURE bank_reads_per_kcycle %0d",
               64'(reads_end - reads_start) * 1000 / (reads_end_cycle - reads_start_cycle));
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
        "apb_reset":  test_apb_reset();
        "workload":   test_workload();
        "update":     test_update();
        "full_tree":  test_full_tree();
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
