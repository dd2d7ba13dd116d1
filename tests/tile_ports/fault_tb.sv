// Faults forced at the ports of tile 3 for the self-test of the tile monitors
`timescale 1ns/1ps

module tile_ports_fault_tb;

  edgecheck_watch_tb watch ();

  string fault = "none";

  // +fault=tag12 sends one read out under tag 12, +fault=drop loses one response, +fault=credit returns ten
  // request credits that no request spent, and +fault=task and +fault=result hold one task or result valid for a
  // second cycle
  initial begin
    void'($value$plusargs("fault=%s", fault));
    repeat (fault == "task" || fault == "result" ? 1 : 200) @(posedge watch.bench_top.dut.u_tile_3.node_req_valid);
    @(negedge watch.bench_top.core_clk);
    case (fault)
      "tag12": begin
        wait (watch.bench_top.dut.u_tile_3.node_req_valid === 1'b1);
        force watch.bench_top.dut.u_tile_3.node_req_tag = 4'd12;
        @(negedge watch.bench_top.core_clk);
        release watch.bench_top.dut.u_tile_3.node_req_tag;
      end
      "drop": begin
        wait (watch.bench_top.dut.u_tile_3.node_rsp_valid === 1'b1);
        force watch.bench_top.dut.u_tile_3.node_rsp_valid = 1'b0;
        @(negedge watch.bench_top.core_clk);
        release watch.bench_top.dut.u_tile_3.node_rsp_valid;
      end
      "credit": begin
        force watch.bench_top.dut.u_tile_3.node_req_credit = 1'b1;
        repeat (10) @(negedge watch.bench_top.core_clk);
        release watch.bench_top.dut.u_tile_3.node_req_credit;
      end
      "task", "result": begin
        if (fault == "task")
          wait (watch.bench_top.dut.u_tile_3.task_valid === 1'b1);
        else
          wait (watch.bench_top.dut.u_tile_3.result_valid === 1'b1);
        repeat (2) @(negedge watch.bench_top.core_clk);
        if (fault == "task")
          force watch.bench_top.dut.u_tile_3.task_valid = 1'b1;
        else
          force watch.bench_top.dut.u_tile_3.result_valid = 1'b1;
        @(negedge watch.bench_top.core_clk);
        release watch.bench_top.dut.u_tile_3.task_valid;
        release watch.bench_top.dut.u_tile_3.result_valid;
      end
      default: ;
    endcase
  end

endmodule
