module stats (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       rx_stat_valid,
  input  logic [7:0][3:0]  rx_stat_counter,
  input  logic [7:0][10:0] rx_stat_amount,
  output logic [7:0]       rx_stat_ready,

  input  logic [7:0]       tx_sent,
  input  logic [7:0][11:0] tx_bytes,
  input  logic [7:0]       drop_limit,
  input  logic [7:0]       drop_vlan,
  input  logic [7:0]       drop_recall,
  input  logic [7:0]       drop_ecc,
  input  logic [7:0][1:0]  drop_down,

  input  logic             rd_en,
  input  logic [2:0]       rd_port,
  input  logic [4:0]       rd_counter,
  output logic             rd_valid,
  output logic [31:0]      rd_data
);

  // receive counters 0 to 10, 17 and 18, one increment a cycle, round robin over ports
  logic [7:0] rx_winner, rx_grant;
  logic       rx_add_ready, rx_take, rx_move;
  logic       rx_rd_en, tx_rd_en;
  logic       rx_rd_valid, tx_rd_valid;
  logic [31:0] rx_rd_data, tx_rd_data;

  // one waiting increment a port
  // Each port's request waits in a register of its own, so the arbiter
  // starts from flops and not from the classifiers' logic, and the ready a
  // port sees is a flop as well.
  logic [7:0]       wait_valid;
  logic [7:0][3:0]  wait_counter;
  logic [7:0][10:0] wait_amount;

  assign rx_stat_ready = ~wait_valid;

  always_ff @(posedge clk) begin
    if (rst) wait_valid <= '0;
    else     wait_valid <= (wait_valid & ~(rx_take ? rx_grant : 8'd0)) | (rx_stat_valid & ~wait_valid);
    for (int p = 0; p < 8; p++)
      if (rx_stat_valid[p] && !wait_valid[p]) begin
        wait_counter[p] <= rx_stat_counter[p];
        wait_amount[p]  <= rx_stat_amount[p];
      end
  end

  // The grant is registered and selects the port's increment in the next
  // cycle, so the arbiter and the increment multiplexer take a cycle each.
  // The port under grant is masked until its increment has moved on.
  ingress_arbiter rx_arbiter (
    .clk, .rst, .request(wait_valid & ~rx_grant), .advance(rx_move), .grant(rx_winner)
  );

  always_ff @(posedge clk)
    if (rst)          rx_grant <= '0;
    else if (rx_move) rx_grant <= rx_winner;

  // the granted increment is registered before it addresses the RAM
  logic        rx_held;
  logic [6:0]  rx_held_addr;
  logic [15:0] rx_held_amount;
  logic [6:0]  rx_pick_addr;
  logic [10:0] rx_pick_amount;

  assign rx_take = !rx_held || rx_add_ready;
  assign rx_move = rx_grant == '0 || rx_take;

  always_comb begin
    rx_pick_addr   = '0;
    rx_pick_amount = '0;
    for (int p = 0; p < 8; p++)
      if (rx_grant[p]) begin
        rx_pick_addr   |= {3'(p), wait_counter[p]};
        rx_pick_amount |= wait_amount[p];
      end
  end

  always_ff @(posedge clk) begin
    if (rst)          rx_held <= 1'b0;
    else if (rx_take) rx_held <= rx_grant != '0;
    if (rx_take) begin
      rx_held_addr   <= rx_pick_addr;
      rx_held_amount <= 16'(rx_pick_amount);
    end
  end

  // a register read waits in a register; a transmit read takes a cycle the scan leaves free
  logic       rx_rd_pending, tx_rd_pending;
  logic [2:0] rd_port_q;
  logic [4:0] rd_counter_q;
  logic       out_valid;

  assign rx_rd_en = rx_rd_pending;
  assign tx_rd_en = tx_rd_pending && !out_valid;

  // counters 17 and 18 are kept in the receive RAM under codes 11 and 12
  logic rd_rx;

  assign rd_rx = rd_counter <= 5'd10 || rd_counter == 5'd17 || rd_counter == 5'd18;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_rd_pending <= 1'b0;
      tx_rd_pending <= 1'b0;
    end else begin
      if (rx_rd_pending) rx_rd_pending <= 1'b0;
      if (tx_rd_en)      tx_rd_pending <= 1'b0;
      if (rd_en) begin
        rx_rd_pending <= rd_rx;
        tx_rd_pending <= !rd_rx;
      end
    end
    if (rd_en) begin
      rd_port_q    <= rd_port;
      rd_counter_q <= rd_counter == 5'd17 ? 5'd11 : rd_counter == 5'd18 ? 5'd12 : rd_counter;
    end
  end

  stats_ram #(.ADDR_BITS(7)) u_rx (
    .clk        (clk),
    .rst        (rst),
    .add_valid  (rx_held),
    .add_addr   (rx_held_addr),
    .add_amount (rx_held_amount),
    .add_ready  (rx_add_ready),
    .rd_en      (rx_rd_en),
    .rd_addr    ({rd_port_q, rd_counter_q[3:0]}),
    .rd_valid   (rx_rd_valid),
    .rd_data    (rx_rd_data)
  );

  // transmit counters 11 to 16 gather in one accumulator each until a scan writes them out
  localparam int TX_COUNTERS = 6;

  logic [7:0][15:0]                  gather_bytes;
  logic [7:0][TX_COUNTERS-1:0][7:0]  gather_events;
  logic [2:0]  take_port, snap_port, snap_counter;
  logic [15:0] snap_bytes;
  logic [TX_COUNTERS-1:0][7:0] snap_events;
  logic        snap_take, scan_take;
  logic [15:0] scan_amount;
  logic [5:0]  out_addr;
  logic [15:0] out_amount;
  logic        tx_add_ready;
  logic [7:0][TX_COUNTERS-1:0][1:0] events;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      events[p][0] = 2'(tx_sent[p]);
      events[p][1] = '0;
      events[p][2] = 2'(drop_limit[p]);
      events[p][3] = 2'(drop_vlan[p]) + 2'(drop_recall[p]);
      events[p][4] = 2'(drop_ecc[p]);
      events[p][5] = drop_down[p];
    end
  end

  // The six accumulators of a port are taken at once into a snapshot, which
  // is then written out a counter a cycle, so that the choice of the port and
  // the choice of the counter each have a cycle.
  assign snap_take   = snap_counter == 3'(TX_COUNTERS);
  assign scan_take   = (!out_valid || tx_add_ready) && !snap_take;
  assign scan_amount = snap_counter == 3'd1 ? snap_bytes : 16'(snap_events[snap_counter]);

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_bytes  <= '0;
      gather_events <= '0;
      take_port     <= '0;
      snap_counter  <= 3'(TX_COUNTERS);
      out_valid     <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        logic [15:0] bytes;
        bytes = tx_sent[p] ? 16'(tx_bytes[p]) : '0;
        if (snap_take && take_port == 3'(p))
          gather_bytes[p] <= bytes;
        else
          gather_bytes[p] <= gather_bytes[p] + bytes;
        for (int c = 0; c < TX_COUNTERS; c++)
          if (c != 1) begin
            if (snap_take && take_port == 3'(p))
              gather_events[p][c] <= 8'(events[p][c]);
            else
              gather_events[p][c] <= gather_events[p][c] + 8'(events[p][c]);
          end
      end

      if (out_valid && tx_add_ready) out_valid <= 1'b0;
      if (snap_take) begin
        take_port    <= take_port + 3'd1;
        snap_counter <= '0;
      end else if (scan_take) begin
        // zero amounts are written too, which keeps the wide multiplexer off the valid path
        snap_counter <= snap_counter + 3'd1;
        out_valid    <= 1'b1;
      end
    end
    if (snap_take) begin
      snap_port   <= take_port;
      snap_bytes  <= gather_bytes[take_port];
      snap_events <= gather_events[take_port];
    end
    if (scan_take) begin
      out_addr   <= {snap_port, snap_counter};
      out_amount <= scan_amount;
    end
  end

  stats_ram #(.ADDR_BITS(6)) u_tx (
    .clk        (clk),
    .rst        (rst),
    .add_valid  (out_valid),
    .add_addr   (out_addr),
    .add_amount (out_amount),
    .add_ready  (tx_add_ready),
    .rd_en      (tx_rd_en),
    .rd_addr    ({rd_port_q, 3'(rd_counter_q - 5'd11)}),
    .rd_valid   (tx_rd_valid),
    .rd_data    (tx_rd_data)
  );

  assign rd_valid = rx_rd_valid || tx_rd_valid;
  assign rd_data  = rx_rd_valid ? rx_rd_data : tx_rd_data;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < TX_COUNTERS; c++)
        if (!rst && c != 1) assert (gather_events[p][c] < 8'd128)
          else $error("stats: accumulator of port %0d counter %0d reached %0d", p, c + 11, gather_events[p][c]);
  end
`endif

endmodule
