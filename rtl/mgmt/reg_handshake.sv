module reg_handshake #(
  parameter int TIMEOUT = 64
) (
  input  logic                 clk,            // mgmt_clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst,            // also seen as data by the target end
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 start,
  input  logic                 write,
  input  logic [15:0]          addr,
  input  logic [31:0]          wdata,
  output logic                 done,
  output logic                 error,
  output logic                 refused,
  output logic                 timeout,
  output logic [31:0]          rdata,

  input  logic                 target_clk,
  input  logic                 target_rst,
  output switch_pkg::reg_req_t target_req,
  input  switch_pkg::reg_rsp_t target_rsp
);

  // crossing registers
  // The request fields and the answer have no reset, so neither changes under an
  // asynchronous reset of the far end while it is being sampled.
  (* crossing_held = "true" *) logic        held_write;
  (* crossing_held = "true" *) logic [15:0] held_addr;
  (* crossing_held = "true" *) logic [31:0] held_wdata;
  (* crossing_held = "true" *) logic        answer_error;
  (* crossing_held = "true" *) logic        answer_refused;
  (* crossing_held = "true" *) logic [31:0] answer_rdata;
  logic        req_toggle, ack_toggle;

  // mgmt end
  // The toggles pass three flops and the reset views two, so a toggle cleared by a
  // reset is never seen before the reset itself.
  logic       far_open, ack_sync, pending, orphan;
  logic [6:0] wait_count;

  sync_bits #(.WIDTH(1), .STAGES(2)) open_sync (
    .clk (clk), .rst (rst), .d (~target_rst), .q (far_open)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) ack_sync_flops (
    .clk (clk), .rst (rst), .d (ack_toggle), .q (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (start && far_open && !pending && !orphan) begin
      held_write <= write;
      held_addr  <= addr;
      held_wdata <= wdata;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      req_toggle <= 1'b0;
      pending    <= 1'b0;
      orphan     <= 1'b0;
      wait_count <= '0;
      done       <= 1'b0;
      error      <= 1'b0;
      refused    <= 1'b0;
      timeout    <= 1'b0;
      rdata      <= '0;
    end else begin
      done    <= 1'b0;
      error   <= 1'b0;
      refused <= 1'b0;
      timeout <= 1'b0;
      rdata   <= '0;

      if (!far_open) begin
        req_toggle <= 1'b0;
        pending    <= 1'b0;
        orphan     <= 1'b0;
        if (start || pending) begin
          done    <= 1'b1;
          refused <= 1'b1;
        end
      end else begin
        if (pending) begin
          wait_count <= wait_count + 7'd1;
          if (ack_sync == req_toggle) begin
            pending <= 1'b0;
            done    <= 1'b1;
            // a slave's refusal is reported as the far end in reset is
            error   <= answer_error && !answer_refused;
            refused <= answer_refused;
            rdata   <= answer_error || answer_refused ? 32'h0 : answer_rdata;
          end else if (wait_count == 7'(TIMEOUT - 2)) begin
            pending <= 1'b0;
            orphan  <= 1'b1;
            done    <= 1'b1;
            timeout <= 1'b1;
          end
        end

        if (orphan && ack_sync == req_toggle) orphan <= 1'b0;

        if (start) begin
          if (pending || orphan) begin
            done    <= 1'b1;
            timeout <= 1'b1;
          end else begin
            req_toggle <= ~req_toggle;
            pending    <= 1'b1;
            wait_count <= '0;
          end
        end
      end
    end
  end

  // target end
  logic        req_sync, far_reset, busy, stale;
  logic        issue_valid, issue_write;
  logic [15:0] issue_addr;
  logic [31:0] issue_wdata;

  assign target_req.valid = issue_valid;
  assign target_req.write = issue_write;
  assign target_req.addr  = issue_addr;
  assign target_req.wdata = issue_wdata;

  sync_bits #(.WIDTH(1), .STAGES(3)) req_sync_flops (
    .clk (target_clk), .rst (target_rst), .d (req_toggle), .q (req_sync)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) reset_view (
    .clk (target_clk), .rst (target_rst), .d (rst), .q (far_reset)
  );

  always_ff @(posedge target_clk) begin
    if (target_rsp.ready && busy && !stale && !far_reset) begin
      answer_error   <= target_rsp.error;
      answer_refused <= target_rsp.refused;
      answer_rdata   <= target_rsp.rdata;
    end
  end

  always_ff @(posedge target_clk or posedge target_rst) begin
    if (target_rst) begin
      ack_toggle  <= 1'b0;
      busy        <= 1'b0;
      stale       <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= 1'b0;

      // a slave still busy when the mgmt end resets answers into nothing
      if (far_reset) begin
        ack_toggle <= 1'b0;
        if (busy) stale <= 1'b1;
      end

      if (busy) begin
        if (target_rsp.ready) begin
          busy  <= 1'b0;
          stale <= 1'b0;
          if (!stale && !far_reset) ack_toggle <= ~ack_toggle;
        end
      end else if (!far_reset && req_sync != ack_toggle) begin
        issue_valid <= 1'b1;
        busy        <= 1'b1;
      end
    end
  end

  always_ff @(posedge target_clk) begin
    if (!busy && !far_reset && req_sync != ack_toggle) begin
      issue_write <= held_write;
      issue_addr  <= held_addr;
      issue_wdata <= held_wdata;
    end
  end

endmodule
