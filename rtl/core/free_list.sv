module free_list (
  input  logic            clk,
  input  logic            rst,
  output logic            ready,

  output logic            alloc_valid,
  output logic [10:0]     alloc_cell,
  input  logic            alloc_take,

  input  logic            link_we,
  input  logic [10:0]     link_cell,
  input  logic [10:0]     link_next,

  // reader port of the link table, always served, data two cycles later
  input  logic            link_rd_en,
  input  logic [10:0]     link_rd_cell,
  output logic [10:0]     link_rd_next,

  // frames to free, index 0 served first
  input  logic [2:0]      walk_valid,
  input  logic [2:0][10:0] walk_head,
  output logic [2:0]      walk_ready,

  output logic [10:0]     free_count
);

  localparam int CELLS = switch_pkg::CELLS;

  // link table; a cell is never read in the cycle ingress writes its link, so the
  // read-during-write result is left undefined and the bypass logic is not built
  (* no_rw_check *) logic [10:0] link_mem [0:2047];
  logic        link_re;
  logic [10:0] link_raddr;
  logic [10:0] link_q, link_reg;

  always_ff @(posedge clk) begin
    if (link_we) link_mem[link_cell] <= link_next;
    if (link_re) link_q <= link_mem[link_raddr];
  end

  always_ff @(posedge clk) link_reg <= link_q;

  assign link_rd_next = link_reg;

  // free cells in a ring, with up to three cells prefetched for ingress
  (* no_rw_check *) logic [10:0] ring_mem [0:2047];
  logic        ring_we, free_valid;
  logic [10:0] ring_waddr, ring_wdata, free_cell;
  logic        ring_re;
  logic [10:0] ring_q;
  logic [10:0] ring_wptr, ring_rptr;
  logic [10:0] ring_count;

  always_ff @(posedge clk) begin
    if (ring_we) ring_mem[ring_waddr] <= ring_wdata;
    if (ring_re) ring_q <= ring_mem[ring_rptr];
  end

  // The ring is read on the registered fill alone, so that the take of
  // ingress, which comes late in the cycle, stays off the ring counters. Three
  // places keep a cell ready when ingress takes one in every cycle.
  // alloc_valid and ring_any are registered from the counts of the next
  // cycle, so that ingress and the ring read start from flops.
  logic [2:0][10:0] prefetch;
  logic [1:0]       prefetch_count, prefetch_next;
  logic             in_flight;
  logic             take;
  logic             ring_any;

  assign take          = alloc_take && alloc_valid;
  assign alloc_cell    = prefetch[0];
  assign ring_re       = ready && ring_any && 3'(prefetch_count) + 3'(in_flight) < 3'd3;

  // Both outcomes of a take are prepared from registers and kept as nets of
  // their own, so the late take only selects between them, and the cell
  // read from the ring, which comes from a block RAM without an output
  // register, meets only the last gate of its slot.
  (* keep *) logic [1:0]       count_keep, count_taken;
  (* keep *) logic             valid_keep, valid_taken;
  (* keep *) logic [2:0]       load_keep, load_taken, load;
  (* keep *) logic [2:0][10:0] stay;

  assign count_keep    = prefetch_count + 2'(in_flight);
  assign count_taken   = prefetch_count - 2'd1 + 2'(in_flight);
  assign valid_keep    = prefetch_count != 2'd0 || in_flight;
  assign valid_taken   = 3'(prefetch_count) + 3'(in_flight) >= 3'd2;
  assign prefetch_next = take ? count_taken : count_keep;

  always_comb
    for (int i = 0; i < 3; i++) begin
      load_keep[i]  = in_flight && prefetch_count == 2'(i);
      load_taken[i] = in_flight && prefetch_count == 2'(i + 1);
      load[i]       = take ? load_taken[i] : load_keep[i];
      stay[i]       = take ? prefetch[i < 2 ? i + 1 : 2] : prefetch[i];
    end

  // A reset clears alloc_valid at once, so no take completes in any cycle of
  // reset and the reset stays out of the take's cone.
  always_ff @(posedge clk or posedge rst)
    if (rst) alloc_valid <= 1'b0;
    else     alloc_valid <= take ? valid_taken : valid_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= '0;
      in_flight      <= 1'b0;
    end else begin
      prefetch_count <= prefetch_next;
      in_flight      <= ring_re;
    end

    // for BUF_FREE only, one cycle old
    free_count <= ring_count + 11'(free_valid) + 11'(prefetch_count) + 11'(in_flight);

    // shift out on a take, and put the cell read from the ring behind the rest
    for (int i = 0; i < 3; i++) prefetch[i] <= load[i] ? ring_q : stay[i];
  end

  // rebuild after reset, then the walker
  typedef enum logic [2:0] {REBUILD, IDLE, READ, WAIT, NEXT} walk_state_t;

  walk_state_t state;
  logic [10:0] rebuild_cell;
  logic [10:0] walk_cell;
  logic        walk_start;
  logic [1:0]  walk_pick;
  logic        walk_read;
  logic        walk_free;

  always_comb begin
    walk_pick = 2'd0;
    if (walk_valid[0])      walk_pick = 2'd0;
    else if (walk_valid[1]) walk_pick = 2'd1;
    else                    walk_pick = 2'd2;
  end

  assign walk_start = state == IDLE && walk_valid != '0;
  assign walk_ready = walk_start ? 3'(1) << walk_pick : '0;
  assign walk_read  = state == READ && !link_rd_en;
  assign walk_free  = state == NEXT;

  assign link_re    = link_rd_en || walk_read;
  assign link_raddr = link_rd_en ? link_rd_cell : walk_cell;

  // the returned cell is registered before the ring write, which keeps the
  // walker state off the block RAM's enable
  always_ff @(posedge clk) begin
    if (rst) free_valid <= 1'b0;
    else     free_valid <= state == REBUILD || walk_free;
    free_cell <= state == REBUILD ? rebuild_cell : walk_cell;
  end

  assign ring_we    = free_valid;
  assign ring_waddr = ring_wptr;
  assign ring_wdata = free_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= REBUILD;
      ready        <= 1'b0;
      rebuild_cell <= '0;
      ring_wptr    <= '0;
      ring_rptr    <= '0;
      ring_count   <= '0;
      ring_any     <= 1'b0;
    end else begin
      if (ring_we) ring_wptr <= ring_wptr + 11'd1;
      if (ring_re) ring_rptr <= ring_rptr + 11'd1;
      ring_count <= ring_count + 11'(ring_we) - 11'(ring_re);
      // no read while the ring is empty
      ring_any   <= ring_count > 11'd1 || ring_count == 11'd1 && (ring_we || !ring_re) ||
                    ring_count == 11'd0 && ring_we;

      case (state)
        REBUILD: begin
          rebuild_cell <= rebuild_cell + 11'd1;
          if (rebuild_cell == 11'(CELLS - 1)) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        IDLE: if (walk_start) begin
          walk_cell  <= walk_head[walk_pick];
          state <= READ;
        end
        READ: if (walk_read) state <= WAIT;
        WAIT: state <= NEXT;
        NEXT: begin
          // a cell linked to itself ends its frame
          if (link_reg == walk_cell) begin
            state <= IDLE;
          end else begin
            walk_cell <= link_reg;
            state     <= READ;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && walk_free) begin
      assert (walk_cell < 11'(CELLS)) else $error("free_list: cell %0d out of range", walk_cell);
      assert (link_reg < 11'(CELLS)) else $error("free_list: link of %0d is %0d", walk_cell, link_reg);
      assert (free_count < 11'(CELLS)) else $error("free_list: more than %0d cells freed", CELLS);
    end
    if (!rst && take) assert (alloc_cell < 11'(CELLS)) else $error("free_list: bad cell handed out");
    if (link_we && link_re) assert (link_cell != link_raddr) else $error("free_list: link %0d read while written", link_cell);
    if (ring_we && ring_re) assert (ring_waddr != ring_rptr) else $error("free_list: ring slot read while written");
    if (!rst && in_flight) assert (prefetch_count != 2'd3) else $error("free_list: ring cell arrived at a full prefetch");
    if (!rst) begin
      assert (alloc_valid == (prefetch_count != 2'd0)) else $error("free_list: alloc_valid does not match the prefetch");
      assert (ring_any == (ring_count != '0)) else $error("free_list: ring_any does not match the ring count");
      assert (ready == (state != REBUILD)) else $error("free_list: ready does not match the rebuild");
    end
  end

  // Two cells held or on their way, with a cell left in the ring, are still
  // two after any take. Ingress taking in every cycle then finds alloc_valid
  // high until the ring and the prefetch are both empty.
  logic stocked_q;

  always_ff @(posedge clk) begin
    stocked_q <= !rst && ready && 3'(prefetch_count) + 3'(in_flight) >= 3'd2 && ring_count != '0;
    if (!rst && stocked_q)
      assert (alloc_valid && 3'(prefetch_count) + 3'(in_flight) >= 3'd2)
        else $error("free_list: prefetch ran short with %0d cells in the ring", ring_count);
  end
`endif

endmodule
