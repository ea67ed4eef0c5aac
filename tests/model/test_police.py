import math
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

from swmodel.police import (BURST_MAX, Bucket, Policer, PoliceTraceError, bound_ok, lossless_burst, parse_line,
                            rate_limits, refill_spread, register_fields, register_word, replay, small_burst_loss,
                            tick_passes)

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
GOOD = CASES / "police_trace_good.txt"


def lines_of(name):
    return (CASES / name).read_text().splitlines(keepends=True)


def enabled(rate, burst, tenant=5):
    """Policer at tick 0 whose tenant holds these fields and a full bucket."""
    policer = Policer()
    assert policer.write(tenant, 0, rate)
    assert policer.write(tenant, 1, register_word(1, enable=1, burst=burst))
    assert policer.tokens(tenant) == 32 * burst
    return policer


def state(policer, tenant):
    return tuple(policer.read(tenant, offset) for offset in range(3))


# the rule

def test_reset_state():
    policer = enabled(100, 3000)
    policer.advance(9)
    policer.reset(40)
    assert policer.tick == 40
    assert len(policer.buckets) == 1024
    for tenant in (0, 5, 1023):
        assert state(policer, tenant) == (0, 0, 0)
    with pytest.raises(ValueError):
        policer.tokens(1024)


def test_disabled_tenant_passes_everything_and_holds_its_burst():
    policer = Policer()
    assert policer.judge(3, 1522) == (True, 0)
    assert policer.write(3, 1, register_word(1, enable=0, burst=900))
    assert policer.tokens(3) == 28_800
    for tick in range(1, 4):
        policer.advance(tick)
        for _ in range(20):
            assert policer.judge(3, 1522) == (True, 28_800)


def test_refill_of_one_tick_is_r_tokens_up_to_the_cap():
    policer = enabled(1, 1522)
    assert policer.judge(5, 1522) == (True, 0)
    policer.advance(1)
    assert policer.tokens(5) == 1
    policer.advance(48_703)
    assert policer.tokens(5) == 48_703
    policer.advance(48_705)
    assert policer.tokens(5) == 48_704


def test_pass_at_zero_and_below_zero_by_one_frame():
    policer = enabled(8000, 1522)
    assert policer.judge(5, 1522) == (True, 0)
    assert policer.judge(5, 1522) == (True, -48_704)
    assert policer.judge(5, 64) == (False, -48_704)
    policer.advance(6)
    assert policer.tokens(5) == -704
    assert policer.judge(5, 64) == (False, -704)
    policer.advance(7)
    assert policer.judge(5, 64) == (True, 7296 - 2048)


def test_refill_comes_before_the_judges_of_its_tick():
    # judge A leaves -2,048 in the last cycle of tick n, judge B in the next tick sees it refilled
    policer = enabled(8000, 1522)
    policer.advance(3)
    assert policer.judge(5, 64) == (True, 46_656)
    assert policer.judge(5, 1522) == (True, -2048)
    policer.advance(4)
    assert policer.judge(5, 64) == (True, 5952 - 2048)


def test_judge_after_a_tick_boundary_sees_the_refill():
    policer = enabled(8000, 1522)
    assert policer.judge(5, 1522) == (True, 0)
    assert policer.judge(5, 1000) == (True, -32_000)
    policer.advance(3)
    assert policer.judge(5, 64) == (False, -8000)
    assert policer.judge(5, 1000) == (False, -8000)
    policer.advance(4)
    assert policer.tokens(5) == 0
    assert policer.judge(5, 64) == (True, -2048)
    policer.advance(5)
    assert policer.tokens(5) == 5952


def test_rate_zero_is_never_refilled():
    policer = enabled(0, 2000)
    assert policer.judge(5, 1522) == (True, 15_296)
    assert policer.judge(5, 1000) == (True, -16_704)
    policer.advance(100_000)
    assert policer.judge(5, 64) == (False, -16_704)


def test_tenants_are_independent():
    policer = enabled(100, 1522, tenant=7)
    assert policer.judge(7, 1522) == (True, 0)
    assert policer.judge(7, 64) == (True, -2048)
    assert policer.judge(8, 1522) == (True, 0)
    assert policer.judge(7, 64) == (False, -2048)
    assert state(policer, 8) == (0, 0, 0)


def test_charge_outside_a_frame_raises():
    policer = Policer()
    for charge in (63, 1523, -1):
        with pytest.raises(ValueError):
            policer.judge(0, charge)


def test_lazy_refill_equals_tick_by_tick():
    rng = random.Random(3)
    for _ in range(3000):
        rate, burst, enable = rng.randint(0, 8000), rng.randint(0, BURST_MAX), rng.random() < 0.8
        tokens, ticks = rng.randint(-48_704, 32 * BURST_MAX), rng.randint(1, 2000)
        bucket = Bucket()
        bucket.enable, bucket.rate, bucket.burst, bucket.tokens = enable, rate, burst, tokens
        bucket.refill_to(ticks)
        wanted = min(32 * burst, tokens + ticks * rate) if enable else 32 * burst
        assert (bucket.tokens, bucket.tick) == (wanted, ticks)


# writes

def test_rate_write_keeps_tokens_and_splits_the_refill():
    policer = enabled(100, 3000)
    assert policer.judge(5, 1522) == (True, 47_296)
    assert policer.judge(5, 1522) == (True, -1408)
    policer.advance(4)
    assert policer.write(5, 0, 1000)
    assert policer.tokens(5) == -1408 + 400
    policer.advance(6)
    assert policer.tokens(5) == -1008 + 2000


@pytest.mark.parametrize("burst, next_tick, settled", [
    (3000, 68_100, 96_000), (4000, 68_100, 128_000), (2000, 64_000, 64_000),
])
def test_burst_write_with_the_enable_kept(burst, next_tick, settled):
    policer = enabled(100, 3000)
    assert policer.judge(5, 1000) == (True, 64_000)
    policer.advance(40)
    assert policer.tokens(5) == 68_000
    assert policer.write(5, 1, register_word(1, enable=1, burst=burst))
    assert policer.tokens(5) == 68_000
    policer.advance(41)
    assert policer.tokens(5) == next_tick
    policer.advance(1000)
    assert policer.tokens(5) == settled


def test_lowered_burst_leaves_the_excess_for_its_own_tick():
    policer = enabled(8000, 3000)
    assert policer.write(5, 1, register_word(1, enable=1, burst=1522))
    assert policer.judge(5, 1522) == (True, 96_000 - 48_704)
    assert policer.judge(5, 1000) == (True, 47_296 - 32_000)
    policer.advance(1)
    assert policer.tokens(5) == 23_296
    assert policer.judge(5, 1522) == (True, -25_408)


def test_enabling_fills_the_bucket_with_the_new_burst():
    policer = Policer()
    assert policer.write(2, 1, register_word(1, enable=0, burst=5000))
    policer.advance(3)
    assert policer.write(2, 0, 50)
    assert policer.write(2, 1, register_word(1, enable=1, burst=2000))
    assert policer.tokens(2) == 64_000
    assert policer.judge(2, 1522) == (True, 15_296)


def test_disabling_fills_the_bucket_and_passes_everything():
    policer = enabled(10, 1522)
    assert policer.judge(5, 1522) == (True, 0)
    assert policer.judge(5, 1522) == (True, -48_704)
    assert policer.judge(5, 64) == (False, -48_704)
    assert policer.write(5, 1, register_word(1, enable=0, burst=100))
    assert policer.tokens(5) == 3200
    assert policer.judge(5, 1522) == (True, 3200)
    assert policer.read(5, 1) == 100


def test_burst_write_while_disabled_sets_the_new_burst():
    policer = Policer()
    assert policer.write(4, 1, register_word(1, enable=0, burst=BURST_MAX))
    assert policer.tokens(4) == 67_108_832
    assert policer.write(4, 1, register_word(1, enable=0, burst=0))
    assert policer.tokens(4) == 0
    policer.advance(1)
    assert policer.judge(4, 64) == (True, 0)


def test_rewriting_a_register_changes_nothing():
    policer = enabled(100, 1522)
    assert policer.judge(5, 1522) == (True, 0)
    assert policer.judge(5, 64) == (True, -2048)
    for tick in range(1, 30):
        policer.advance(tick)
        assert policer.write(5, 0, 100)
        assert policer.write(5, 1, register_word(1, enable=1, burst=1522))
        assert policer.tokens(5) == -2048 + 100 * tick


@pytest.mark.parametrize("offset, value", [
    (0, 8001), (0, 8191), (0, 1 << 13), (0, 0xFFFFFFFF),
    (1, register_word(1, enable=1, burst=1521)), (1, register_word(1, enable=1, burst=0)),
    (1, 1 << 21 | 3000), (1, 1 << 30 | 3000), (1, 1 << 31 | 1 << 25 | 3000), (1, 0x7FE00000),
    (2, 0), (2, 1234), (3, 0), (3, 100),
])
def test_refused_write_changes_nothing(offset, value):
    policer = enabled(100, 3000)
    assert policer.judge(5, 1522) == (True, 47_296)
    before = state(policer, 5)
    assert policer.write(5, offset, value) is False
    assert state(policer, 5) == before
    policer.advance(1)
    assert policer.tokens(5) == 47_396


@pytest.mark.parametrize("offset, value", [
    (0, 8000), (0, 0), (1, register_word(1, enable=1, burst=1522)), (1, register_word(1, enable=1, burst=BURST_MAX)),
    (1, register_word(1, enable=0, burst=1521)), (1, register_word(1, enable=0, burst=0)),
])
def test_limits_of_the_written_range_are_taken(offset, value):
    policer = Policer()
    assert policer.write(9, offset, value)
    assert policer.read(9, offset) == value


def test_write_arguments_out_of_range_raise():
    policer = Policer()
    for arguments in [(0, 4, 0), (0, 0, -1), (0, 1, 1 << 32), (1024, 0, 0)]:
        with pytest.raises(ValueError):
            policer.write(*arguments)


# reads

def test_reads_give_the_fields_and_the_tokens_at_the_tick():
    policer = enabled(250, 1600)
    assert policer.read(5, 0) == 250
    assert policer.read(5, 1) == 0x8000_0640
    assert policer.judge(5, 1522) == (True, 2496)
    assert policer.judge(5, 1522) == (True, -46_208)
    assert policer.read(5, 2) == 0xFFFF_4B80
    policer.advance(10)
    assert policer.read(5, 2) == 0xFFFF_5544
    assert policer.read(5, 3) == 0
    policer.advance(1000)
    assert policer.read(5, 2) == 51_200
    assert policer.read(6, 2) == 0


def test_register_words_round_trip():
    assert register_word(0, rate=8000) == 8000
    assert register_word(1, enable=1, burst=BURST_MAX) == 0x801F_FFFF
    assert register_word(2, tokens=-48_704) == 0xFFFF_41C0
    assert register_fields(1, 0x801F_FFFF) == {"enable": 1, "burst": BURST_MAX}
    assert register_fields(2, 0xFFFF_41C0) == {"tokens": -48_704}
    assert register_fields(2, 0x7FFF_FFFF) == {"tokens": (1 << 31) - 1}
    assert register_fields(0, 8191) == {"rate": 8191}
    for offset, word in [(0, 1 << 13), (1, 1 << 21), (1, 1 << 30), (3, 0)]:
        with pytest.raises(ValueError):
            register_fields(offset, word)
    for offset, fields in [(0, {"rate": 1 << 13}), (1, {"enable": 2, "burst": 0}), (1, {"burst": 0}),
                           (2, {"tokens": 1 << 31}), (3, {})]:
        with pytest.raises(ValueError):
            register_word(offset, **fields)


# the burst bound

# R = 800 Mb/s refills one byte a cycle, so a run of t cycles may carry 1,522 + 1,522 + 25 + t bytes
# at B = 1,522

@pytest.mark.parametrize("passes, written", [
    ([], None),
    ([(0, 1522), (2, 1549)], None),
    ([(0, 1522), (2, 1522), (3000, 1522)], None),
    ([(0, 64), (1000, 1522), (1002, 1549)], None),
    ([(20, 1522), (22, 1522), (24, 1522), (30, 1522), (32, 1549)], 24),
    ([(20, 1522), (22, 1522), (30, 1522), (32, 1550)], 26),
])
def test_bound_holds(passes, written):
    assert bound_ok(passes, 800, 1522, written)


@pytest.mark.parametrize("passes, written", [
    ([(0, 1522), (2, 1550)], None),
    ([(0, 1522), (2, 1522), (3000, 1522), (3002, 1522), (3004, 1522)], None),
    ([(0, 64), (1000, 1522), (1002, 1550)], None),
    ([(20, 1522), (22, 1522), (24, 1522), (30, 1522), (32, 1549)], None),
    ([(20, 1522), (22, 1522), (30, 1522), (32, 1550)], 24),
])
def test_bound_broken(passes, written):
    assert not bound_ok(passes, 800, 1522, written)


def test_bound_at_rate_zero_and_out_of_order():
    assert bound_ok([(0, 1522), (5000, 1522), (90_000, 500)], 0, 2022)
    assert not bound_ok([(0, 1522), (5000, 1522), (90_000, 501)], 0, 2022)
    with pytest.raises(ValueError):
        bound_ok([(3, 64), (2, 64)], 100, 1522)


def test_model_keeps_the_bound():
    rng = random.Random(12)
    for _ in range(40):
        rate, burst = rng.randint(0, 8000), rng.randint(1522, 40_000)
        policer = enabled(rate, burst)
        passes = []
        cycle = 0
        for _ in range(600):
            cycle += rng.choice((2, 2, 2, 3, 7, 40, 300))
            policer.advance(cycle // 25)
            charge = rng.randint(64, 1522)
            if policer.judge(5, charge)[0]:
                passes.append((cycle, charge))
        assert len(passes) > 10
        assert bound_ok(passes, rate, burst)


# rate case

def schedule(starts, lengths, until, latency=300):
    """Judges of back-to-back frames of each port, as (cycle, charge, delay ns), two cycles apart at least.

    The delay is taken from the end of the frame at the pins. Taken from
    its start it would include the frame itself, 11,664 ns more for 1,522
    bytes than for 64, and no run of mixed lengths could have a small J.
    """
    frames = []
    for start in starts:
        time, number = start, 0
        while time < until:
            length = lengths[number % len(lengths)]
            frames.append((time + 8 * (length + 8), length))
            time += 8 * (length + 20)
            number += 1
    judges = []
    last = -2
    for end, length in sorted(frames):
        cycle = max(math.ceil((end + latency) / 10), last + 2)
        judges.append((cycle, length, cycle * 10 - end))
        last = cycle
    return judges


def run(rate, burst, judges, tick_cycles=25):
    """(P, t ns, J ns, passes) of one enabled tenant over the judges, with a tick of tick_cycles."""
    policer = enabled(rate, burst)
    passes = []
    for cycle, charge, _ in judges:
        policer.advance(cycle // tick_cycles)
        if policer.judge(5, charge)[0]:
            passes.append((cycle, charge))
    delays = [delay for _, _, delay in judges]
    time = (judges[-1][0] - judges[0][0]) * 10
    return sum(charge for _, charge in passes), time, max(delays) - min(delays), passes


STAGGERED = [p * 1542 for p in range(8)]
TOGETHER = [0] * 8


@pytest.mark.parametrize("rate, tight", [(10, False), (100, False), (1000, True), (7800, True)])
def test_staggered_runs_meet_both_limits(rate, tight):
    judges = schedule(STAGGERED, [1522], 2_000_000)
    passed, time, spread, passes = run(rate, 1522, judges)
    loss = small_burst_loss(rate, 1522, spread)
    lower, upper = rate_limits(rate, 1522, time, loss)
    assert lower <= passed <= upper
    assert bound_ok(passes, rate, 1522)
    if tight:
        assert lower > tick_passes(rate, 1522, time, 26)
        for wrong in (24, 26):
            assert not lower <= run(rate, 1522, judges, wrong)[0] <= upper
    else:
        # a step of 4% moves P by less than the slack, so only the replay can catch it here
        assert upper - lower > 2 * Fraction(rate * time, 8000) / 24


def test_ports_together_pass_two_judges_a_burst():
    judges = schedule(TOGETHER, [1522], 1_000_000)
    _, _, spread, passes = run(7800, 1522, judges)
    assert spread < 1311
    bursts = [judges[n:n + 8] for n in range(0, len(judges), 8)]
    passed = {cycle for cycle, _ in passes}
    assert len(bursts) > 80 and all(len(burst) == 8 for burst in bursts)
    # the judges at T = 1,522 and T = 0 bytes, the first two of each burst
    assert all([cycle in passed for cycle, _, _ in burst] == [True, True] + [False] * 6 for burst in bursts)
    # two frames of 1,522 bytes every 12.336 us, 1,974 Mb/s
    assert round(len(passes) * 1522 * 8 / (len(bursts) * 12.336)) == 1974


@pytest.mark.parametrize("starts, lengths, rate, burst, most", [
    (TOGETHER, [1522], 7000, 12_000, 1128),
    (STAGGERED, [64, 576, 1522, 128, 1500], 6000, 10_000, 747),
])
def test_bursts_that_lose_nothing_meet_both_limits(starts, lengths, rate, burst, most):
    judges = schedule(starts, lengths, 2_000_000)
    passed, time, spread, passes = run(rate, burst, judges)
    assert spread < most
    assert lossless_burst(rate, spread) <= burst
    lower, upper = rate_limits(rate, burst, time)
    assert lower <= passed <= upper
    assert lower > tick_passes(rate, burst, time, 26)
    assert bound_ok(passes, rate, burst)
    for wrong in (24, 26):
        assert not lower <= run(rate, burst, judges, wrong)[0] <= upper


def half_up(value, digits):
    return Fraction(math.floor(Fraction(value) * 10 ** digits + Fraction(1, 2)), 10 ** digits)


@pytest.mark.parametrize("rate, delta, delta_digits, at_zero, at_hundred, digits", [
    (10, "0.31", 2, "0.000001", "0.000002", 6),
    (100, "3.1", 1, "0.0001", "0.0002", 4),
    (1000, "31.3", 1, "0.011", "0.021", 3),
    (4000, "125", 0, "0.18", "0.37", 2),
    (7800, "243.8", 1, "0.76", "1.62", 2),
    (7896, "246.8", 1, "0.78", "1.67", 2),
])
def test_small_burst_bound_against_the_table(rate, delta, delta_digits, at_zero, at_hundred, digits):
    assert half_up(refill_spread(rate, 0), delta_digits) == Fraction(delta)
    assert half_up(small_burst_loss(rate, 1522, 0) * 100, digits) == Fraction(at_zero)
    assert half_up(small_burst_loss(rate, 1522, 100) * 100, digits) == Fraction(at_hundred)


def test_small_burst_bound_edges():
    assert small_burst_loss(7896, 1522, 29) < Fraction(1, 100) < small_burst_loss(7896, 1522, 30)
    assert small_burst_loss(5376, 1522, 159) < Fraction(1, 100) < small_burst_loss(5376, 1522, 160)
    assert small_burst_loss(7800, 1522, 1043) < 1 < small_burst_loss(7800, 1522, 1044)
    small_burst_loss(7800, 1522, 1311)
    with pytest.raises(ValueError):
        small_burst_loss(7800, 1522, 1312)
    assert small_burst_loss(1000, 1522 + 32, 6) == 0
    assert small_burst_loss(1000, 1522 + 32, 7) > 0


@pytest.mark.parametrize("rate, burst", [(987, 1553), (1875, 2950), (3750, 5900), (7000, 11_013), (7800, 12_272),
                                         (6000, 9440)])
def test_lossless_burst_against_the_table(rate, burst):
    assert math.ceil(lossless_burst(rate, 0)) == burst


def test_rate_limits_and_the_slow_tick():
    # the worked example: R = 100 and B = 3,000 pass at most 17,025 bytes in 1 ms
    assert math.floor(rate_limits(100, 3000, 1_000_000)[1]) == 17_025
    lower, upper = rate_limits(8000, 1522, 2_000_000)
    assert (lower, upper) == (2_000_000 - 250 - 3044, 2_000_000 + 250 + 3044)
    assert tick_passes(8000, 1522, 2_000_000, 25) == upper - 250
    time = 2_000_000
    # the margin over a 26-cycle tick closes at J = 243.6 ns for R = 7,800 and 2,339.5 ns for R = 1,000
    for rate, spread in ((7800, 243), (1000, 2339)):
        slow = tick_passes(rate, 1522, time, 26)
        assert rate_limits(rate, 1522, time, small_burst_loss(rate, 1522, spread))[0] > slow
        assert rate_limits(rate, 1522, time, small_burst_loss(rate, 1522, spread + 1))[0] < slow


# trace parsing

def test_parse_line_fields():
    assert parse_line("42 1050 JUDGE 5 0 1522 REQUEST 3 PASS -48704\n") == {
        "tick": 42, "cycle": 1050, "op": "JUDGE", "tenant": 5, "port": 0, "charge": 1522, "kind": "REQUEST",
        "index": 3, "verdict": "PASS", "tokens": -48_704}
    assert parse_line("42 1054 JUDGE 1023 7 64 RELEASE - DROP 0")["index"] is None
    assert parse_line("42 1061 USE 5 0 31 DISCARD") == {
        "tick": 42, "cycle": 1061, "op": "USE", "tenant": 5, "port": 0, "index": 31, "verdict": "DISCARD"}
    assert parse_line("41 1044 READ 5 2 4294967295") == {
        "tick": 41, "cycle": 1044, "op": "READ", "tenant": 5, "offset": 2, "value": 0xFFFF_FFFF}
    assert parse_line("41 1030 RATE 5 8191")["rate"] == 8191
    assert parse_line("41 1037 BURST 5 1 2097151") == {
        "tick": 41, "cycle": 1037, "op": "BURST", "tenant": 5, "enable": 1, "burst": BURST_MAX}
    assert parse_line("40 1023 CLEAR") == {"tick": 40, "cycle": 1023, "op": "CLEAR"}


@pytest.mark.parametrize("line", [
    "",
    "# comment",
    "41 1030",
    "41 1030 RATE 5",
    "41 1030 RATE 5 100 0",
    "41  1030 RATE 5 100",
    " 41 1030 RATE 5 100",
    "41 1030 RATE 5 100 ",
    "41 1030 RATE 5 100\r",
    "41 1030 rate 5 100",
    "41 1030 POLICE 5 100",
    "41 1030 RATE 1024 100",
    "41 1030 RATE 5 8192",
    "41 1030 RATE 5 0x64",
    "41 1030 RATE 5 -1",
    "41 1030 RATE 5 +1",
    "-1 1030 RATE 5 100",
    "41 x RATE 5 100",
    "42 1050 JUDGE 5 8 64 REQUEST 3 PASS 0",
    "42 1050 JUDGE 5 0 63 REQUEST 3 PASS 0",
    "42 1050 JUDGE 5 0 1523 REQUEST 3 PASS 0",
    "42 1050 JUDGE 5 0 64 REQUEST - PASS 0",
    "42 1050 JUDGE 5 0 64 REQUEST 32 PASS 0",
    "42 1050 JUDGE 5 0 64 RELEASE 3 PASS 0",
    "42 1050 JUDGE 5 0 64 RELEASE - pass 0",
    "42 1050 JUDGE 5 0 64 RELEASE - DISCARD 0",
    "42 1050 JUDGE 5 0 64 RELEASE - PASS 2147483648",
    "42 1050 JUDGE 5 0 64 RELEASE - PASS --1",
    "42 1050 JUDGE 5 0 64 FLOOD - PASS 0",
    "42 1050 JUDGE 5 0 64 REQUEST 3 PASS",
    "42 1061 USE 5 0 3 MISS",
    "42 1061 USE 5 0 32 PASS",
    "42 1061 USE 5 0 - PASS",
    "42 1061 USE 5 8 3 PASS",
    "41 1044 READ 5 4 0",
    "41 1044 READ 5 2 4294967296",
    "41 1044 READ 5 2 -1",
    "41 1037 BURST 5 2 1522",
    "41 1037 BURST 5 1 2097152",
    "40 1023 CLEAR 0",
])
def test_malformed_lines_raise_and_are_mismatches(line):
    with pytest.raises(PoliceTraceError) as error:
        parse_line(line)
    assert replay(["40 1023 CLEAR\n", line + "\n", "41 1030 RATE 5 100\n"]).mismatches == [
        f"line 2: {error.value}: {line!r}"]


# replay

def test_good_trace_replays_clean():
    lines = lines_of("police_trace_good.txt")
    assert sum(" JUDGE " in line for line in lines) >= 12
    assert {line.split()[2] for line in lines} == {"JUDGE", "USE", "READ", "RATE", "BURST", "CLEAR"}
    result = replay(lines)
    assert result.mismatches == []
    assert len(result.clears) == 2 and len(result.reads) == 13
    assert [judge["line"] for judge in result.judges if judge["use"] is None] == [8, 26, 29]
    discarded = [judge for judge in result.judges if judge["use"] and judge["use"]["verdict"] == "DISCARD"]
    assert [(judge["line"], judge["use"]["line"]) for judge in discarded] == [(17, 16)]
    assert not result.drops and not result.drop_bytes and not result.port_drops


def test_drops_are_counted_from_use_lines_since_the_clear():
    lines = lines_of("police_trace_good.txt")
    second = lines.index("40 1023 CLEAR\n", 1)
    result = replay(lines[:second])
    assert result.mismatches == []
    assert result.drops == {5: 2}
    assert result.drop_bytes == {5: 1522 + 64}
    assert result.port_drops == {3: 1, 0: 1}
    # judge DROP lines do not count, only their USE
    assert sum(judge["verdict"] == "DROP" for judge in result.judges) == 4


@pytest.mark.parametrize("name, number, text", [
    ("police_trace_bad_garbled.txt", 26, "JUDGE has 9 fields, not 10"),
    ("police_trace_bad_verdict.txt", 8, "trace PASS -2048, model DROP -2048"),
    ("police_trace_bad_tokens.txt", 45, "trace PASS 1, model PASS 0"),
    ("police_trace_bad_tick.txt", 15, "tick 64 is not cycle 1590 / 25 = 63"),
    ("police_trace_bad_nouse.txt", 45, "request of pending index 0 has no USE by the end of the trace"),
    ("police_trace_bad_use.txt", 14, "USE DROP, its JUDGE at line 12 says PASS"),
    ("police_trace_bad_cycle.txt", 34, "goes back from tick 76 cycle 1902 to tick 76 cycle 1901 without a CLEAR"),
])
def test_bad_trace_is_caught_at_its_line(name, number, text):
    good = lines_of("police_trace_good.txt")
    bad = lines_of(name)
    assert bad != good and abs(len(bad) - len(good)) <= 1
    mismatches = replay(bad).mismatches
    assert len(mismatches) == 1
    assert mismatches[0].startswith(f"line {number}: {text}: ")


def trace(*lines):
    return ["40 1023 CLEAR\n"] + [line + "\n" for line in lines]


def test_a_wrong_step_is_reported_once():
    lines = trace("41 1030 RATE 5 100", "41 1031 BURST 5 1 1522", "42 1050 JUDGE 5 0 1522 RELEASE - PASS 1",
                  "43 1075 JUDGE 5 0 64 RELEASE - PASS -1947", "43 1077 READ 5 2 4294965349")
    assert replay(lines).mismatches == [
        "line 4: trace PASS 1, model PASS 0: '42 1050 JUDGE 5 0 1522 RELEASE - PASS 1'"]


def test_ticks_of_another_length_fail_on_every_line():
    lines = trace(*(f"{cycle // 24} {cycle} READ 5 0 0" for cycle in range(1100, 1400, 20)))
    mismatches = replay(lines).mismatches
    assert len(mismatches) == sum(cycle // 24 != cycle // 25 for cycle in range(1100, 1400, 20)) > 10
    assert all("is not cycle" in text for text in mismatches)


def test_clear_rules():
    assert replay([]).mismatches == ["no CLEAR in the trace"]
    assert replay(["41 1030 RATE 5 100\n", "40 1023 CLEAR\n"]).mismatches == [
        "line 1: line before the first CLEAR: '41 1030 RATE 5 100'"]
    assert replay(["40 1024 CLEAR\n"]).mismatches == [
        "line 1: CLEAR in cycle 1024, not in the last cycle of the sweep, 1023: '40 1024 CLEAR'"]

    # a clear empties every bucket at its tick and may go back
    lines = trace("41 1030 BURST 5 0 900", "99 2490 JUDGE 5 0 64 RELEASE - PASS 28800",
                  "40 1023 CLEAR", "40 1023 JUDGE 5 0 64 RELEASE - PASS 0", "41 1030 READ 5 1 0")
    result = replay(lines)
    assert result.mismatches == []
    assert [clear["line"] for clear in result.clears] == [1, 4]


def test_tick_going_back_without_a_clear():
    lines = trace("60 1500 READ 5 0 0", "59 1499 READ 5 0 0", "60 1501 READ 5 0 0")
    assert replay(lines).mismatches == [
        "line 3: goes back from tick 60 cycle 1500 to tick 59 cycle 1499 without a CLEAR: '59 1499 READ 5 0 0'"]


def test_read_values_are_compared():
    lines = trace("41 1030 READ 5 2 0", "41 1031 READ 5 1 1", "41 1032 READ 5 3 0")
    assert replay(lines).mismatches == ["line 3: trace reads 1, model 0: '41 1031 READ 5 1 1'"]


def test_write_that_the_model_refuses():
    lines = trace("41 1030 RATE 5 8001", "41 1031 BURST 5 1 1521", "41 1032 BURST 5 0 1521",
                  "41 1033 READ 5 0 0")
    assert replay(lines).mismatches == [
        "line 2: the model refuses this POLICE_RATE write: '41 1030 RATE 5 8001'",
        "line 3: the model refuses this POLICE_BURST write: '41 1031 BURST 5 1 1521'"]


def test_use_pairs_with_the_latest_unused_request_of_its_index():
    lines = trace("41 1030 JUDGE 5 0 64 REQUEST 3 PASS 0", "41 1040 JUDGE 6 1 64 REQUEST 3 PASS 0",
                  "41 1045 USE 6 1 3 PASS")
    result = replay(lines)
    assert result.mismatches == [
        "line 2: request of pending index 3 has no USE by the end of the trace: "
        "'41 1030 JUDGE 5 0 64 REQUEST 3 PASS 0'"]
    assert result.judges[1]["use"]["line"] == 4


def test_use_must_repeat_tenant_port_and_verdict():
    lines = trace("41 1030 JUDGE 5 0 64 REQUEST 3 PASS 0", "41 1040 USE 5 1 3 PASS",
                  "41 1042 JUDGE 5 0 64 REQUEST 4 PASS 0", "41 1044 USE 6 0 4 DROP")
    assert replay(lines).mismatches == [
        "line 3: USE of tenant 5 port 1, its JUDGE at line 2 has tenant 5 port 0: '41 1040 USE 5 1 3 PASS'",
        "line 5: USE of tenant 6 port 0, its JUDGE at line 4 has tenant 5 port 0: '41 1044 USE 6 0 4 DROP'",
        "line 5: USE DROP, its JUDGE at line 4 says PASS: '41 1044 USE 6 0 4 DROP'"]


def test_use_without_a_judge():
    for verdict in ("PASS", "DROP"):
        assert replay(trace(f"41 1030 USE 5 0 3 {verdict}")).mismatches == [
            f"line 2: USE {verdict} of pending index 3 with no JUDGE waiting: '41 1030 USE 5 0 3 {verdict}'"]
    assert replay(trace("41 1030 USE 5 0 3 DISCARD")).mismatches == [
        "line 2: DISCARD of pending index 3 has no JUDGE by the end of the trace: '41 1030 USE 5 0 3 DISCARD'"]
    assert replay(trace("41 1030 USE 5 0 3 DISCARD", "41 1031 USE 5 0 3 DISCARD",
                        "41 1034 JUDGE 5 0 64 REQUEST 3 PASS 0")).mismatches == [
        "line 3: second DISCARD of pending index 3 before its JUDGE, the first at line 2: "
        "'41 1031 USE 5 0 3 DISCARD'"]
    # a use of a request judged before the clear is not paired after it
    result = replay(trace("41 1030 JUDGE 5 0 64 REQUEST 3 PASS 0", "40 1023 CLEAR",
                          "41 1030 USE 5 0 3 PASS"))
    assert result.mismatches == [
        "line 4: USE PASS of pending index 3 with no JUDGE waiting: '41 1030 USE 5 0 3 PASS'"]
    assert [entry["line"] for entry in result.cleared] == [2]


def test_a_core_reset_clears_unpaired_requests_and_discards():
    result = replay(trace("41 1030 JUDGE 5 0 64 REQUEST 3 PASS 0", "41 1032 USE 5 1 4 DISCARD",
                          "40 1023 CLEAR", "41 1040 READ 5 0 0"))
    assert result.mismatches == []
    assert [entry["op"] for entry in result.cleared] == ["JUDGE", "USE"]


@pytest.mark.parametrize("order", [("use", "judge"), ("judge", "use")])
def test_discard_in_the_cycle_of_its_judge(order):
    text = {"use": "41 1030 USE 5 2 9 DISCARD", "judge": "41 1030 JUDGE 5 2 64 REQUEST 9 PASS 0"}
    result = replay(trace(*(text[item] for item in order), "41 1040 READ 5 2 0"))
    assert result.mismatches == []
    assert result.judges[0]["use"]["verdict"] == "DISCARD"


def test_discard_after_a_drop_verdict_counts_nothing():
    lines = trace("41 1030 RATE 5 10", "41 1031 BURST 5 1 1522", "41 1032 JUDGE 5 4 1522 REQUEST 0 PASS 0",
                  "41 1034 JUDGE 5 4 1522 REQUEST 1 PASS -48704", "41 1036 JUDGE 5 4 1000 REQUEST 2 DROP -48704",
                  "41 1038 JUDGE 5 4 900 REQUEST 3 DROP -48704", "41 1040 USE 5 4 2 DISCARD",
                  "41 1042 USE 5 4 3 DROP", "41 1044 USE 5 4 0 PASS", "41 1046 USE 5 4 1 PASS")
    result = replay(lines)
    assert result.mismatches == []
    assert (result.drops, result.drop_bytes, result.port_drops) == ({5: 1}, {5: 900}, {4: 1})


def run_cli(path):
    return subprocess.run([sys.executable, "-m", "swmodel.police", str(path)], cwd=ROOT, capture_output=True,
                          text=True, timeout=120)


def test_command_line():
    result = run_cli(GOOD)
    assert result.returncode == 0
    assert result.stdout.strip() == "47 lines, 13 judges, 0 mismatches"
    result = run_cli(CASES / "police_trace_bad_use.txt")
    assert result.returncode == 1
    assert result.stdout.startswith("line 14: USE DROP")
    assert run_cli(CASES / "police_trace_missing.txt").returncode != 0
    result = subprocess.run([sys.executable, "-m", "swmodel.police"], cwd=ROOT, capture_output=True, text=True,
                            timeout=120)
    assert result.returncode == 2 and "usage" in result.stderr
