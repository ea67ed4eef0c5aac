module stats_ram #(parameter int ADDR_BITS = 7) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 add_valid,
  input  logic [ADDR_BITS-1:0] add_addr,
  input  logic [15:0]          add_amount,
  output logic                 add_ready,

  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic                 rd_valid,
  output logic [31:0]          rd_data
);

  localparam int WORDS = 1 << ADDR_BITS;

  // a read that meets a write of the same word is replaced by the forwarded sum
  (* no_rw_check *) logic [31:0] mem [0:WORDS-1];
  logic        clearing;
  logic [ADDR_BITS-1:0] clear_addr;

  // a management read takes the read port and holds off one increment
  assign add_ready = !clearing && !rd_en;

  logic                 read_en;
  logic [ADDR_BITS-1:0] read_addr;
  logic [31:0]          read_q, read_reg;

  assign read_en   = rd_en || add_valid && add_ready;
  assign read_addr = rd_en ? rd_addr : add_addr;

  // Read, register, add, register and write. The sum is registered before
  // the block RAM write, which keeps the adder off its data input, so the
  // read misses the three writes before it and those are forwarded.
  logic                 a1_valid, a2_valid, a1_read, a2_read, a1_zero;
  logic [ADDR_BITS-1:0] a1_addr, a2_addr;
  logic [15:0]          a1_amount, a2_amount;
  logic                 w1_valid, w2_valid, w3_valid;
  logic [ADDR_BITS-1:0] w1_addr, w2_addr, w3_addr;
  logic [31:0]          w1_data, w2_data, w3_data;
  logic                 a2_from_w1, a2_from_w2, a2_from_w3;
  logic [31:0]          base, sum;
  logic                 we;
  logic [ADDR_BITS-1:0] waddr;
  logic [31:0]          wdata;

  always_comb begin
    if (a2_from_w1)      base = w1_data;
    else if (a2_from_w2) base = w2_data;
    else if (a2_from_w3) base = w3_data;
    else                 base = read_reg;
  end

  assign sum   = base + 32'(a2_amount);
  assign we    = clearing || w1_valid;
  assign waddr = clearing ? clear_addr : w1_addr;
  assign wdata = clearing ? '0 : w1_data;

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    if (read_en) read_q <= mem[read_addr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
      a1_valid   <= 1'b0;
      a2_valid   <= 1'b0;
      a1_read    <= 1'b0;
      a2_read    <= 1'b0;
      a1_zero    <= 1'b0;
      w1_valid   <= 1'b0;
      w2_valid   <= 1'b0;
      w3_valid   <= 1'b0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == ADDR_BITS'(WORDS - 1)) clearing <= 1'b0;
      end
      a1_valid <= add_valid && add_ready;
      a2_valid <= a1_valid;
      a1_read  <= rd_en;
      a2_read  <= a1_read;
      a1_zero  <= rd_en && clearing;
      w1_valid <= a2_valid;
      w2_valid <= w1_valid;
      w3_valid <= w2_valid;
    end
    a1_addr    <= add_addr;
    a1_amount  <= add_amount;
    a2_addr    <= a1_addr;
    a2_amount  <= a1_amount;
    // No increment is taken while the clear runs, so every counter then reads zero,
    // also one that the clear has not reached.
    read_reg   <= a1_zero ? '0 : read_q;
    // a1 is compared with the sum now at a2 and the two before it
    a2_from_w1 <= a2_valid && a2_addr == a1_addr;
    a2_from_w2 <= w1_valid && w1_addr == a1_addr;
    a2_from_w3 <= w2_valid && w2_addr == a1_addr;
    w1_addr    <= a2_addr;
    w1_data    <= sum;
    w2_addr    <= w1_addr;
    w2_data    <= w1_data;
    w3_addr    <= w2_addr;
    w3_data    <= w2_data;
  end

  assign rd_valid = a2_read;
  assign rd_data  = read_reg;

endmodule
