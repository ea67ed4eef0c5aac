"""Reference model of the switch.

The rules are those of the specification manual, and the hash, the codes
and the trace format those of the microarchitecture manual. The model uses
only the standard library and is imported from the repository root.

swmodel.hashing
    set_index(tenant, mac, salt, set_bits=12) -> int
        Set index of a key, equal to switch_pkg::set_index. A table with
        fewer sets keeps the low set_bits bits.

swmodel.ecc
    encode(data, k) -> int
        SECDED codeword: k data bits, then the check bits lowest first,
        then the overall parity bit (k=64 table entry, k=135 buffer row).
    decode(word, k) -> (data, status)
        status is 'ok', 'corrected' or 'double'; data is corrected on
        'corrected' and returned as read on 'double'.

swmodel.table
    MacTable(set_bits=12, banks=4)
        Attributes: salt[t], quota[t], age_limit (reset 14), refused[t],
        ecc_double, sets, banks, ways[set][bank] (Entry or None).
        count(t) is the live count of tenant t.

        Operations, each returning an OpResult:
            tenant_write(t, salt=None, quota=None), set_salt(t, salt),
            set_quota(t, quota), lookup(t, mac), learn(t, mac, port, pri),
            age(set), remove_aged(set, t=None), remove_port(set, port,
            t=None), remove_tenant(set, t), write(t, mac, port, static,
            pri), delete(t, mac), read(bank, set), recount(set, bank,
            t=None), recount_commit(t), clear(set), invalidate(bank, set).
        Without t, remove_aged, remove_port and recount are probes: they
        change no entry and report in more and next whether a candidate is
        left and which tenant the next, named, operation must give.
        index(t, mac) returns the set without any operation.

        Passes, each returning the list of OpResults in issue order:
            flush_port(p, between=None), flush_tenant(t, between=None),
            aging_pass(), recount_pass(), reset_sweep(). between(set), when
            given, runs before every operation of a flush, as traffic would.

        A flush pass runs from begin_flush(kind, value) ('port' or
        'tenant'), which the passes and the trace replay call at the first
        operation on set 0, until its operation on the last set reports
        more=0. Meanwhile flush is (kind, value), and a learn of the tenant
        or from the port, or a dynamic write of it, returns act 'HELD' and
        changes nothing; the table never issues it. flush_set_ops counts
        the operations on the current set against flush_bound(), and
        flush_status holds (operations, most on one set) of the last pass
        that ended, as FLUSH_STATUS reports it.

        check_invariants() returns a list of broken invariants (duplicate
        key, key outside its set, bad age, count not equal to the dynamic
        entries present); it is empty when the table is consistent.

    OpResult
        op, act, set, bank, tenant, mac, port, pri, static, count, evicted,
        more, next, valid, age, salt, quota, ecc, ecc_mask: the trace fields, None
        where the operation does not report them. hit: the key was found
        (searches by key only). line() formats the trace line.

swmodel.trace
    parse_line(line) -> dict
    execute(fields, table) -> OpResult
    replay(lines, table=None) -> list of Mismatch (line_number, field,
        trace, model, line); empty when the trace and the model agree. A
        flush that takes more operations on a set than its bound is a
        mismatch on the field 'line'.
    python -m swmodel.trace FILE replays a trace file.

swmodel.forwarding
    Forwarding(): ports[p] (PortPolicy), vlans[vid] (Vlan), set_vlan(vid,
        tenant, members),
        classify(port, frame) -> Classification (accept, reason, vid,
            tenant, pcp, dei, queue, tagged, da, sa, lookup, learn,
            learn_pri),
        decision(port, classification, hit, hit_port) -> Decision
            (mask, reason 'forward', 'flood' or 'source_port', outside),
        dequeue_check(port, vid, tenant) -> None or reason,
        egress_frame(port, frame, vid, pcp, dei) -> bytes.
    cells(length), queue_admit(queue_cells, length, limit), fcs(frame),
    wire_frame(frame). Frames are bytes without FCS.

swmodel.storm
    Limiter(): buckets[(port, limit)] (Bucket: enable, rate, burst,
        tokens) for limits 'G' (group) and 'U' (unknown unicast), tick.
        reset(), advance(tick) applies the refills of the ticks after the
        current one, write(port, limit, enable, rate, burst) sets the
        fields and keeps the tokens, read(port, limit) -> (enable, rate,
        burst), judge(port, limit, charge) -> (passed, tokens after).
    charge(stored_length), register_word(enable, rate, burst),
    register_fields(word) -> (enable, rate, burst).
    flood_limit(classification, decision) -> 'G', 'U' or None.
    bound_ok(passes, rate, burst, written=None): the (tick, charge) passes
        of one enabled limit stay within B + k R over the lines of ticks t
        to t + k, for every t after written.
    parse_line(line) -> dict, replay(lines) -> list of mismatch strings;
        empty when the trace starts with CLEAR, every line parses, ticks
        go back only at a CLEAR and every JUDGE agrees with the model.
    python -m swmodel.storm FILE replays a flood-limit trace file.

swmodel.police
    Policer(): buckets[t] (Bucket: enable, rate, burst, tokens in 1/32
        byte, tick) for 1,024 tenants, tick. reset(tick=0) disables every
        tenant with zero fields and tokens, advance(tick) applies every
        refill up to and including tick, judge(t, charge) -> (passed,
        tokens after), write(t, offset, value) -> False when refused,
        read(t, offset) -> word as answered, tokens(t).
    register_word(offset, **fields), register_fields(offset, word).
    bound_ok(passes, rate, burst, written=None): the (cycle, charge)
        passes of one enabled tenant carry at most B + R t / 8 + R / 32 +
        1,522 bytes over every run, counted from the tick after written.
    refill_spread(R, J), small_burst_loss(R, B, J, L=1522) (f, ValueError
        when B <= Delta), lossless_burst(R, J, L=1522), rate_limits(R, B,
        t, f=0) -> (lower, upper) and tick_passes(R, B, t, cycles), with
        times in ns, as exact fractions.
    parse_line(line) -> dict, replay(lines) -> Replay (mismatches, judges
        with their USE, reads, clears, and drops, drop_bytes and
        port_drops from the USE DROP lines since the last CLEAR).
    python -m swmodel.police FILE replays a policer trace file.

swmodel.tenant
    TenantCounters(frame_bits=40, byte_bits=47, copy_bits=43): the
        receive and transmit rows of every tenant, each counter wrapping at
        its width. receive(t, length, rx_class, copies) with rx_class one
        of RX_CLASSES, transmit(t, kind, length=0, count=1) with kind one of
        TX_EVENTS, enqueue(t, queue, closed), snapshot(t, clear=False),
        row(t), reset().
    NAMES and WIDTHS of counters 0 to 14, receive_increments(),
    transmit_increments(), receive_identity(values, bits),
    transmit_identity(values, bits) (modulo the narrowest width in each),
    command_word(t, clear), command_fields(word) -> (t, clear, busy),
    data_address(n, high), data_field(address), data_words(values),
    values_of(words), which fails on a missing word or bits above a
    counter's width.
    Ledger: frames whose outcome is known in part, each as candidates of
        independent parts of options (option(t, increments, earliest,
        latest), NOTHING). bounds(scope, start, end, clear) gives the least
        and most that the sum of each counter over the tenants of scope,
        and the sums of SUMS, can read at a snapshot taken in [start, end]
        after the clear window; linked() the groups of tenants that share
        a frame.

swmodel.cells
    Occupancy(): hold(count, start, end) adds cells held in [start, end);
        at(t), extremes(start, end) -> (least, most), spans(least) and
        peak() read the sum.
    take_window(start, cell, length, latency): earliest and latest take of
        a cell of a frame whose preamble starts at start on its wire.
    copy_words(length), read_floors(copies, capacity=FIFO_WORDS): earliest
        end of the read of each copy of one port into its transmit FIFO.
    A checker bounds the free list from below by the cells possibly held
    and from above by the cells surely held.

swmodel.fill
    python -m swmodel.fill --trials 100 --seed 1 reports the fill at the
    first failed learn.
"""
