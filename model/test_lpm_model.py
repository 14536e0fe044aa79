import random

import pytest

import lpm_model as m


# KEYS AND MASKS

def test_length_mask():
    assert m.length_mask(0) == 0
    assert m.length_mask(1) == 0x8000_0000
    assert m.length_mask(24) == 0xFFFF_FF00
    assert m.length_mask(32) == 0xFFFF_FFFF


def test_covers():
    key = m.make_key(1, m.ipv4("10.1.2.3"))
    assert m.covers(1, m.ipv4("10.1.0.0"), 16, key)
    assert m.covers(1, m.ipv4("10.1.99.99"), 16, key)
    assert not m.covers(2, m.ipv4("10.1.0.0"), 16, key)
    assert not m.covers(1, m.ipv4("10.2.0.0"), 16, key)
    assert m.covers(1, 0, 0, key)
    assert m.covers(1, m.ipv4("10.1.2.3"), 32, key)
    assert not m.covers(1, m.ipv4("10.1.2.2"), 32, key)


# HASHES

def test_hash_value_layout():
    # length 24 in bits 49:44, VRF 1 in bits 43:32, prefix 10.1.2.0
    assert m.hash_value(24, 1, m.ipv4("10.1.2.3")) == 0x1_8001_0A01_0200


def test_hash_a_by_hand():
    # slices 00 02 01 0A 01 80 and v[49:48] = 01
    assert m.hash_a(0x1_8001_0A01_0200) == 0x89
    assert m.hash_a(0) == 0
    assert m.hash_a(1 << 49) == 0x02
    assert m.hash_a(0xFF << 40) == 0xFF


def test_hash_b_by_hand():
    # bit k alone gives x^(k+8) mod x^8 + x^2 + x + 1
    assert m.hash_b(0) == 0x00
    assert m.hash_b(1) == 0x07          # x^8 = x^2 + x + 1
    assert m.hash_b(1 << 8) == 0x15     # x^16 = x^4 + x^2 + 1
    assert m.hash_b(1 << 24) == 0x16    # x^32 = x^4 + x^2 + x
    assert m.hash_b(1 << 40) == 0x29    # x^48 = x^5 + x^3 + 1
    assert m.hash_b((1 << 8) | 1) == 0x12


def test_hash_b_is_linear():
    generator = random.Random(7)
    for _ in range(50):
        a = generator.getrandbits(50)
        b = generator.getrandbits(50)
        assert m.hash_b(a ^ b) == m.hash_b(a) ^ m.hash_b(b)


def test_bank_and_code():
    assert [m.bank_of(length) for length in (0, 1, 2, 3, 4, 31, 32)] == [0, 1, 2, 3, 0, 3, 0]
    assert [m.code_of(length) for length in (0, 3, 4, 24, 31, 32)] == [0, 0, 1, 6, 7, 8]


def test_entry_layout():
    entry = m.make_entry(0xABC, m.ipv4("10.1.2.3"), 24, 0x1234)
    assert entry == 0xABC_0A010200_6_1234
    assert m.entry_fields(entry) == (0xABC, 0x0A010200, 6, 0x1234)
    assert m.entry_is_empty(m.EMPTY_ENTRY)
    assert not m.entry_is_empty(entry)


def test_update_layout():
    update = m.make_update(m.OP_INSERT, 5, 24, 0xABC, m.ipv4("10.1.2.3"), 0x1234)
    assert update == (1 << 70) | (5 << 66) | (24 << 60) | (0xABC << 48) | (0x0A010203 << 16) | 0x1234
    assert m.update_fields(update) == (1, 5, 24, 0xABC, 0x0A010203, 0x1234)


# INSERT, REPLACE, DELETE

def test_insert_replace_delete():
    table = m.RouteTable()
    assert table.insert(1, m.ipv4("10.1.2.3"), 16, 0x55) == m.STATUS_INSERTED
    assert table.insert(1, m.ipv4("10.1.0.0"), 16, 0x56) == m.STATUS_REPLACED
    assert table.next_hop(1, m.ipv4("10.1.77.0"), 16) == 0x56
    assert table.length_count[16] == 1
    assert table.delete(1, m.ipv4("10.1.255.255"), 16) == m.STATUS_DELETED
    assert table.delete(1, m.ipv4("10.1.0.0"), 16) == m.STATUS_NOT_FOUND
    assert table.length_count[16] == 0
    assert table.bitmap() == 0


def test_bad_requests_leave_table_unchanged():
    table = m.RouteTable()
    table.insert(1, 0, 0, 9)
    before = table.copy()
    for op, length in ((0, 8), (3, 8), (m.OP_INSERT, 33), (m.OP_INSERT, 63), (m.OP_DELETE, 33)):
        update = m.make_update(op, 1, length, 1, m.ipv4("10.0.0.0"), 7)
        assert table.apply(update) == m.STATUS_BAD_REQUEST
    assert table.word_a == before.word_a
    assert table.word_b == before.word_b
    assert table.length_count == before.length_count


def same_bucket_routes(length, vrf, count, seed=1):
    """Routes of one length whose hash_a and hash_b both agree."""
    generator = random.Random(seed)
    groups = {}
    while True:
        prefix = m.mask_prefix(generator.getrandbits(32), length)
        v = m.hash_value(length, vrf, prefix)
        group = groups.setdefault((m.hash_a(v), m.hash_b(v)), set())
        group.add(prefix)
        if len(group) == count:
            return sorted(group)


def test_bucket_refuses_fifth_route():
    prefixes = same_bucket_routes(20, 3, 5)
    table = m.RouteTable()
    statuses = [table.insert(3, prefix, 20, index + 1) for index, prefix in enumerate(prefixes)]
    assert statuses == [0, 0, 0, 0, 3]
    # A on a tie, then the word with more empty entries
    assert [table.placement(3, prefix, 20) for prefix in prefixes[:4]] == \
        [("A", 0), ("B", 0), ("A", 1), ("B", 1)]
    assert table.placement(3, prefixes[4], 20) is None
    assert table.insert(3, prefixes[2], 20, 0x99) == m.STATUS_REPLACED
    assert table.delete(3, prefixes[1], 20) == m.STATUS_DELETED
    assert table.insert(3, prefixes[4], 20, 5) == m.STATUS_INSERTED
    assert table.placement(3, prefixes[4], 20) == ("B", 0)
    assert table.length_count[20] == 4


def test_other_length_of_same_bank_does_not_match():
    # lengths 20 and 24 share bank 0 and differ in code
    table = m.RouteTable()
    prefix = m.ipv4("10.1.0.0")
    assert table.insert(1, prefix, 20, 1) == m.STATUS_INSERTED
    assert table.delete(1, prefix, 24) == m.STATUS_NOT_FOUND
    assert table.insert(1, prefix, 24, 2) == m.STATUS_INSERTED
    assert table.next_hop(1, prefix, 20) == 1
    assert table.next_hop(1, prefix, 24) == 2


# LONGEST-PREFIX MATCH

def lpm_table():
    table = m.RouteTable()
    table.insert(1, 0, 0, 9)
    table.insert(1, m.ipv4("10.0.0.0"), 8, 1)
    table.insert(1, m.ipv4("10.1.0.0"), 16, 2)
    table.insert(1, m.ipv4("10.1.2.0"), 24, 3)
    table.insert(2, m.ipv4("10.1.2.3"), 32, 4)
    return table


@pytest.mark.parametrize("vrf, destination, expected", [
    (1, "10.1.2.7", (1, 3)),
    (1, "10.1.3.1", (1, 2)),
    (1, "10.2.0.0", (1, 1)),
    (1, "11.0.0.0", (1, 9)),
    (2, "10.1.2.3", (1, 4)),
    (2, "10.1.2.4", (0, 0)),
    (3, "10.1.2.3", (0, 0)),
])
def test_lookup(vrf, destination, expected):
    assert lpm_table().lookup(m.make_key(vrf, m.ipv4(destination))) == expected


def test_lookup_after_delete_falls_back():
    table = lpm_table()
    table.delete(1, m.ipv4("10.1.2.0"), 24)
    assert table.lookup(m.make_key(1, m.ipv4("10.1.2.7"))) == (1, 2)
    table.delete(1, 0, 0)
    assert table.lookup(m.make_key(1, m.ipv4("11.0.0.0"))) == (0, 0)


def test_lookup_matches_brute_force():
    generator = random.Random(3)
    table = m.RouteTable()
    routes = {}
    for _ in range(400):
        length = generator.choice([0, 1, 7, 8, 15, 16, 23, 24, 31, 32])
        vrf = generator.randrange(3)
        prefix = m.mask_prefix(generator.choice([0x0A000000, 0x0A010000, 0xC0A80000])
                               | generator.getrandbits(32 - 8), length)
        next_hop = generator.getrandbits(16)
        if table.insert(vrf, prefix, length, next_hop) in (m.STATUS_INSERTED, m.STATUS_REPLACED):
            routes[(vrf, prefix, length)] = next_hop
    for _ in range(2000):
        key = m.make_key(generator.randrange(3),
                         generator.choice([0x0A000000, 0x0A010000, 0xC0A80000]) | generator.getrandbits(24))
        best = max((length for (vrf, prefix, length) in routes if m.covers(vrf, prefix, length, key)),
                   default=None)
        expected = (0, 0)
        if best is not None:
            vrf, destination = m.split_key(key)
            expected = (1, routes[(vrf, m.mask_prefix(destination, best), best)])
        assert table.lookup(key) == expected


# RESULT RULE

def test_versions_between_acknowledged_and_accepted():
    versions = m.VersionedTable()
    key = m.make_key(1, m.ipv4("10.1.2.3"))
    assert versions.accept(m.make_update(m.OP_INSERT, 1, 16, 1, m.ipv4("10.1.0.0"), 0x10)) == 0
    assert versions.acceptable(key) == {(0, 0), (1, 0x10)}
    assert versions.acknowledge() == 0
    assert versions.acceptable(key) == {(1, 0x10)}
    versions.accept(m.make_update(m.OP_INSERT, 2, 24, 1, m.ipv4("10.1.2.0"), 0x20))
    assert versions.result_is_acceptable(key, 1, 0x10)
    assert versions.result_is_acceptable(key, 1, 0x20)
    versions.acknowledge()
    assert not versions.result_is_acceptable(key, 1, 0x10)
    with pytest.raises(ValueError):
        versions.acknowledge()


# RING

def test_frame_layout():
    frame = m.make_frame(3, 1, 0x02, 0x11223344, last=0x5A)
    assert frame == [3, 1, 2, 0x44, 0x33, 0x22, 0x11, 0x5A]
    assert m.frame_word(frame) == 0x5A11223344020103


def test_frame_passed_on_with_hop_decremented():
    registers = m.Registers()
    frame = m.make_frame(2, 1, m.REG_SCRATCH, 0xDEAD, last=0x77)
    assert m.ring_node(frame, registers, m.RouteTable()) == [1, 1, 2, 0xAD, 0xDE, 0, 0, 0x77]
    assert registers.scratch == 0


def test_done_frame_passed_unchanged():
    frame = m.make_frame(0, 0, m.REG_ID, 0, done=1, status=1)
    assert m.ring_node(frame, m.Registers(), m.RouteTable()) == frame


def test_served_frames():
    registers = m.Registers()
    table = lpm_table()
    read_id = m.ring_node(m.make_frame(0, 0, m.REG_ID, 0), registers, table)
    assert read_id == [0, 0x80, 0, 0x01, 0x4D, 0x50, 0x4C, 0]
    write = m.ring_node(m.make_frame(0, 1, m.REG_SCRATCH, 0xCAFE0001), registers, table)
    assert write == [0, 0x81, 2, 0x01, 0x00, 0xFE, 0xCA, 0]
    assert m.frame_fields(m.ring_node(m.make_frame(0, 0, m.REG_SCRATCH, 0), registers, table))["data"] == 0xCAFE0001
    count = m.ring_node(m.make_frame(0, 0, m.REG_COUNT_BASE + 24, 0), registers, table)
    assert m.frame_fields(count)["data"] == 1
    bitmap = m.ring_node(m.make_frame(0, 0, m.REG_BITMAP_LOW, 0), registers, table)
    assert m.frame_fields(bitmap)["data"] == (1 << 0) | (1 << 8) | (1 << 16) | (1 << 24)
    high = m.ring_node(m.make_frame(0, 0, m.REG_BITMAP_HIGH, 0), registers, table)
    assert m.frame_fields(high)["data"] == 1


def test_bad_accesses():
    registers = m.Registers()
    table = m.RouteTable()
    for address in (0x03, 0x0F, 0x31, 0x3A, 0x45, 0x47, 0x60, 0xFF):
        out = m.ring_node(m.make_frame(0, 0, address, 0x1234), registers, table)
        assert m.frame_fields(out)["status"] == m.RING_BAD
        assert m.frame_fields(out)["data"] == 0x1234
    for address in (m.REG_ID, m.REG_STATUS, m.REG_COUNT_BASE, m.REG_BITMAP_LOW):
        out = m.ring_node(m.make_frame(0, 1, address, 1), registers, table)
        assert m.frame_fields(out)["status"] == m.RING_BAD


def test_event_counters_clear_on_write():
    registers = m.Registers()
    registers.count(2, m.EVT_MERGE, 5)
    address = m.event_address(2, m.EVT_MERGE)
    assert address == 0x52
    assert registers.read(address, m.RouteTable()) == 5
    m.ring_node(m.make_frame(0, 1, address, 0x1234), registers, m.RouteTable())
    assert registers.read(address, m.RouteTable()) == 0
    registers.count(0, m.EVT_HIT, 0xFFFF_FFFF)
    registers.count(0, m.EVT_HIT, 2)
    assert registers.read(m.event_address(0, m.EVT_HIT), m.RouteTable()) == 1


def test_clk_in_reset_gives_status_two():
    registers = m.Registers()
    out = m.ring_node(m.make_frame(0, 1, m.REG_SCRATCH, 7), registers, m.RouteTable(), clk_in_reset=True)
    assert m.frame_fields(out)["status"] == m.RING_RESET
    assert registers.scratch == 0


def samples(*bursts, gap=1):
    stream = []
    for burst in bursts:
        stream += [(1, byte) for byte in burst] + [(0, 0)] * gap
    return stream


def test_bursts_other_than_eight_are_discarded():
    frame = list(range(1, 9))
    assert m.receive_frames(samples(frame)) == [frame]
    assert m.receive_frames(samples(frame[:7], frame + [9], frame)) == [frame]
    assert m.receive_frames(samples([1])) == []


def test_input_ignored_until_valid_low_after_reset():
    # reset released with the last 8 bytes of a longer burst still to come
    frame = list(range(1, 9))
    stream = [(1, byte) for byte in frame] + [(0, 0)]
    assert m.receive_frames(stream, after_reset=True) == []
    assert m.receive_frames(stream) == [frame]
    assert m.receive_frames([(0, 0)] + stream, after_reset=True) == [frame]


def test_every_length_is_reachable():
    # destination with its top L bits set matches length L and no longer one
    table = m.RouteTable()
    for length in range(33):
        assert table.insert(5, 0xFFFF_FFFF, length, length + 100) == m.STATUS_INSERTED
    for length in range(33):
        assert table.lookup(m.make_key(5, m.length_mask(length))) == (1, length + 100)
    assert table.bitmap() == (1 << 33) - 1
    assert table.length_count == [1] * 33


# CASE FILES

def test_case_files_are_current(tmp_path):
    import pathlib
    import subprocess
    import sys
    here = pathlib.Path(__file__).resolve().parent
    subprocess.run([sys.executable, str(here / "make_cases.py"), "--out", str(tmp_path)], check=True)
    committed = here.parent / "tests" / "cases"
    generated = sorted(tmp_path.glob("*.hex"))
    assert generated
    for path in generated:
        assert (committed / path.name).read_text() == path.read_text(), path.name
