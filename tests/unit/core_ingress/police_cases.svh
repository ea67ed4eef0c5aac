  // tenant policer cases

  // cycles from each request's judge to the pop of its answer, in request order
  int request_judge_cycles [$];
  int answers_popped = 0;
  int pairing_low = 1000, pairing_high = 0;
  bit measure_pairing = 1'b0;

  always @(posedge clk)
    if (!rst && police_pairing) begin
      int distance;
      if (dut.police.judge_valid && dut.police.judge_request) request_judge_cycles.push_back(cycle);
      if (measure_pairing && rsp_valid && rsp_pop && answers_popped < request_judge_cycles.size()) begin
        distance = cycle - request_judge_cycles[answers_popped];
        if (distance < pairing_low) pairing_low = distance;
        if (distance > pairing_high) pairing_high = distance;
      end
      if (rsp_valid && rsp_pop) answers_popped++;
    end

  // lines of the policer trace, with their position in the file
  typedef struct {
    int    line;
    int    cycle;
    string kind;
    int    tenant;
    int    index;
    string verdict;
  } trace_entry_t;

  trace_entry_t trace_entries [$];

  task automatic read_police_trace();
    string path, text, kind, word [4];
    int    fd, line, tick, at, tenant, port, charge, index, tokens;
    trace_entries.delete();
    if (!$value$plusargs("police_trace=%s", path)) begin
      fail("the case needs +police_trace=<file>");
      return;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("police trace %s cannot be read", path));
      return;
    end
    line = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      kind = "";
      void'($sscanf(text, "%d %d %s", tick, at, kind));
      if (kind == "JUDGE") begin
        if ($sscanf(text, "%d %d JUDGE %d %d %d %s %s %s %d", tick, at, tenant, port, charge, word[0], word[1], word[2],
                    tokens) != 9)
          fail($sformatf("trace line %0d does not parse: %s", line, text));
        index = word[1] == "-" ? -1 : word[1].atoi();
        trace_entries.push_back('{line: line, cycle: at, kind: {kind, " ", word[0]}, tenant: tenant, index: index,
                                  verdict: word[2]});
      end else if (kind == "USE") begin
        if ($sscanf(text, "%d %d USE %d %d %d %s", tick, at, tenant, port, index, word[0]) != 6)
          fail($sformatf("trace line %0d does not parse: %s", line, text));
        trace_entries.push_back('{line: line, cycle: at, kind: kind, tenant: tenant, index: index, verdict: word[0]});
      end
    end
    $fclose(fd);
  endtask

  // the last USE and JUDGE REQUEST lines of a pending index
  function automatic int trace_line(input string kind, input int index);
    int found = -1;
    foreach (trace_entries[i])
      if (trace_entries[i].kind == kind && trace_entries[i].index == index) found = i;
    return found;
  endfunction

  // two frames of the longest length leave an enabled tenant of burst 1,522 owing
  task automatic police_exhaust(input int tenant, input int p, input bit with_tag = 1'b0, input logic [11:0] vid = '0);
    police_set(tenant, 1'b1, 1522);
    for (int i = 0; i < 2; i++) send(p, station(98), station(90 + i), 1518, with_tag, vid, 3'd0);
    settle();
    if (police_tokens[tenant] >= 0) fail($sformatf("tenant %0d not left owing", tenant));
  endtask

  // Answers come at the earliest that the request and response FIFOs allow, popped in cycle 12 after the
  // judge, while the verdicts of consecutive pending entries differ at random. Tenant 5 drops every frame,
  // tenant 9 passes its burst and then drops, and tenant 3 is disabled.
  task automatic run_police_verdicts();
    logic [47:0] da;
    logic [11:0] vid;
    base_config();
    police_pairing = 1'b1;
    for (int n = 0; n < 8; n++) begin
      table_port[{10'd5, station(n)}] = n;
      table_port[{10'd9, station(n)}] = n;
      table_port[{10'd3, station(n)}] = n;
    end
    police_exhaust(5, 0);
    police_set(9, 1'b1, 3000);
    table_latency = 10;
    measure_pairing = 1'b1;
    for (int i = 0; i < 200; i++) begin
      int p = $urandom_range(7);
      case ($urandom_range(3))
        0: da = BROADCAST;
        1: da = station(99);
        default: da = station($urandom_range(7));
      endcase
      if (p >= 6) begin
        case ($urandom_range(2))
          0: vid = 12'd20;
          1: vid = 12'd30;
          default: vid = 12'd1;
        endcase
        send(p, da, station(200 + i), 60 + 4 * $urandom_range(3), 1'b1, vid, 3'd0);
      end else begin
        send(p, da, station(200 + i), 60 + 4 * $urandom_range(3));
      end
    end
    settle();
    measure_pairing = 1'b0;
    check_results();
    police_finish();
    for (int t = 3; t <= 9; t += 2) police_check_tokens(t, "after the mixed verdicts");
    $display("police_verdicts: answers popped %0d to %0d cycles after their judges", pairing_low, pairing_high);
    if (pairing_low != 12) fail($sformatf("earliest answer popped %0d cycles after its judge, not 12", pairing_low));
    if (police_requests < 100 || police_passes == police_judges || police_passes == 0)
      fail($sformatf("%0d requests, %0d passes of %0d judges", police_requests, police_passes, police_judges));
  endtask

  // A request chosen in the cycle in which table_ready falls is flushed before its verdict, and its frame,
  // which its tenant drops, counts as DROP_TABLE. The fall is moved cycle by cycle from before the judge to
  // after the verdict, and the first frame after the rise across the first cycle in which requests are
  // taken again.
  bit police_late_table = 1'b0;

  task automatic run_police_table_fall();
    int    delta, start, fall, rise, id, second, hits, released, requested;
    string first_kind, second_kind;
    int hit_index [$];
    base_config();
    police_pairing = 1'b1;
    police_late_table = 1'b1;
    police_exhaust(5, 0);

    // warm the lines up, then time a frame from its send to its judge
    for (int p = 1; p <= 4; p++) send(p, station(99), station(100 + p), 60);
    settle();
    id = next_id;
    start = cycle;
    send(1, station(99), station(105), 60);
    settle();
    delta = police_frames[id].judge_cycle - start;

    hits = 0;
    released = 0;
    requested = 0;
    for (int k = -3; k <= 8; k++) begin
      id = next_id;
      police_undecided[id] = 1'b1;
      start = cycle;
      send(1, station(99), station(110 + k), 60, .predict(1'b0));
      expected_stats[1][0]++;
      expected_stats[1][1] += 64;
      expected_stats[1][8]++;
      while (cycle < start + delta + k) step(1);
      table_ready = 1'b0;
      fall = cycle;

      // port 2 belongs to tenant 5, which drops, and port 4 to tenant 9, which is disabled
      rise = fall + delta + 20;
      second = next_id;
      while (cycle < rise + k - delta) step(1);
      send(k % 2 == 0 ? 2 : 4, station(99), station(120 + k), 60);
      while (cycle < rise) step(1);
      table_ready = 1'b1;
      settle();

      if (police_frames[id].judge_cycle == fall && police_frames[id].request) begin
        hits++;
        hit_index.push_back(police_frames[id].index);
      end
      if (police_frames[second].request) requested++;
      else released++;
      first_kind = police_frames[id].request ? "flushed request" : "released";
      second_kind = police_frames[second].request ? "requested" : "released";
      $display("police_table_fall: fall %0d cycles after the judge, %s; next frame judged %0d cycles after the rise, %s",
               fall - police_frames[id].judge_cycle, first_kind, police_frames[second].judge_cycle - rise, second_kind);
    end
    check_results();
    police_finish();
    police_check_tokens(5, "after the falls");
    if (hits != 1) fail($sformatf("%0d requests chosen in the cycle of the fall, expected 1", hits));
    if (released == 0 || requested == 0)
      fail($sformatf("the frames after the rise were %0d released and %0d requested", released, requested));

    // the flushed request is retired in a cycle before its judge takes effect
    read_police_trace();
    foreach (hit_index[i]) begin
      int use_line = trace_line("USE", hit_index[i]), judge_line = trace_line("JUDGE REQUEST", hit_index[i]);
      if (use_line < 0 || judge_line < 0 || trace_entries[use_line].verdict != "DISCARD" ||
          trace_entries[judge_line].verdict != "DROP" || trace_entries[use_line].cycle >= trace_entries[judge_line].cycle)
        fail($sformatf("pending index %0d: USE and JUDGE in cycles %0d and %0d, expected DISCARD before DROP",
                       hit_index[i], use_line < 0 ? -1 : trace_entries[use_line].cycle,
                       judge_line < 0 ? -1 : trace_entries[judge_line].cycle));
    end
  endtask

  // a frame predicted to make a request that completion releases because the table is not yet taken again
  function automatic void police_released_late(input int id);
    int p = police_frames[id].port;
    if (!police_late_table || !request_expected.exists(id)) return;
    if (expected[id].filtered) expected_stats[p][9]--;
    expected[id] = '{default: '0};
    request_expected.delete(id);
    expected_stats[p][8]++;
  endfunction

  // Policer accesses in the first cycle in which the receive FIFOs are open again and in which table_ready
  // rises are performed, and one in the first cycle after a core reset is refused until the sweep ends.
  task automatic run_police_access_open();
    logic [31:0] value;
    bit          error;
    int          falls;
    base_config();
    police_pairing = 1'b1;

    rx_open = '0;
    step(50);
    reg_access(1'b1, police_address(700, 0), 32'd4321, value, error, 1);
    if (error || last_refused) fail("rate write in the first cycle of open receive FIFOs not performed");
    rx_open = '0;
    step(50);
    reg_access(1'b0, police_address(700, 0), 32'd0, value, error, 1);
    if (error || last_refused || value != 32'd4321)
      fail($sformatf("rate read in the first cycle of open receive FIFOs gives %0d", value));

    table_ready = 1'b0;
    step(50);
    reg_access(1'b1, police_address(701, 1), {1'b1, 10'd0, 21'd5000}, value, error, 2);
    if (error || last_refused) fail("burst write in the first cycle of table_ready not performed");
    police_enabled[701] = 1'b1;
    police_burst[701]   = 5000;
    police_tokens[701]  = 32 * 5000;
    table_ready = 1'b0;
    step(50);
    reg_access(1'b0, police_address(701, 2), 32'd0, value, error, 2);
    if (error || last_refused || value != 32'd160000)
      fail($sformatf("tokens read in the first cycle of table_ready give %0d", value));
    police_check_tokens(700, "after the accesses");

    // frames around the accesses are judged as before
    for (int p = 0; p < 8; p++) send(p, BROADCAST, station(100 + p), 60, p >= 6, 12'd1, 3'd0);
    settle();
    check_results();
    police_finish();

    // core reset: refused from its first cycle, performed from the first cycle after the sweep
    core_reset_start(4);
    for (int t = 0; t < TENANTS; t++) begin
      police_enabled[t] = 1'b0;
      police_burst[t]   = 0;
      police_tokens[t]  = 0;
    end
    if (!police_sweeping) fail("police_sweeping low during the reset");
    refusal_expected = 1'b1;
    rst = 1'b0;
    reg_req = '{valid: 1'b1, write: 1'b1, addr: police_address(702, 1), wdata: {1'b1, 10'd0, 21'd2000}};
    step(1);
    reg_req.valid = 1'b0;
    for (int c = 0; c < 16 && !reg_rsp.ready; c++) step(1);
    if (!reg_rsp.ready || !reg_rsp.refused || reg_rsp.error || reg_rsp.rdata != 0)
      fail($sformatf("write in the first cycle after a core reset answered ready %0d refused %0d error %0d", reg_rsp.ready,
                     reg_rsp.refused, reg_rsp.error));
    refusal_expected = 1'b0;
    falls = -1;
    for (int c = 0; c < 1100 && falls < 0; c++) begin
      if (!police_sweeping) falls = cycle - reset_end;
      else step(1);
    end
    if (falls != 1024) fail($sformatf("police_sweeping fell in cycle %0d after the reset, not 1,024", falls));
    reg_req = '{valid: 1'b1, write: 1'b0, addr: police_address(702, 1), wdata: '0};
    step(1);
    reg_req.valid = 1'b0;
    for (int c = 0; c < 16 && !reg_rsp.ready; c++) step(1);
    if (!reg_rsp.ready || reg_rsp.refused || reg_rsp.error || reg_rsp.rdata != 0)
      fail($sformatf("read in the first cycle after the sweep answered ready %0d refused %0d error %0d data %08x",
                     reg_rsp.ready, reg_rsp.refused, reg_rsp.error, reg_rsp.rdata));
    step(5);
    rx_open = '1;
    table_ready = 1'b1;
    req_ready = 1'b1;
    police_check_tokens(701, "after the core reset");
  endtask

  // The outcomes of section Frames judged: the policer acts before the filter and the flood limit, a frame
  // it drops is judged by no flood limit and counts in port counter 18, an outside hit still counts in
  // counter 10, and frames released at completion keep their outcome and spend their charge if passed.
  task automatic run_police_order();
    base_config();
    police_pairing = 1'b1;
    table_port[{10'd9, station(5)}] = 5;
    table_port[{10'd5, station(6)}] = 6;

    // VLAN 50 of tenant 11 has port 1 alone, so its broadcasts are filtered: 24 pass and are filtered,
    // and the next ones are policer drops
    set_vlan(12'd50, 10'd11, 8'h02);
    set_port(1, 1'b0, 12'd50, 3'd0);
    police_set(11, 1'b1, 1522);
    for (int i = 0; i < 30; i++) send(1, BROADCAST, station(100 + i), 60);
    settle();
    police_check_tokens(11, "filtered broadcasts");

    // port 4 group limit holds 64 tokens: broadcasts of tenant 9 while it owes spend none of them, then one
    // of three passed frames passes the limit
    set_limit(4, GROUP, 1'b0, 0, 64);
    next_tick(1, 200);
    set_limit(4, GROUP, 1'b1, 0, 64);
    police_set(9, 1'b1, 1522);
    for (int i = 0; i < 2; i++) send(4, station(5), station(130 + i), 1518);
    for (int i = 0; i < 3; i++) send(4, BROADCAST, station(132 + i), 60);
    settle();
    police_set(9, 1'b0, 0);
    police_set(9, 1'b1, 1522);
    for (int i = 0; i < 3; i++) send(4, BROADCAST, station(135 + i), 60);
    settle();
    expect_judges(4, GROUP, "PDD");
    police_check_tokens(9, "flood drops");

    // an outside hit of tenant 5 from port 0, flooded in VLAN 10 against an unknown-unicast limit without
    // tokens: dropped by the policer while tenant 5 owes, by the limit once it passes
    set_limit(0, UNKNOWN, 1'b1, 0, 0);
    police_exhaust(5, 2);
    for (int i = 0; i < 2; i++) send(0, station(6), station(140 + i), 60);
    settle();
    expect_judges(0, UNKNOWN, "");
    police_set(5, 1'b0, 0);
    police_set(5, 1'b1, 1522);
    for (int i = 0; i < 2; i++) send(0, station(6), station(142 + i), 60);
    settle();
    expect_judges(0, UNKNOWN, "DD");
    police_check_tokens(5, "outside hits");

    // no free cell: two frames of tenant 3 hold eight of ten cells, and the frames of tenant 5, which owes,
    // and of tenant 9, which passes, are released at completion
    police_exhaust(5, 2);
    police_set(9, 1'b0, 0);
    police_set(9, 1'b1, 1522);
    ready_percent = 0;
    cell_limit = 10;
    send(6, station(99), station(150), 250, 1'b1, 12'd1, 3'd0);
    send(7, station(99), station(151), 250, 1'b1, 12'd1, 3'd0);
    step(1000);
    send(2, station(99), station(152), 250, .predict(1'b0));
    send(4, station(99), station(153), 1000, .predict(1'b0));
    step(2000);
    expected_stats[2][0]++;
    expected_stats[2][1] += 254;
    expected_stats[2][7]++;
    expected_stats[4][0]++;
    expected_stats[4][1] += 1004;
    expected_stats[4][7]++;
    cell_limit = CELLS;
    ready_percent = 100;
    settle();
    police_check_tokens(5, "no free cell");
    police_check_tokens(9, "no free cell");

    // table not ready at completion
    table_ready = 1'b0;
    table_down_expected = 1'b1;
    send(2, station(99), station(160), 100);
    send(4, station(99), station(161), 200);
    settle();
    table_ready = 1'b1;
    table_down_expected = 1'b0;
    step(10);
    police_check_tokens(5, "table not ready");
    police_check_tokens(9, "table not ready");

    // a frame that passes its tenant and is forwarded
    send(4, station(5), station(162), 60);
    send(6, BROADCAST, station(163), 60, 1'b1, 12'd1, 3'd0);
    settle();
    check_results();
    police_finish();
    police_check_tokens(9, "forwarded");
  endtask

  // an answer with the wrong seq is not used: its frame counts as DROP_TABLE although its tenant drops it
  task automatic run_police_seq();
    int corrupted, use_line;
    base_config();
    police_pairing = 1'b1;
    police_exhaust(5, 1);
    corrupt_seq_at = requests + 2;
    corrupted = next_id + 2;
    police_undecided[corrupted] = 1'b1;
    for (int i = 0; i < 4; i++) send(0, station(99), station(100 + i), 60, .predict(i != 2));
    expected_stats[0][0]++;
    expected_stats[0][1] += 64;
    expected_stats[0][8]++;
    settle();
    check_results();
    police_finish();
    read_police_trace();
    use_line = trace_line("USE", police_frames[corrupted].index);
    if (use_line < 0 || trace_entries[use_line].verdict != "DISCARD")
      fail($sformatf("pending index %0d of the wrong seq has no USE line with DISCARD", police_frames[corrupted].index));
  endtask
