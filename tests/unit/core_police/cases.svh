  // judges of one tenant every other cycle, the fastest that completion grants
  task automatic judge_run(input int tenant, input int count, input int charge);
    int start = since_reset + 2;
    for (int i = 0; i < count; i++) plan(start + 2 * i, tenant, charge, i % 3 != 0);
    quiet();
  endtask

  // tokens after a run of judges at rate 0, which adds nothing between them
  function automatic int after_run(input int tokens, input int count, input int charge);
    for (int i = 0; i < count; i++)
      if (tokens >= 0) tokens -= 32 * charge;
    return tokens;
  endfunction

  task automatic case_spacing();
    wait_cycle(SWEEP);
    configure(5, 3000, 3000);
    configure(6, RATE_MAX, BURST_MIN);
    traffic_tenants = '{5};
    gap_low = 2;
    gap_high = 2;
    charge_low = 64;
    charge_high = 400;
    traffic = 1'b1;
    for (int round = 0; round < 30; round++) begin
      idle_ticks(8);
      case (round % 3)
        0: set_rate(5, $urandom_range(1000, RATE_MAX));
        1: read(5, 2);
        default: set_burst(5, 1'b1, $urandom_range(BURST_MIN, 5000));
      endcase

      // sparse judges let the bucket fill to its cap between the runs
      if (round % 5 == 4) begin
        gap_high = 40;
        idle_ticks(6);
        gap_high = 2;
      end
    end
    traffic_tenants = '{5, 6};
    gap_high = 3;
    charge_high = 1522;
    idle_ticks(100);
  endtask

  // The scrub of tenant 70 is issued in ticks 111 and 1,135, so a run of
  // judges every other cycle up to tick 1,200 meets it twice, once on each
  // parity of the judges.
  task automatic case_dense();
    bit shifted = 1'b0;
    wait_cycle(SWEEP);
    configure(70, RATE_MAX, 4000);
    traffic_tenants = '{70};
    gap_low = 2;
    gap_high = 2;
    charge_low = 64;
    charge_high = 300;
    traffic = 1'b1;
    while (tick_now() < 1200) begin
      random_access(70);
      if (!shifted && tick_now() >= 600) begin
        traffic = 1'b0;
        step(3);
        traffic = 1'b1;
        shifted = 1'b1;
      end
    end
  endtask

  // A judge at issue phase 16 to 19 takes effect in the last cycles of a
  // tick or the first of the next. The operation of the same tenant 2 to 6
  // cycles later must see its result refilled by one tick.
  task automatic case_phase();
    int firsts [5] = '{18, 18, 17, 19, 16};
    int rates [5] = '{RATE_MAX, RATE_MAX, 4000, 1000, 1};
    int base;
    wait_cycle(SWEEP);

    // A full bucket at R = 8,000 and B = 1,522: 64 bytes at issue phase 2
    // leave 46,656, 1,522 bytes at phase 18 leave -2,048 in the last cycle of
    // the tick, and 64 bytes at phase 20 see -2,048 + 8,000 and pass.
    configure(99, RATE_MAX, BURST_MIN);
    for (int round = 0; round < 4; round++) begin
      idle_ticks(8);
      wait_phase(0);
      base = since_reset;
      plan(base + 2, 99, 64);
      plan(base + 18, 99, 1522);
      plan(base + 20 + 2 * (round % 3), 99, 64);
      verdict_expected[base + 20 + 2 * (round % 3)] = 1'b1;
      quiet();
      wait_phase(0);
      expect_tokens(99, 32 * BURST_MIN - 2048 - 48704 + RATE_MAX - 2048 + RATE_MAX);
    end

    for (int t = 100; t < 160; t++) configure(t, rates[t % 5], t % 4 == 0 ? 3000 : BURST_MIN);
    for (int round = 0; round < 300; round++) begin
      int t = 100 + round % 60;
      int first = firsts[round % 5];
      int follow = first + 2 + (round / 5) % 5;
      wait_phase(0);
      base = since_reset;

      // the first judge leaves the bucket just below zero when it was full
      if (round % 2 == 1) plan(base + 2, t, 64);
      plan(base + first, t, first == 18 ? 1522 : $urandom_range(64, 1522));
      case ((round / 25) % 4)
        0: begin
          plan(base + follow, t, 64);
          plan(base + follow + 2, t, $urandom_range(64, 1522));
        end
        1: begin
          wait_cycle(base + follow);
          read(t, 2);
        end
        2: begin
          wait_cycle(base + follow);
          set_rate(t, round % 3 == 0 ? rate[t] : $urandom_range(RATE_MAX));
        end
        default: begin
          wait_cycle(base + follow);
          set_burst(t, 1'b1, round % 3 == 0 ? burst[t] : $urandom_range(BURST_MIN, 3000));
        end
      endcase
      quiet();
      step(TICK);
    end
  endtask

  // writes taken in the cycle of a judge of the same tenant, or 1 to 6 cycles before its judges
  task automatic case_write_judge();
    wait_cycle(SWEEP);
    for (int t = 200; t < 216; t++) configure(t, $urandom_range(500, RATE_MAX), $urandom_range(BURST_MIN, 4000));
    for (int round = 0; round < 420; round++) begin
      int t = 200 + round % 16;
      int distance = round % 7;
      int start;
      step($urandom_range(1, 9));
      start = since_reset + 2;
      if (distance == 0) plan(start, t, $urandom_range(64, 1522));
      for (int d = distance; d > 0 && d <= STAGE_J; d += 2) plan(start + d, t, $urandom_range(64, 1522));
      wait_cycle(start);
      case ((round / 7) % 6)
        0: set_rate(t, $urandom_range(RATE_MAX));
        1: set_rate(t, rate[t]);
        2: set_burst(t, 1'b1, $urandom_range(BURST_MIN, 4000));
        3: set_burst(t, enable[t], burst[t]);
        4: set_burst(t, 1'b0, $urandom_range(BURST_MAX));
        default: set_burst(t, 1'b1, $urandom_range(BURST_MIN, 4000));
      endcase
      quiet();
      if (round % 5 == 0) read(t, 2);
    end
  endtask

  // the rows of the table of writes, made exact with rate 0 where the case allows
  task automatic case_writes();
    int tokens, start;
    wait_cycle(SWEEP);

    // enabling a disabled tenant fills the bucket to the new burst
    set_rate(300, 2000);
    set_burst(300, 1'b1, 5000);
    expect_tokens(300, 32 * 5000);
    judge_run(300, 40, 1522);

    // clearing the enable fills it to the new burst, and every frame passes
    set_burst(300, 1'b0, 7000);
    read(300, 2);
    judge_run(300, 20, 1522);
    set_burst(300, 1'b0, 123);
    read(300, 2);
    set_burst(300, 1'b0, 0);
    read(300, 2);

    // enable kept: a lowered burst cuts T at the next tick, a raised one adds nothing
    configure(301, 0, 10000);
    set_burst(301, 1'b1, 3000);
    idle_ticks(2);
    expect_tokens(301, 32 * 3000);
    set_burst(301, 1'b1, 20000);
    idle_ticks(2);
    expect_tokens(301, 32 * 3000);

    // a rate write: ticks up to it refill at the old rate and later ones at the new
    configure(302, 0, BURST_MAX);
    judge_run(302, 10, 1522);
    tokens = after_run(32 * BURST_MAX, 10, 1522);
    expect_tokens(302, tokens);
    wait_phase(0);
    start = tick_now();
    set_rate(302, RATE_MAX);
    for (int k = 1; k <= 12; k++) begin
      wait_phase(0);
      expect_tokens(302, tokens + RATE_MAX * (tick_now() - start));
    end
    wait_phase(0);
    tokens += RATE_MAX * (tick_now() - start);
    start = tick_now();
    set_rate(302, 100);
    step(3 * TICK);
    wait_phase(0);
    expect_tokens(302, tokens + 100 * (tick_now() - start));

    // rewriting a field with its own value gains nothing
    configure(303, 0, 3000);
    judge_run(303, 1, 1522);
    tokens = after_run(32 * 3000, 1, 1522);
    set_rate(303, 0);
    set_burst(303, 1'b1, 3000);
    idle_ticks(3);
    expect_tokens(303, tokens);
    configure(304, 1000, 3000);
    judge_run(304, 6, 1522);
    for (int i = 0; i < 8; i++) begin
      set_rate(304, 1000);
      set_burst(304, 1'b1, 3000);
      read(304, 2);
    end

    // rate and burst rewritten under judges
    for (int t = 305; t < 310; t++) random_fields(t);
    traffic_tenants = '{305, 306, 307, 308, 309};
    gap_low = 2;
    gap_high = 5;
    traffic = 1'b1;
    for (int i = 0; i < 600; i++) random_access(305 + $urandom_range(4));
  endtask

  // refused writes change nothing, which the reads after each show
  task automatic case_refused();
    logic [31:0] rates [5] = '{32'd8001, 32'd8192, 32'hffff_ffff, 32'h8000_0000, 32'h0001_0000};
    wait_cycle(SWEEP);
    for (int t = 400; t < 404; t++) configure(t, 1000 * (t - 399), 2000 + t);
    traffic_tenants = '{400, 401, 402, 403};
    gap_low = 6;
    gap_high = 20;
    traffic = 1'b1;
    for (int t = 400; t < 404; t++) begin
      foreach (rates[i]) begin
        access(1'b1, t, 0, rates[i]);
        read_fields(t);
      end
      for (int b = 21; b <= 30; b++) begin
        access(1'b1, t, 1, burst_word(b % 2 == 0, 5000) | (32'd1 << b));
        read_fields(t);
      end
      access(1'b1, t, 1, burst_word(1'b1, BURST_MIN - 1));
      read_fields(t);
      access(1'b1, t, 1, burst_word(1'b1, 0));
      read_fields(t);
      access(1'b1, t, 1, burst_word(1'b1, BURST_MIN - 1) | 32'h0200_0000);
      read_fields(t);
      access(1'b1, t, 2, $urandom());
      read_fields(t);
      access(1'b1, t, 3, $urandom());
      read_fields(t);
      read(t, 3);
      read_fields(t);
    end

    // the edges of every field are taken
    set_rate(400, RATE_MAX);
    set_rate(401, 0);
    set_burst(402, 1'b1, BURST_MIN);
    set_burst(403, 1'b1, BURST_MAX);
    for (int t = 400; t < 404; t++) read_fields(t);
    set_burst(400, 1'b0, BURST_MIN - 1);
    set_burst(401, 1'b0, 0);
    set_burst(402, 1'b0, BURST_MAX);
    for (int t = 400; t < 404; t++) read_fields(t);
  endtask

  // Reads of every tenant but the idle ones, one after another until the
  // cycle given. They keep the unit's own check of the gap since a write
  // quiet for the other tenants, which would otherwise report a thousand
  // tenants a tick when the scrub is planted out.
  task automatic read_round(input int last_cycle, input int idle [5]);
    int tenant = 0;
    while (since_reset < last_cycle) begin
      bit skip = 1'b0;
      foreach (idle[i]) skip |= idle[i] == tenant;
      if (!skip) read(tenant, 2);
      tenant = (tenant + 1) % TENANTS;
    end
  endtask

  // the largest and smallest fields, and buckets left longer than the range of the stamp
  task automatic case_extremes();
    int tokens, last;
    int idle [5] = '{12, 11, 14, 0, 1023};
    wait_cycle(SWEEP);

    // rate 0 passes its burst and then drops every frame
    configure(10, 0, BURST_MIN);
    judge_run(10, 60, 64);
    tokens = after_run(32 * BURST_MIN, 60, 64);
    expect_tokens(10, tokens);
    idle_ticks(10);
    expect_tokens(10, tokens);

    configure(11, 1, BURST_MAX);
    configure(12, RATE_MAX, BURST_MAX);
    configure(13, RATE_MAX, BURST_MIN);
    configure(14, 1, BURST_MIN);
    configure(0, 1, BURST_MAX);
    configure(1023, RATE_MAX, BURST_MAX);
    judge_run(11, 1, 1522);
    judge_run(12, 1400, 1522);
    judge_run(13, 3, 1522);
    judge_run(14, 2, 1522);
    judge_run(0, 5, 1522);
    judge_run(1023, 1400, 1522);
    read(12, 2);

    // the first operation exactly 1,025 ticks after the last
    last = since_reset;
    judge_run(1023, 1, 1522);
    last = last + 2 + STAGE_J;
    read_round(last + 1025 * TICK - 2 - STAGE_J - 2 * ANSWER_BOUND, idle);
    wait_cycle(last + 1025 * TICK - 2 - STAGE_J);
    judge_run(1023, 1, 64);
    for (int t = 11; t <= 14; t++) read(t, 2);

    // idle for longer than the 4,096 ticks of the stamp
    read_round(since_reset + 4200 * TICK, idle);
    expect_tokens(13, 32 * BURST_MIN);
    foreach (idle[i]) read(idle[i], 2);
    judge_run(12, 10, 1522);
    judge_run(14, 4, 1522);
    judge_run(10, 4, 64);
    judge_run(1023, 4, 1522);
    for (int t = 10; t <= 14; t++) read(t, 2);
  endtask

  task automatic sweep_access(input int kind, input int tenant);
    case (kind)
      0: read(tenant, 0);
      1: read(tenant, 1);
      2: read(tenant, 2);
      3: set_rate(tenant, $urandom_range(1, RATE_MAX));
      4: set_burst(tenant, 1'b1, $urandom_range(BURST_MIN, BURST_MAX));
      default: set_burst(tenant, 1'b0, $urandom_range(1, BURST_MAX));
    endcase
  endtask

  task automatic some_traffic(input int ticks);
    int set [4];
    foreach (set[i]) begin
      set[i] = $urandom_range(TENANTS - 1);
      random_fields(set[i]);
    end
    traffic_tenants = '{set[0], set[1], set[2], set[3]};
    gap_low = 2;
    gap_high = 8;
    traffic = 1'b1;
    repeat (ticks) begin
      random_access(set[$urandom_range(3)]);
      step($urandom_range(TICK));
    end
  endtask

  // accesses in the first and last cycles of the sweep and in the first after it
  task automatic case_sweep();
    int positions [3] = '{0, SWEEP - 1, SWEEP};
    for (int kind = 0; kind < 6; kind++) begin
      foreach (positions[p]) begin
        int tenant = kind % 3 == 0 ? TENANTS - 1 : kind % 3 == 1 ? 0 : $urandom_range(TENANTS - 1);
        if (kind + p > 0) core_reset($urandom_range(1, 20));
        wait_cycle(positions[p]);
        sweep_access(kind, tenant);
        wait_sweep();
        read_fields(tenant);
        if (kind % 2 == 0) some_traffic(4);
      end
    end

    // a write to tenant 1,023 in cycle 1,024, beside the sweep's own write of it in cycle 1,023
    core_reset(3);
    wait_cycle(SWEEP - 1);
    set_rate(TENANTS - 1, 555);
    read_fields(TENANTS - 1);
    core_reset(3);
    wait_cycle(SWEEP);
    set_rate(TENANTS - 1, 777);
    set_burst(TENANTS - 1, 1'b1, 4000);
    read_fields(TENANTS - 1);
    core_reset(3);
    wait_cycle(SWEEP);
    set_burst(TENANTS - 1, 1'b1, 4000);
    read_fields(TENANTS - 1);

    // the first scrubs after the sweep meet judges of their tenants
    core_reset(5);
    wait_cycle(SWEEP);
    set_burst(0, 1'b1, BURST_MIN);
    traffic_tenants = '{0};
    gap_low = 2;
    gap_high = 2;
    charge_low = 64;
    charge_high = 600;
    traffic = 1'b1;
    for (int t = 1; t < 4; t++) begin
      set_burst(t, 1'b1, BURST_MIN);
      set_rate(t, RATE_MAX);
      traffic_tenants.push_back(t);
    end
    while (tick_now() < 48) random_access($urandom_range(3));
    traffic = 1'b0;
    charge_high = 1522;

    // resets in mid-traffic, each followed by an access in its first cycle
    for (int round = 0; round < 6; round++) begin
      int tenant = $urandom_range(TENANTS - 1);
      some_traffic(8 + $urandom_range(20));
      random_fields(tenant);
      traffic = 1'b1;
      step($urandom_range(3 * TICK));
      core_reset($urandom_range(1, 20), 1'b1, round % 2 == 0);
      sweep_access(round, tenant);
      wait_cycle(SWEEP);
      sweep_access(round, tenant);
      read_fields(tenant);
    end

    // a reset in the middle of the sweep starts it again
    core_reset(2);
    wait_cycle(500);
    core_reset(2);
    read(7, 0);
    wait_cycle(SWEEP - 1);
    set_rate(7, 100);
    set_rate(7, 200);
    read_fields(7);
  endtask

  // requests and released frames mixed, entries flushed before and after their verdicts
  task automatic case_verdicts();
    int set [$];
    wait_cycle(SWEEP);
    for (int i = 0; i < 12; i++) begin
      set.push_back($urandom_range(TENANTS - 1));
      random_fields(set[i]);
    end
    traffic_tenants = set;
    gap_low = 2;
    gap_high = 3;
    request_percent = 50;
    discard_percent = 30;
    traffic = 1'b1;
    idle_ticks(300);
  endtask

  task automatic case_mixed();
    int set [$] = '{0, TENANTS - 1};
    wait_cycle(SWEEP);
    for (int i = 0; i < 14; i++) set.push_back($urandom_range(1, TENANTS - 2));
    foreach (set[i]) random_fields(set[i]);
    traffic_tenants = set;
    gap_low = 2;
    gap_high = 5;
    traffic = 1'b1;
    for (int i = 0; i < 2500; i++) begin
      random_access(set[$urandom_range(set.size() - 1)]);
      if (i % 50 == 0) step($urandom_range(3 * TICK));
    end
  endtask

  task automatic run_case(input string name);
    case (name)
      "spacing":     case_spacing();
      "dense":       case_dense();
      "phase":       case_phase();
      "write_judge": case_write_judge();
      "writes":      case_writes();
      "refused":     case_refused();
      "extremes":    case_extremes();
      "sweep":       case_sweep();
      "verdicts":    case_verdicts();
      "mixed":       case_mixed();
      default:       fail($sformatf("unknown case %s", name));
    endcase
  endtask
