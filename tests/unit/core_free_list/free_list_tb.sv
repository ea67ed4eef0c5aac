`timescale 1ns / 1ps

module free_list_tb;
  localparam int CELLS = switch_pkg::CELLS;
  localparam int REFILL_CYCLES = 7;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic             ready;
  logic             alloc_valid, alloc_take = 1'b0;
  logic [10:0]      alloc_cell;
  logic             link_we = 1'b0;
  logic [10:0]      link_cell = '0, link_next = '0;
  logic             link_rd_en = 1'b0;
  logic [10:0]      link_rd_cell = '0, link_rd_next;
  logic [2:0]       walk_valid = '0;
  logic [2:0][10:0] walk_head = '0;
  logic [2:0]       walk_ready;
  logic [10:0]      free_count;

  free_list dut (.*);

  string scenario;
  int    errors = 0;
  int    cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: %s", cycle, message);
  endfunction

  // cell model
  bit          in_use [CELLS];
  int          link_of [CELLS];
  int          taken_total = 0;
  int          gaps = 0;

  typedef int frame_t [$];

  frame_t      building;
  int          building_length = 1;
  int          link_from [$], link_to [$];
  int          links_queued = 0, links_written = 0;
  frame_t      closed [$];
  int          closed_mark [$];
  int          walk_frame [3];
  bit          walk_busy [3];
  frame_t      walk_cells [3];
  int          walk_percent = 30;
  int          read_percent = 20;
  int          read_cell [2];
  bit          read_pending [2];

  initial for (int c = 0; c < CELLS; c++) begin
    in_use[c]  = 1'b0;
    link_of[c] = -1;
  end

  // one cycle: inputs set after the edge, transfers judged before the next
  task automatic step(input bit want_take);
    bit took;
    int offered;
    @(posedge clk);
    #1;
    cycle++;

    // link reads answer two cycles later
    if (read_pending[1] && int'(link_rd_next) != link_of[read_cell[1]])
      fail($sformatf("link of %0d read as %0d, written %0d", read_cell[1], link_rd_next, link_of[read_cell[1]]));
    read_pending[1] = read_pending[0];
    read_cell[1]    = read_cell[0];
    read_pending[0] = 1'b0;

    alloc_take = want_take;
    took = want_take && alloc_valid;
    offered = int'(alloc_cell);
    if (want_take && !alloc_valid) gaps++;

    // reads of the oldest closed frame once its links are written
    link_rd_en = 1'b0;
    if (closed.size() > 0 && closed_mark[0] <= links_written && $urandom_range(99) < read_percent) begin
      int c = closed[0][$urandom_range(closed[0].size() - 1)];
      link_rd_en      = 1'b1;
      link_rd_cell    = 11'(c);
      read_pending[0] = 1'b1;
      read_cell[0]    = c;
    end

    // frames with all their links written are released on a random input
    for (int i = 0; i < 3; i++)
      if (!walk_busy[i] && closed.size() > 0 && closed_mark[0] <= links_written &&
          $urandom_range(99) < walk_percent) begin
        walk_cells[i] = closed.pop_front();
        void'(closed_mark.pop_front());
        walk_busy[i]  = 1'b1;
        walk_head[i]  = 11'(walk_cells[i][0]);
      end
    for (int i = 0; i < 3; i++) walk_valid[i] = walk_busy[i];

    // one link write a cycle, in the order of the takes, after the frames
    // to read or release were picked on the links written before
    link_we = 1'b0;
    if (link_from.size() > 0) begin
      link_we   = 1'b1;
      link_cell = 11'(link_from[0]);
      link_next = 11'(link_to[0]);
      link_of[link_from[0]] = link_to[0];
      void'(link_from.pop_front());
      void'(link_to.pop_front());
      links_written++;
    end

    #1;
    for (int i = 0; i < 3; i++)
      if (walk_valid[i] && walk_ready[i]) begin
        foreach (walk_cells[i][k]) in_use[walk_cells[i][k]] = 1'b0;
        walk_busy[i] = 1'b0;
      end
    if ($countones(walk_ready) > 1) fail($sformatf("walk_ready %03b", walk_ready));

    if (took) begin
      taken_total++;
      if (offered >= CELLS) fail($sformatf("cell %0d handed out", offered));
      else if (in_use[offered]) fail($sformatf("cell %0d handed out while in use", offered));
      else in_use[offered] = 1'b1;
      if (building.size() > 0) add_link(building[$], offered);
      building.push_back(offered);
      if (building.size() == building_length) begin
        close_frame();
        building_length = $urandom_range(24, 1);
      end
    end
  endtask

  function automatic void add_link(input int from, input int to);
    link_from.push_back(from);
    link_to.push_back(to);
    links_queued++;
  endfunction

  // a self-link ends the frame
  function automatic void close_frame();
    add_link(building[$], building[$]);
    closed.push_back(building);
    closed_mark.push_back(links_queued);
    building = {};
  endfunction

  function automatic int cells_in_use();
    int n = 0;
    for (int c = 0; c < CELLS; c++) n += in_use[c];
    return n;
  endfunction

  // closes the frame being built and releases every frame
  task automatic release_all();
    int waited = 0;
    if (building.size() > 0) close_frame();
    walk_percent = 100;
    while ((closed.size() > 0 || walk_busy[0] || walk_busy[1] || walk_busy[2] ||
            free_count != 11'(CELLS)) && waited < 200000) begin
      step(1'b0);
      waited++;
    end
    if (free_count != 11'(CELLS)) fail($sformatf("free count %0d after every release", free_count));
    if (cells_in_use() != 0) fail($sformatf("%0d cells still in use", cells_in_use()));
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(ready && alloc_valid) && waited < 3000) begin
      step(1'b0);
      waited++;
    end
    if (!alloc_valid) fail("alloc_valid did not rise after the rebuild");
  endtask

  // every cell once, a take in every cycle from a full prefetch
  task automatic run_drain();
    bit seen [CELLS];
    wait_ready();
    repeat (4) step(1'b0);
    for (int c = 0; c < CELLS; c++) seen[c] = 1'b0;
    building_length = CELLS + 1;
    walk_percent = 0;
    for (int k = 0; k < CELLS; k++) begin
      step(1'b1);
      if (building.size() != k + 1) begin
        fail($sformatf("no cell in cycle %0d of the drain, %0d free", k, free_count));
        break;
      end
      seen[building[k]] = 1'b1;
    end
    // free_count is one cycle old
    repeat (2) step(1'b0);
    if (alloc_valid || free_count != 0) fail($sformatf("alloc_valid %0d, free count %0d after the drain", alloc_valid, free_count));
    foreach (seen[c]) if (!seen[c]) begin
      fail($sformatf("cell %0d never handed out", c));
      break;
    end
    release_all();
  endtask

  // bursts of takes in every cycle while frames are freed on all three inputs
  task automatic run_churn();
    int burst_gaps = 0;
    wait_ready();
    for (int round = 0; round < 40; round++) begin
      int length = $urandom_range(300, 1);
      bit dense = $urandom_range(1);
      walk_percent = $urandom_range(60, 5);
      read_percent = $urandom_range(60);
      for (int k = 0; k < length; k++) step(dense || $urandom_range(2) == 0);
      repeat ($urandom_range(30)) step(1'b0);
    end
    release_all();
    $display("churn: %0d cells taken, %0d cycles a take found no cell", taken_total, gaps);
  endtask

  // a cell given back to an empty list is offered a fixed time after the walker accepts its frame
  task automatic run_refill();
    int waited;
    wait_ready();
    building_length = 1;
    walk_percent = 0;
    read_percent = 0;
    while (alloc_valid || free_count != 0) step(1'b1);
    repeat (CELLS + 4) step(1'b0);
    walk_percent = 100;
    while (!walk_busy[0] && !walk_busy[1] && !walk_busy[2]) step(1'b0);
    walk_percent = 0;
    waited = 0;
    while (!alloc_valid && waited < 40) begin
      step(1'b0);
      waited++;
    end
    $display("refill: first cell offered %0d cycles after its frame was presented", waited);
    if (!alloc_valid) fail("no cell offered after a release into the empty list");
    else if (waited != REFILL_CYCLES) fail($sformatf("first cell offered after %0d cycles, not %0d", waited, REFILL_CYCLES));
    release_all();
  endtask

  initial begin
    if (!$value$plusargs("case=%s", scenario)) scenario = "drain";
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    case (scenario)
      "drain":  run_drain();
      "churn":  run_churn();
      "refill": run_refill();
      default:  fail({"unknown case ", scenario});
    endcase
    $display("%s: %0d cells taken, %0d errors", scenario, taken_total, errors);
    if (errors == 0) $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
    $finish;
  end

endmodule
