"""Tenant policer: one token bucket a tenant, its trace and the replay of the trace."""

import re
import sys
from collections import Counter
from fractions import Fraction

from swmodel.forwarding import MAX_WIRE, MIN_WIRE, PORTS
from swmodel.tenant import TENANTS

RATE_MAX = 8000
BURST_MAX = (1 << 21) - 1
BURST_MIN = 1522
TICK_CYCLES = 25
TOKEN_UNIT = 32
CYCLE_NS = 10
TICK_NS = TICK_CYCLES * CYCLE_NS
PENDING = 32
SWEEP_CYCLES = TENANTS
RATE_BITS = 13
ENABLE_BIT = 31
SPARE_BITS = 0x7FE0_0000
WORD_MASK = (1 << 32) - 1
UNSIGNED = re.compile(r"[0-9]+")
SIGNED = re.compile(r"-?[0-9]+")


class PoliceTraceError(ValueError):
    pass


class Bucket:
    """Fields of one tenant as written, its tokens T in 1/32 byte, and the tick T stands at."""

    def __init__(self, tick=0):
        self.enable = False
        self.rate = 0
        self.burst = 0
        self.tokens = 0
        self.tick = tick

    def refill_to(self, tick):
        """Apply the refill of every tick after self.tick up to tick, one tick at a time."""
        while self.tick < tick:
            self.tick += 1
            full = TOKEN_UNIT * self.burst
            after = min(full, self.tokens + self.rate) if self.enable else full
            if after == self.tokens:
                # the step depends on T alone, so a refill that leaves T as it was does so at every later tick
                self.tick = tick
                break
            self.tokens = after


class Policer:
    """The buckets of every tenant.

    tick counts refill ticks of 25 core_clk cycles. advance(n) brings the
    policer to tick n, whose refill comes before every operation of that
    tick, and operations take effect one at a time in the order they are
    called. A bucket is refilled tick by tick when it is next touched.
    """

    def __init__(self):
        self.reset()

    def reset(self, tick=0):
        """Every tenant disabled with rate and burst 0 and T = 0, the policer at tick."""
        self.tick = tick
        self.buckets = [Bucket(tick) for _ in range(TENANTS)]

    def advance(self, tick):
        """Apply every refill up to and including tick."""
        if tick < self.tick:
            raise ValueError(f"tick {tick} is before the current tick {self.tick}")
        self.tick = tick

    def bucket(self, tenant):
        if not 0 <= tenant < TENANTS:
            raise ValueError(f"tenant {tenant!r} outside 0 to {TENANTS - 1}")
        bucket = self.buckets[tenant]
        bucket.refill_to(self.tick)
        return bucket

    def judge(self, tenant, charge):
        """Judge a frame of charge bytes; return (passed, tokens after).

        An enabled tenant passes the frame when T >= 0 and then takes 32
        times the charge, which may leave T below zero, and otherwise drops
        it and keeps T. A disabled tenant passes every frame and keeps T at
        32 B.
        """
        if not MIN_WIRE <= charge <= MAX_WIRE:
            raise ValueError(f"charge {charge} outside {MIN_WIRE} to {MAX_WIRE}")
        bucket = self.bucket(tenant)
        if not bucket.enable:
            return True, bucket.tokens
        if bucket.tokens >= 0:
            bucket.tokens -= TOKEN_UNIT * charge
            return True, bucket.tokens
        return False, bucket.tokens

    def write(self, tenant, offset, value):
        """Write a register word; False when the unit refuses it, and then nothing changes.

        A rate write keeps T. A burst write to a tenant enabled before and
        after it keeps T, and a lowered burst cuts T at the next tick. Every
        other burst write sets T to 32 B of the new burst.
        """
        check_word(offset, value)
        bucket = self.bucket(tenant)
        if offset == 0:
            if value > RATE_MAX:
                return False
            bucket.rate = value
            return True
        if offset != 1 or value & SPARE_BITS:
            return False
        fields = register_fields(1, value)
        if fields["enable"] and fields["burst"] < BURST_MIN:
            return False
        if not (bucket.enable and fields["enable"]):
            bucket.tokens = TOKEN_UNIT * fields["burst"]
        bucket.enable, bucket.burst = bool(fields["enable"]), fields["burst"]
        return True

    def read(self, tenant, offset):
        """Register word as answered; offset 3 answers an error with zero data."""
        check_word(offset, 0)
        bucket = self.bucket(tenant)
        if offset == 0:
            return register_word(0, rate=bucket.rate)
        if offset == 1:
            return register_word(1, enable=int(bucket.enable), burst=bucket.burst)
        if offset == 2:
            return register_word(2, tokens=bucket.tokens)
        return 0

    def tokens(self, tenant):
        """T of the tenant at the current tick, in 1/32 byte."""
        return self.bucket(tenant).tokens


def check_word(offset, value):
    if offset not in (0, 1, 2, 3):
        raise ValueError(f"offset {offset!r} is not 0 to 3")
    if not 0 <= value <= WORD_MASK:
        raise ValueError(f"value {value!r} is not a 32-bit word")


def register_word(offset, **fields):
    """Word of POLICE_RATE (rate), POLICE_BURST (enable, burst) or POLICE_TOKENS (tokens).

    Only the widths of the fields are checked, so that words which the
    unit refuses, such as a rate of 8,001, can be built.
    """
    names = {0: {"rate"}, 1: {"enable", "burst"}, 2: {"tokens"}}
    if offset not in names:
        raise ValueError(f"offset {offset!r} holds no register")
    if set(fields) != names[offset]:
        raise ValueError(f"offset {offset} takes the fields {sorted(names[offset])}, not {sorted(fields)}")
    if offset == 0:
        if not 0 <= fields["rate"] < 1 << RATE_BITS:
            raise ValueError(f"rate {fields['rate']} does not fit {RATE_BITS} bits")
        return fields["rate"]
    if offset == 1:
        if fields["enable"] not in (0, 1) or not 0 <= fields["burst"] <= BURST_MAX:
            raise ValueError(f"enable {fields['enable']} or burst {fields['burst']} out of range")
        return fields["enable"] << ENABLE_BIT | fields["burst"]
    if not -(1 << 31) <= fields["tokens"] < 1 << 31:
        raise ValueError(f"tokens {fields['tokens']} do not fit 32 bits")
    return fields["tokens"] & WORD_MASK


def register_fields(offset, word):
    """Fields of a register word as a dict; ValueError for bits set outside them."""
    check_word(offset, word)
    if offset == 0:
        if word >> RATE_BITS:
            raise ValueError(f"POLICE_RATE word {word:#010x} has bits set above bit {RATE_BITS - 1}")
        return {"rate": word}
    if offset == 1:
        if word & SPARE_BITS:
            raise ValueError(f"POLICE_BURST word {word:#010x} has bits of 30:21 set")
        return {"enable": word >> ENABLE_BIT, "burst": word & BURST_MAX}
    if offset == 2:
        return {"tokens": word - (1 << 32) if word >> 31 else word}
    raise ValueError("offset 3 holds no register")


# bounds of the rule

def bound_ok(passes, rate, burst, written=None):
    """True when no run of passes carries more than B + R t / 8 + R / 32 + 1,522 bytes.

    passes is the list of (cycle, charge) of the frames that one enabled
    tenant passed with these fields, in trace order, and t is the time
    from the first judge of a run to its last. Only passes in ticks after
    that of written, the cycle of the last write of the tenant's
    registers, are taken, because tokens above a lowered burst last until
    the next tick. The bound is worked in units of 1/800 byte, in which a
    cycle of refill at R Mb/s is R.
    """
    allowance = 800 * (burst + MAX_WIRE) + 25 * rate
    before = 0
    lowest = None
    last = None
    for cycle, charge in passes:
        if last is not None and cycle < last:
            raise ValueError(f"passes go back from cycle {last} to {cycle}")
        last = cycle
        if written is not None and cycle // TICK_CYCLES <= written // TICK_CYCLES:
            continue

        # sum(i..j) <= allowance + R (c_j - c_i)  <=>  through(j) - R c_j - allowance <= before(i) - R c_i
        start = 800 * before - rate * cycle
        lowest = start if lowest is None else min(lowest, start)
        before += charge
        if 800 * before - rate * cycle - allowance > lowest:
            return False
    return True


def refill_spread(rate, spread):
    """Delta in bytes, for a spread J of the judges' delays in ns."""
    return Fraction(rate) * (TICK_NS + Fraction(spread)) / 8000


def small_burst_loss(rate, burst, spread, length=MAX_WIRE):
    """Bound f on the fraction lost at the cap, for judges of one length at even spacing within J ns.

    A burst at or below Delta bounds nothing, which the rate case treats as
    a setup error, so it raises ValueError.
    """
    delta = refill_spread(rate, spread)
    if burst <= delta:
        raise ValueError(f"burst {burst} is not above Delta {float(delta):.2f}, so the rule bounds nothing")
    if burst >= length + delta:
        return Fraction(0)
    return (length + delta - burst) ** 2 / (4 * length * (burst - delta))


def lossless_burst(rate, spread, length=MAX_WIRE):
    """Least burst in bytes at which ports at line rate lose nothing at the cap, frames up to length."""
    return Fraction(rate) * (8 * (length + 20) + Fraction(spread)) / 8000 + Fraction(rate, 32)


def rate_limits(rate, burst, time, loss=0):
    """(lower, upper) in bytes on the charge passed over time ns from the first judge to the last."""
    carried = Fraction(rate) * Fraction(time) / 8000
    upper = burst + carried + Fraction(rate, 32) + MAX_WIRE
    lower = (carried - Fraction(rate, 32) - burst - MAX_WIRE) / (1 + Fraction(loss))
    return lower, upper


def tick_passes(rate, burst, time, tick_cycles):
    """Most bytes that a tick of tick_cycles cycles could pass over time ns."""
    return Fraction(TICK_CYCLES, tick_cycles) * Fraction(rate) * Fraction(time) / 8000 + burst + MAX_WIRE


# trace

def number(text, name, low, high, pattern=UNSIGNED):
    if not pattern.fullmatch(text):
        raise PoliceTraceError(f"{name} {text!r} is not a decimal number")
    value = int(text)
    if not low <= value <= high:
        raise PoliceTraceError(f"{name} {value} outside {low} to {high}")
    return value


def choice(text, name, allowed):
    if text not in allowed:
        raise PoliceTraceError(f"{name} {text!r} is not {' or '.join(allowed)}")
    return text


SHAPES = {"JUDGE": 10, "USE": 7, "READ": 6, "RATE": 5, "BURST": 6, "CLEAR": 3}


def parse_line(line):
    """Fields of one trace line as a dict; PoliceTraceError when it is malformed.

    Keys: tick, cycle and op on every line; tenant on all but CLEAR; port,
    charge, kind ('REQUEST' or 'RELEASE'), index (None on RELEASE),
    verdict and tokens on JUDGE; port, index and verdict on USE; offset and
    value on READ; rate on RATE; enable and burst on BURST. Fields are
    separated by exactly one space and the line may end in '\\n'.
    """
    words = line.removesuffix("\n").split(" ")
    if len(words) < 3:
        raise PoliceTraceError("fewer than three fields")
    fields = {"tick": number(words[0], "tick", 0, sys.maxsize),
              "cycle": number(words[1], "cycle", 0, sys.maxsize),
              "op": choice(words[2], "operation", tuple(SHAPES))}
    op = fields["op"]
    if len(words) != SHAPES[op]:
        raise PoliceTraceError(f"{op} has {len(words)} fields, not {SHAPES[op]}")
    if op == "CLEAR":
        return fields

    fields["tenant"] = number(words[3], "tenant", 0, TENANTS - 1)
    if op == "JUDGE":
        fields["port"] = number(words[4], "port", 0, PORTS - 1)
        fields["charge"] = number(words[5], "charge", MIN_WIRE, MAX_WIRE)
        fields["kind"] = choice(words[6], "kind", ("REQUEST", "RELEASE"))
        if fields["kind"] == "RELEASE":
            if words[7] != "-":
                raise PoliceTraceError(f"a RELEASE judge has index {words[7]!r}, not '-'")
            fields["index"] = None
        else:
            fields["index"] = number(words[7], "index", 0, PENDING - 1)
        fields["verdict"] = choice(words[8], "verdict", ("PASS", "DROP"))
        fields["tokens"] = number(words[9], "tokens", -(1 << 31), (1 << 31) - 1, SIGNED)
    elif op == "USE":
        fields["port"] = number(words[4], "port", 0, PORTS - 1)
        fields["index"] = number(words[5], "index", 0, PENDING - 1)
        fields["verdict"] = choice(words[6], "verdict", ("PASS", "DROP", "DISCARD"))
    elif op == "READ":
        fields["offset"] = number(words[4], "offset", 0, 3)
        fields["value"] = number(words[5], "value", 0, WORD_MASK)
    elif op == "RATE":
        fields["rate"] = number(words[4], "rate", 0, (1 << RATE_BITS) - 1)
    else:
        fields["enable"] = number(words[4], "enable", 0, 1)
        fields["burst"] = number(words[5], "burst", 0, BURST_MAX)
    return fields


class Replay:
    """Outcome of a replay.

    mismatches is empty when the trace and the model agree. judges holds
    every JUDGE line parsed, with its line number under 'line', its text
    under 'text' and its USE line under 'use' (None for a release or a
    request never used). reads holds the READ lines and clears the CLEAR
    lines, in the same form, and cleared the JUDGE and DISCARD lines left
    unpaired by a core_clk reset. drops, drop_bytes
    (by tenant) and port_drops (by port) count the USE DROP lines since
    the last CLEAR, each with the charge of its JUDGE line.
    """

    def __init__(self):
        self.mismatches = []
        self.judges = []
        self.reads = []
        self.clears = []
        self.cleared = []
        self.restart()

    def restart(self):
        self.drops = Counter()
        self.drop_bytes = Counter()
        self.port_drops = Counter()


def replay(lines):
    """Run a policer trace through the model and return a Replay.

    The refills up to a line's tick are applied before the line. Every
    line must parse, its tick must be its cycle / 25 rounded down, and
    neither goes back except at a CLEAR, which must come in the last cycle
    of the sweep and clears every bucket at its tick. Every verdict,
    token count and value read is compared. Where the tokens differ the
    model takes the trace's, so that a wrong step is reported once.

    A USE line is paired with the latest unused JUDGE REQUEST of its
    pending index, whose tenant, port and, unless it is DISCARD, verdict
    it must repeat. A DISCARD may come first, because a flush can retire
    an entry before its verdict is written, and then waits for the next
    JUDGE of that index. A request or a DISCARD left unpaired at the end
    of the trace is a mismatch. One left unpaired at a CLEAR is not, because
    the core_clk reset ahead of every CLEAR empties the pending entries
    without retiring them, and it is kept in cleared.
    """
    result = Replay()
    policer = Policer()
    waiting = {}
    early = {}
    started = False
    last_tick = last_cycle = 0

    def mismatch(fields, text):
        result.mismatches.append(f"line {fields['line']}: {text}: {fields['text']!r}")

    def pair(judge, use):
        judge["use"] = use
        if (judge["tenant"], judge["port"]) != (use["tenant"], use["port"]):
            mismatch(use, f"USE of tenant {use['tenant']} port {use['port']}, its JUDGE at line "
                          f"{judge['line']} has tenant {judge['tenant']} port {judge['port']}")
        if use["verdict"] != "DISCARD" and use["verdict"] != judge["verdict"]:
            mismatch(use, f"USE {use['verdict']}, its JUDGE at line {judge['line']} says {judge['verdict']}")
        if use["verdict"] == "DROP":
            result.drops[use["tenant"]] += 1
            result.drop_bytes[use["tenant"]] += judge["charge"]
            result.port_drops[use["port"]] += 1

    def close(reason, at_reset=False):
        for judges in waiting.values():
            for judge in judges:
                if at_reset:
                    result.cleared.append(judge)
                else:
                    mismatch(judge, f"request of pending index {judge['index']} has no USE {reason}")
        for use in early.values():
            if at_reset:
                result.cleared.append(use)
            else:
                mismatch(use, f"DISCARD of pending index {use['index']} has no JUDGE {reason}")
        waiting.clear()
        early.clear()

    for line_number, line in enumerate(lines, 1):
        text = line.removesuffix("\n")
        try:
            fields = parse_line(text)
        except PoliceTraceError as error:
            result.mismatches.append(f"line {line_number}: {error}: {text!r}")
            continue
        fields["line"] = line_number
        fields["text"] = text
        tick, cycle, op = fields["tick"], fields["cycle"], fields["op"]
        if tick != cycle // TICK_CYCLES:
            mismatch(fields, f"tick {tick} is not cycle {cycle} / {TICK_CYCLES} = {cycle // TICK_CYCLES}")

        if op == "CLEAR":
            if cycle != SWEEP_CYCLES - 1:
                mismatch(fields, f"CLEAR in cycle {cycle}, not in the last cycle of the sweep, {SWEEP_CYCLES - 1}")
            close(f"before the CLEAR at line {line_number}", at_reset=True)
            policer.reset(tick)
            result.restart()
            result.clears.append(fields)
            started = True
            last_tick, last_cycle = tick, cycle
            continue
        if not started:
            mismatch(fields, "line before the first CLEAR")
            started = True
        if tick < last_tick or cycle < last_cycle:
            mismatch(fields, f"goes back from tick {last_tick} cycle {last_cycle} to tick {tick} cycle {cycle} "
                             f"without a CLEAR")
        last_tick, last_cycle = max(last_tick, tick), max(last_cycle, cycle)
        policer.advance(max(policer.tick, tick))
        tenant = fields.get("tenant")

        if op == "JUDGE":
            passed, tokens = policer.judge(tenant, fields["charge"])
            verdict = "PASS" if passed else "DROP"
            if (verdict, tokens) != (fields["verdict"], fields["tokens"]):
                mismatch(fields, f"trace {fields['verdict']} {fields['tokens']}, model {verdict} {tokens}")
                policer.bucket(tenant).tokens = fields["tokens"]
            fields["use"] = None
            result.judges.append(fields)
            index = fields["index"]
            if index is not None:
                if index in early:
                    pair(fields, early.pop(index))
                else:
                    waiting.setdefault(index, []).append(fields)

        elif op == "USE":
            index = fields["index"]
            if waiting.get(index):
                pair(waiting[index].pop(), fields)
            elif fields["verdict"] != "DISCARD":
                mismatch(fields, f"USE {fields['verdict']} of pending index {index} with no JUDGE waiting")
            elif index in early:
                mismatch(fields, f"second DISCARD of pending index {index} before its JUDGE, the first at line "
                                 f"{early[index]['line']}")
            else:
                early[index] = fields

        elif op == "READ":
            value = policer.read(tenant, fields["offset"])
            if value != fields["value"]:
                mismatch(fields, f"trace reads {fields['value']}, model {value}")
                if fields["offset"] == 2:
                    policer.bucket(tenant).tokens = register_fields(2, fields["value"])["tokens"]
            result.reads.append(fields)

        elif op == "RATE":
            if not policer.write(tenant, 0, fields["rate"]):
                mismatch(fields, "the model refuses this POLICE_RATE write")

        else:
            word = register_word(1, enable=fields["enable"], burst=fields["burst"])
            if not policer.write(tenant, 1, word):
                mismatch(fields, "the model refuses this POLICE_BURST write")

    close("by the end of the trace")
    if not started:
        result.mismatches.append("no CLEAR in the trace")
    return result


def main(argv=None):
    arguments = sys.argv[1:] if argv is None else argv
    if len(arguments) != 1:
        print("usage: python -m swmodel.police FILE", file=sys.stderr)
        return 2
    with open(arguments[0]) as trace_file:
        lines = trace_file.readlines()
    result = replay(lines)
    print("\n".join(result.mismatches + [f"{len(lines)} lines, {len(result.judges)} judges, "
                                          f"{len(result.mismatches)} mismatches"]))
    return 1 if result.mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
