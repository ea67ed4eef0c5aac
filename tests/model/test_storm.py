import random
import subprocess
import sys
from pathlib import Path

import pytest

from swmodel.forwarding import Decision, Forwarding
from swmodel.storm import (Bucket, Limiter, StormTraceError, bound_ok, charge, flood_limit,
                           parse_line, register_fields, register_word, replay)

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
GOOD = CASES / "storm_trace_good.txt"

ROUTER = 0x0200005E0001
HOST = 0x02000000AA01
GROUP = 0x01005E000001
BROADCAST = 0xFFFFFFFFFFFF


def lines_of(name):
    return (CASES / name).read_text().splitlines(keepends=True)


def filled(port, limit, enable, rate, burst, tokens):
    """Limiter whose one limit holds these fields and tokens, reached through writes and ticks."""
    limiter = Limiter()
    limiter.write(port, limit, 0, 0, tokens)
    limiter.advance(1)
    limiter.write(port, limit, enable, rate, burst)
    assert limiter.bucket(port, limit).tokens == tokens
    return limiter


# arithmetic at the edges

def test_reset_state():
    limiter = Limiter()
    limiter.write(3, "U", 1, 5, 700)
    limiter.advance(4)
    limiter.reset()
    assert limiter.tick == 0
    assert len(limiter.buckets) == 16
    for bucket in limiter.buckets.values():
        assert (bucket.enable, bucket.rate, bucket.burst, bucket.tokens) == (False, 0, 0, 0)


def test_disabled_limit_passes_and_keeps_its_tokens():
    limiter = Limiter()
    assert limiter.judge(2, "G", 1522) == (True, 0)
    limiter.write(2, "G", 0, 50, 300)
    limiter.advance(1)
    assert limiter.bucket(2, "G").tokens == 300
    for _ in range(10):
        assert limiter.judge(2, "G", 1522) == (True, 300)
    limiter.advance(2)
    assert limiter.judge(2, "G", 64) == (True, 300)


def test_rate_zero_is_never_refilled():
    limiter = filled(0, "G", 1, 0, 1000, 1000)
    assert limiter.judge(0, "G", 600) == (True, 400)
    limiter.advance(200)
    assert limiter.judge(0, "G", 600) == (False, 400)
    assert limiter.judge(0, "G", 400) == (True, 0)
    limiter.advance(10_000)
    assert limiter.judge(0, "G", 64) == (False, 0)


def test_rate_1023_fills_to_burst_65535():
    limiter = Limiter()
    limiter.write(5, "U", 1, 1023, 65535)
    limiter.advance(1)
    assert limiter.bucket(5, "U").tokens == 1023
    limiter.advance(64)
    assert limiter.bucket(5, "U").tokens == 64 * 1023
    limiter.advance(65)
    assert limiter.bucket(5, "U").tokens == 65535
    assert limiter.judge(5, "U", 1522) == (True, 64013)
    limiter.advance(66)
    assert limiter.bucket(5, "U").tokens == 65036
    limiter.advance(67)
    assert limiter.bucket(5, "U").tokens == 65535


def test_burst_zero_drops_every_frame():
    limiter = Limiter()
    limiter.write(1, "G", 1, 1023, 0)
    for tick in range(1, 5):
        limiter.advance(tick)
        assert limiter.judge(1, "G", 64) == (False, 0)


def test_burst_65535_disabled_fills_at_once():
    limiter = Limiter()
    limiter.write(7, "G", 0, 0, 65535)
    assert limiter.bucket(7, "G").tokens == 0
    limiter.advance(1)
    assert limiter.bucket(7, "G").tokens == 65535


@pytest.mark.parametrize("burst, cost", [(1521, 1522), (63, 64), (0, 64)])
def test_burst_below_a_frame_drops_it_always(burst, cost):
    limiter = Limiter()
    limiter.write(4, "U", 1, 1023, burst)
    for tick in range(1, 40):
        limiter.advance(tick)
        assert limiter.judge(4, "U", cost) == (False, min(burst, 1023 * tick))

    limiter.write(4, "U", 1, 1023, cost)
    limiter.advance(41)
    assert limiter.judge(4, "U", cost) == (True, 0)


def test_lowered_burst_keeps_tokens_until_the_tick():
    limiter = filled(6, "G", 1, 100, 1000, 1000)
    limiter.write(6, "G", 1, 100, 200)
    assert limiter.bucket(6, "G").tokens == 1000
    assert limiter.judge(6, "G", 700) == (True, 300)
    limiter.advance(2)
    assert limiter.bucket(6, "G").tokens == 200

    # tokens above the burst with nothing spent are cut too
    limiter = filled(6, "G", 1, 100, 1000, 1000)
    limiter.write(6, "G", 1, 100, 200)
    limiter.advance(2)
    assert limiter.judge(6, "G", 201) == (False, 200)


def test_enabling_a_disabled_limit_starts_from_its_burst():
    limiter = Limiter()
    limiter.write(3, "G", 0, 10, 1500)
    limiter.advance(1)
    limiter.write(3, "G", 1, 10, 3000)
    assert limiter.bucket(3, "G").tokens == 1500
    assert limiter.judge(3, "G", 1500) == (True, 0)
    limiter.advance(2)
    assert limiter.judge(3, "G", 64) == (False, 10)


def test_enabling_before_the_first_tick_starts_empty():
    limiter = Limiter()
    limiter.write(0, "U", 1, 1023, 65535)
    assert limiter.judge(0, "U", 64) == (False, 0)


def test_write_never_adds_tokens():
    limiter = filled(2, "U", 1, 0, 500, 100)
    for enable, rate, burst in [(1, 1023, 65535), (0, 1023, 65535), (1, 0, 0), (0, 0, 100)]:
        limiter.write(2, "U", enable, rate, burst)
        assert limiter.bucket(2, "U").tokens == 100


def test_limits_are_independent():
    limiter = Limiter()
    limiter.write(0, "G", 1, 100, 1000)
    limiter.advance(3)
    assert limiter.judge(0, "U", 1522) == (True, 0)
    assert limiter.judge(1, "G", 1522) == (True, 0)
    assert limiter.judge(0, "G", 301) == (False, 300)
    assert limiter.bucket(0, "U").tokens == 0


def test_gap_refill_equals_tick_by_tick():
    rng = random.Random(7)
    for _ in range(2000):
        enable, rate, burst = rng.randint(0, 1), rng.randint(0, 1023), rng.randint(0, 65535)
        tokens, ticks = rng.randint(0, 65535), rng.randint(1, 200)
        stepped, jumped = Bucket(), Bucket()
        for bucket in (stepped, jumped):
            bucket.enable, bucket.rate, bucket.burst, bucket.tokens = bool(enable), rate, burst, tokens
        for _ in range(ticks):
            stepped.refill()
        jumped.refill(ticks)
        assert stepped.tokens == jumped.tokens
        assert 0 <= jumped.tokens <= 65535


def test_out_of_range_operations_raise():
    limiter = Limiter()
    limiter.advance(3)
    with pytest.raises(ValueError):
        limiter.advance(2)
    for arguments in [(8, "G", 1, 0, 0), (0, "B", 1, 0, 0), (0, "G", 2, 0, 0),
                      (0, "G", 1, 1024, 0), (0, "G", 1, 0, 65536), (0, "G", 1, -1, 0)]:
        with pytest.raises(ValueError):
            limiter.write(*arguments)


# a sequence worked by hand: port 0's group limit

HAND_WORKED = [
    (0, "write", (1, 100, 1000), None),
    (0, "judge", 64, (False, 0)),
    (1, "judge", 64, (True, 36)),
    (1, "judge", 64, (False, 36)),
    (3, "judge", 200, (True, 36)),
    (3, "judge", 37, (False, 36)),
    (4, "judge", 136, (True, 0)),
    (14, "judge", 1000, (True, 0)),
    (14, "write", (1, 250, 600), None),
    (15, "judge", 600, (False, 250)),
    (17, "judge", 600, (True, 0)),
    (18, "judge", 64, (True, 186)),
]


def test_hand_worked_sequence():
    limiter = Limiter()
    for tick, operation, argument, result in HAND_WORKED:
        limiter.advance(tick)
        if operation == "write":
            limiter.write(0, "G", *argument)
        else:
            assert limiter.judge(0, "G", argument) == result


def test_charge_is_the_wire_length():
    assert charge(60) == 64
    assert charge(1518) == 1522


def test_register_fields_round_trip():
    assert register_word(1, 1023, 65535) == 0x83FFFFFF
    assert register_word(0, 0, 1) == 1 << 10
    assert register_fields(0x83FFFFFF) == (1, 1023, 65535)
    assert register_fields(0x7C000000) == (0, 0, 0)
    with pytest.raises(ValueError):
        register_word(1, 1024, 0)


# trace parsing and replay

def test_parse_line_fields():
    assert parse_line("12 JUDGE 3 U 1522 DROP 17\n") == {
        "tick": 12, "op": "JUDGE", "port": 3, "limit": "U", "charge": 1522, "result": "DROP",
        "tokens": 17}
    assert parse_line("0 WRITE 7 G 1 1023 65535") == {
        "tick": 0, "op": "WRITE", "port": 7, "limit": "G", "enable": 1, "rate": 1023,
        "burst": 65535}
    assert parse_line("0 CLEAR") == {"tick": 0, "op": "CLEAR"}


@pytest.mark.parametrize("line", [
    "",
    "# comment",
    "3 JUDGE 0 G 64 PASS",
    "3 JUDGE 0 G 64 PASS 0 1",
    "3  JUDGE 0 G 64 PASS 0",
    "         3 JUDGE 0 G 64 PASS 0",
    "3 JUDGE 0 G 64 PASS 0 ",
    "3 JUDGE 8 G 64 PASS 0",
    "3 JUDGE 0 B 64 PASS 0",
    "3 JUDGE 0 G 63 PASS 0",
    "3 JUDGE 0 G 1523 PASS 0",
    "3 JUDGE 0 G 64 pass 0",
    "3 JUDGE 0 G 64 PASS 65536",
    "3 JUDGE 0 G 64 PASS -1",
    "-3 JUDGE 0 G 64 PASS 0",
    "3 WRITE 0 G 2 0 0",
    "3 WRITE 0 G 1 1024 0",
    "3 WRITE 0 G 1 0 65536",
    "3 WRITE 0 G 1 0x10 0",
    "3 READ 0 G",
    "3 CLEAR 0",
    "x CLEAR",
])
def test_malformed_lines_raise_and_are_mismatches(line):
    with pytest.raises(StormTraceError):
        parse_line(line)
    mismatches = replay(["0 CLEAR\n", line + "\n", "0 JUDGE 0 G 64 PASS 0\n"])
    assert len(mismatches) == 1
    assert mismatches[0].startswith("line 2:")


def test_good_trace_replays_clean():
    lines = lines_of("storm_trace_good.txt")
    assert sum(" JUDGE " in line for line in lines) >= 15
    assert replay(lines) == []


@pytest.mark.parametrize("name, number, text", [
    ("storm_trace_bad_result.txt", 6, "trace PASS 36, model DROP 36"),
    ("storm_trace_bad_tokens.txt", 19, "trace PASS 1, model PASS 0"),
    ("storm_trace_bad_garbled.txt", 2, "JUDGE has 6 fields"),
])
def test_bad_trace_is_caught_at_its_line(name, number, text):
    mismatches = replay(lines_of(name))
    assert len(mismatches) == 1
    assert mismatches[0].startswith(f"line {number}: {text}")


def test_tick_reset_without_clear_is_caught():
    mismatches = replay(lines_of("storm_trace_bad_noclear.txt"))
    assert mismatches[0] == "line 20: tick goes back from 7 to 0 without a CLEAR: '0 JUDGE 0 G 64 PASS 0'"
    assert any("line 21: tick goes back from 7 to 3" in item for item in mismatches)


def test_drop_where_the_model_passes_is_caught():
    lines = lines_of("storm_trace_good.txt")
    index = lines.index("1 JUDGE 0 G 64 PASS 36\n")
    lines[index:index + 2] = ["1 JUDGE 0 G 64 DROP 100\n", "1 JUDGE 0 G 64 PASS 36\n"]
    assert replay(lines) == [f"line {index + 1}: trace DROP 100, model PASS 36: '1 JUDGE 0 G 64 DROP 100'"]


def test_a_wrong_step_is_reported_once():
    # tokens short by one, and the trace goes on from its own value
    lines = ["0 CLEAR\n", "0 WRITE 2 U 1 100 1000\n", "1 JUDGE 2 U 64 PASS 35\n",
             "2 JUDGE 2 U 64 PASS 71\n", "3 JUDGE 2 U 171 PASS 0\n"]
    assert replay(lines) == ["line 3: trace PASS 35, model PASS 36: '1 JUDGE 2 U 64 PASS 35'"]


def test_clear_rules():
    assert replay([]) == ["no CLEAR in the trace"]
    assert replay(["0 JUDGE 0 G 64 PASS 0\n", "0 CLEAR\n"]) == [
        "line 1: operation before the first CLEAR: '0 JUDGE 0 G 64 PASS 0'"]
    assert replay(["0 CLEAR\n", "4 CLEAR\n"]) == ["line 2: CLEAR at tick 4, not 0: '4 CLEAR'"]

    # a clear empties the buckets and restarts the ticks
    lines = ["0 CLEAR\n", "0 WRITE 1 G 0 0 900\n", "5 JUDGE 1 G 64 PASS 900\n",
             "0 CLEAR\n", "1 JUDGE 1 G 64 PASS 0\n"]
    assert replay(lines) == []


def test_ticks_may_skip_and_repeat():
    lines = ["0 CLEAR\n", "0 WRITE 3 U 1 7 65535\n", "1000 JUDGE 3 U 1522 PASS 5478\n",
             "1000 JUDGE 3 U 1522 PASS 3956\n", "1001 JUDGE 3 U 64 PASS 3899\n"]
    assert replay(lines) == []


def run_cli(path):
    return subprocess.run([sys.executable, "-m", "swmodel.storm", str(path)], cwd=ROOT,
                          capture_output=True, text=True, timeout=120)


def test_command_line():
    assert run_cli(GOOD).returncode == 0
    result = run_cli(CASES / "storm_trace_bad_result.txt")
    assert result.returncode == 1
    assert "line 6:" in result.stdout


# the limit that judges a frame

def frame(da, size=60):
    return da.to_bytes(6, "big") + ROUTER.to_bytes(6, "big") + b"\x08\x00" + bytes(size - 14)


@pytest.fixture
def switch():
    forwarding = Forwarding()
    forwarding.set_vlan(10, 5, 0b0011)
    forwarding.set_vlan(20, 5, 0b1100)
    forwarding.set_vlan(30, 5, 0b10000)
    forwarding.ports[0].pvid = 10
    forwarding.ports[1].pvid = 10
    forwarding.ports[2].pvid = 20
    forwarding.ports[4].pvid = 30
    return forwarding


@pytest.mark.parametrize("port, da, hit, hit_port, limit", [
    (0, BROADCAST, False, None, "G"),
    (0, GROUP, False, None, "G"),
    (0, HOST, False, None, "U"),
    (0, HOST, True, 2, "U"),
    (0, HOST, True, 1, None),
    (0, HOST, True, 0, None),
    (4, BROADCAST, False, None, None),
    (4, HOST, False, None, None),
    (2, GROUP, False, None, "G"),
])
def test_flood_limit_of_a_decision(switch, port, da, hit, hit_port, limit):
    classification = switch.classify(port, frame(da))
    assert classification.accept
    decision = switch.decision(port, classification, hit=hit, hit_port=hit_port)
    assert flood_limit(classification, decision) == limit


def test_refused_frames_are_not_judged(switch):
    runt = switch.classify(0, frame(BROADCAST)[:59])
    assert not runt.accept
    assert flood_limit(runt, None) is None
    unused = switch.classify(3, frame(BROADCAST))
    assert not unused.accept
    assert flood_limit(unused, None) is None


def test_inconsistent_decision_raises(switch):
    classification = switch.classify(0, frame(BROADCAST))
    with pytest.raises(ValueError):
        flood_limit(classification, Decision(0b10, "forward"))
    with pytest.raises(ValueError):
        flood_limit(classification, None)


# the bound on passed bytes

@pytest.mark.parametrize("passes, written", [
    ([], None),
    ([(1, 1000), (2, 100)], None),
    ([(1, 500), (3, 700)], None),
    ([(1, 64), (5, 1000), (6, 100)], None),
    ([(5, 1000), (5, 300), (6, 200)], 5),
])
def test_bound_holds(passes, written):
    assert bound_ok(passes, 100, 1000, written)


@pytest.mark.parametrize("passes, written", [
    ([(1, 1000), (1, 64)], None),
    ([(1, 1000), (2, 101)], None),
    ([(1, 64), (5, 1000), (6, 101)], None),
    ([(2, 800), (3, 301), (4, 100)], None),
    ([(5, 1000), (5, 300), (6, 200)], 4),
])
def test_bound_broken(passes, written):
    assert not bound_ok(passes, 100, 1000, written)


def test_bound_needs_passes_in_order():
    with pytest.raises(ValueError):
        bound_ok([(3, 64), (2, 64)], 100, 1000)


def test_model_keeps_the_bound():
    rng = random.Random(11)
    for _ in range(50):
        limiter = filled(0, "G", 1, 0, 65535, rng.randint(0, 65535))
        rate, burst, written = rng.randint(0, 1023), rng.randint(0, 65535), rng.randint(1, 5)
        limiter.advance(written)
        limiter.write(0, "G", 1, rate, burst)
        passes = []
        tick = written
        for _ in range(400):
            tick += rng.choice((0, 0, 0, 1, 2))
            limiter.advance(tick)
            cost = rng.randint(64, 1522)
            passed, _ = limiter.judge(0, "G", cost)
            if passed:
                passes.append((tick, cost))
        assert passes
        assert bound_ok(passes, rate, burst, written)
        assert bound_ok(passes, rate + 1, burst, written)
