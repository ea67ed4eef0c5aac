"""Per-tenant traffic counters: the receive and transmit rows, snapshots and read-and-clear."""

import math

TENANTS = 1024
FRAME_BITS = 40
BYTE_BITS = 47
COPY_BITS = 43

NAMES = ("RX_FRAMES", "RX_BYTES", "FORWARDED", "COPIES", "DROP_FLOOD", "DROP_BUFFER", "DROP_TABLE",
         "DROP_FILTER", "TX_FRAMES", "TX_BYTES", "TX_DROP_QUEUE", "TX_DROP_CHECK", "TX_DROP_LOST", "DROP_POLICE",
         "DROP_POLICE_BYTES")
(RX_FRAMES, RX_BYTES, FORWARDED, COPIES, DROP_FLOOD, DROP_BUFFER, DROP_TABLE, DROP_FILTER,
 TX_FRAMES, TX_BYTES, TX_DROP_QUEUE, TX_DROP_CHECK, TX_DROP_LOST, DROP_POLICE, DROP_POLICE_BYTES) = range(len(NAMES))
COUNTERS = len(NAMES)
KINDS = ("frame", "byte", "frame", "copy", "frame", "frame", "frame", "frame", "frame", "byte", "copy", "copy",
         "copy", "frame", "byte")

# rx_class_t of switch_pkg, in the order of its encoding
RX_CLASSES = ("FORWARDED", "DROP_FLOOD", "DROP_BUFFER", "DROP_TABLE", "DROP_FILTER", "DROP_POLICE")
RX_CLASS_COUNTER = {"FORWARDED": FORWARDED, "DROP_FLOOD": DROP_FLOOD, "DROP_BUFFER": DROP_BUFFER,
                    "DROP_TABLE": DROP_TABLE, "DROP_FILTER": DROP_FILTER, "DROP_POLICE": DROP_POLICE}
RX_OUTCOMES = (FORWARDED, DROP_POLICE, DROP_FLOOD, DROP_BUFFER, DROP_TABLE, DROP_FILTER)
TX_OUTCOMES = (TX_FRAMES, TX_DROP_QUEUE, TX_DROP_CHECK, TX_DROP_LOST)

# transmit events by source: sent and cut reports of the MAC, a recall discard, a frame cleared
# by a tx_clk reset, refusals at enqueue and drops by the reader
TX_EVENTS = {"sent": TX_FRAMES, "cut": TX_DROP_LOST, "discard": TX_DROP_LOST, "cleared": TX_DROP_LOST,
             "queue": TX_DROP_QUEUE, "closed": TX_DROP_LOST, "check": TX_DROP_CHECK, "lost": TX_DROP_LOST}

# registers
COMMAND = 0x2100
DATA = 0x2120
CLEAR_BIT = 16
BUSY_BIT = 31
MAX_COPIES = 7


def widths(frame_bits=FRAME_BITS, byte_bits=BYTE_BITS, copy_bits=COPY_BITS):
    """Width of each counter, in the order of NAMES."""
    by_kind = {"frame": frame_bits, "byte": byte_bits, "copy": copy_bits}
    return tuple(by_kind[kind] for kind in KINDS)


WIDTHS = widths()


def receive_increments(length, rx_class, copies=0):
    """Counters that the final receive outcome of a classified frame adds to, as {counter: amount}.

    length is the frame as received, DA to FCS. A forwarded frame offers
    1 to 7 copies, every other class none. A frame dropped by its
    tenant's policer adds its length to DROP_POLICE_BYTES too.
    """
    if rx_class not in RX_CLASS_COUNTER:
        raise ValueError(f"unknown receive class {rx_class!r}")
    if not 64 <= length <= 1522:
        raise ValueError(f"length {length} is not that of a classified frame")
    if rx_class == "FORWARDED" and not 1 <= copies <= MAX_COPIES:
        raise ValueError(f"a forwarded frame offers 1 to {MAX_COPIES} copies, not {copies}")
    if rx_class != "FORWARDED" and copies:
        raise ValueError(f"a frame of class {rx_class} offers no copies")
    increments = {RX_FRAMES: 1, RX_BYTES: length, RX_CLASS_COUNTER[rx_class]: 1}
    if rx_class == "DROP_POLICE":
        increments[DROP_POLICE_BYTES] = length
    if copies:
        increments[COPIES] = copies
    return increments


def transmit_increments(kind, length=0, count=1):
    """Counters that count copies of one transmit event add to, as {counter: amount}."""
    if kind not in TX_EVENTS:
        raise ValueError(f"unknown transmit event {kind!r}")
    if count < 0:
        raise ValueError(f"count {count} is negative")
    if kind == "sent":
        if count != 1 or not 64 <= length <= 1522:
            raise ValueError(f"a sent report is one copy of 64 to 1,522 bytes, not {count} of {length}")
        return {TX_FRAMES: 1, TX_BYTES: length}
    return {TX_EVENTS[kind]: count} if count else {}


class TenantCounters:
    """The counter rows of every tenant, each counter wrapping at its width."""

    def __init__(self, frame_bits=FRAME_BITS, byte_bits=BYTE_BITS, copy_bits=COPY_BITS):
        self.widths = widths(frame_bits, byte_bits, copy_bits)
        self.reset()

    def reset(self):
        """Every counter of every tenant zero, as after the sweep of a core_clk reset."""
        self.rows = {}

    def check_tenant(self, tenant):
        if not 0 <= tenant < TENANTS:
            raise ValueError(f"tenant {tenant} outside 0 to {TENANTS - 1}")

    def row(self, tenant):
        self.check_tenant(tenant)
        return tuple(self.rows.get(tenant, (0,) * COUNTERS))

    def add(self, tenant, increments):
        row = list(self.row(tenant))
        for counter, amount in increments.items():
            row[counter] = (row[counter] + amount) % (1 << self.widths[counter])
        self.rows[tenant] = tuple(row)

    def receive(self, tenant, length, rx_class, copies=0):
        self.add(tenant, receive_increments(length, rx_class, copies))

    def transmit(self, tenant, kind, length=0, count=1):
        self.add(tenant, transmit_increments(kind, length, count))

    def enqueue(self, tenant, queue, closed):
        """Copies of one frame refused at enqueue, by the queue's cell limit and by a closed port."""
        self.transmit(tenant, "queue", count=queue)
        self.transmit(tenant, "closed", count=closed)

    def snapshot(self, tenant, clear=False):
        """Every counter of the tenant at one instant; with clear the row restarts from zero."""
        values = self.row(tenant)
        if clear:
            self.rows.pop(tenant, None)
        return values


def modulus(counters, bits):
    return 1 << min(bits[counter] for counter in counters)


def receive_identity(values, bits=WIDTHS):
    """RX_FRAMES = FORWARDED + DROP_POLICE + DROP_FLOOD + DROP_BUFFER + DROP_TABLE + DROP_FILTER, at every snapshot.

    The sides are compared modulo 2^40, the width of each of these counters.
    """
    wrap = modulus((RX_FRAMES,) + RX_OUTCOMES, bits)
    return (values[RX_FRAMES] - sum(values[n] for n in RX_OUTCOMES)) % wrap == 0


def transmit_identity(values, bits=WIDTHS):
    """COPIES = TX_FRAMES + TX_DROP_QUEUE + TX_DROP_CHECK + TX_DROP_LOST, once the traffic has drained.

    The sides are compared modulo the narrowest width among them, because
    TX_FRAMES wraps at 40 bits and COPIES at 43.
    """
    wrap = modulus((COPIES,) + TX_OUTCOMES, bits)
    return (values[COPIES] - sum(values[n] for n in TX_OUTCOMES)) % wrap == 0


def command_word(tenant, clear=False):
    if not 0 <= tenant < TENANTS:
        raise ValueError(f"tenant {tenant} outside 0 to {TENANTS - 1}")
    return tenant | int(clear) << CLEAR_BIT


def command_fields(word):
    """(tenant, clear, busy) of a TENANT_STATS_CMD value."""
    return word & (TENANTS - 1), word >> CLEAR_BIT & 1, word >> BUSY_BIT & 1


def data_address(counter, high=False):
    if not 0 <= counter < COUNTERS:
        raise ValueError(f"no tenant counter {counter}")
    return DATA + 2 * counter + int(high)


def data_field(address):
    """(counter, high) that a data address reads, or None outside the data words."""
    offset = address - DATA
    if not 0 <= offset < 2 * COUNTERS:
        return None
    return offset // 2, offset % 2


def data_words(values, bits=WIDTHS):
    """Data words of a snapshot, {address: word}."""
    words = {}
    for counter, value in enumerate(values):
        if not 0 <= value < 1 << bits[counter]:
            raise ValueError(f"{NAMES[counter]} {value} does not fit {bits[counter]} bits")
        words[data_address(counter)] = value & 0xFFFFFFFF
        words[data_address(counter, True)] = value >> 32
    return words


def values_of(words, bits=WIDTHS):
    """Counter values from the 30 data words {address: word}.

    ValueError names a missing word, or a high word with bits set above its
    counter's width, which must read zero.
    """
    values = []
    for counter in range(COUNTERS):
        low, high = data_address(counter), data_address(counter, True)
        if low not in words or high not in words:
            raise ValueError(f"{NAMES[counter]} was not read")
        if words[high] >> (bits[counter] - 32):
            raise ValueError(f"{NAMES[counter]} high word {words[high]:#010x} has bits set above "
                             f"bit {bits[counter] - 1}")
        values.append(words[high] << 32 | words[low])
    return tuple(values)


# ranges of the counters where the outcome of a frame is known only in part

SUMS = {"RX_DROPS": (DROP_POLICE, DROP_FLOOD, DROP_BUFFER, DROP_TABLE, DROP_FILTER),
        "TX_DROPS": (TX_DROP_QUEUE, TX_DROP_CHECK, TX_DROP_LOST)}
CHECKED = NAMES + tuple(SUMS)
SUM_INDEX = tuple(SUMS.values())


def vector(increments):
    """Increments as a tuple over CHECKED, with the sums of SUMS after the counters."""
    values = [0] * COUNTERS
    for counter, amount in increments.items():
        values[counter] += amount
    return tuple(values) + tuple(sum(values[n] for n in counters) for counters in SUM_INDEX)


def option(tenant, increments, earliest, latest):
    """One way a part of a frame can end: the increments of one tenant, made once in [earliest, latest] ns."""
    if latest < earliest:
        raise ValueError(f"time window {earliest} to {latest} is empty")
    return (tenant, vector(increments), earliest, latest)


NOTHING = (None, vector({}), 0.0, 0.0)


class Ledger:
    """Frames whose outcome is known in part, and the range each counter can read.

    A frame is a list of candidates, of which exactly one happened (for
    example its classification under either of two configurations). A
    candidate is a list of independent parts (its receive outcome, one part
    a copy), and a part a list of options, of which exactly one happened.
    Taking the least and most of each part on its own gives a range that
    holds every combination.

    A snapshot is taken at an unknown instant in [start, end]. An option
    surely counts when its tenant is in the scope and it was made after
    the last clear of every tenant (a core_clk reset, held in [clear_start,
    clear_end]) and before start. It may count when its tenant is in the
    scope, it may have been made after that clear and not after end.
    """

    def __init__(self):
        self.frames = []
        self.by_tenant = {}

    def add(self, candidates):
        index = len(self.frames)
        self.frames.append(candidates)
        for tenant in {opt[0] for candidate in candidates for part in candidate for opt in part} - {None}:
            self.by_tenant.setdefault(tenant, []).append(index)

    def tenants(self):
        return set(self.by_tenant)

    def linked(self):
        """Groups of tenants joined by frames that may belong to any of them."""
        groups = {tenant: {tenant} for tenant in self.by_tenant}
        for candidates in self.frames:
            owners = {opt[0] for candidate in candidates for part in candidate for opt in part} - {None}
            if len(owners) > 1:
                merged = set().union(*(groups[tenant] for tenant in owners))
                for tenant in merged:
                    groups[tenant] = merged
        return sorted({tuple(sorted(group)) for group in groups.values() if len(group) > 1})

    def bounds(self, scope, start=math.inf, end=math.inf, clear=None):
        """(least, most) over CHECKED of the sum over the tenants of scope."""
        scope = set(scope)
        clear_start, clear_end = clear if clear else (-math.inf, -math.inf)
        width = len(CHECKED)
        least = [0] * width
        most = [0] * width
        zero = (0,) * width
        indices = sorted({index for tenant in scope for index in self.by_tenant.get(tenant, [])})
        for index in indices:
            low_frame = high_frame = None
            for candidate in self.frames[index]:
                low_candidate = [0] * width
                high_candidate = [0] * width
                for part in candidate:
                    low_part = high_part = None
                    for tenant, values, earliest, latest in part:
                        inside = tenant in scope
                        surely = values if inside and earliest > clear_end and latest < start else zero
                        maybe = values if inside and latest >= clear_start and earliest <= end else zero
                        low_part = surely if low_part is None else tuple(map(min, low_part, surely))
                        high_part = maybe if high_part is None else tuple(map(max, high_part, maybe))
                    for n in range(width):
                        low_candidate[n] += low_part[n]
                        high_candidate[n] += high_part[n]
                low_frame = low_candidate if low_frame is None else list(map(min, low_frame, low_candidate))
                high_frame = high_candidate if high_frame is None else list(map(max, high_frame, high_candidate))
            for n in range(width):
                least[n] += low_frame[n]
                most[n] += high_frame[n]
        return tuple(least), tuple(most)


def checked_values(values):
    """Counter values extended by the sums of SUMS, in the order of CHECKED."""
    return tuple(values) + tuple(sum(values[n] for n in counters) for counters in SUM_INDEX)
