module rx_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,
  output logic        wr_push,
  output logic [35:0] wr_data,
  input  logic        wr_ready,
  input  logic        wr_open
);

  import ethernet_crc_pkg::*;

  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 1522;

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DROP} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        rx_error;
  logic [3:0][7:0] held;           // last four bytes, which may be the FCS
  logic [2:0]  held_count;
  logic [3:0][7:0] word;
  logic [1:0]  word_fill;
  logic        first_pending;      // next data word is the first of the frame
  logic        first_written;
  logic        aborted;
  logic        owe_status;         // a cut frame still needs its truncated status
  logic        status_due;         // status word follows the last data word
  logic [10:0] lost;               // frames dropped whole since the last status word
  logic        capped;             // length past the cap, a flop beside length

  // byte stream
  logic frame_byte, frame_end, start;

  assign start      = (state == IDLE || state == PREAMBLE) && rx_dv && !rx_er && rx_data == 8'hd5 &&
                      !owe_status;
  assign frame_byte = state == FRAME && rx_dv;
  assign frame_end  = state == FRAME && !rx_dv;

  // payload byte leaves the FCS hold line
  logic       payload_byte;
  logic [1:0] payload_fill;
  logic       word_full, word_last;
  logic [1:0] last_fill;

  assign payload_byte = frame_byte && held_count == 3'd4;
  assign word_full    = payload_byte && word_fill == 2'd3;
  assign word_last    = frame_end && word_fill != 2'd0;
  assign last_fill    = word_fill - 2'd1;
  assign payload_fill = word_fill;

  // status
  logic        crc_ok;
  logic [15:0] status;

  assign crc_ok = crc == CRC_RESIDUE;
  assign status = {aborted || owe_status, rx_error, length > 11'(MAX_LENGTH),
                   length < 11'(MIN_LENGTH), !crc_ok, length};

  // words toward the FIFO, at most one a cycle
  logic        data_event, status_event, owed_event;
  logic [35:0] data_word;
  logic        payload_capped;

  // Data of an oversize frame stops at the cap, so one bad frame cannot fill
  // the FIFO. Its status word still follows. The compare is kept as a flop,
  // because it feeds the FIFO's write enable.
  assign payload_capped = capped;

  assign data_event   = (word_full || word_last) && !aborted && !payload_capped;
  assign status_event = status_due;
  assign owed_event   = owe_status && !data_event && !status_event && wr_ready;

  always_comb begin
    data_word = '0;
    data_word[34] = first_pending;
    if (word_full) begin
      data_word[33:32] = 2'd3;
      data_word[31:0]  = {held[0], word[2], word[1], word[0]};
    end else begin
      data_word[33:32] = last_fill;
      data_word[31:0]  = word;
    end
  end

  assign wr_push = (data_event || status_event || owed_event) && wr_ready;
  assign wr_data = data_event ? data_word : {1'b1, 8'h00, lost, status};

  // a frame is cut when a word finds the FIFO full or the FIFO closes
  logic cut;
  assign cut = (state == FRAME && !aborted && !wr_open) ||
               ((data_event || status_event) && !wr_ready);

  // A frame refused at its SFD while a status is owed, or cut before its
  // first word, leaves no status word of its own. It is counted in the next
  // status word instead, unless the FIFO is closed, because a closed FIFO
  // means a reset that clears the counters.
  logic refused, lost_whole, status_pushed;
  assign refused       = (state == IDLE || state == PREAMBLE) && rx_dv && !rx_er && rx_data == 8'hd5 &&
                         owe_status;
  assign lost_whole    = wr_open && (refused || cut && !first_written && !(data_event && wr_ready));
  assign status_pushed = (status_event || owed_event) && wr_ready && !data_event;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      crc           <= CRC_INIT;
      length        <= '0;
      rx_error      <= 1'b0;
      held          <= '0;
      held_count    <= '0;
      word          <= '0;
      word_fill     <= '0;
      first_pending <= 1'b0;
      first_written <= 1'b0;
      aborted       <= 1'b0;
      owe_status    <= 1'b0;
      status_due    <= 1'b0;
      lost          <= '0;
      capped        <= 1'b0;
    end else begin
      case (state)
        IDLE:     if (start) state <= FRAME;
                  else if (rx_dv) state <= (rx_data == 8'h55 && !rx_er) ? PREAMBLE : DROP;
        PREAMBLE: if (!rx_dv) state <= IDLE;
                  else if (start) state <= FRAME;
                  else if (rx_er || rx_data != 8'h55) state <= DROP;
        FRAME:    if (!rx_dv) state <= IDLE;
        DROP:     if (!rx_dv) state <= IDLE;
      endcase

      // new frame
      if (start) begin
        crc           <= CRC_INIT;
        length        <= '0;
        capped        <= 1'b0;
        rx_error      <= 1'b0;
        held_count    <= '0;
        word_fill     <= '0;
        first_pending <= 1'b1;
        first_written <= 1'b0;
        aborted       <= 1'b0;
      end

      // frame bytes
      if (frame_byte) begin
        crc    <= crc_byte(crc, rx_data);
        length <= (length == 11'h7ff) ? length : length + 1'b1;
        if (length == 11'(MAX_LENGTH + 4)) capped <= 1'b1;
        if (rx_er) rx_error <= 1'b1;
        held   <= {rx_data, held[3:1]};
        if (held_count != 3'd4) held_count <= held_count + 1'b1;
      end

      // word assembly
      if (payload_byte) begin
        word[payload_fill] <= held[0];
        word_fill          <= word_fill + 1'b1;
      end
      if (frame_end) word_fill <= '0;

      if (data_event && wr_ready) begin
        first_pending <= 1'b0;
        first_written <= 1'b1;
      end

      status_due <= frame_end && !aborted && !cut;

      // cut frames
      if (cut) begin
        aborted <= 1'b1;
        if (first_written || (data_event && wr_ready)) owe_status <= 1'b1;
      end
      if (owed_event) owe_status <= 1'b0;

      // saturates at 2,046, so that with the frame of its status word it
      // still fits the 11-bit statistics amount
      if (status_pushed)                       lost <= 11'(lost_whole);
      else if (lost_whole && lost != 11'd2046) lost <= lost + 1'b1;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    assert (capped == (length > 11'(MAX_LENGTH + 4)))
      else $error("rx_mac: cap flag %0d at length %0d", capped, length);
`endif

endmodule
