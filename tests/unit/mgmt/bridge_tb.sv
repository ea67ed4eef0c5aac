`timescale 1ns / 1ps

module bridge_tb;

  import switch_pkg::*;

  logic clk = 0, core_clk = 0, table_clk = 0;
  logic rst = 1, core_rst = 1, table_rst = 1;

  initial forever #10.0 clk = !clk;
  initial begin
    #1.3 forever #5.0 core_clk = !core_clk;
  end
  initial begin
    #4.1 forever #6.25 table_clk = !table_clk;
  end

  reg_req_t bus_req = '0, mgmt_req, core_req, table_req;
  reg_rsp_t bus_rsp, mgmt_rsp = '0, core_rsp, table_rsp;
  logic     bus_refused, bus_timeout, entry_cmd_written;

  reg_bridge dut (.*);

  reg_target_model #(.MIN_WAIT(2), .MAX_WAIT(6)) core_model (
    .clk (core_clk), .rst (core_rst), .req (core_req), .rsp (core_rsp)
  );
  reg_target_model #(.MIN_WAIT(2), .MAX_WAIT(6)) table_model (
    .clk (table_clk), .rst (table_rst), .req (table_req), .rsp (table_rsp)
  );

  // mgmt registers answer in the next cycle
  always @(posedge clk) begin
    mgmt_rsp.ready <= mgmt_req.valid;
    mgmt_rsp.error <= 1'b0;
    mgmt_rsp.rdata <= mgmt_req.valid ? 32'h0000_abcd : 32'h0;
  end

  `include "checks.svh"

  // one access, the answer and the cycles it took
  logic [31:0] answer_rdata;
  logic        answer_error, answer_refused, answer_timeout;
  int          answer_cycles;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    bus_req.valid <= 1'b1;
    bus_req.write <= write;
    bus_req.addr  <= address;
    bus_req.wdata <= data;
    @(posedge clk);
    bus_req.valid <= 1'b0;
    answer_cycles = 0;
    do begin
      @(posedge clk);
      answer_cycles++;
    end while (!bus_rsp.ready && answer_cycles < 200);
    answer_rdata   = bus_rsp.rdata;
    answer_error   = bus_rsp.error;
    answer_refused = bus_refused;
    answer_timeout = bus_timeout;
    check(bus_rsp.ready, "no answer within 200 cycles");
    @(posedge clk);
    check(!bus_rsp.ready, "second answer to one access");
  endtask

  task automatic hold_domain(input bit table_side, input logic value);
    if (table_side) table_rst = value;
    else            core_rst  = value;
  endtask

  // The access goes out in the first mgmt_clk cycle in which the far end is seen
  // open, and in the last cycle in which it is still seen closed.
  task automatic first_open_cycle(input bit table_side, input bit one_early);
    logic [15:0] address;
    int          writes;
    address = table_side ? 16'h5020 : 16'h1020;
    hold_domain(table_side, 1'b1);
    repeat (70) @(posedge clk);
    writes = table_side ? table_model.write_count[12'h020] : core_model.write_count[12'h020];
    if (table_side) @(negedge table_clk);
    else            @(negedge core_clk);
    hold_domain(table_side, 1'b0);
    // the view of the far reset rises two edges after the release
    if (one_early) begin
      wait (table_side ? dut.table_link.open_sync.stage[0] : dut.core_link.open_sync.stage[0]);
    end else begin
      wait (table_side ? dut.table_link.open_sync.stage[0] : dut.core_link.open_sync.stage[0]);
      @(posedge clk);
    end
    @(negedge clk);
    check((table_side ? dut.table_link.far_open : dut.core_link.far_open) == !one_early,
          "access not placed at the intended cycle");
    access(1, address, 32'hf00d_0000 + (table_side ? 32'h100 : 32'h0) + 32'(one_early));
    repeat (20) @(posedge clk);
    if (one_early) begin
      check(answer_refused && !answer_timeout, "access one cycle before the open view not refused");
      check((table_side ? table_model.write_count[12'h020] : core_model.write_count[12'h020]) == writes,
            "refused write performed");
    end else begin
      check(!answer_refused && !answer_timeout && !answer_error, "access in the first open cycle not taken");
      check((table_side ? table_model.write_count[12'h020] : core_model.write_count[12'h020]) == writes + 1,
            "first-cycle write not performed exactly once");
      access(0, address, 32'h0);
      check(answer_rdata == 32'hf00d_0000 + (table_side ? 32'h100 : 32'h0), "first-cycle write data wrong");
    end
  endtask

  initial begin
    int baseline, accesses;
    repeat (5) @(posedge clk);
    rst = 0;
    core_rst = 0;
    table_rst = 0;
    repeat (10) @(posedge clk);

    baseline = errors;
    access(0, 16'h7000, 32'h0);
    check(answer_error && !answer_refused && answer_rdata == 0 && answer_cycles <= 2, "unmapped address");
    access(0, 16'h0001, 32'h0);
    check(!answer_error && answer_rdata == 32'h0000_abcd, "mgmt register read");
    access(1, 16'h1abc, 32'h1234_5678);
    access(0, 16'h1abc, 32'h0);
    check(answer_rdata == 32'h1234_5678 && !answer_error, "core write and read");
    access(0, 16'h1f00, 32'h0);
    check(answer_error && answer_rdata == 0, "core error answer");
    access(1, 16'h6abc, 32'h8765_4321);
    access(0, 16'h6abc, 32'h0);
    check(answer_rdata == 32'h8765_4321 && !answer_error, "table write and read");
    finish_test("bridge_decode", baseline);

    baseline = errors;
    for (int i = 0; i < 2; i++) begin
      first_open_cycle(i, 1);
      first_open_cycle(i, 0);
    end
    finish_test("bridge_first_open_cycle", baseline);

    // a timed-out access answers once, at 64 cycles
    baseline = errors;
    core_model.silent_next = 1;
    access(1, 16'h1100, 32'h1);
    check(answer_timeout && answer_cycles >= 62 && answer_cycles <= 66,
          $sformatf("timeout after %0d cycles", answer_cycles));
    access(0, 16'h1100, 32'h0);
    check(answer_timeout && answer_cycles <= 2, "access while an answer is owed");
    core_model.silent_release = 1;
    repeat (20) @(posedge clk);
    access(0, 16'h1100, 32'h0);
    check(!answer_timeout && answer_rdata == 32'h1, "access after the owed answer");
    finish_test("bridge_timeout", baseline);

    // A mgmt reset after finished accesses leaves both toggles high at the far end
    // while the request toggle falls, which must not look like a new request.
    baseline = errors;
    for (int i = 0; i < 16; i++) begin
      access(1, 16'h1200 + 16'(i), 32'(i));
      access(1, 16'h5200 + 16'(i), 32'(i));
      accesses = core_model.accesses + table_model.accesses;
      #($urandom_range(19000) / 1000.0);
      rst = 1;
      repeat (70) @(posedge clk);
      rst = 0;
      repeat (70) @(posedge clk);
      check(core_model.accesses + table_model.accesses == accesses, "mgmt reset caused an access");
    end
    finish_test("bridge_mgmt_reset_no_access", baseline);

    // a slave still busy when the mgmt end resets must not answer the next access
    baseline = errors;
    for (int i = 0; i < 8; i++) begin
      core_model.fixed_wait = 30;
      bus_req.valid <= 1'b1;
      bus_req.write <= 1'b0;
      bus_req.addr  <= 16'h1300;
      @(posedge clk);
      bus_req.valid <= 1'b0;
      repeat (8 + i) @(posedge clk);
      rst = 1;
      repeat (2 + i) @(posedge clk);
      rst = 0;
      repeat (3) @(posedge clk);
      core_model.fixed_wait = -1;
      access(0, 16'h1301, 32'h0);
      check(!answer_refused && !answer_timeout && answer_rdata == core_model.pattern(16'h1301),
            $sformatf("read after a mgmt reset returned %08x", answer_rdata));
      repeat (60) @(posedge clk);
    end
    finish_test("bridge_stale_answer", baseline);

    // A policer access in the first mgmt_clk cycle after a mgmt reset finds the core handshake not yet
    // open again and is refused with nothing written. One in the first cycle in which it is open is
    // performed exactly once.
    baseline = errors;
    for (int early = 1; early >= 0; early--) begin
      accesses = core_model.write_count[12'h044];
      rst = 1;
      repeat (70) @(posedge clk);
      @(negedge clk);
      rst = 0;
      if (!early) begin
        wait (dut.core_link.far_open);
        @(negedge clk);
      end
      access(1, 16'h3044, 32'h0ace_0000 + 32'(early));
      if (early) begin
        check(answer_refused && !answer_timeout && !answer_error,
              "policer access in the first cycle after a mgmt reset not refused");
        check(core_model.write_count[12'h044] == accesses, "refused policer write performed");
      end else begin
        check(!answer_refused && !answer_timeout && !answer_error,
              "policer access in the first open cycle after a mgmt reset not taken");
        check(core_model.write_count[12'h044] == accesses + 1, "policer write not performed exactly once");
        access(0, 16'h3044, 32'h0);
        check(answer_rdata == 32'h0ace_0000, $sformatf("policer register reads %08x", answer_rdata));
      end
      repeat (20) @(posedge clk);
    end
    finish_test("bridge_policer_after_mgmt_reset", baseline);

    // a slave's refusal is reported as a domain in reset, with error and data cleared
    baseline = errors;
    accesses = core_model.write_count[12'h048];
    core_model.refuse_next  = 1;
    core_model.refuse_noisy = 1;
    access(1, 16'h3048, 32'h1);
    check(answer_refused && !answer_error && !answer_timeout && answer_rdata == 0,
          "refused write not reported as a domain in reset");
    core_model.refuse_next = 1;
    access(0, 16'h3048, 32'h0);
    check(answer_refused && !answer_error && !answer_timeout && answer_rdata == 0,
          $sformatf("refused read reported with error %0d and data %08x", answer_error, answer_rdata));
    core_model.refuse_noisy = 0;
    check(core_model.write_count[12'h048] == accesses, "refused write performed");
    access(0, 16'h3048, 32'h0);
    check(!answer_refused && !answer_error && answer_rdata == core_model.pattern(16'h3048), "access after refusals");
    finish_test("bridge_refused_answer", baseline);

    // a domain reset during an access answers refused at once
    baseline = errors;
    core_model.silent_next = 1;
    fork
      access(1, 16'h1400, 32'h5);
      begin
        repeat (10) @(posedge clk);
        core_rst = 1;
      end
    join
    check(answer_refused && answer_cycles < 20, $sformatf("refused after %0d cycles", answer_cycles));
    repeat (70) @(posedge clk);
    core_rst = 0;
    repeat (10) @(posedge clk);
    access(0, 16'h1400, 32'h0);
    check(!answer_refused && answer_rdata == core_model.pattern(16'h1400), "access after a domain reset");
    finish_test("bridge_reset_in_flight", baseline);

    baseline = errors;
    check(core_model.protocol_errors == 0 && table_model.protocol_errors == 0, "register protocol errors");
    finish_test("bridge_protocol", baseline);

    $display("DONE bridge_tb");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time limit");
    $finish;
  end

endmodule
