"""Flood limits: token buckets per port, their trace and its replay."""

import re
import sys

from swmodel.forwarding import PORTS, MAX_WIRE, MIN_WIRE, is_multicast

LIMITS = ("G", "U")
RATE_MAX = (1 << 10) - 1
BURST_MAX = (1 << 16) - 1
FCS_BYTES = 4
NUMBER = re.compile(r"[0-9]+")


class StormTraceError(ValueError):
    pass


class Bucket:
    """Fields of one limit as its register holds them, and its tokens."""

    def __init__(self):
        self.enable = False
        self.rate = 0
        self.burst = 0
        self.tokens = 0

    def refill(self, ticks=1):
        """Apply the refills of this many ticks.

        n refills of min(B, T + R) give min(B, T + n R) because R is never
        negative, so a long gap between operations costs one step.
        """
        if ticks <= 0:
            return
        if self.enable:
            self.tokens = min(self.burst, self.tokens + ticks * self.rate)
        else:
            self.tokens = self.burst


class Limiter:
    """The group and unknown-unicast limits of every port.

    tick is the number of refill ticks since the last reset. Every
    operation takes effect at the current tick, in the order it is called.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        """Clear every limit: disabled, rate, burst and tokens zero, tick 0."""
        self.tick = 0
        self.buckets = {(port, limit): Bucket() for port in range(PORTS) for limit in LIMITS}

    def bucket(self, port, limit):
        if (port, limit) not in self.buckets:
            raise ValueError(f"no limit {limit!r} on port {port!r}")
        return self.buckets[(port, limit)]

    def advance(self, tick):
        """Apply to every bucket the refills of the ticks after the current one up to tick."""
        if tick < self.tick:
            raise ValueError(f"tick {tick} is before the current tick {self.tick}")
        for bucket in self.buckets.values():
            bucket.refill(tick - self.tick)
        self.tick = tick

    def write(self, port, limit, enable, rate, burst):
        """Set the fields of one limit; the tokens stay as they are."""
        bucket = self.bucket(port, limit)
        if enable not in (0, 1):
            raise ValueError(f"enable {enable!r} is not 0 or 1")
        if not 0 <= rate <= RATE_MAX:
            raise ValueError(f"rate {rate} outside 0 to {RATE_MAX}")
        if not 0 <= burst <= BURST_MAX:
            raise ValueError(f"burst {burst} outside 0 to {BURST_MAX}")
        bucket.enable, bucket.rate, bucket.burst = bool(enable), rate, burst

    def read(self, port, limit):
        """(enable, rate, burst) of one limit, as its register returns them."""
        bucket = self.bucket(port, limit)
        return int(bucket.enable), bucket.rate, bucket.burst

    def judge(self, port, limit, charge):
        """Judge a flood frame of charge bytes; return (passed, tokens after).

        An enabled limit passes the frame when its tokens cover the charge
        and then spends them, and otherwise drops it and keeps its tokens. A
        disabled limit passes every frame and keeps its tokens.
        """
        bucket = self.bucket(port, limit)
        if charge < 0:
            raise ValueError(f"charge {charge} is negative")
        if not bucket.enable:
            return True, bucket.tokens
        if bucket.tokens >= charge:
            bucket.tokens -= charge
            return True, bucket.tokens
        return False, bucket.tokens


def charge(stored_length):
    """Bytes a frame costs its limit: the stored length (DA to payload) and the FCS."""
    return stored_length + FCS_BYTES


def register_word(enable, rate, burst):
    """PORT_STORM_GROUP or PORT_STORM_UNKNOWN value of the fields."""
    if not (0 <= rate <= RATE_MAX and 0 <= burst <= BURST_MAX and enable in (0, 1)):
        raise ValueError(f"fields out of range: enable {enable} rate {rate} burst {burst}")
    return enable << 31 | burst << 10 | rate


def register_fields(word):
    """(enable, rate, burst) of a register value; bits 30:26 are ignored."""
    return word >> 31 & 1, word & RATE_MAX, word >> 10 & BURST_MAX


def flood_limit(classification, decision):
    """Limit that judges a frame, 'G' or 'U', or None for a frame not judged.

    A frame is judged when it is accepted and enqueued with a flooded mask:
    a group DA to the group limit, a unicast miss or a hit outside the
    VLAN to the unknown-unicast limit. A refused frame (decision may then be
    None), a source drop and a known unicast are not judged. Frames dropped
    for a sequence error or by a table reset never reach a decision here,
    so the caller leaves them out.
    """
    if not classification.accept:
        return None
    if decision is None:
        raise ValueError("an accepted frame needs its decision")
    if decision.reason == "source_port":
        return None
    if decision.reason not in ("forward", "flood"):
        raise ValueError(f"unknown decision {decision.reason!r}")
    if is_multicast(classification.da):
        if decision.reason != "flood":
            raise ValueError("a group destination is never forwarded to one port")
        return "G"
    return "U" if decision.reason == "flood" else None


def bound_ok(passes, rate, burst, written=None):
    """True when no window of ticks passes more than B + k R bytes.

    passes is the list of (tick, charge) of the frames one enabled limit
    passed with these fields, in trace order. A window runs from the lines
    of tick t to those of tick t + k, so it holds k refills after the
    refill at t, which leaves at most B tokens. Windows start only at ticks
    after written, the tick of the write that set the fields, because
    tokens above a lowered burst last until the next tick. Passes at or
    before written are left out.
    """
    totals = {}
    last = None
    for tick, cost in passes:
        if last is not None and tick < last:
            raise ValueError(f"passes go back from tick {last} to {tick}")
        last = tick
        if written is None or tick > written:
            totals[tick] = totals.get(tick, 0) + cost

    # sum(t0..t1) <= B + (t1 - t0) R  <=>  through(t1) - R t1 - B <= before(t0) - R t0
    before = 0
    lowest = None
    for tick in sorted(totals):
        start = before - rate * tick
        lowest = start if lowest is None else min(lowest, start)
        before += totals[tick]
        if before - rate * tick - burst > lowest:
            return False
    return True


def decimal(text, name, low, high):
    if not NUMBER.fullmatch(text):
        raise StormTraceError(f"{name} {text!r} is not a decimal number")
    value = int(text)
    if not low <= value <= high:
        raise StormTraceError(f"{name} {value} outside {low} to {high}")
    return value


def parse_line(line):
    """Fields of one trace line as a dict; StormTraceError when it is malformed.

    Keys: tick and op ('JUDGE', 'WRITE' or 'CLEAR'); port and limit on
    JUDGE and WRITE; charge, result ('PASS' or 'DROP') and tokens on JUDGE;
    enable, rate and burst on WRITE. Fields are separated by exactly one
    space and the line end may be '\\n'. A charge outside the wire lengths
    of a frame cannot come from an accepted frame and is an error.
    """
    words = line.removesuffix("\n").split(" ")
    if len(words) < 2:
        raise StormTraceError("fewer than two fields")
    fields = {"tick": decimal(words[0], "tick", 0, sys.maxsize), "op": words[1]}
    shapes = {"CLEAR": 2, "JUDGE": 7, "WRITE": 7}
    if fields["op"] not in shapes:
        raise StormTraceError(f"unknown operation {fields['op']!r}")
    if len(words) != shapes[fields["op"]]:
        raise StormTraceError(f"{fields['op']} has {len(words)} fields, not {shapes[fields['op']]}")
    if fields["op"] == "CLEAR":
        return fields

    fields["port"] = decimal(words[2], "port", 0, PORTS - 1)
    if words[3] not in LIMITS:
        raise StormTraceError(f"limit {words[3]!r} is not G or U")
    fields["limit"] = words[3]
    if fields["op"] == "JUDGE":
        fields["charge"] = decimal(words[4], "charge", MIN_WIRE, MAX_WIRE)
        if words[5] not in ("PASS", "DROP"):
            raise StormTraceError(f"result {words[5]!r} is not PASS or DROP")
        fields["result"] = words[5]
        fields["tokens"] = decimal(words[6], "tokens", 0, BURST_MAX)
    else:
        fields["enable"] = decimal(words[4], "enable", 0, 1)
        fields["rate"] = decimal(words[5], "rate", 0, RATE_MAX)
        fields["burst"] = decimal(words[6], "burst", 0, BURST_MAX)
    return fields


def replay(lines):
    """Run a trace through the model; return its mismatches as text, one a line at most.

    Every line must parse: a blank line, a comment or a truncated line is a
    mismatch. The trace must start with CLEAR, a CLEAR must carry tick 0,
    and ticks must not go back except at a CLEAR. Every JUDGE is compared
    in result and tokens after. Where they differ the model takes the
    trace's tokens, so that a wrong step is reported once and the lines
    after it are judged from the state the trace gives.
    """
    limiter = Limiter()
    mismatches = []
    started = False
    for index, line in enumerate(lines, 1):
        text = line.removesuffix("\n")
        try:
            fields = parse_line(text)
        except StormTraceError as error:
            mismatches.append(f"line {index}: {error}: {text!r}")
            continue

        tick = fields["tick"]
        if fields["op"] == "CLEAR":
            if tick != 0:
                mismatches.append(f"line {index}: CLEAR at tick {tick}, not 0: {text!r}")
            limiter.reset()
            started = True
            continue
        if not started:
            mismatches.append(f"line {index}: operation before the first CLEAR: {text!r}")
            started = True
        if tick < limiter.tick:
            mismatches.append(f"line {index}: tick goes back from {limiter.tick} to {tick} "
                              f"without a CLEAR: {text!r}")
        else:
            limiter.advance(tick)

        if fields["op"] == "WRITE":
            limiter.write(fields["port"], fields["limit"], fields["enable"], fields["rate"],
                          fields["burst"])
            continue
        passed, tokens = limiter.judge(fields["port"], fields["limit"], fields["charge"])
        result = "PASS" if passed else "DROP"
        if (result, tokens) != (fields["result"], fields["tokens"]):
            mismatches.append(f"line {index}: trace {fields['result']} {fields['tokens']}, "
                              f"model {result} {tokens}: {text!r}")
            limiter.bucket(fields["port"], fields["limit"]).tokens = fields["tokens"]

    if not started:
        mismatches.append("no CLEAR in the trace")
    return mismatches


def main(argv=None):
    import argparse

    parser = argparse.ArgumentParser(prog="python -m swmodel.storm",
                                     description="Replay a flood-limit trace on the model.")
    parser.add_argument("trace")
    parser.add_argument("--show", type=int, default=20, help="mismatches to print")
    args = parser.parse_args(argv)

    with open(args.trace) as trace_file:
        lines = trace_file.readlines()
    mismatches = replay(lines)
    for mismatch in mismatches[:args.show]:
        print(mismatch)
    print(f"{len(lines)} lines, {len(mismatches)} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
