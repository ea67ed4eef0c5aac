`timescale 1ns / 1ps

module ingress_tb;
  import switch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // dut
  logic [7:0]       rx_valid, rx_pop, rx_open, link_up;
  logic [7:0][35:0] rx_word;
  logic             req_push, req_ready, rsp_valid, rsp_pop, table_ready;
  table_req_t       req;
  table_rsp_t       rsp;
  logic [7:0]       port_down;
  reg_req_t         reg_req;
  reg_rsp_t         reg_rsp;
  logic             irq_link;
  logic             alloc_valid, alloc_take, link_we, buf_we, buf_wlast;
  logic [10:0]      alloc_cell, link_cell, link_next;
  logic [12:0]      buf_waddr;
  logic [127:0]     buf_wdata;
  logic [3:0]       buf_wbytes_m1;
  logic             release_valid, release_ready, enq_valid, enq_ready;
  logic [10:0]      release_head;
  logic [7:0]       enq_mask;
  desc_t            enq_desc;
  logic             vlan_rd_en;
  logic [11:0]      vlan_rd_vid;
  logic [17:0]      vlan_rd_data;
  logic [7:0]       port_trunk;
  logic [7:0][11:0] port_pvid;
  logic [7:0][21:0] port_queue_limit;
  logic [7:0]       rx_stat_valid, rx_stat_ready;
  logic [7:0][3:0]  rx_stat_counter;
  logic [7:0][10:0] rx_stat_amount;
  logic [7:0]       port_closed;
  logic [7:0]       tx_recall, tx_recall_busy;

  ingress dut (.*);

  string scenario;
  int    errors = 0;
  int    cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: %s", cycle, message);
  endfunction

  // receive side: frames become fifo words at the wire rate

  typedef struct {
    int          id;
    int          port;
    int          length;        // bytes stored, without fcs
    logic [15:0] status;
    logic [10:0] lost;          // frames the MAC dropped whole before this one
    logic [7:0]  header [0:19];
  } frame_t;

  frame_t      outbox [8][$];
  logic [35:0] rx_fifo [8][$];
  int          source_credit [8];
  int          source_word [8];
  int          source_gap [8];
  bit          line_rate = 1'b1;
  int          fifo_peak [8];

  function automatic logic [7:0] frame_byte(input frame_t frame, input int index);
    if (index < 20) return frame.header[index];
    return 8'(frame.id * 7 + index);
  endfunction

  // one wire byte is 8 ns, so a 10 ns cycle brings 5 quarter bytes
  always @(posedge clk) begin
    #2;
    for (int p = 0; p < 8; p++) begin
      if (!link_up[p]) begin
        outbox[p].delete();
        rx_fifo[p].delete();
        source_word[p] = 0;
        source_credit[p] = 0;
        continue;
      end
      source_credit[p] += line_rate ? 5 : 64;
      if (source_gap[p] > 0) begin
        if (source_credit[p] < source_gap[p]) continue;
        source_credit[p] -= source_gap[p];
        source_gap[p] = 0;
      end
      while (outbox[p].size() > 0 && source_credit[p] >= 16) begin
        frame_t frame;
        int words, base, count;
        logic [35:0] word;
        frame = outbox[p][0];
        words = (frame.length + 3) / 4;
        source_credit[p] -= 16;
        if (source_word[p] < words) begin
          base = source_word[p] * 4;
          count = frame.length - base > 4 ? 4 : frame.length - base;
          word = '0;
          for (int b = 0; b < count; b++) word[8*b +: 8] = frame_byte(frame, base + b);
          word[33:32] = 2'(count - 1);
          word[34] = source_word[p] == 0;
          source_word[p]++;
        end else begin
          // status after the fcs, then preamble and gap
          word = {1'b1, 8'd0, frame.lost, frame.status};
          source_word[p] = 0;
          void'(outbox[p].pop_front());
          source_gap[p] = 80;
        end
        if (rx_fifo[p].size() >= 512) fail($sformatf("receive fifo %0d overflow", p));
        else rx_fifo[p].push_back(word);
        if (rx_fifo[p].size() > fifo_peak[p]) fifo_peak[p] = rx_fifo[p].size();
        if (source_gap[p] > 0) break;
      end
    end
  end


  // egress model: free list, link table, buffer, enqueue and release

  int          free_list [$];
  bit          cell_used [CELLS];
  logic [10:0] link_table [CELLS];
  logic [132:0] buffer [BUF_WORDS];
  int          cell_limit = CELLS;
  int          cells_taken = 0;
  int          ready_percent = 100;
  logic [7:0]  stat_hold = '0;
  int          releases = 0;
  int          enqueues = 0;

  typedef struct {
    bit          expect_enqueue;
    bit          seen;
    logic [7:0]  mask;
    desc_t       desc;
  } expect_t;

  expect_t expected [int];
  int      stats [8][16];
  int      expected_stats [8][16];

  initial for (int c = 0; c < CELLS; c++) free_list.push_back(c);


  function automatic int walk_free(input int head, input string what);
    int chain_cell = head;
    int count = 0;
    forever begin
      int next;
      if (!cell_used[chain_cell]) begin
        fail($sformatf("%s frees cell %0d that is not in use", what, chain_cell));
        return count;
      end
      next = link_table[chain_cell];
      cell_used[chain_cell] = 1'b0;
      free_list.push_back(chain_cell);
      count++;
      if (next == chain_cell) return count;
      if (count > 40) begin
        fail($sformatf("%s chain from %0d does not end", what, head));
        return count;
      end
      chain_cell = next;
    end
  endfunction

  task automatic check_enqueue(input logic [7:0] mask, input desc_t desc);
    int rows = (int'(desc.length) + 15) / 16;
    int chain_cell = desc.head;
    logic [7:0] bytes [$];
    int id;
    for (int r = 0; r < rows; r++) begin
      logic [132:0] row;
      if (r > 0 && r % 4 == 0) chain_cell = link_table[chain_cell];
      row = buffer[chain_cell * 4 + r % 4];
      if (row[132] != (r == rows - 1)) fail($sformatf("frame at %0d row %0d last bit %0d", desc.head, r, row[132]));
      if (r == rows - 1 && int'(row[131:128]) != (int'(desc.length) - 1) % 16)
        fail($sformatf("frame at %0d last row bytes %0d", desc.head, row[131:128]));
      for (int b = 0; b < 16; b++) bytes.push_back(row[8*b +: 8]);
    end
    if (link_table[chain_cell] != chain_cell) fail($sformatf("frame at %0d chain longer than its length", desc.head));
    id = {bytes[19], bytes[18], bytes[17], bytes[16]};
    if (!expected.exists(id)) begin
      fail($sformatf("unknown frame %0d enqueued", id));
    end else begin
      frame_t frame;
      expect_t e = expected[id];
      if (!e.expect_enqueue) fail($sformatf("frame %0d enqueued but should be dropped", id));
      if (e.seen) fail($sformatf("frame %0d enqueued twice", id));
      if (e.mask != mask) fail($sformatf("frame %0d mask %02x, expected %02x", id, mask, e.mask));
      if (e.desc.length != desc.length || e.desc.vid != desc.vid || e.desc.tenant != desc.tenant ||
          e.desc.pcp != desc.pcp || e.desc.has_tag != desc.has_tag || e.desc.port != desc.port)
        fail($sformatf("frame %0d descriptor %p, expected %p", id, desc, e.desc));
      frame.id = id;
      for (int i = 20; i < int'(desc.length); i++)
        if (bytes[i] != frame_byte(frame, i)) begin
          fail($sformatf("frame %0d byte %0d is %02x", id, i, bytes[i]));
          break;
        end
      expected[id].seen = 1'b1;
    end
    void'(walk_free(desc.head, "enqueue"));
  endtask

  always @(negedge clk) begin
    bit take, write, link, released, enqueued;
    logic [10:0] head;
    logic [7:0] mask;
    desc_t desc;
    logic [7:0] stat_taken, popped;
    popped = rx_pop;
    if ((rx_pop & ~rx_valid) != 0) fail("rx_pop without rx_valid");
    take = alloc_take;
    if (take && !alloc_valid) fail("alloc_take without alloc_valid");
    write = buf_we;
    link = link_we;
    released = release_valid && release_ready;
    head = release_head;
    enqueued = enq_valid && enq_ready;
    mask = enq_mask;
    desc = enq_desc;
    stat_taken = rx_stat_valid & rx_stat_ready;
    if (enqueued && (mask == 8'd0 || mask[desc.port])) fail($sformatf("enqueue mask %02x from port %0d", mask, desc.port));
    if (write && !cell_used[buf_waddr[12:2]]) fail($sformatf("row written to free cell %0d", buf_waddr[12:2]));
    if (link && (!cell_used[link_cell] || !cell_used[link_next])) fail("link written for a free cell");

    if (write) buffer[buf_waddr] = {buf_wlast, buf_wbytes_m1, buf_wdata};
    if (link) link_table[link_cell] = link_next;
    for (int p = 0; p < 8; p++)
      if (stat_taken[p]) stats[p][rx_stat_counter[p]] += int'(rx_stat_amount[p]);

    // the free list moves only after the edge that took its head
    @(posedge clk);
    #1;
    for (int p = 0; p < 8; p++) if (popped[p]) void'(rx_fifo[p].pop_front());
    if (take) begin
      cell_used[free_list[0]] = 1'b1;
      void'(free_list.pop_front());
      cells_taken++;
    end
    if (released) begin
      releases++;
      void'(walk_free(head, "release"));
    end
    if (enqueued) begin
      enqueues++;
      check_enqueue(mask, desc);
    end
    release_ready = $urandom_range(99) < ready_percent;
    enq_ready     = $urandom_range(99) < ready_percent;
    rx_stat_ready = 8'($urandom);
    if (ready_percent == 100) rx_stat_ready = '1;
    rx_stat_ready &= ~stat_hold;
  end

  // table model: programmed hits, responses in order after a delay

  int         table_port [logic [57:0]];
  table_rsp_t response_queue [$];
  int         response_due [$];
  bit         hold_responses = 1'b0;
  int         table_latency = 24;
  int         requests = 0;
  int         corrupt_seq_at = -1;

  typedef struct {
    logic [2:0] port;
    logic [9:0] tenant;
    logic       lookup, learn, learn_pri;
  } request_expect_t;

  request_expect_t request_expected [int];

  always @(negedge clk) begin
    bit pushed, popped;
    table_req_t request;
    pushed  = req_push;
    popped  = rsp_pop;
    request = req;
    if (pushed && !(req_ready && table_ready)) fail("req_push while the table is not ready");
    if (popped && !rsp_valid) fail("rsp_pop without rsp_valid");
    @(posedge clk);
    #1;
    if (popped) begin
      void'(response_queue.pop_front());
      void'(response_due.pop_front());
    end
    if (pushed) begin
      table_rsp_t answer;
      int id;
      request_expect_t e;
      id = request.sa[31:0];
      requests++;
      if (request_expected.exists(id)) begin
        e = request_expected[id];
        if (e.port != request.port || e.tenant != request.tenant || e.lookup != request.lookup ||
            e.learn != request.learn || e.learn_pri != request.learn_pri)
          fail($sformatf("request for frame %0d: %p", id, request));
      end
      answer.seq  = request.seq;
      answer.hit  = request.lookup && table_port.exists({request.tenant, request.da});
      answer.port = answer.hit ? 3'(table_port[{request.tenant, request.da}]) : 3'd0;
      if (requests - 1 == corrupt_seq_at) answer.seq = answer.seq + 8'd3;
      response_queue.push_back(answer);
      response_due.push_back(cycle + table_latency);
    end
    if (!table_ready) begin
      response_queue.delete();
      response_due.delete();
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // inputs that follow the models settle after every model step of the cycle
  always @(posedge clk) begin
    #3;
    for (int p = 0; p < 8; p++) begin
      rx_valid[p] = rx_open[p] && rx_fifo[p].size() > 0;
      rx_word[p]  = rx_fifo[p].size() > 0 ? rx_fifo[p][0] : 36'd0;
    end
    alloc_valid = free_list.size() > 0 && CELLS - free_list.size() < cell_limit;
    alloc_cell  = free_list.size() > 0 ? 11'(free_list[0]) : 11'd0;
    rsp_valid   = table_ready && !hold_responses && response_queue.size() > 0 && response_due[0] <= cycle;
    rsp         = response_queue.size() > 0 ? response_queue[0] : '0;
  end

  // port units: busy from the cycle after a recall for busy_cycles cycles
  int       busy_cycles = 4;
  int       busy_left [8];
  int       recalls [8];
  int       last_busy_cycle = -100;
  int       recall_cycle = -100;
  logic [7:0] recall_seen = '0;

  initial for (int p = 0; p < 8; p++) begin
    busy_left[p] = 0;
    recalls[p]   = 0;
  end

  always_comb for (int p = 0; p < 8; p++) tx_recall_busy[p] = busy_left[p] > 0;

  always @(posedge clk) begin
    if (tx_recall_busy != '0) last_busy_cycle = cycle;
    for (int p = 0; p < 8; p++) begin
      if (busy_left[p] > 0) busy_left[p]--;
      if (tx_recall[p] && !rst) begin
        busy_left[p] = busy_cycles;
        recalls[p]++;
      end
    end
    if (tx_recall != '0 && !rst) begin
      recall_cycle = cycle;
      recall_seen |= tx_recall;
    end
    if (reg_rsp.ready && cycle <= last_busy_cycle + 1)
      fail("register write answered while a port was busy with its recall");
  end

  // register access

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge clk);
    #1;
    reg_req = '{valid: 1'b1, write: write, addr: addr, wdata: wdata};
    @(posedge clk);
    #1;
    reg_req.valid = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 32; wait_cycles++) begin
      if (reg_rsp.ready) begin
        rdata = reg_rsp.rdata;
        error = reg_rsp.error;
        return;
      end
      @(posedge clk);
      #1;
    end
    fail($sformatf("register %04x gave no answer", addr));
    rdata = '0;
    error = 1'b1;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, addr, wdata, rdata, error);
    if (error) fail($sformatf("write of %04x refused", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit error;
    reg_access(1'b0, addr, 32'd0, rdata, error);
    if (error) fail($sformatf("read of %04x refused", addr));
  endtask

  // configuration shadow and prediction

  logic [3:0]  mode_shadow [8];
  logic [11:0] pvid_shadow [8];
  logic [2:0]  pcp_shadow [8];
  logic [17:0] vlan_shadow [4096];
  bit          table_down_expected = 1'b0;
  int          next_id = 1;

  initial begin
    for (int p = 0; p < 8; p++) begin
      mode_shadow[p] = 4'b1010;
      pvid_shadow[p] = 12'd1;
      pcp_shadow[p]  = 3'd0;
    end
    for (int v = 0; v < 4096; v++) vlan_shadow[v] = '0;
  end

  task automatic set_port(input int p, input bit trunk, input logic [11:0] pvid, input logic [2:0] pcp,
                          input bit learn = 1'b1, input bit learn_pri = 1'b0, input bit enable = 1'b1);
    mode_shadow[p] = {enable, learn_pri, learn, trunk};
    pvid_shadow[p] = pvid;
    pcp_shadow[p]  = pcp;
    reg_write(16'h1000 + 16'(16 * p), {28'd0, mode_shadow[p]});
    reg_write(16'h1001 + 16'(16 * p), {20'd0, pvid});
    reg_write(16'h1002 + 16'(16 * p), {29'd0, pcp});
  endtask

  task automatic set_vlan(input logic [11:0] vid, input logic [9:0] tenant, input logic [7:0] mask);
    vlan_shadow[vid] = {mask, tenant};
    reg_write(16'h4000 + 16'(vid), {8'd0, mask, 6'd0, tenant});
  endtask

  function automatic logic [47:0] station(input int n);
    return 48'h0200_0000_0000 | 48'(n);
  endfunction

  // sends one frame and records what must become of it
  task automatic send(input int p, input logic [47:0] da, input logic [47:0] sa, input int length,
                      input bit with_tag = 1'b0, input logic [11:0] tag_vid = '0, input logic [2:0] tag_pcp = '0,
                      input logic [15:0] errors_in = '0, input bit predict = 1'b1);
    frame_t frame;
    expect_t e;
    request_expect_t r;
    int id = next_id++;
    logic [47:0] source = {sa[47:32], 32'(id)};
    logic [15:0] error_bits = errors_in;
    bit good, accept;
    logic [11:0] vid;
    logic [2:0] pcp;
    logic [17:0] entry;
    logic [7:0] member, result;
    frame.id = id;
    frame.port = p;
    frame.length = length;
    for (int i = 0; i < 6; i++) frame.header[i] = da[47 - 8*i -: 8];
    for (int i = 0; i < 6; i++) frame.header[6 + i] = source[47 - 8*i -: 8];
    if (with_tag) begin
      frame.header[12] = 8'h81; frame.header[13] = 8'h00;
      frame.header[14] = {tag_pcp, 1'b0, tag_vid[11:8]}; frame.header[15] = tag_vid[7:0];
    end else begin
      frame.header[12] = 8'h08; frame.header[13] = 8'h00;
      frame.header[14] = 8'h45; frame.header[15] = 8'h00;
    end
    for (int i = 0; i < 4; i++) frame.header[16 + i] = 8'(id >> (8 * i));
    if (length + 4 < 64) error_bits[12] = 1'b1;
    if (length + 4 > 1522) error_bits[13] = 1'b1;
    frame.status = {error_bits[15:11], 11'(length + 4 > 2047 ? 2047 : length + 4)};
    frame.lost = '0;
    if (predict && $urandom_range(15) == 0) frame.lost = $urandom_range(7) == 0 ? 11'd2046 : 11'($urandom_range(1, 3));
    outbox[p].push_back(frame);

    e = '{default: '0};
    if (!predict) begin
      expected[id] = e;
      return;
    end
    expected_stats[p][5] += int'(frame.lost);
    good = error_bits[15:11] == 5'd0;
    if (!good) begin
      if (error_bits[11]) expected_stats[p][2]++;
      if (error_bits[12]) expected_stats[p][3]++;
      if (error_bits[13]) expected_stats[p][4]++;
      if (error_bits[14] || error_bits[15]) expected_stats[p][5]++;
      expected[id] = e;
      return;
    end
    expected_stats[p][0]++;
    expected_stats[p][1] += length + 4;
    if (mode_shadow[p][0]) begin
      accept = with_tag && tag_vid != 0;
      vid = tag_vid;
      pcp = tag_pcp;
    end else begin
      accept = !with_tag || tag_vid == 0;
      vid = pvid_shadow[p];
      pcp = with_tag ? tag_pcp : pcp_shadow[p];
    end
    accept &= mode_shadow[p][3];
    entry = vlan_shadow[vid];
    member = entry[17:10];
    if (!accept || !member[p]) begin
      expected_stats[p][6]++;
      expected[id] = e;
      return;
    end
    if (table_down_expected) begin
      expected_stats[p][8]++;
      expected[id] = e;
      return;
    end
    r.port = 3'(p);
    r.tenant = entry[9:0];
    r.lookup = !da[40];
    r.learn = mode_shadow[p][1] && !source[40];
    r.learn_pri = mode_shadow[p][2];
    request_expected[id] = r;
    begin
      bit hit = !da[40] && table_port.exists({entry[9:0], da});
      int hit_port = hit ? table_port[{entry[9:0], da}] : 0;
      bit outside = hit && !member[hit_port];
      result = (hit && !outside ? 8'd1 << hit_port : member) & member & ~(8'd1 << p);
      if (outside) expected_stats[p][10]++;
      if (result == 0) begin
        expected_stats[p][9]++;
        expected[id] = e;
        return;
      end
    end
    e.expect_enqueue = 1'b1;
    e.mask = result;
    e.desc = '{head: '0, length: 11'(length), vid: vid, tenant: entry[9:0], pcp: pcp,
               has_tag: with_tag, port: 3'(p)};
    expected[id] = e;
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // waits until every outbox and fifo is empty and the core has been idle a while
  task automatic settle(input int limit = 200000);
    int quiet = 0;
    for (int c = 0; c < limit; c++) begin
      bit busy = 1'b0;
      step(1);
      for (int p = 0; p < 8; p++) if (outbox[p].size() > 0 || rx_fifo[p].size() > 0) busy = 1'b1;
      if (response_queue.size() > 0 || req_push || buf_we || release_valid || enq_valid || rx_stat_valid != 0)
        busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
      if (quiet > 200) return;
    end
    fail("traffic did not settle");
  endtask

  task automatic check_results(input bit cells_back = 1'b1);
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 11; n++)
        if (stats[p][n] != expected_stats[p][n])
          fail($sformatf("port %0d counter %0d is %0d, expected %0d", p, n, stats[p][n], expected_stats[p][n]));
    foreach (expected[id])
      if (expected[id].expect_enqueue && !expected[id].seen) fail($sformatf("frame %0d was not enqueued", id));
    if (cells_back && free_list.size() != CELLS)
      fail($sformatf("%0d cells free after the traffic, expected %0d", free_list.size(), CELLS));
  endtask

  // scenarios

  task automatic base_config();
    // tenant 5: vlan 10 on ports 0..3, vlan 20 on ports 2, 3, 6, 7; tenant 9: vlan 30 on 4..7
    set_vlan(12'd10, 10'd5, 8'h0f);
    set_vlan(12'd20, 10'd5, 8'hcc);
    set_vlan(12'd30, 10'd9, 8'hf0);
    set_vlan(12'd1,  10'd3, 8'hff);
    for (int p = 0; p < 4; p++) set_port(p, 1'b0, 12'd10, 3'(p));
    for (int p = 4; p < 6; p++) set_port(p, 1'b0, 12'd30, 3'd1);
    for (int p = 6; p < 8; p++) set_port(p, 1'b1, 12'd1, 3'd0);
  endtask

  task automatic run_access_trunk();
    base_config();
    table_port[{10'd5, station(1)}] = 1;
    table_port[{10'd9, station(5)}] = 5;
    table_port[{10'd5, station(7)}] = 7;
    // access, unknown and known destinations
    send(0, station(99), station(100), 60);
    send(0, station(1), station(101), 100);
    send(2, 48'hffff_ffff_ffff, station(102), 200);
    send(4, station(5), station(103), 1514);
    // trunk, member vlans and a known destination
    send(6, station(7), station(104), 64, 1'b1, 12'd20, 3'd6);
    send(7, station(1), station(105), 300, 1'b1, 12'd20, 3'd2);
    send(6, station(99), station(106), 1518, 1'b1, 12'd30, 3'd7);
    // multicast destination and multicast source
    send(1, 48'h0100_5e00_0001, station(107), 80);
    send(3, station(99), 48'h0300_0000_0001, 80);
    // five rows, so the chain end needs its own grant
    send(0, station(99), station(108), 65);
    send(7, station(99), station(109), 129, 1'b1, 12'd20, 3'd0);
    settle();
    check_results();
  endtask

  task automatic run_priority_tagged();
    base_config();
    set_port(1, 1'b0, 12'd10, 3'd2, 1'b1, 1'b1);
    send(0, station(99), station(100), 60, 1'b1, 12'd0, 3'd5);
    send(1, station(99), station(101), 61, 1'b1, 12'd0, 3'd0);
    send(2, station(99), station(102), 62, 1'b0);
    send(6, station(99), station(103), 63, 1'b1, 12'd0, 3'd4);
    settle();
    check_results();
  endtask

  task automatic run_policy_drops();
    base_config();
    set_vlan(12'd40, 10'd7, 8'h00);
    set_port(5, 1'b0, 12'd30, 3'd0, 1'b1, 1'b0, 1'b0);
    send(0, station(99), station(100), 60, 1'b1, 12'd10, 3'd1);   // with_tag on access
    send(6, station(99), station(101), 60);                       // untagged on trunk
    send(6, station(99), station(102), 60, 1'b1, 12'd10, 3'd1);   // trunk not in vlan 10
    send(7, station(99), station(103), 60, 1'b1, 12'd40, 3'd1);   // vlan not in use
    send(7, station(99), station(104), 60, 1'b1, 12'd77, 3'd1);   // vlan never set
    send(5, station(99), station(105), 60);                       // receive disabled
    send(4, station(99), station(106), 60);                       // accepted
    settle();
    check_results();
  endtask

  task automatic run_bad_frames();
    base_config();
    send(0, station(99), station(100), 60, .errors_in(16'h0800));
    send(1, station(99), station(101), 900, .errors_in(16'h0800));
    send(2, station(99), station(102), 200, .errors_in(16'h4000));
    send(3, station(99), station(103), 200, .errors_in(16'h8000));
    send(4, station(99), station(104), 1600);
    send(5, station(99), station(105), 2100);
    send(0, station(99), station(106), 60);
    settle();
    check_results();
  endtask

  task automatic run_runt();
    frame_t empty;
    base_config();
    send(0, station(99), station(100), 20);
    send(1, station(99), station(101), 40, .errors_in(16'h0800));
    send(2, station(99), station(102), 5);
    send(3, station(99), station(103), 16);
    send(3, station(99), station(104), 17);
    // a status word with no data before it
    empty.id = 0;
    empty.port = 2;
    empty.length = 0;
    empty.status = 16'h9000;
    outbox[2].push_back(empty);
    expected_stats[2][3]++;
    expected_stats[2][5]++;
    send(2, station(99), station(105), 60);
    settle();
    check_results();
  endtask

  task automatic run_table_not_ready();
    base_config();
    table_ready = 1'b0;
    table_down_expected = 1'b1;
    for (int p = 0; p < 4; p++) send(p, station(99), station(100 + p), 60 + 100 * p);
    settle();
    table_ready = 1'b1;
    table_down_expected = 1'b0;
    step(10);
    for (int p = 0; p < 4; p++) send(p, station(99), station(200 + p), 60);
    settle();
    check_results();
  endtask

  task automatic run_table_reset();
    int first;
    base_config();
    hold_responses = 1'b1;
    first = next_id;
    for (int i = 0; i < 12; i++) send(i % 4, station(99), station(100 + i), 60 + 37 * i, .predict(1'b0));
    step(3000);
    if (requests != 12) fail($sformatf("%0d requests waiting, expected 12", requests));
    for (int i = 0; i < 12; i++) begin
      expected_stats[i % 4][0]++;
      expected_stats[i % 4][1] += 64 + 37 * i;
      expected_stats[i % 4][8]++;
    end
    table_ready = 1'b0;
    step(40);
    hold_responses = 1'b0;
    table_ready = 1'b1;
    for (int p = 0; p < 4; p++) send(p, station(99), station(300 + p), 60);
    settle();
    check_results();
  endtask

  task automatic run_pending_full();
    base_config();
    hold_responses = 1'b1;
    for (int i = 0; i < 48; i++) send(i % 8, station(99), station(100 + i), 60);
    step(6000);
    if (requests > 32) fail($sformatf("%0d requests waiting for a response", requests));
    hold_responses = 1'b0;
    settle();
    check_results();
  endtask

  task automatic run_outside_vlan();
    base_config();
    // an address learnt on port 2 in vlan 20 is used from port 1 in vlan 10 of the same tenant
    table_port[{10'd5, station(2)}] = 2;
    table_port[{10'd5, station(6)}] = 6;
    send(1, station(6), station(100), 60);
    send(0, station(2), station(101), 60);
    send(7, station(2), station(102), 70, 1'b1, 12'd20, 3'd3);
    settle();
    check_results();
  endtask

  task automatic run_dest_source();
    base_config();
    set_vlan(12'd50, 10'd11, 8'h02);
    set_port(1, 1'b0, 12'd50, 3'd0);
    table_port[{10'd5, station(0)}] = 0;
    table_port[{10'd9, station(4)}] = 4;
    send(0, station(0), station(100), 60);
    send(4, station(4), station(101), 60);
    send(1, station(99), station(102), 60);      // the only member of its vlan
    send(5, station(4), station(103), 60);
    settle();
    check_results();
  endtask

  task automatic run_link_down();
    logic irq_before;
    base_config();
    send(0, station(99), station(100), 60);
    settle();
    irq_before = irq_link;
    // cut a long frame on port 2 after about 600 bytes
    send(2, station(99), station(101), 1500, .predict(1'b0));
    step(60);
    if (port_closed[2]) fail("port 2 closed before its link fell");
    link_up[2] = 1'b0;
    rx_open[2] = 1'b0;
    expected_stats[2][5]++;
    step(3);
    if (!port_closed[2] || !port_down[2]) fail("port 2 not closed after its link fell");
    if (irq_link == irq_before) fail("no link change toggle");
    // the receive fifo alone closes on port 3
    send(3, station(99), station(102), 1500, .predict(1'b0));
    step(60);
    rx_open[3] = 1'b0;
    expected_stats[3][5]++;
    step(20);
    if (port_closed[3]) fail("port 3 closed by its receive fifo alone");
    rx_fifo[3].delete();
    outbox[3].delete();
    source_word[3] = 0;
    rx_open[3] = 1'b1;
    step(200);
    link_up[2] = 1'b1;
    rx_open[2] = 1'b1;
    step(3);
    if (port_closed[2] || port_down[2]) fail("port 2 still closed after its link rose");
    send(2, station(99), station(103), 60);
    send(3, station(99), station(104), 60);
    settle();
    check_results();
  endtask

  task automatic run_no_free_cell();
    base_config();
    // ten cells: two frames of four cells, then the third frame gets two and the fourth none
    ready_percent = 0;
    cell_limit = 10;
    send(0, station(99), station(100), 250);
    send(1, station(99), station(101), 250);
    step(1000);
    send(2, station(99), station(102), 250, .predict(1'b0));
    send(3, station(99), station(103), 1000, .predict(1'b0));
    step(2000);
    if (free_list.size() != CELLS - 10) fail($sformatf("%0d cells free while three frames wait", free_list.size()));
    for (int p = 2; p < 4; p++) begin
      expected_stats[p][0]++;
      expected_stats[p][7]++;
    end
    expected_stats[2][1] += 254;
    expected_stats[3][1] += 1004;
    cell_limit = CELLS;
    ready_percent = 100;
    settle();
    check_results();
  endtask

  task automatic run_line_rate(input int frames);
    set_vlan(12'd1, 10'd3, 8'hff);
    for (int p = 0; p < 8; p++) table_port[{10'd3, station(p)}] = p;
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < 8; p++) send(p, station((p + 1 + i % 7) % 8), station(100 + p), 60);
    settle();
    check_results();
    for (int p = 0; p < 8; p++)
      if (fifo_peak[p] > 64) fail($sformatf("receive fifo %0d reached %0d words", p, fifo_peak[p]));
    $display("line rate: %0d frames, fifo peak %p, %0d cycles", 8 * frames, fifo_peak, cycle);
  endtask

  task automatic run_mixed(input int frames);
    base_config();
    ready_percent = 70;
    for (int n = 0; n < 8; n++) begin
      table_port[{10'd5, station(n)}] = n;
      table_port[{10'd9, station(n)}] = n;
      table_port[{10'd3, station(n)}] = n;
    end
    for (int i = 0; i < frames; i++) begin
      int p = $urandom_range(7);
      int length = $urandom_range(3) == 0 ? $urandom_range(1518, 60) : $urandom_range(200, 60);
      bit with_tag = $urandom_range(2) != 0;
      logic [11:0] vid = with_tag ? ($urandom_range(3) == 0 ? 12'd0 : 12'(10 * $urandom_range(4))) : 12'd0;
      logic [15:0] bad = $urandom_range(15) == 0 ? 16'h0800 : 16'h0000;
      if (p >= 6 && $urandom_range(3) != 0) begin
        with_tag = 1'b1;
        vid = 12'(10 * $urandom_range(3, 1));
      end
      send(p, $urandom_range(9) == 0 ? 48'hffff_ffff_ffff : station($urandom_range(9)),
           station(100 + i), length, with_tag, vid, 3'($urandom), bad);
    end
    settle();
    check_results();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    // reset values
    reg_read(16'h1030, value);
    if (value != 32'h0000_000a) fail($sformatf("PORT_MODE reset %08x", value));
    reg_read(16'h1071, value);
    if (value != 32'd1) fail($sformatf("PORT_PVID reset %08x", value));
    reg_read(16'h1013, value);
    if (value != 32'h0100_0100) fail($sformatf("PORT_QUEUE_LIMIT reset %08x", value));
    // read back and outputs toward egress
    reg_write(16'h1050, 32'hffff_fff5);
    reg_write(16'h1051, 32'hffff_f123);
    reg_write(16'h1052, 32'hffff_ffff);
    reg_write(16'h1053, 32'hffff_ffff);
    reg_read(16'h1050, value);
    if (value != 32'h5) fail($sformatf("PORT_MODE read %08x", value));
    reg_read(16'h1051, value);
    if (value != 32'h123) fail($sformatf("PORT_PVID read %08x", value));
    reg_read(16'h1052, value);
    if (value != 32'h7) fail($sformatf("PORT_PCP read %08x", value));
    reg_read(16'h1053, value);
    if (value != 32'h07ff_07ff) fail($sformatf("PORT_QUEUE_LIMIT read %08x", value));
    if (port_trunk != 8'h20 || port_pvid[5] != 12'h123 || port_queue_limit[5] != 22'h3f_ffff ||
        port_queue_limit[4] != {11'd256, 11'd256})
      fail("port policy outputs do not follow the registers");
    // vlan table through both ports
    reg_write(16'h4abc, 32'hff5a_ffff);
    reg_read(16'h4abc, value);
    if (value != 32'h005a_03ff) fail($sformatf("VLAN read %08x", value));
    @(posedge clk);
    #1;
    vlan_rd_en = 1'b1;
    vlan_rd_vid = 12'habc;
    @(posedge clk);
    #1;
    vlan_rd_en = 1'b0;
    if (vlan_rd_data != {8'h5a, 10'h3ff}) fail($sformatf("VLAN port b read %05x", vlan_rd_data));
    // unmapped addresses inside the ingress range
    reg_access(1'b0, 16'h1006, 32'd0, value, error);
    if (!error) fail("0x1006 answered without error");
    reg_access(1'b1, 16'h1080, 32'd1, value, error);
    if (!error) fail("0x1080 answered without error");
  endtask

  // answer times of the recall case, from the cycle of reg_req.valid to that of reg_rsp.ready
  int request_cycle;
  int answer_low [string];
  int answer_high [string];

  always @(posedge clk) if (reg_req.valid) request_cycle = cycle;

  // a VLAN or port write, the ports it must recall, and the VLAN entry the
  // egress reader sees at the recall
  task automatic recall_write(input logic [15:0] addr, input logic [31:0] wdata, input logic [7:0] want);
    bit   entry_checked;
    int   issued, answer;
    string kind;
    recall_seen = '0;
    entry_checked = 1'b0;
    issued = cycle;
    fork
      begin
        reg_write(addr, wdata);
        // the answer rule of the interface manual, with the port units' recall time
        if (cycle - issued > 24) fail($sformatf("write %04x answered after %0d cycles", addr, cycle - issued));
        answer = cycle - request_cycle;
        kind = {addr[15:12] == 4'h4 ? "VLAN" : "port", want != '0 ? " write that recalls" : " write that recalls nothing"};
        if (!answer_low.exists(kind) || answer < answer_low[kind]) answer_low[kind] = answer;
        if (!answer_high.exists(kind) || answer > answer_high[kind]) answer_high[kind] = answer;
      end
      if (addr[15:12] == 4'h4)
        // port b reads the entry in every cycle, so the read taken with the recall is checked
        for (int c = 0; c < 40 && !entry_checked; c++) begin
          vlan_rd_en  = 1'b1;
          vlan_rd_vid = addr[11:0];
          @(posedge clk);
          #1;
          if (recall_cycle == cycle - 1 && recall_cycle >= issued) begin
            entry_checked = 1'b1;
            if (vlan_rd_data != {wdata[23:16], wdata[9:0]})
              fail($sformatf("VLAN %03x reads %05x in the cycle of its recall", addr[11:0], vlan_rd_data));
          end
        end
    join
    vlan_rd_en = 1'b0;
    step(2);
    if (recall_seen != want)
      fail($sformatf("write %04x <= %08x recalled ports %08b, expected %08b", addr, wdata, recall_seen, want));
    if (want != '0 && addr[15:12] == 4'h4 && !entry_checked) fail("the VLAN recall was not seen");
  endtask

  task automatic run_recall();
    busy_cycles = 10;
    // VLAN 40 of tenant 7 on ports 0 to 3
    recall_write(16'h4040, {8'd0, 8'h0f, 6'd0, 10'd7}, 8'h00);
    recall_write(16'h4040, {8'd0, 8'h3f, 6'd0, 10'd7}, 8'h00);
    recall_write(16'h4040, {8'd0, 8'h33, 6'd0, 10'd7}, 8'h0c);
    // a new tenant recalls every old member, kept or not
    recall_write(16'h4040, {8'd0, 8'hf1, 6'd0, 10'd8}, 8'h33);
    recall_write(16'h4040, {8'd0, 8'h00, 6'd0, 10'd8}, 8'hf1);
    recall_write(16'h4040, {8'd0, 8'h81, 6'd0, 10'd9}, 8'h00);
    // port 3: the trunk bit and the PVID recall it, learning and PCP do not
    recall_write(16'h1030, 32'h0000_000b, 8'h08);
    recall_write(16'h1030, 32'h0000_0009, 8'h00);
    recall_write(16'h1030, 32'h0000_0008, 8'h08);
    recall_write(16'h1031, 32'h0000_0001, 8'h00);
    recall_write(16'h1031, 32'h0000_0123, 8'h08);
    recall_write(16'h1032, 32'h0000_0005, 8'h00);
    recall_write(16'h1033, 32'h0000_0000, 8'h00);
    foreach (answer_low[kind])
      $display("recall: %s answered %0d to %0d cycles after reg_req.valid, port units busy for %0d cycles",
               kind, answer_low[kind], answer_high[kind], busy_cycles);
  endtask

  // Held responses released at once, so that decisions follow each other as
  // fast as stage b allows, while port 6 sends no statistics. The frames are
  // alternately an outside hit released as a source drop (counters 9 and 10)
  // and a known destination enqueued, because a flooded frame would wait in
  // stage b for its flood limit.
  task automatic run_decision_burst();
    int waited = 0;
    int released_before, enqueued_before;
    base_config();
    set_vlan(12'd50, 10'd5, 8'h40);
    table_port[{10'd5, station(0)}] = 0;
    table_port[{10'd5, station(2)}] = 2;
    hold_responses = 1'b1;
    for (int i = 0; i < 24; i++)
      send(6, i % 2 == 0 ? station(0) : station(2), station(100 + i), 60, 1'b1,
           i % 2 == 0 ? 12'd50 : 12'd20, 3'd1);
    while (requests < 24 && waited < 20000) begin
      step(1);
      waited++;
    end
    if (requests != 24) fail($sformatf("%0d requests waiting, expected 24", requests));
    step(20);
    stat_hold = 8'h40;
    released_before = releases;
    enqueued_before = enqueues;
    hold_responses = 1'b0;
    step(400);
    // The first count waits in the register toward egress, and the seventh
    // source drop fills counter 10, which stops the decisions.
    if (releases - released_before != 7 || enqueues - enqueued_before != 6)
      fail($sformatf("%0d frames released and %0d enqueued with the counters held, expected 7 and 6",
                     releases - released_before, enqueues - enqueued_before));
    stat_hold = '0;
    settle();
    check_results();
  endtask

  task automatic run_seq_mismatch();
    base_config();
    corrupt_seq_at = 2;
    for (int i = 0; i < 4; i++) send(0, station(99), station(100 + i), 60, .predict(i != 2));
    expected_stats[0][0]++;
    expected_stats[0][1] += 64;
    expected_stats[0][8]++;
    settle();
    check_results();
  endtask

  initial begin
    rx_open = '0;
    link_up = '0;
    req_ready = 1'b1;
    table_ready = 1'b1;
    reg_req = '0;
    release_ready = 1'b1;
    enq_ready = 1'b1;
    rx_stat_ready = '1;
    vlan_rd_en = 1'b0;
    vlan_rd_vid = '0;
    if (!$value$plusargs("case=%s", scenario)) scenario = "access_trunk";
    step(5);
    #1;
    rst = 1'b0;
    rx_open = '1;
    link_up = '1;
    step(5);
    case (scenario)
      "access_trunk":    run_access_trunk();
      "priority_tagged": run_priority_tagged();
      "policy_drops":    run_policy_drops();
      "bad_frames":      run_bad_frames();
      "runt":            run_runt();
      "table_not_ready": run_table_not_ready();
      "table_reset":     run_table_reset();
      "pending_full":    run_pending_full();
      "outside_vlan":    run_outside_vlan();
      "dest_source":     run_dest_source();
      "link_down":       run_link_down();
      "no_free_cell":    run_no_free_cell();
      "line_rate":       run_line_rate(300);
      "mixed":           run_mixed(600);
      "registers":       run_registers();
      "seq_mismatch":    run_seq_mismatch();
      "decision_burst":  run_decision_burst();
      "recall":          run_recall();
      default:           fail({"unknown case ", scenario});
    endcase
    $display("%s: %0d enqueued, %0d released, %0d requests, %0d errors",
             scenario, enqueues, releases, requests, errors);
    if (errors == 0) $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    fail("time-out");
    $finish;
  end

endmodule
