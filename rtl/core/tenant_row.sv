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
  // the newest first. R compares its tenant with the events in D, A and W,
  // which are in A, W and just written when it reaches D. D keeps the newer of
  // the two older sums in a_fwd_row, and either a_row or a_fwd_row is cleared
  // by the synchronous reset of its flops, so A chooses between w_sum and
  // their OR in one LUT a bit.
  logic                              d_valid, d_clear, d_command;
  logic [9:0]                        d_tenant;
  logic [COUNTERS-1:0][INC_BITS-1:0] d_increment;

  logic                              a_valid, a_clear, a_command;
  logic [9:0]                        a_tenant;
  logic [COUNTERS-1:0][INC_BITS-1:0] a_increment;
  logic [ROW_BITS-1:0]               a_row, a_fwd_row;
  logic                              a_from_w;

  logic                              w_valid;
  logic [9:0]                        w_tenant;
  logic [ROW_BITS-1:0]               w_sum;

  logic [ROW_BITS-1:0]               o_sum;

  logic [ROW_BITS-1:0]               operand, sum;
  logic                              same_d, same_a, same_w;
  logic                              match_a, match_w, match_o, match_older;

  // R and W
  always_ff @(posedge clk) begin
    read_q <= mem[grant_tenant];
    if (w_valid) mem[w_tenant] <= w_sum;
  end

  // hazard compare in R
  assign same_d = d_valid && d_tenant == grant_tenant;
  assign same_a = a_valid && a_tenant == grant_tenant;
  assign same_w = w_valid && w_tenant == grant_tenant;

  always_ff @(posedge clk) begin
    match_a     <= same_d;
    match_w     <= same_a;
    match_o     <= same_w;
    match_older <= same_a || same_w;
  end

  // D

  always_ff @(posedge clk) begin
    a_row       <= match_older ? '0 : read_q;
    a_fwd_row   <= match_w ? w_sum : match_o ? o_sum : '0;
    a_from_w    <= match_a;
    a_tenant    <= d_tenant;
    a_increment <= d_increment;
    a_clear     <= d_clear;
    a_command   <= d_command;
  end

  // A
  assign operand = a_from_w ? w_sum : a_row | a_fwd_row;

  for (genvar c = 0; c < COUNTERS; c++) begin : add
    localparam int LOW = offset(c);
    assign sum[LOW +: WIDTH[c]] = operand[LOW +: WIDTH[c]] + WIDTH[c]'(a_increment[c]);
  end

  always_ff @(posedge clk) begin
    w_sum    <= a_clear ? '0 : sum;
    w_tenant <= a_tenant;
    o_sum    <= w_sum;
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
      snapshot_load <= 1'b0;
      snapshot      <= '0;
    end else begin
      d_valid       <= grant_valid;
      a_valid       <= d_valid;
      w_valid       <= a_valid;
      snapshot_load <= a_valid && a_command;
      if (a_valid && a_command) snapshot <= operand;
    end
  end

endmodule
