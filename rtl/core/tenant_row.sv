module tenant_row #(
  parameter int COUNTERS = 8,
  parameter int WIDTH [COUNTERS] = '{default: 40},
  parameter int INC_BITS = 12,
  parameter int ROW_BITS = 330
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               grant_valid,
  input  logic [9:0]                         grant_tenant,
  input  logic [COUNTERS-1:0][INC_BITS-1:0]  grant_increment,
  input  logic                               grant_clear,
  input  logic                               grant_command,

  output logic                               snapshot_load,
  output logic [ROW_BITS-1:0]                snapshot
);

  function automatic int offset(input int counter);
    int total = 0;
    for (int c = 0; c < counter; c++) total += WIDTH[c];
    return total;
  endfunction

  if (offset(COUNTERS) != ROW_BITS) begin : row_check
    $error("tenant_row: ROW_BITS %0d is not the sum of the widths, %0d", ROW_BITS, offset(COUNTERS));
  end

  // row memory, read on port B and written on port A
  (* no_rw_check *) logic [ROW_BITS-1:0] mem [0:1023];
  logic [ROW_BITS-1:0] read_q;

  // An event is granted in G, reads its row in R, has the read registered in
  // D, adds in A and is written in W. The read misses the three events granted
  // just before it: the one in W beside its A, and the two written at the
  // edges that close its D and R cycles (the block RAM returns the old word
  // for a write at the edge of the read). Their sums are forwarded instead,
  // the newest first. D compares its tenant with the events in A, in W and the
  // one written last, and merges the older two sums into a_fwd_row, so A
  // chooses among w_sum, a_fwd_row and the registered read.
  logic                              d_valid, d_clear, d_command;
  logic [9:0]                        d_tenant;
  logic [COUNTERS-1:0][INC_BITS-1:0] d_increment;

  logic                              a_valid, a_clear, a_command;
  logic [9:0]                        a_tenant;
  logic [COUNTERS-1:0][INC_BITS-1:0] a_increment;
  logic [ROW_BITS-1:0]               a_row, a_fwd_row;
  logic                              a_from_w, a_from_old;

  logic                              w_valid;
  logic [9:0]                        w_tenant;
  logic [ROW_BITS-1:0]               w_sum;

  logic                              o_valid;
  logic [9:0]                        o_tenant;
  logic [ROW_BITS-1:0]               o_sum;

  logic [ROW_BITS-1:0]               operand, sum;
  logic                              match_a, match_w, match_o;

  // R and W
  always_ff @(posedge clk) begin
    read_q <= mem[grant_tenant];
    if (w_valid) mem[w_tenant] <= w_sum;
  end

  // D
  assign match_a = a_valid && a_tenant == d_tenant;
  assign match_w = w_valid && w_tenant == d_tenant;
  assign match_o = o_valid && o_tenant == d_tenant;

  always_ff @(posedge clk) begin
    a_row       <= read_q;
    a_fwd_row   <= match_w ? w_sum : o_sum;
    a_from_w    <= match_a;
    a_from_old  <= match_w || match_o;
    a_tenant    <= d_tenant;
    a_increment <= d_increment;
    a_clear     <= d_clear;
    a_command   <= d_command;
  end

  // A
  assign operand = a_from_w ? w_sum : a_from_old ? a_fwd_row : a_row;

  for (genvar c = 0; c < COUNTERS; c++) begin : add
    localparam int LOW = offset(c);
    assign sum[LOW +: WIDTH[c]] = operand[LOW +: WIDTH[c]] + WIDTH[c]'(a_increment[c]);
  end

  always_ff @(posedge clk) begin
    w_sum    <= a_clear ? '0 : sum;
    w_tenant <= a_tenant;
    o_sum    <= w_sum;
    o_tenant <= w_tenant;
    d_tenant    <= grant_tenant;
    d_increment <= grant_increment;
    d_clear     <= grant_clear;
    d_command   <= grant_command;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid       <= 1'b0;
      a_valid       <= 1'b0;
      w_valid       <= 1'b0;
      o_valid       <= 1'b0;
      snapshot_load <= 1'b0;
      snapshot      <= '0;
    end else begin
      d_valid       <= grant_valid;
      a_valid       <= d_valid;
      w_valid       <= a_valid;
      o_valid       <= w_valid;
      snapshot_load <= a_valid && a_command;
      if (a_valid && a_command) snapshot <= operand;
    end
  end

endmodule
