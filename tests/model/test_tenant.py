import math
import random
import re
from pathlib import Path

import pytest

from swmodel import tenant
from swmodel.tenant import (COPIES, COUNTERS, DROP_BUFFER, DROP_FILTER, DROP_FLOOD, DROP_POLICE, DROP_POLICE_BYTES,
                            DROP_TABLE, FORWARDED, NAMES, RX_BYTES, RX_FRAMES, TX_BYTES, TX_DROP_CHECK, TX_DROP_LOST,
                            TX_DROP_QUEUE, TX_FRAMES, NOTHING, Ledger, TenantCounters, command_fields, command_word,
                            data_address, data_field, data_words, option, receive_identity, transmit_identity,
                            values_of)

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "common" / "switch_pkg.sv"


def checked(name):
    return tenant.CHECKED.index(name)


# widths and events

def test_widths_follow_the_counter_kinds():
    assert tenant.WIDTHS == (40, 47, 40, 43, 40, 40, 40, 40, 40, 47, 43, 43, 43, 40, 47)
    assert tenant.widths(6, 8, 7)[RX_BYTES] == 8
    assert tenant.widths(6, 8, 7)[DROP_POLICE] == 6 and tenant.widths(6, 8, 7)[DROP_POLICE_BYTES] == 8
    assert tenant.widths(6, 8, 7)[TX_DROP_LOST] == 7


def test_receive_classes():
    assert tenant.receive_increments(64, "FORWARDED", 3) == {RX_FRAMES: 1, RX_BYTES: 64, FORWARDED: 1, COPIES: 3}
    for name, counter in (("DROP_FLOOD", DROP_FLOOD), ("DROP_BUFFER", DROP_BUFFER), ("DROP_TABLE", DROP_TABLE),
                          ("DROP_FILTER", DROP_FILTER)):
        assert tenant.receive_increments(1522, name) == {RX_FRAMES: 1, RX_BYTES: 1522, counter: 1}
    assert tenant.receive_increments(700, "DROP_POLICE") == {RX_FRAMES: 1, RX_BYTES: 700, DROP_POLICE: 1,
                                                             DROP_POLICE_BYTES: 700}
    assert (NAMES[13], NAMES[14]) == ("DROP_POLICE", "DROP_POLICE_BYTES")


def test_receive_classes_follow_the_package():
    encoding = dict(re.findall(r"RX_(\w+)\s*=\s*3'd(\d)", PACKAGE.read_text()))
    assert len(encoding) == len(tenant.RX_CLASSES)
    assert {name: int(code) for name, code in encoding.items()} == {
        name: code for code, name in enumerate(tenant.RX_CLASSES)}


@pytest.mark.parametrize("length, rx_class, copies", [
    (64, "FORWARDED", 0), (64, "FORWARDED", 8), (64, "DROP_TABLE", 1), (63, "DROP_FLOOD", 0),
    (1523, "FORWARDED", 1), (64, "DROP_SOURCE", 0), (64, "DROP_POLICE", 1), (1523, "DROP_POLICE", 0),
])
def test_receive_event_out_of_range(length, rx_class, copies):
    with pytest.raises(ValueError):
        tenant.receive_increments(length, rx_class, copies)


def test_transmit_events():
    assert tenant.transmit_increments("sent", 68) == {TX_FRAMES: 1, TX_BYTES: 68}
    for kind in ("cut", "discard", "cleared", "closed", "lost"):
        assert tenant.transmit_increments(kind) == {TX_DROP_LOST: 1}
    assert tenant.transmit_increments("check") == {TX_DROP_CHECK: 1}
    assert tenant.transmit_increments("queue", count=5) == {TX_DROP_QUEUE: 5}
    assert tenant.transmit_increments("queue", count=0) == {}
    with pytest.raises(ValueError):
        tenant.transmit_increments("sent", 60)
    with pytest.raises(ValueError):
        tenant.transmit_increments("recall")


def test_rows_of_tenants_are_separate():
    counters = TenantCounters()
    counters.receive(5, 100, "FORWARDED", 2)
    counters.transmit(5, "sent", 100)
    counters.enqueue(9, 2, 1)
    assert counters.row(5)[:4] == (1, 100, 1, 2)
    assert counters.row(5)[TX_FRAMES:TX_BYTES + 1] == (1, 100)
    assert counters.row(9)[TX_DROP_QUEUE] == 2 and counters.row(9)[TX_DROP_LOST] == 1
    assert counters.row(1023) == (0,) * COUNTERS
    with pytest.raises(ValueError):
        counters.row(1024)


# wrap

def test_wrap_at_each_width():
    counters = TenantCounters()
    counters.add(7, {RX_FRAMES: (1 << 40) - 1, RX_BYTES: (1 << 40) - 1, COPIES: (1 << 43) - 2})
    counters.receive(7, 64, "FORWARDED", 3)
    row = counters.row(7)
    assert row[RX_FRAMES] == 0
    # the byte counter is 47 bits wide, so it carries past bit 39
    assert row[RX_BYTES] == (1 << 40) + 63
    assert row[COPIES] == 1
    counters.add(7, {RX_BYTES: (1 << 47) - row[RX_BYTES]})
    assert counters.row(7)[RX_BYTES] == 0

    counters.add(8, {DROP_POLICE: (1 << 40) - 1, DROP_POLICE_BYTES: (1 << 47) - 100})
    counters.receive(8, 1522, "DROP_POLICE")
    assert counters.row(8)[DROP_POLICE] == 0
    assert counters.row(8)[DROP_POLICE_BYTES] == 1422


def test_wrap_of_narrow_counters_and_the_identities():
    counters = TenantCounters(6, 8, 7)
    for number in range(100):
        counters.receive(3, 64 + number, "FORWARDED", 1 + number % 7)
    copies = sum(1 + n % 7 for n in range(100))
    for number in range(100):
        counters.transmit(3, "sent", 64)
    counters.transmit(3, "check", count=copies - 100)
    row = counters.row(3)
    assert row[RX_FRAMES] == 100 % 64
    assert row[RX_BYTES] == sum(64 + n for n in range(100)) % 256
    assert row[COPIES] == copies % 128 and row[TX_FRAMES] == 100 % 64
    # both sides wrapped, so they agree only modulo the narrower width
    assert row[COPIES] != row[TX_FRAMES] + row[TX_DROP_CHECK]
    assert receive_identity(row, counters.widths)
    assert transmit_identity(row, counters.widths)
    counters.transmit(3, "check")
    assert not transmit_identity(counters.row(3), counters.widths)


# read and clear

def test_read_and_clear():
    counters = TenantCounters()
    rng = random.Random(4)
    total = TenantCounters()
    reads = []
    for step in range(400):
        tenant_id = rng.choice((0, 1, 512, 1023))
        length = rng.randint(64, 1522)
        copies = rng.randint(1, 7)
        for model in (counters, total):
            model.receive(tenant_id, length, "FORWARDED", copies)
            model.transmit(tenant_id, "sent", length)
        if step % 37 == 0:
            reads.append((tenant_id, counters.snapshot(tenant_id, clear=True)))
            assert counters.row(tenant_id) == (0,) * COUNTERS
    for tenant_id in (0, 1, 512, 1023):
        final = counters.snapshot(tenant_id)
        assert counters.row(tenant_id) == final
        summed = [sum(values[n] for owner, values in reads if owner == tenant_id) + final[n] for n in range(COUNTERS)]
        assert tuple(summed) == total.row(tenant_id)


def test_reset_clears_every_tenant():
    counters = TenantCounters()
    counters.receive(1, 64, "DROP_TABLE")
    counters.transmit(2, "cut")
    counters.reset()
    assert counters.snapshot(1) == counters.snapshot(2) == (0,) * COUNTERS


# identities

def test_identities_find_a_lost_outcome():
    counters = TenantCounters()
    counters.receive(4, 64, "FORWARDED", 3)
    counters.receive(4, 64, "DROP_FLOOD")
    counters.transmit(4, "sent", 64)
    counters.transmit(4, "discard")
    counters.enqueue(4, 1, 0)
    row = counters.row(4)
    assert receive_identity(row) and transmit_identity(row)
    broken = list(row)
    broken[DROP_FLOOD] += 1
    assert not receive_identity(broken)
    broken = list(row)
    broken[TX_FRAMES] += 1
    assert not transmit_identity(broken)


def test_receive_identity_with_policed_frames():
    counters = TenantCounters()
    for length in (64, 1522, 700):
        counters.receive(4, length, "DROP_POLICE")
    counters.receive(4, 64, "FORWARDED", 1)
    counters.receive(4, 64, "DROP_TABLE")
    row = counters.row(4)
    assert (row[RX_FRAMES], row[DROP_POLICE], row[DROP_POLICE_BYTES], row[RX_BYTES]) == (5, 3, 2286, 2414)
    assert receive_identity(row)
    broken = list(row)
    broken[DROP_POLICE] -= 1
    assert not receive_identity(broken)
    # the byte counter is not a term of the identity
    broken = list(row)
    broken[DROP_POLICE_BYTES] += 1
    assert receive_identity(broken)

    # every term wraps at 2^40
    counters.add(4, {RX_FRAMES: (1 << 40) - 5, DROP_POLICE: (1 << 40) - 5})
    row = counters.row(4)
    assert row[RX_FRAMES] == 0 and row[DROP_POLICE] == (1 << 40) - 2
    assert receive_identity(row)


# registers

def test_register_words_round_trip():
    values = tuple((1 << width) - 1 - n for n, width in enumerate(tenant.WIDTHS))
    words = data_words(values)
    assert len(words) == 30 and min(words) == 0x2120 and max(words) == 0x213D
    assert words[0x2121] == 0xFF and words[0x2123] == 0x7FFF
    assert (words[0x213A], words[0x213B]) == (0xFFFF_FFF2, 0xFF)
    assert (words[0x213C], words[0x213D]) == (0xFFFF_FFF1, 0x7FFF)
    assert values_of(words) == values


def test_bits_above_the_width_are_an_error():
    for counter, high, bit in ((RX_FRAMES, 0x100, 39), (DROP_POLICE, 0x100, 39), (DROP_POLICE_BYTES, 0x8000, 46)):
        words = data_words((0,) * COUNTERS)
        words[data_address(counter, True)] = high
        with pytest.raises(ValueError, match=f"{NAMES[counter]} high word .* above bit {bit}"):
            values_of(words)
    for counter in (TX_DROP_LOST, DROP_POLICE_BYTES):
        words = data_words((0,) * COUNTERS)
        del words[data_address(counter, True)]
        with pytest.raises(ValueError, match=f"{NAMES[counter]} was not read"):
            values_of(words)


def test_command_and_data_fields():
    assert command_word(1023, clear=True) == 0x103FF
    assert command_fields(0x8001_0005) == (5, 1, 1)
    assert data_field(0x2120) == (0, 0) and data_field(0x2139) == (12, 1)
    assert data_field(0x213A) == (13, 0) and data_field(0x213D) == (14, 1)
    assert data_field(0x213E) is None and data_field(0x2100) is None
    with pytest.raises(ValueError):
        command_word(1024)


# ranges for frames known in part

def sent(tenant_id, length, time):
    return option(tenant_id, tenant.transmit_increments("sent", length), time, time + 100)


def forwarded(tenant_id, length, copies, time):
    return option(tenant_id, tenant.receive_increments(length, "FORWARDED", copies), time, time + 100)


def test_ledger_exact_when_every_outcome_is_known():
    ledger = Ledger()
    for number in range(10):
        ledger.add([[[forwarded(5, 64, 2, number * 1000)], [sent(5, 64, number * 1000 + 500)],
                     [option(5, {TX_DROP_CHECK: 1}, number * 1000, number * 1000 + 5000)]]])
    least, most = ledger.bounds({5})
    assert least == most
    assert least[RX_FRAMES] == 10 and least[COPIES] == 20 and least[TX_FRAMES] == 10
    assert least[checked("TX_DROPS")] == 10
    assert ledger.bounds({9}) == ((0,) * len(tenant.CHECKED),) * 2


def test_ledger_ranges_of_a_lost_frame_and_of_either_drop():
    ledger = Ledger()
    lost = [NOTHING, forwarded(5, 64, 1, 0), option(5, tenant.receive_increments(64, "DROP_BUFFER"), 0, 100)]
    copy = [NOTHING, option(5, {TX_DROP_CHECK: 1}, 0, 900), option(5, {TX_DROP_LOST: 1}, 0, 900)]
    ledger.add([[lost, copy]])
    ledger.add([[[forwarded(5, 64, 1, 0)], [option(5, {TX_DROP_CHECK: 1}, 0, 900),
                                           option(5, {TX_DROP_LOST: 1}, 0, 900)]]])
    least, most = ledger.bounds({5})
    assert (least[RX_FRAMES], most[RX_FRAMES]) == (1, 2)
    assert (least[DROP_BUFFER], most[DROP_BUFFER]) == (0, 1)
    assert (least[TX_DROP_CHECK], most[TX_DROP_CHECK]) == (0, 2)
    # the copy of the second frame is dropped one way or the other
    assert (least[checked("TX_DROPS")], most[checked("TX_DROPS")]) == (1, 2)


def test_ledger_frame_forwarded_or_policed():
    ledger = Ledger()
    policed = option(5, tenant.receive_increments(1000, "DROP_POLICE"), 0, 100)
    ledger.add([[[forwarded(5, 1000, 2, 0), policed]]])
    ledger.add([[[policed]]])
    least, most = ledger.bounds({5})
    assert (least[RX_FRAMES], most[RX_FRAMES]) == (2, 2)
    assert (least[DROP_POLICE], most[DROP_POLICE]) == (1, 2)
    assert (least[DROP_POLICE_BYTES], most[DROP_POLICE_BYTES]) == (1000, 2000)
    assert (least[checked("RX_DROPS")], most[checked("RX_DROPS")]) == (1, 2)


def test_ledger_frame_of_either_tenant():
    ledger = Ledger()
    ledger.add([[[forwarded(5, 64, 1, 0)], [sent(5, 64, 0)]],
                [[forwarded(40, 64, 2, 0)], [sent(40, 64, 0)], [sent(40, 64, 0)]]])
    ledger.add([[[forwarded(40, 100, 1, 0)]]])
    assert ledger.linked() == [(5, 40)]
    least, most = ledger.bounds({5})
    assert (least[RX_FRAMES], most[RX_FRAMES]) == (0, 1)
    least, most = ledger.bounds({40})
    assert (least[RX_FRAMES], most[RX_FRAMES]) == (1, 2)
    assert (least[COPIES], most[COPIES]) == (1, 3)
    least, most = ledger.bounds({5, 40})
    assert (least[RX_FRAMES], most[RX_FRAMES]) == (2, 2)
    assert (least[COPIES], most[COPIES]) == (2, 3)
    assert (least[TX_FRAMES], most[TX_FRAMES]) == (1, 2)


def test_ledger_snapshot_window_and_clear():
    ledger = Ledger()
    for time in (1000, 2000, 3000, 4000):
        ledger.add([[[forwarded(1, 64, 1, time)]]])
    # made in [t, t + 100]: surely before 2150, maybe up to 3050
    least, most = ledger.bounds({1}, 2150, 3050)
    assert (least[RX_FRAMES], most[RX_FRAMES]) == (2, 3)
    least, most = ledger.bounds({1}, 2050, 2050)
    assert (least[RX_FRAMES], most[RX_FRAMES]) == (1, 2)
    # a clear held from 1900 to 2500 removes the first two and may have removed the second
    least, most = ledger.bounds({1}, math.inf, math.inf, clear=(1900, 2500))
    assert (least[RX_FRAMES], most[RX_FRAMES]) == (2, 3)
    with pytest.raises(ValueError):
        option(1, {}, 10, 5)


def test_names_and_checked_sums():
    assert NAMES[TX_DROP_QUEUE] == "TX_DROP_QUEUE"
    assert tenant.CHECKED[15:] == ("RX_DROPS", "TX_DROPS")
    values = tenant.checked_values(tuple(range(15)))
    assert values[15] == 13 + 4 + 5 + 6 + 7 and values[16] == 10 + 11 + 12
