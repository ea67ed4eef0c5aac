`timescale 1ns / 1ps

// Register slave in its own clock. Words read back what was written, or a
// pattern of the address. Offsets 0xf00 to 0xfff answer error.
module reg_target_model #(
  parameter int MIN_WAIT = 1,
  parameter int MAX_WAIT = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  switch_pkg::reg_req_t req,
  output switch_pkg::reg_rsp_t rsp
);

  logic [31:0] memory  [0:4095];
  bit          written [0:4095];
  int          write_count [0:4095];

  // test controls
  int  silent_next  = 0;                       // accesses to leave unanswered
  bit  silent_release = 0;                     // answers the one held back
  int  fixed_wait   = -1;                      // cycles, overrides the random wait
  int  refuse_next  = 0;                       // accesses to answer refused, writing nothing
  bit  refuse_noisy = 0;                       // a refusal also sets error and read data
  int  accesses     = 0;
  int  writes       = 0;
  int  protocol_errors = 0;

  function automatic logic [31:0] pattern(input logic [15:0] address);
    return {~address, address} ^ 32'h5a3c_0f96;
  endfunction

  function automatic logic [31:0] peek(input logic [11:0] offset, input logic [15:0] address);
    return written[offset] ? memory[offset] : pattern(address);
  endfunction

  task automatic clear();
    for (int i = 0; i < 4096; i++) begin
      written[i]     = 1'b0;
      write_count[i] = 0;
    end
    writes = 0;
  endtask

  initial begin
    rsp = '0;
    clear();
  end

  // protocol checks
  switch_pkg::reg_req_t held;
  bit busy = 0;

  always @(posedge clk) begin
    if (req.valid && rst) begin
      protocol_errors++;
      $display("ERROR %0t %m: valid while the domain is in reset", $time);
    end
    if (req.valid && busy) begin
      protocol_errors++;
      $display("ERROR %0t %m: second valid before the answer", $time);
    end
    if (busy && !req.valid && {req.write, req.addr, req.wdata} !== {held.write, held.addr, held.wdata}) begin
      protocol_errors++;
      $display("ERROR %0t %m: request fields changed before the answer", $time);
    end
  end

  // serve
  always @(posedge clk) begin
    if (req.valid && !rst && !busy) begin
      int wait_cycles;
      bit silent, refuse;
      held = req;
      busy = 1;
      accesses++;
      silent = silent_next > 0;
      if (silent) silent_next--;
      refuse = refuse_next > 0;
      if (refuse) refuse_next--;
      wait_cycles = fixed_wait >= 0 ? fixed_wait : $urandom_range(MAX_WAIT, MIN_WAIT);
      fork
        serve(held, wait_cycles, silent, refuse);
      join_none
    end
  end

  int reset_epoch = 0;

  task automatic serve(input switch_pkg::reg_req_t access, input int wait_cycles, input bit silent, input bit refuse);
    int epoch;
    epoch = reset_epoch;
    repeat (wait_cycles) @(posedge clk);
    if (silent) begin
      // the answer is held back until the test asks for it
      wait (silent_release);
      silent_release = 0;
      @(posedge clk);
    end
    if (rst || epoch != reset_epoch) begin
      if (epoch == reset_epoch) busy = 0;
    end else if (refuse) begin
      rsp.ready   <= 1'b1;
      rsp.refused <= 1'b1;
      rsp.error   <= refuse_noisy;
      rsp.rdata   <= refuse_noisy ? pattern(access.addr) : 32'h0;
      @(posedge clk);
      rsp  <= '0;
      busy = 0;
    end else begin
      rsp.ready <= 1'b1;
      rsp.error <= access.addr[11:8] == 4'hf;
      rsp.rdata <= (access.write || access.addr[11:8] == 4'hf) ? 32'h0 : peek(access.addr[11:0], access.addr);
      if (access.write && access.addr[11:8] != 4'hf) begin
        memory[access.addr[11:0]]       = access.wdata;
        written[access.addr[11:0]]      = 1'b1;
        write_count[access.addr[11:0]] += 1;
        writes++;
      end
      @(posedge clk);
      rsp  <= '0;
      busy = 0;
    end
  endtask

  always @(posedge rst) begin
    reset_epoch++;
    busy = 0;
    rsp  <= '0;
  end

endmodule
