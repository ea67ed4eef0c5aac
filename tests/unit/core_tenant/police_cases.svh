  // policer drops taken from the decision source
  int police_taken = 0;

  always @(posedge clk)
    if (!rst && rx_valid[1] && rx_ready[1] && rx_class[1] == CLASS_POLICE) police_taken++;

  // Stage B offers a policer drop in every other cycle, the fastest it decides, while completion offers
  // an event in every cycle. Every drop must be taken at once, snapshots and clears included.
  task automatic case_police();
    int start, taken_before, window;
    tenants = '{77, 78};
    pick = 1;
    police_only = 1'b1;
    traffic = 1'b1;
    rx_percent = '{100, 100};
    idle(50);
    start = cycle;
    taken_before = police_taken;
    for (int i = 0; i < 24; i++) begin
      idle($urandom_range(20, 60));
      snapshot(tenants[i % 2], i % 3 == 1, "policer drops at full rate");
    end
    window = cycle - start;
    check(police_taken - taken_before >= window / 2 - 1,
          $sformatf("%0d policer drops taken in %0d cycles, below one every other cycle", police_taken - taken_before,
                    window));
    $display("police: %0d policer drops taken in %0d cycles", police_taken - taken_before, window);
    drain();
    final_snapshots();

    // one tenant alone, so that every drop meets the one before it in the row
    tenants = '{79};
    pick = 0;
    traffic = 1'b1;
    rx_percent = '{0, 100};
    idle(400);
    snapshot(79, 1'b1, "one tenant at full rate");
    idle(400);
    drain();
    final_snapshots();
    police_only = 1'b0;
    for (int t = 77; t <= 79; t++)
      check(driven[t][DROP_POLICE] > 100, $sformatf("tenant %0d has only %0d policer drops", t, driven[t][DROP_POLICE]));
  endtask

  // DROP_POLICE_BYTES into its high word, with the reference model checked exactly at the end only
  task automatic case_police_high_words();
    tenants = '{6};
    pick = 0;
    history_on = 1'b0;
    rx_bytes_fixed = 2047;
    police_only = 1'b1;
    traffic = 1'b1;
    rx_percent = '{0, 100};
    while (driven[6][DROP_POLICE_BYTES] < 64'h1_0000_8000) idle(1000);
    drain();
    final_snapshots();
    check(snap[DROP_POLICE_BYTES] >> 32 == 1 && snap[RX_BYTES] >> 32 == 1,
          $sformatf("DROP_POLICE_BYTES reads 0x%h, never in its high word", snap[DROP_POLICE_BYTES]));
  endtask

  // Reports lost in the cycles of policer drops of their own tenants: the losses set exactly their bits
  // with one interrupt toggle, and the drops are counted in full.
  task automatic case_lost_police();
    int start, value, lost_bits, lost_count;
    stop_sources();
    reports_modelled = 1'b0;
    start = cycle + 20;
    for (int i = 0; i < 3; i++) place_report(start + i, 2, SENT, i % 2 == 0 ? 64 + 700 * i : 0);
    for (int i = 0; i < 5; i++) place_report(start + i, 6, DISCARD, i == 4 ? 1522 : 0);
    expect_losses((1 << 2) | (1 << 14), "losses beside policer drops");
    check(toggles == 1, $sformatf("%0d toggles after the first losses", toggles));

    // policer drops at full rate on the tenants of reports lost while the register is set
    start = cycle + 20;
    for (int i = 0; i < 5; i++) place_report(start + i, 3, CUT, i % 2 == 0 ? 100 + i : 0);
    for (int i = 0; i < 5; i++) place_report(start + 6 + i, 0, DISCARD, i % 2 == 0 ? 2047 - i : 0);
    judge_placed(lost_bits, lost_count, "losses while set");
    error_read(value);
    check((lost_bits & 32'h0108) == 32'h0108 && value == (lost_bits | (1 << 2) | (1 << 14)),
          $sformatf("TENANT_STATS_ERROR reads 0x%h, the lost reports give 0x%h besides 0x4004", value, lost_bits));
    check(toggles == 1, $sformatf("%0d toggles after losses while the register was nonzero", toggles));
    error_clear(32'hffff);
    error_read(value);
    check(value == 0, $sformatf("TENANT_STATS_ERROR reads 0x%h after a clear", value));
  endtask
