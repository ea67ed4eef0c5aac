`timescale 1ns / 1ps

module police_tb;

  localparam int TICK = 25;
  localparam int TENANTS = 1024;
  localparam int SWEEP = 1024;
  localparam int ENTRIES = 32;
  localparam int STAGE_J = 6;
  localparam int ANSWER_BOUND = 16;
  localparam int RATE_MAX = 8000;
  localparam int BURST_MIN = 1522;
  localparam int BURST_MAX = (1 << 21) - 1;

  // an access not answered by then is given up, a figure of this testbench
  localparam int ANSWER_GIVE_UP = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // dut
  logic        judge_valid = 1'b0, judge_request = 1'b0;
  logic [9:0]  judge_tenant = '0;
  logic [2:0]  judge_port = '0;
  logic [10:0] judge_charge = 11'd64;
  logic [4:0]  judge_index = '0;
  logic        verdict_valid, verdict_pass;
  logic [4:0]  verdict_index;
  logic        reg_valid = 1'b0, reg_write = 1'b0;
  logic [9:0]  reg_tenant = '0;
  logic [1:0]  reg_offset = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done, reg_error, reg_refused, sweeping;
  logic [31:0] reg_rdata;

  ingress_police police (.*);

  `include "tick.svh"

  string scenario;
  int    log_file = 0;

  task automatic note(input string text);
    if (log_file != 0) $fwrite(log_file, "%s\n", text);
  endtask

  // planted faults between the unit and the checks of this testbench
  string fault = "none";
  bit    late_answer, read_bit, tokens_bit, no_refusal, no_error;
  bit    verdict_late, verdict_moved, verdict_flip, release_verdict, sweep_short;
  bit    stray_data, refused_data, lost_answer, extra_answer, late_sweeping;

  initial begin
    void'($value$plusargs("tb_fault=%s", fault));
    late_answer     = fault == "late_answer";
    read_bit        = fault == "read_bit";
    tokens_bit      = fault == "tokens_bit";
    no_refusal      = fault == "no_refusal";
    no_error        = fault == "no_error";
    verdict_late    = fault == "verdict_late";
    verdict_moved   = fault == "verdict_moved";
    verdict_flip    = fault == "verdict_flip";
    release_verdict = fault == "release_verdict";
    sweep_short     = fault == "sweep_short";
    stray_data      = fault == "stray_data";
    refused_data    = fault == "refused_data";
    lost_answer     = fault == "lost_answer";
    extra_answer    = fault == "extra_answer";
    late_sweeping   = fault == "late_sweeping";
    if (fault != "none" && !(late_answer || read_bit || tokens_bit || no_refusal || no_error || verdict_late
                             || verdict_moved || verdict_flip || release_verdict || sweep_short || stray_data
                             || refused_data || lost_answer || extra_answer || late_sweeping))
      $fatal(1, "unknown testbench fault %s", fault);
  end

  logic [34:0] answer_line [ANSWER_BOUND];
  logic [6:0]  verdict_line;
  logic [5:0]  release_line;

  always @(posedge clk) begin
    answer_line[0] <= {reg_done, reg_error, reg_refused, reg_rdata};
    for (int i = 1; i < ANSWER_BOUND; i++) answer_line[i] <= answer_line[i - 1];
    verdict_line <= {verdict_valid, verdict_index, verdict_pass};
    release_line <= {release_line[4:0], judge_valid && !judge_request};
  end

  logic        seen_done, seen_error, seen_refused, seen_sweeping;
  logic [31:0] seen_rdata;
  logic        seen_verdict_valid, seen_verdict_pass;
  logic [4:0]  seen_verdict_index;

  always_comb begin
    {seen_done, seen_error, seen_refused, seen_rdata} = late_answer ? answer_line[ANSWER_BOUND - 1] :
                                                        {reg_done, reg_error, reg_refused, reg_rdata};
    if (no_refusal) seen_refused = 1'b0;
    if (no_error) seen_error = 1'b0;
    if (read_bit && !reg_write && reg_offset == 2'd0) seen_rdata[0] = seen_rdata[0] ^ seen_done;
    if (tokens_bit && !reg_write && reg_offset == 2'd2) seen_rdata[5] = seen_rdata[5] ^ seen_done;
    if (stray_data && !seen_done && since_reset == SWEEP + 100) seen_rdata[3] = 1'b1;
    if (refused_data && seen_refused) seen_rdata[7] = 1'b1;
    if (lost_answer && accesses == 5) seen_done = 1'b0;
    if (extra_answer && since_reset == SWEEP + 100 * TICK && access_valid < 0) seen_done = 1'b1;

    {seen_verdict_valid, seen_verdict_index, seen_verdict_pass} = verdict_late ? verdict_line :
                                                                  {verdict_valid, verdict_index, verdict_pass};
    if (verdict_moved) seen_verdict_index[0] = !seen_verdict_index[0];
    if (verdict_flip) seen_verdict_pass = !seen_verdict_pass;
    if (release_verdict) seen_verdict_valid = seen_verdict_valid || release_line[5];

    seen_sweeping = sweeping && !(sweep_short && !rst && since_reset == SWEEP - 1) && !(late_sweeping && rst);
  end

  // register fields as written
  int rate [TENANTS];
  int burst [TENANTS];
  bit enable [TENANTS];

  task automatic clear_fields();
    foreach (rate[t]) begin
      rate[t] = 0;
      burst[t] = 0;
      enable[t] = 1'b0;
    end
  endtask

  initial clear_fields();

  function automatic bit error_rule(input bit write, input int offset, input logic [31:0] wdata);
    if (!write) return offset == 3;
    case (offset)
      0: return wdata > RATE_MAX;
      1: return |wdata[30:21] || wdata[31] && int'(wdata[20:0]) < BURST_MIN;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string kind_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // access under way and its answer
  int          access_valid = -1;
  bit          access_write;
  int          access_tenant, access_offset;
  logic [31:0] access_wdata;
  bit          answer_refused, answer_error;
  logic [31:0] answer_rdata;
  int          latency_low = 1 << 30, latency_high = 0;
  int          accesses = 0, refusals = 0, errors_answered = 0;

  // a value that the next read of POLICE_TOKENS must return, when the case knows it
  bit          tokens_known = 1'b0;
  int          tokens_expected;

  task automatic check_answer();
    int  latency = since_reset - access_valid;
    bit  refuse = access_valid < SWEEP;
    bit  error = error_rule(access_write, access_offset, access_wdata);
    bit  performed_read;
    string what = $sformatf("%s of tenant %0d offset %0d taken in cycle %0d", kind_name(access_write),
                            access_tenant, access_offset, access_valid);

    accesses++;
    if (latency < latency_low) latency_low = latency;
    if (latency > latency_high) latency_high = latency;
    if (latency > ANSWER_BOUND) fail($sformatf("%s answered after %0d cycles", what, latency));
    if (seen_refused != refuse)
      fail($sformatf("%s answered with refused %0d, expected %0d", what, seen_refused, refuse));
    // the answer to an access that is both refused and in error may carry either bit
    else if (!(refuse && error) && seen_error != (error && !refuse))
      fail($sformatf("%s answered with error %0d, expected %0d", what, seen_error, error && !refuse));

    answer_refused = seen_refused;
    answer_error = seen_error;
    answer_rdata = seen_rdata;
    refusals += seen_refused;
    errors_answered += seen_error && !seen_refused;
    performed_read = !access_write && !seen_refused && !seen_error;
    if (!performed_read && seen_rdata != '0)
      fail($sformatf("%s answered with data %08x", what, seen_rdata));

    if (performed_read) begin
      logic [31:0] expected;
      bit known = 1'b1;
      case (access_offset)
        0: expected = 32'(rate[access_tenant]);
        1: expected = {enable[access_tenant], 10'd0, 21'(burst[access_tenant])};
        default: begin
          known = !enable[access_tenant] || tokens_known;
          expected = enable[access_tenant] ? 32'(tokens_expected) : 32'(32 * burst[access_tenant]);
        end
      endcase
      if (known && seen_rdata != expected)
        fail($sformatf("%s returned %0d, expected %0d", what, $signed(seen_rdata), $signed(expected)));
      tokens_known = 1'b0;
      note($sformatf("READ %0d %0d %0d %0d %0d", access_valid, since_reset, access_tenant, access_offset,
                     seen_rdata));
    end else if (seen_refused || seen_error) begin
      string answer = "ERROR", kind = "READ";
      if (seen_refused) answer = "REFUSED";
      if (access_write) kind = "WRITE";
      note($sformatf("%s %0d %0d %0d %0d %s %0d", answer, access_valid, since_reset, access_tenant,
                     access_offset, kind, access_wdata));
    end else begin
      note($sformatf("WRITE %0d %0d %0d %0d %0d", access_valid, since_reset, access_tenant, access_offset,
                     access_wdata));
      if (access_offset == 0) begin
        rate[access_tenant] = int'(access_wdata);
      end else begin
        enable[access_tenant] = access_wdata[31];
        burst[access_tenant] = int'(access_wdata[20:0]);
      end
    end
    access_valid = -1;
  endtask

  // judges in the pipeline, each checked in its stage J
  typedef struct {
    int due;
    int tenant;
    int port;
    int charge;
    bit request;
    int index;
    int enable_known;
  } judge_t;

  judge_t in_flight [$];
  // verdicts that a case knows, by the cycle of the judge
  bit     verdict_expected [int];
  int     judges = 0, passes = 0, requests = 0, last_judge = -100;

  // pending entries of ingress, retired by the stage A of this testbench
  typedef struct {
    int tenant;
    int port;
    int judged;
    int retire_at;
    bit discard;
    bit known;
    bit pass;
  } entry_t;

  entry_t entry [ENTRIES];
  bit     busy [ENTRIES];
  int     uses = 0, use_drops = 0;

  initial foreach (busy[i]) busy[i] = 1'b0;

  function automatic bit any_pending();
    foreach (busy[i])
      if (busy[i]) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (access_valid >= 0) fail("reset with an access in flight");
      access_valid = -1;
      in_flight.delete();
      verdict_expected.delete();
      foreach (busy[i]) busy[i] = 1'b0;
      last_judge = -100;
      // the reset is asynchronous, so sweeping is high at the first edge after rst rises
      if (cycle > 0 && !seen_sweeping) fail("sweeping low during the reset");
    end else begin
      if (seen_sweeping != (since_reset < SWEEP))
        fail($sformatf("sweeping %0d in cycle %0d after the reset", seen_sweeping, since_reset));

      // answers
      if (seen_done) begin
        if (access_valid < 0) fail($sformatf("answer in cycle %0d without an access", since_reset));
        else check_answer();
      end else begin
        if (seen_rdata != '0) fail($sformatf("data %08x outside an answer in cycle %0d", seen_rdata, since_reset));
        if (access_valid >= 0 && since_reset - access_valid == ANSWER_GIVE_UP) begin
          fail($sformatf("%s of tenant %0d offset %0d taken in cycle %0d never answered", kind_name(access_write),
                         access_tenant, access_offset, access_valid));
          access_valid = -1;
        end
      end
      if (reg_valid) begin
        if (access_valid >= 0) fail("testbench: access taken before the last one was answered");
        access_valid = since_reset;
        access_write = reg_write;
        access_tenant = reg_tenant;
        access_offset = reg_offset;
        access_wdata = reg_wdata;
      end

      // judges taken
      if (judge_valid) begin
        if (since_reset < SWEEP) fail("testbench: judge during the sweep");
        if (last_judge == since_reset - 1) fail("testbench: judges in consecutive cycles");
        last_judge = since_reset;
        in_flight.push_back('{due: since_reset + STAGE_J, tenant: judge_tenant, port: judge_port,
                              charge: judge_charge, request: judge_request, index: judge_index,
                              enable_known: access_valid >= 0 && access_write && access_tenant == judge_tenant ?
                                            -1 : int'(enable[judge_tenant])});
      end

      // verdicts in stage J
      if (in_flight.size() > 0 && in_flight[0].due == since_reset) begin
        judge_t j;
        string verdict;
        j = in_flight.pop_front();
        verdict = "-";
        if (j.request) begin
          if (!seen_verdict_valid) begin
            fail($sformatf("no verdict in cycle %0d for the request of tenant %0d judged in cycle %0d",
                           since_reset, j.tenant, since_reset - STAGE_J));
          end else begin
            if (seen_verdict_index != 5'(j.index))
              fail($sformatf("verdict in cycle %0d for index %0d, the request judged in cycle %0d has index %0d",
                             since_reset, seen_verdict_index, since_reset - STAGE_J, j.index));
            verdict = seen_verdict_pass ? "PASS" : "DROP";
            passes += seen_verdict_pass;
            if (j.enable_known == 0 && !seen_verdict_pass)
              fail($sformatf("request of disabled tenant %0d judged in cycle %0d dropped", j.tenant,
                             since_reset - STAGE_J));
            if (verdict_expected.exists(since_reset - STAGE_J)) begin
              if (seen_verdict_pass != verdict_expected[since_reset - STAGE_J])
                fail($sformatf("request of tenant %0d judged in cycle %0d given %s", j.tenant, since_reset - STAGE_J,
                               verdict));
              verdict_expected.delete(since_reset - STAGE_J);
            end
            if (busy[j.index] && entry[j.index].judged == since_reset - STAGE_J) begin
              entry[j.index].known = 1'b1;
              entry[j.index].pass = seen_verdict_pass;
            end
          end
        end else if (seen_verdict_valid) begin
          fail($sformatf("verdict in cycle %0d for the released frame of tenant %0d", since_reset, j.tenant));
        end
        judges++;
        requests += j.request;
        note($sformatf("JUDGE %0d %0d %0d %0d %s %s %s", since_reset, j.tenant, j.port, j.charge,
                       j.request ? "REQUEST" : "RELEASE", j.request ? $sformatf("%0d", j.index) : "-", verdict));
      end else if (seen_verdict_valid) begin
        fail($sformatf("verdict in cycle %0d without a request in stage J", since_reset));
      end
    end
  end

  // judge source: planned judges at their cycles, else random traffic
  typedef struct {
    int cycle;
    int tenant;
    int charge;
    bit request;
  } planned_t;

  planned_t planned [$];
  bit       traffic = 1'b0;
  int       traffic_tenants [$];
  int       gap_low = 2, gap_high = 6;
  int       charge_low = 64, charge_high = 1522;
  int       request_percent = 70;
  int       discard_percent = 8;
  bit       requests_allowed = 1'b1;
  int       next_index = 0;
  int       next_random = 0;

  task automatic plan(input int cycle, input int tenant, input int charge = 64, input bit request = 1'b1);
    int place = planned.size();
    if (cycle < since_reset + 2) fail($sformatf("testbench: judge planned for cycle %0d in cycle %0d", cycle,
                                                since_reset));
    while (place > 0 && planned[place - 1].cycle > cycle) place--;
    planned.insert(place, '{cycle: cycle, tenant: tenant, charge: charge, request: request});
  endtask

  task automatic drive(input int tenant, input int charge, input bit request);
    judge_valid  = 1'b1;
    judge_tenant = 10'(tenant);
    judge_port   = 3'($urandom_range(7));
    judge_charge = 11'(charge);
    if (request && !busy[next_index]) begin
      bit discard = $urandom_range(99) < discard_percent;
      judge_request = 1'b1;
      judge_index   = 5'(next_index);
      busy[next_index] = 1'b1;
      entry[next_index] = '{tenant: tenant, port: judge_port, judged: since_reset, discard: discard,
                            retire_at: since_reset + (discard ? $urandom_range(1, 40) : $urandom_range(STAGE_J + 1, 48)),
                            known: 1'b0, pass: 1'b0};
      next_index = (next_index + 1) % ENTRIES;
    end else begin
      // the index of a released frame means nothing, so it is left random
      judge_request = 1'b0;
      judge_index   = 5'($urandom_range(ENTRIES - 1));
    end
  endtask

  // stage A retires one due entry a cycle, with the verdict it read
  task automatic retire();
    // an entry whose verdict never came is dropped, so that the case goes on to its other checks
    foreach (busy[i])
      if (busy[i] && !entry[i].discard && !entry[i].known && since_reset > entry[i].judged + 2 * ENTRIES)
        busy[i] = 1'b0;

    for (int k = 0; k < ENTRIES; k++) begin
      int i = (next_index + k) % ENTRIES;
      if (busy[i] && entry[i].retire_at <= since_reset && (entry[i].discard || entry[i].known)) begin
        string verdict = entry[i].discard ? "DISCARD" : entry[i].pass ? "PASS" : "DROP";
        police.trace_use(entry[i].tenant, entry[i].port, i, verdict);
        note($sformatf("USE %0d %0d %0d %0d %s", since_reset, entry[i].tenant, entry[i].port, i, verdict));
        busy[i] = 1'b0;
        uses++;
        use_drops += verdict == "DROP";
        break;
      end
    end
  endtask

  initial begin
    forever begin
      step();
      judge_valid = 1'b0;
      judge_request = 1'b0;
      if (rst) begin
        planned.delete();
        next_random = 0;
        continue;
      end
      retire();
      if (planned.size() > 0 && planned[0].cycle <= since_reset) begin
        planned_t p;
        p = planned.pop_front();
        if (p.cycle < since_reset || since_reset < SWEEP)
          fail($sformatf("testbench: judge planned for cycle %0d not made", p.cycle));
        else drive(p.tenant, p.charge, p.request);
      end else if (traffic && since_reset >= SWEEP && since_reset >= next_random && last_judge < since_reset - 1
                   && !(planned.size() > 0 && planned[0].cycle == since_reset + 1)) begin
        drive(traffic_tenants[$urandom_range(traffic_tenants.size() - 1)],
              $urandom_range(charge_low, charge_high), requests_allowed && $urandom_range(99) < request_percent);
        next_random = since_reset + $urandom_range(gap_low, gap_high);
      end
    end
  end

  // register accesses, one at a time as the register slave of ingress makes them
  task automatic access(input bit write, input int tenant, input int offset, input logic [31:0] wdata = '0);
    reg_valid  = 1'b1;
    reg_write  = write;
    reg_tenant = 10'(tenant);
    reg_offset = 2'(offset);
    reg_wdata  = wdata;
    step();
    reg_valid = 1'b0;
    while (access_valid >= 0) step();
  endtask

  task automatic read(input int tenant, input int offset);
    access(1'b0, tenant, offset);
  endtask

  task automatic read_tokens(input int tenant, output int value);
    access(1'b0, tenant, 2);
    value = int'(answer_rdata);
  endtask

  task automatic expect_tokens(input int tenant, input int value);
    tokens_known = 1'b1;
    tokens_expected = value;
    read(tenant, 2);
  endtask

  function automatic logic [31:0] burst_word(input bit on, input int bytes);
    return {on, 10'd0, 21'(bytes)};
  endfunction

  task automatic set_rate(input int tenant, input int value);
    access(1'b1, tenant, 0, 32'(value));
  endtask

  task automatic set_burst(input int tenant, input bit on, input int bytes);
    access(1'b1, tenant, 1, burst_word(on, bytes));
  endtask

  task automatic configure(input int tenant, input int r, input int b, input bit on = 1'b1);
    set_rate(tenant, r);
    set_burst(tenant, on, b);
  endtask

  task automatic read_fields(input int tenant);
    read(tenant, 0);
    read(tenant, 1);
    read(tenant, 2);
  endtask

  task automatic wait_cycle(input int target);
    if (since_reset > target) fail($sformatf("testbench: cycle %0d already passed", target));
    while (since_reset < target) step();
  endtask

  task automatic wait_sweep();
    while (since_reset < SWEEP) step();
  endtask

  task automatic wait_phase(input int phase);
    while (phase_now() != phase) step();
  endtask

  task automatic idle_ticks(input int ticks);
    step(ticks * TICK);
  endtask

  task automatic quiet();
    traffic = 1'b0;
    while (planned.size() > 0 || in_flight.size() > 0) step();
  endtask

  // The pending entries of ingress vanish in a reset without a USE line, as
  // those of a judged request do here unless the case retires them first.
  // One request planned just before the reset is still in the pipeline and
  // must leave no trace.
  task automatic core_reset(input int cycles, input bit request_in_flight = 1'b1, input bit retired = 1'b1);
    int last;
    requests_allowed = !retired;
    while (access_valid >= 0) step();
    while (retired && any_pending()) step();
    if (request_in_flight && since_reset >= SWEEP) begin
      last = since_reset + 3;
      plan(last, $urandom_range(TENANTS - 1), $urandom_range(64, 1522), 1'b1);
      wait_cycle(last + $urandom_range(1, STAGE_J - 1));
    end
    note($sformatf("RESET %0d", since_reset));
    rst = 1'b1;
    traffic = 1'b0;
    requests_allowed = 1'b1;
    clear_fields();
    step(cycles);
    rst = 1'b0;
  endtask

  task automatic random_fields(input int tenant);
    int r = $urandom_range(3) == 0 ? $urandom_range(RATE_MAX) : $urandom_range(200, 3000);
    int b = $urandom_range(3) == 0 ? $urandom_range(BURST_MIN, BURST_MAX) : $urandom_range(BURST_MIN, 6000);
    configure(tenant, r, b, $urandom_range(7) != 0);
  endtask

  task automatic random_access(input int tenant);
    case ($urandom_range(9))
      0, 1, 2: read(tenant, 2);
      3: read(tenant, $urandom_range(3));
      4: set_rate(tenant, $urandom_range(RATE_MAX));
      5: set_burst(tenant, $urandom_range(5) != 0, $urandom_range(BURST_MIN, 8000));
      6: access(1'b1, tenant, $urandom_range(3), $urandom());
      7: set_rate(tenant, rate[tenant]);
      8: set_burst(tenant, enable[tenant], burst[tenant]);
      default: random_fields(tenant);
    endcase
  endtask

  `include "cases.svh"

  string log_path;

  initial begin
    if (!$value$plusargs("case=%s", scenario)) scenario = "spacing";
    if ($value$plusargs("tb_log=%s", log_path)) begin
      log_file = $fopen(log_path, "w");
      if (log_file == 0) fail($sformatf("log %s cannot be opened", log_path));
    end
    step(4);
    rst = 1'b0;

    run_case(scenario);

    quiet();
    while (access_valid >= 0) step();
    for (int spent = 0; spent < 200 && any_pending(); spent++) step();
    if (any_pending()) fail("pending entries left at the end");
    note($sformatf("END %0d", since_reset));
    $display("%s: %0d judges, %0d requests, %0d passed; %0d uses, %0d drops", scenario, judges, requests, passes,
             uses, use_drops);
    $display("%s: %0d accesses answered in %0d to %0d cycles, %0d refused, %0d errors", scenario, accesses,
             latency_low, latency_high, refusals, errors_answered);
    if (judges == 0 && accesses == 0) fail("nothing judged or answered");
    if (log_file != 0) $fclose(log_file);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
