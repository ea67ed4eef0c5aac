module tx_mac #(parameter int TENANT_BITS = 10) (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_open,     // data and frame FIFOs both open
  input  logic        frame_valid,   // a complete frame is in the FIFO
  input  logic        frame_discard,
  input  logic [TENANT_BITS-1:0] frame_tenant,
  output logic        frame_pop,
  input  logic        rd_valid,
  input  logic [35:0] rd_data,
  output logic        rd_pop,
  input  logic        recall,        // cut the frame on the wire
  output logic        tx_en,
  output logic        tx_er,
  output logic [7:0]  tx_data,
  output logic        done,          // last FCS byte of a frame leaves
  output logic        done_cut,      // that frame was cut and sent with TX_ER
  output logic [11:0] done_bytes,    // its bytes from the DA to the FCS
  output logic [TENANT_BITS-1:0] done_tenant
);

  import ethernet_crc_pkg::*;

  localparam int MIN_PAYLOAD = 60;
  localparam int GAP         = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS} state_t;

  state_t      state;
  logic [2:0]  count;              // preamble and FCS bytes
  logic [1:0]  byte_index;
  logic [5:0]  payload;            // payload bytes so far, saturating at 60
  logic [3:0]  gap;
  logic [31:0] crc, crc_now;
  logic        crc_owed;           // tx_data holds a byte not yet in crc
  logic        abort;
  logic        skipping;           // reading out a discarded frame
  logic [11:0] frame_bytes;        // data and padding sent so far
  logic [TENANT_BITS-1:0] tenant;

  // current byte of the head word
  logic [7:0] head_byte;
  logic       word_done, last_word;

  assign head_byte = rd_data[8*byte_index +: 8];
  assign word_done = byte_index == rd_data[33:32];
  assign last_word = rd_data[34];

  // start and discard
  // A discarded frame is read out while the previous frame still sends its
  // padding, FCS and gap, so it costs no time on the wire when it fits.
  logic start, discard, may_start, may_discard;

  assign start     = may_start && fifo_open && frame_valid && !frame_discard;
  assign discard   = may_discard && fifo_open && frame_valid && frame_discard;

  assign frame_pop = start || discard;
  assign rd_pop    = rd_valid && fifo_open && ((state == DATA && word_done) || skipping);

  // a frame on the wire is cut when its FIFO closes or runs dry, or when it is recalled
  logic cut, recalled, skip_rest, on_wire;
  assign recalled  = recall && on_wire;
  assign cut       = (state == PREAMBLE && !fifo_open) || (state == DATA && !(fifo_open && rd_valid)) ||
                     recalled;
  assign skip_rest = recalled && fifo_open &&
                     (state == PREAMBLE || state == DATA && !(rd_valid && word_done && last_word));

  // The CRC takes each byte from tx_data a cycle after it is sent, which
  // keeps the head word's byte select out of the CRC logic. The byte still
  // owed is added when the FCS is taken.
  assign crc_now = crc_owed ? crc_byte(crc, tx_data) : crc;

  // A cut frame sends its FCS uninverted, so it can never check.
  logic [7:0] fcs_byte;
  assign fcs_byte = (abort || cut) ? crc_now[7:0] : ~crc_now[7:0];

  logic [5:0] payload_next;
  assign payload_next = (payload == 6'(MIN_PAYLOAD)) ? payload : payload + 1'b1;

  // pop terms known a cycle ahead
  // may_start stands for IDLE with no skip and no gap, and may_discard for
  // IDLE, PAD or FCS with no skip, both for the next cycle. They keep the
  // state, the gap and the skip off the path from the FIFO heads to the
  // pops, and reset presets both.
  logic skip_ends, skip_next, reader_free_next, may_start_next, may_discard_next;
  assign skip_ends        = !fifo_open || (rd_valid && last_word);
  assign skip_next        = discard || skip_rest || (skipping && !skip_ends);
  assign reader_free_next = cut || (state == IDLE && !start) || state == PAD || state == FCS ||
                            (state == DATA && word_done && last_word);
  assign may_start_next   = state == IDLE && !frame_pop && gap <= 4'd1 && !skip_next;
  assign may_discard_next = reader_free_next && !skip_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= IDLE;
      count      <= '0;
      byte_index <= '0;
      payload    <= '0;
      gap        <= '0;
      crc        <= CRC_INIT;
      crc_owed   <= 1'b0;
      abort      <= 1'b0;
      skipping   <= 1'b0;
      may_start  <= 1'b1;
      may_discard <= 1'b1;
      on_wire    <= 1'b0;
      frame_bytes <= '0;
      done       <= 1'b0;
      done_cut   <= 1'b0;
      done_bytes <= '0;
      done_tenant <= '0;
      tenant     <= '0;
      tx_en      <= 1'b0;
      tx_er      <= 1'b0;
      tx_data    <= '0;
    end else begin
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      tx_data <= '0;
      done    <= 1'b0;
      crc_owed <= 1'b0;
      may_start   <= may_start_next;
      may_discard <= may_discard_next;
      if (gap != 0) gap <= gap - 1'b1;

      skipping <= skip_next;

      // the FCS of a cut frame starts at once, with TX_ER on every byte
      if (cut) begin
        state   <= FCS;
        count   <= 3'd1;
        abort   <= 1'b1;
        on_wire <= 1'b0;
        tx_en   <= 1'b1;
        tx_er   <= 1'b1;
        tx_data <= fcs_byte;
        crc     <= {8'h00, crc_now[31:8]};
      end else case (state)
        // The frame state is cleared all through IDLE, and the tenant of the
        // head frame taken, so only the state, the wire and on_wire wait for
        // start.
        IDLE: begin
          count       <= 3'd1;
          byte_index  <= '0;
          payload     <= '0;
          crc         <= CRC_INIT;
          abort       <= 1'b0;
          frame_bytes <= '0;
          tenant      <= frame_tenant;
          if (start) begin
            state   <= PREAMBLE;
            on_wire <= 1'b1;
            tx_en   <= 1'b1;
            tx_data <= 8'h55;
          end
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data <= (count == 3'd7) ? 8'hd5 : 8'h55;
          count   <= count + 1'b1;
          if (count == 3'd7) state <= DATA;
        end

        DATA: begin
          tx_en      <= 1'b1;
          tx_data    <= head_byte;
          crc_owed   <= 1'b1;
          crc        <= crc_now;
          payload    <= payload_next;
          frame_bytes <= frame_bytes + 1'b1;
          byte_index <= word_done ? 2'd0 : byte_index + 1'b1;
          if (word_done && last_word) begin
            state <= (payload_next == 6'(MIN_PAYLOAD)) ? FCS : PAD;
            count <= '0;
          end
        end

        PAD: begin
          tx_en   <= 1'b1;
          tx_data <= 8'h00;
          crc_owed <= 1'b1;
          crc     <= crc_now;
          payload <= payload_next;
          frame_bytes <= frame_bytes + 1'b1;
          if (payload_next == 6'(MIN_PAYLOAD)) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          tx_en   <= 1'b1;
          tx_er   <= abort;
          tx_data <= fcs_byte;
          crc     <= {8'h00, crc_now[31:8]};
          count   <= count + 1'b1;
          if (count == 3'd3) begin
            state <= IDLE;
            on_wire <= 1'b0;
            gap   <= 4'(GAP);
            done  <= 1'b1;
            done_cut   <= abort;
            done_bytes <= frame_bytes + 12'd4;
            done_tenant <= tenant;
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
