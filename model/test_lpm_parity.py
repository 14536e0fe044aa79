import random

import pytest

import lpm_model as m
import lpm_parity as p


def key_in_set(index, n):
    """Key of VRF 1 under 10.1.0.0/16 that folds to the set."""
    third = 3 + n
    return m.make_key(1, (0x0A01 << 16) | (third << 8) | (index ^ 0x0A ^ third))


def filled_set(lane, index, count, first=0):
    keys = []
    for n in range(count):
        key = key_in_set(index, first + n)
        outcome = lane.lookup(key)
        assert outcome.action == "allocate" and outcome.victim == n
        lane.fill(key, 1, 0x6000 + n)
        lane.write_fill()
        keys.append(key)
    return keys


# WORD LAYOUT

def test_set_index():
    assert p.cache_set(0) == 0
    assert p.cache_set(key_in_set(0, 0)) == 0
    assert p.cache_set(key_in_set(0x5A, 7)) == 0x5A
    assert p.cache_set(m.make_key(0xF01, 0)) == 0x0F ^ 0x01


def test_word_by_hand():
    # key 1 is covered bit 16 (group 1), valid is covered bit 60 (group 0)
    assert p.make_word(1, 0) == 0xB000_0000_0001_0000
    # next hop bits 0 and 1 are groups 0 and 1, and bit 0 evens out the valid bit
    assert p.make_word(0, 0x0003) == 0xA000_0000_0000_0003
    assert p.make_word(0, 0) == 0x9000_0000_0000_0000


def test_group_sizes():
    sizes = [0] * p.GROUPS
    for bit in range(p.COVERED_BITS):
        sizes[bit % p.GROUPS] += 1
    assert sizes == [21, 20, 20]
    word_groups = [p.word_bit_group(bit) for bit in range(64)]
    assert word_groups[60:64] == [0, 1, 2, 0]
    assert [word_groups.count(group) for group in range(3)] == [22, 21, 21]


def test_adjacent_bits_fall_in_different_groups():
    for first in range(62):
        assert len({p.word_bit_group(first + i) for i in range(3)}) == 3


def test_zero_word_passes_and_is_invalid():
    assert not p.fails(0)
    assert p.syndrome(0) == 0


def test_single_flips():
    generator = random.Random(3)
    for _ in range(20):
        word = p.make_word(generator.getrandbits(44), generator.getrandbits(16))
        assert not p.fails(word)
        for bit in range(63):
            assert p.fails(word ^ (1 << bit)), bit
            assert p.syndrome(word ^ (1 << bit)) == 1 << p.word_bit_group(bit)
        # a valid bit flipped to 0 turns the word invalid, which is not checked
        assert not p.fails(word ^ (1 << p.VALID_BIT))


def test_flips_of_an_invalid_word():
    # valid set on the zero word: group 0 is odd
    assert p.fails(1 << p.VALID_BIT)
    for bit in range(63):
        assert not p.fails(1 << bit)


def test_odd_and_even_flips_per_group():
    word = p.make_word(key_in_set(9, 4), 0x1234)
    bits = {group: [bit for bit in range(64) if p.word_bit_group(bit) == group] for group in range(3)}
    for group in range(3):
        assert p.fails(word ^ (1 << bits[group][0]) ^ (1 << bits[group][5]) ^ (1 << bits[group][9]))
        assert not p.fails(word ^ (1 << bits[group][0]) ^ (1 << bits[group][5]))
    assert p.fails(word ^ (1 << bits[0][1]) ^ (1 << bits[1][1]))
    assert p.fails(word ^ 0b111)


# CASE ROWS

def test_error_in_the_keys_way_alone():
    lane = p.ParityLane()
    a, k = filled_set(lane, 5, 2)
    lane.flip(5, 1, 1 << 4)
    outcome = lane.lookup(k)
    assert not outcome.hit and outcome.action == "allocate" and outcome.victim == 1
    assert outcome.recorded == (5, 1)
    lane.fill(k, 1, 0x6001)
    lane.write_fill()
    assert lane.clear is None
    assert lane.lookup(k).hit and lane.lookup(a).hit


def test_error_below_an_invalid_way_leaves_the_failed_word_until_the_clear():
    lane = p.ParityLane()
    filled_set(lane, 6, 3)
    k = key_in_set(6, 1)
    lane.write(6, 0, 0)
    lane.flip(6, 1, 1 << 30)
    outcome = lane.lookup(k)
    assert outcome.victim == 0 and outcome.recorded == (6, 1)
    lane.land_clear()
    assert lane.words[6][1] == 0
    lane.fill(k, 1, 0x6001)
    lane.write_fill()
    assert lane.lookup(k).way == 0


def test_key_in_two_ways_hits_from_the_passing_way():
    lane = p.ParityLane()
    a, k = filled_set(lane, 7, 2)
    lane.flip(7, 3, p.make_word(k, 0x6001))
    lane.flip(7, 1, 1 << 61)
    outcome = lane.lookup(k)
    assert outcome.hit and outcome.way == 3 and outcome.recorded == (7, 1)
    lane.land_clear()
    assert lane.words[7][1] == 0 and lane.lookup(k).way == 3


def test_error_in_another_keys_way():
    lane = p.ParityLane()
    a, j, c, d = filled_set(lane, 8, 4)
    lane.flip(8, 1, 1 << 17)
    k = key_in_set(8, 9)
    outcome = lane.lookup(k)
    assert outcome.victim == 1 and lane.round_robin == 0
    lane.fill(k, 1, 0x6009)
    lane.write_fill()
    assert lane.lookup(j).action == "allocate"
    assert [lane.lookup(key).hit for key in (a, k, c, d)] == [True] * 4


def test_valid_flipped_to_zero_is_no_error():
    lane = p.ParityLane()
    a, k = filled_set(lane, 9, 2)
    lane.flip(9, 1, 1 << p.VALID_BIT)
    outcome = lane.lookup(k)
    assert outcome.failing == [] and outcome.recorded is None and outcome.victim == 1
    lane.flip(9, 1, 1 << p.VALID_BIT)
    assert lane.lookup(k).hit


def test_valid_flipped_to_one_on_a_zero_word():
    lane = p.ParityLane()
    lane.flip(0, 0, 1 << p.VALID_BIT)
    outcome = lane.lookup(0)
    assert not outcome.hit and outcome.failing == [0] and outcome.victim == 0
    assert outcome.recorded == (0, 0)


def test_queued_fill_to_the_clears_way_cancels_it():
    lane = p.ParityLane()
    a, k = filled_set(lane, 10, 2)
    lane.flip(10, 1, 1 << 40)
    assert lane.lookup(k).victim == 1
    lane.fill(k, 1, 0x6001)
    with pytest.raises(ValueError):
        lane.land_clear()
    # a later read while the fill waits merges into the returning entry, and records nothing
    outcome = lane.lookup(k)
    assert outcome.action == "merge" and outcome.failing == [1] and outcome.recorded is None
    lane.write_fill()
    assert lane.clear is None and lane.lookup(k).hit


def test_pending_clear_way_never_matches():
    lane = p.ParityLane()
    a, k = filled_set(lane, 11, 2)
    lane.flip(11, 1, 1 << 2)
    lane.lookup(k)
    lane.flip(11, 1, 1 << 2)
    outcome = lane.lookup(k)
    assert not outcome.hit and outcome.failing == [1] and outcome.recorded is None
    lane.land_clear()
    assert lane.words[11][1] == 0


def test_second_failing_way_waits_for_the_clear():
    lane = p.ParityLane()
    first = filled_set(lane, 12, 2)
    second = filled_set(lane, 13, 2, first=4)
    lane.flip(12, 1, 1 << 3)
    lane.flip(13, 1, 1 << 3)
    assert lane.lookup(first[1]).recorded == (12, 1)
    assert lane.lookup(second[1]).recorded is None
    assert p.fails(lane.words[13][1])
    lane.land_clear()
    assert lane.lookup(second[1]).recorded == (13, 1)


def test_two_new_keys_take_the_failing_way():
    lane = p.ParityLane()
    filled_set(lane, 14, 4)
    lane.flip(14, 2, 1 << 7)
    first = lane.lookup(key_in_set(14, 20))
    second = lane.lookup(key_in_set(14, 21))
    assert first.victim == 2 and second.victim == 2
    assert first.recorded == (14, 2) and second.recorded is None
    assert lane.round_robin == 0


def test_scan_clears_failing_ways_outside_the_prefix():
    lane = p.ParityLane()
    a, k = filled_set(lane, 15, 2)
    lane.flip(15, 1, 1 << 9)
    lane.flip(15, 0, (1 << 0) | (1 << 3))
    assert lane.scan_set(15, 2, 0xC0A8_4D00, 24) == [1]
    assert lane.words[15][1] == 0
    assert lane.words[15][0] == p.make_word(a, 0x6000) ^ 0b1001


def test_scan_write_back_cancels_the_clear():
    lane = p.ParityLane()
    a, k = filled_set(lane, 16, 2)
    lane.flip(16, 1, 1 << 50)
    lane.lookup(k)
    lane.scan_set(16, 2, 0xC0A8_4D00, 24)
    assert lane.clear is None and lane.words[16][1] == 0


def test_scan_leaves_a_restored_word_to_the_clear():
    lane = p.ParityLane()
    a, k = filled_set(lane, 17, 2)
    lane.flip(17, 1, 1 << 50)
    lane.lookup(k)
    lane.flip(17, 1, 1 << 50)
    assert lane.scan_set(17, 2, 0xC0A8_4D00, 24) == []
    assert lane.clear == (17, 1)


def test_double_flip_in_one_group_is_not_detected():
    lane = p.ParityLane()
    a, k = filled_set(lane, 18, 2)
    lane.flip(18, 1, 0b1001)
    outcome = lane.lookup(k)
    assert outcome.hit and outcome.next_hop == 0x6001 ^ 0b1001 and outcome.recorded is None
    # key bits 0 and 24 share group 1 and keep the set index
    changed = k ^ (1 | (1 << 24))
    lane.flip(18, 1, 0b1001 | (1 << 16) | (1 << 40))
    assert p.cache_set(changed) == 18
    assert lane.lookup(changed).hit and lane.lookup(k).action == "allocate"


def test_errors_in_all_four_ways():
    lane = p.ParityLane()
    a, b, c, d = filled_set(lane, 19, 4)
    for way in range(4):
        lane.flip(19, way, 1 << (5 + way))
    k = key_in_set(19, 30)
    outcome = lane.lookup(k)
    assert outcome.victim == 0 and outcome.recorded == (19, 0)
    lane.fill(k, 1, 0x6030)
    lane.write_fill()
    for way, key in ((1, b), (2, c), (3, d)):
        outcome = lane.lookup(key)
        assert outcome.victim == way and outcome.recorded == (19, way)
        lane.land_clear()
        lane.fill(key, 1, 0x6000 + way)
        lane.write_fill()
    assert lane.round_robin == 0
    assert lane.lookup(a).victim == 0 and lane.round_robin == 1


def test_stuck_valid_bit_fails_after_every_clear():
    lane = p.ParityLane()
    filled_set(lane, 20, 3)
    for _ in range(3):
        lane.words[20][3] |= 1 << p.VALID_BIT
        outcome = lane.lookup(key_in_set(20, 0))
        assert outcome.hit and outcome.recorded == (20, 3)
        lane.land_clear()


# CASE FILE

def test_parity_case_file_is_current(tmp_path):
    import pathlib
    import subprocess
    import sys
    here = pathlib.Path(__file__).resolve().parent
    subprocess.run([sys.executable, str(here / "make_parity_cases.py"), "--out", str(tmp_path)], check=True)
    committed = here.parent / "tests" / "cases" / "parity_words.hex"
    assert committed.read_text() == (tmp_path / "parity_words.hex").read_text()
