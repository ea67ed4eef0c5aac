module async_fifo #(parameter int WIDTH = 36, parameter int DEPTH_BITS = 9,
                    parameter bit DISTRIBUTED = 0) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_push,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_ready,
  output logic                wr_open,
  output logic [DEPTH_BITS:0] wr_level,
  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic                rd_valid,
  output logic [WIDTH-1:0]    rd_data,
  input  logic                rd_pop,
  output logic                rd_open
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  typedef logic [DEPTH_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[DEPTH_BITS] = gray[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // far reset, seen in each domain
  // Both chains are preset by the local reset, so an end stays closed after
  // its own reset until it has seen the far end released as well.
  (* async_reg = "true" *) logic [1:0] wr_far_reset;
  (* async_reg = "true" *) logic [1:0] rd_far_reset;

  // each end samples the other end's reset as data on purpose
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_far_reset <= 2'b11;
    else        wr_far_reset <= {wr_far_reset[0], rd_rst};

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_far_reset <= 2'b11;
    else        rd_far_reset <= {rd_far_reset[0], wr_rst};
  /* verilator lint_on SYNCASYNCNET */

  logic wr_clear, rd_clear;

  assign wr_clear = wr_far_reset[1];
  assign rd_clear = rd_far_reset[1];
  assign wr_open  = !wr_clear;
  assign rd_open  = !rd_clear;

  // pointers of one end and its view of the other end
  typedef struct packed {
    pointer_t pointer;
    pointer_t gray;
    pointer_t far_gray_sync;
    pointer_t far_seen;
    logic     full;
    logic     nonempty;
  } end_state_t;

  end_state_t wr_end, wr_end_next, rd_end, rd_end_next;

  // The first stage of each pointer synchronizer is a register of its own,
  // so the mark survives synthesis and the crossing check can find it.
  (* async_reg = "true", keep *) pointer_t wr_far_gray_meta;
  (* async_reg = "true", keep *) pointer_t rd_far_gray_meta;

  // write end
  logic wr_write;

  assign wr_level = wr_end.pointer - wr_end.far_seen;
  assign wr_ready = wr_open && !wr_end.full;
  assign wr_write = wr_push && wr_ready;

  // The pointer crossing takes one register more than the far reset, so a
  // pointer cleared by an asynchronous reset never arrives before the reset.
  // Both outcomes of a push are prepared from registers, so the push only
  // selects between them and no adder or compare follows it.
  pointer_t wr_far_next, wr_pointer_inc;
  logic     wr_full_keep, wr_full_inc;

  // Full is judged against the far pointer registered a cycle earlier, which
  // keeps the gray decode out of the path and only ever errs towards full.
  assign wr_far_next    = from_gray(wr_end.far_gray_sync);
  assign wr_pointer_inc = wr_end.pointer + 1'b1;
  assign wr_full_keep   = wr_end.pointer == {~wr_end.far_seen[DEPTH_BITS], wr_end.far_seen[DEPTH_BITS-1:0]};
  assign wr_full_inc    = wr_pointer_inc == {~wr_end.far_seen[DEPTH_BITS], wr_end.far_seen[DEPTH_BITS-1:0]};

  always_comb begin
    wr_end_next               = wr_end;
    wr_end_next.pointer       = wr_write ? wr_pointer_inc : wr_end.pointer;
    wr_end_next.gray          = wr_write ? to_gray(wr_pointer_inc) : wr_end.gray;
    wr_end_next.far_gray_sync = wr_far_gray_meta;
    wr_end_next.far_seen      = wr_far_next;
    wr_end_next.full          = wr_write ? wr_full_inc : wr_full_keep;
  end

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)        wr_end <= '0;
    else if (wr_clear) wr_end <= '0;
    else               wr_end <= wr_end_next;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)        wr_far_gray_meta <= '0;
    else if (wr_clear) wr_far_gray_meta <= '0;
    else               wr_far_gray_meta <= rd_end.gray;

  // read end
  // The RAM head moves into a two-word output stage whose occupancy is a
  // register, so rd_pop never reaches the RAM address and the consumer sees
  // a flop in place of the slow block RAM output.
  logic             rd_take, head_valid;
  pointer_t         rd_next;
  logic [WIDTH-1:0] read_word;
  logic [1:0]       out_count;
  logic [WIDTH-1:0] out_head, out_next;
  logic             out_take;

  logic [1:0]       out_count_next;

  assign head_valid     = rd_open && rd_end.nonempty;
  assign rd_take        = head_valid && out_count != 2'd2;
  assign rd_data        = out_head;
  assign out_take       = rd_pop && rd_valid;
  assign out_count_next = rd_clear ? 2'd0 : out_count + rd_take - out_take;

  // rd_valid is rd_open && out_count != 0 from a flop, so the consumer's
  // pop does not wait on the far reset. It samples the first far reset
  // stage through one gate, as the second stage samples it directly, and
  // therefore closes on the same edge as rd_open.
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      out_count <= '0;
      rd_valid  <= 1'b0;
    end else begin
      out_count <= out_count_next;
      rd_valid  <= !rd_far_reset[0] && out_count_next != 2'd0;
    end

  always_ff @(posedge rd_clk) begin
    if (out_take) out_head <= out_count == 2'd2 ? out_next : read_word;
    else if (rd_take && out_count == 2'd0) out_head <= read_word;
    if (rd_take && (out_count - out_take) == 2'd1) out_next <= read_word;
  end

  pointer_t rd_far_next, rd_pointer_inc;
  logic     rd_nonempty_keep, rd_nonempty_inc;

  // likewise, not-empty only ever errs towards empty
  assign rd_far_next      = from_gray(rd_end.far_gray_sync);
  assign rd_pointer_inc   = rd_end.pointer + 1'b1;
  assign rd_nonempty_keep = rd_end.pointer != rd_end.far_seen;
  assign rd_nonempty_inc  = rd_pointer_inc != rd_end.far_seen;
  assign rd_next          = rd_clear ? '0 : rd_take ? rd_pointer_inc : rd_end.pointer;

  always_comb begin
    rd_end_next               = rd_end;
    rd_end_next.pointer       = rd_next;
    rd_end_next.gray          = rd_take ? to_gray(rd_pointer_inc) : rd_end.gray;
    rd_end_next.far_gray_sync = rd_far_gray_meta;
    rd_end_next.far_seen      = rd_far_next;
    rd_end_next.nonempty      = rd_take ? rd_nonempty_inc : rd_nonempty_keep;
  end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)        rd_end <= '0;
    else if (rd_clear) rd_end <= '0;
    else               rd_end <= rd_end_next;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)        rd_far_gray_meta <= '0;
    else if (rd_clear) rd_far_gray_meta <= '0;
    else               rd_far_gray_meta <= wr_end.gray;

`ifndef SYNTHESIS
  always_ff @(posedge rd_clk)
    if (!rd_rst) assert (rd_valid == (rd_open && out_count != 2'd0))
      else $error("async_fifo: rd_valid does not match the output stage");
`endif

  // storage
  // Both kinds read the next head every cycle, so the RAM output register
  // always holds the word at the read pointer. A registered read also keeps
  // the crossing from the write clock to one RAM read and one flop.
  if (DISTRIBUTED) begin : g_lut_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_write) memory[wr_end.pointer[DEPTH_BITS-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      read_word <= memory[rd_next[DEPTH_BITS-1:0]];
  end else begin : g_block_ram
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_write) memory[wr_end.pointer[DEPTH_BITS-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      read_word <= memory[rd_next[DEPTH_BITS-1:0]];
  end

endmodule
