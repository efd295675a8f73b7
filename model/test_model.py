#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-test of the reference model
# ============================================================================

import random
import signal
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mie_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
X = 2
TOP = 1 << 63


def polynomial_mod(a, b):
    # Long division of the full product, written apart from gf_mul on purpose.
    product = 0
    for bit in range(64):
        if (b >> bit) & 1:
            product ^= a << bit
    while product.bit_length() > 64:
        product ^= m.POLY << (product.bit_length() - 65)
    return product


# ----------------------------------------------------------------------------
# Field facts
# ----------------------------------------------------------------------------

def test_hand_checked_products():
    assert m.gf_mul(TOP, X) == 0x1B
    assert m.gf_mul(X, TOP) == 0x1B
    assert m.gf_mul(3, 3) == 5
    assert m.gf_mul(TOP, TOP) == 0xC00000000000005A
    assert m.gf_mul(0x1B, 1) == 0x1B
    assert m.gf_pow(X, 64) == 0x1B


def test_zero_and_one():
    rng = random.Random(1)
    for _ in range(50):
        a = rng.getrandbits(64)
        assert m.gf_mul(a, 0) == 0
        assert m.gf_mul(0, a) == 0
        assert m.gf_mul(a, 1) == a
        assert m.gf_mul(1, a) == a


def test_field_laws():
    rng = random.Random(2)
    for _ in range(200):
        a, b, c = (rng.getrandbits(64) for _ in range(3))
        assert m.gf_mul(a, b) == m.gf_mul(b, a)
        assert m.gf_mul(m.gf_mul(a, b), c) == m.gf_mul(a, m.gf_mul(b, c))
        assert m.gf_mul(a, b ^ c) == m.gf_mul(a, b) ^ m.gf_mul(a, c)
        assert m.gf_mul(a, b) < (1 << 64)


def test_against_long_division():
    rng = random.Random(3)
    values = [0, 1, X, TOP, m.MASK64] + [rng.getrandbits(64) for _ in range(100)]
    for a in values:
        b = rng.getrandbits(64)
        assert m.gf_mul(a, b) == polynomial_mod(a, b)
    assert m.gf_mul(m.MASK64, m.MASK64) == polynomial_mod(m.MASK64, m.MASK64)


def test_field_order():
    # The polynomial is irreducible, so every nonzero element has order dividing 2^64 - 1.
    rng = random.Random(4)
    for _ in range(4):
        a = rng.getrandbits(64) | 1
        assert m.gf_mul(a, a) < (1 << 64)
        assert m.gf_pow(a, (1 << 64) - 1) == 1
        assert m.gf_pow(a, 1 << 64) == a


# ----------------------------------------------------------------------------
# Engine behaviour
# ----------------------------------------------------------------------------

KEY = 0x0123456789ABCDEF
BASE = 0x12345


def engine(coarse=()):
    unit = m.Engine(map_fill=m.FINE)
    unit.apb_write(m.REG_MAP_BASE, BASE)
    for chunk_index in coarse:
        assert not unit.set_class(address(chunk_index, 0), m.COARSE)
    unit.load_key(KEY)
    unit.apb_write(m.REG_CTRL, 1)
    return unit


def address(chunk_index, line_index):
    return ((BASE << 14 | chunk_index) << 6) | line_index


def words_of(addr):
    rng = random.Random(addr)
    return [rng.getrandbits(64) for _ in range(8)]


def pad_of(direction, addr):
    return random.Random(addr * 2 + direction + 7).getrandbits(64)


def send(unit, direction, addr, **options):
    unit.line(direction, addr, words_of(addr), **options)
    unit.pad(direction, addr, pad_of(direction, addr))


def chunk_mac(chunk_index):
    unit = engine(coarse=[chunk_index])
    for index in range(64):
        send(unit, m.WRITE, address(chunk_index, index))
    (result,) = unit.take_results()
    return result.data


def test_line_hash_definition():
    powers = m.word_powers(KEY)
    words = words_of(5)
    expected = 0
    for i, word in enumerate(words):
        expected ^= m.gf_mul(word, m.gf_pow(KEY, i + 1))
    assert m.line_hash(words, powers) == expected
    assert m.line_hash([1] + [0] * 7, powers) == KEY


def test_fine_write_and_read():
    unit = engine()
    addr = address(3, 9)
    send(unit, m.WRITE, addr)
    (result,) = unit.take_results()
    mac = (m.line_hash(words_of(addr), m.word_powers(KEY)) ^ pad_of(m.WRITE, addr)) & m.MASK56
    assert result == m.Result(m.WRITE, m.LINE, m.OK, addr, mac)

    read_pad = pad_of(m.READ, addr)
    good = mac ^ ((pad_of(m.WRITE, addr) ^ read_pad) & m.MASK56)
    unit.expected(m.LINE, addr, good | (0xAB << 56))
    send(unit, m.READ, addr)
    assert unit.take_results() == [m.Result(m.READ, m.LINE, m.OK, addr, 0)]
    unit.expected(m.LINE, addr, good ^ 1)
    send(unit, m.READ, addr)
    assert unit.take_results()[0].status == m.MISMATCH


def test_coarse_order_free_and_pads():
    reference = chunk_mac(7)
    unit = engine(coarse=[7])
    order = list(range(64))
    random.Random(5).shuffle(order)
    for index in order:
        send(unit, m.WRITE, address(7, index))
    (result,) = unit.take_results()
    assert result == m.Result(m.WRITE, m.CHUNK, m.OK, address(7, 0), reference)

    powers = m.position_powers(KEY)
    total = 0
    for index in range(64):
        addr = address(7, index)
        total ^= m.gf_mul(m.line_hash(words_of(addr), m.word_powers(KEY)), powers[index])
        total ^= pad_of(m.WRITE, addr)
    assert total == reference


def test_read_chunk_verify():
    for expected_first in (True, False):
        unit = engine(coarse=[7])
        reference = chunk_mac(7)
        read_mac = reference
        for index in range(64):
            addr = address(7, index)
            read_mac ^= pad_of(m.WRITE, addr) ^ pad_of(m.READ, addr)
        if expected_first:
            unit.expected(m.CHUNK, address(7, 33), read_mac)
        for index in range(64):
            send(unit, m.READ, address(7, index))
            if index == 20 and not expected_first:
                unit.expected(m.CHUNK, address(7, 0), read_mac)
        assert unit.take_results() == [m.Result(m.READ, m.CHUNK, m.OK, address(7, 0), 0)]

    unit = engine(coarse=[7])
    for index in range(64):
        send(unit, m.READ, address(7, index))
    unit.expected(m.CHUNK, address(7, 0), 1)
    assert unit.take_results()[0].status == m.MISMATCH


def test_chunk_mac_after_waiting_line():
    unit = engine(coarse=[7])
    reference = chunk_mac(7)
    read_mac = reference
    for index in range(64):
        addr = address(7, index)
        read_mac ^= pad_of(m.WRITE, addr) ^ pad_of(m.READ, addr)
    chunk = m.Result(m.READ, m.CHUNK, m.OK, address(7, 0), 0)

    # The next read's MAC comes while the first read's last line waits for its pad
    unit.expected(m.CHUNK, address(7, 0), read_mac)
    for index in range(63):
        send(unit, m.READ, address(7, index))
    last = address(7, 63)
    unit.line(m.READ, last, words_of(last))
    unit.expected(m.CHUNK, address(7, 0), read_mac)
    assert unit.take_results() == []
    unit.pad(m.READ, last, pad_of(m.READ, last))
    assert unit.take_results() == [chunk]
    for index in range(64):
        send(unit, m.READ, address(7, index))
    assert unit.take_results() == [chunk]
    assert unit.idle() == 1


def second_read_pad(addr):
    return random.Random(addr * 3 + 11).getrandbits(64)


def test_next_read_behind_completing_line():
    first_mac = read_chunk_mac(7, KEY)
    second_mac = 0
    for index in range(64):
        addr = address(7, index)
        second_mac ^= m.gf_mul(m.line_hash(words_of(addr), m.word_powers(KEY)), m.gf_pow(KEY, 8 * index))
        second_mac ^= second_read_pad(addr)
    chunk = m.Result(m.READ, m.CHUNK, m.OK, address(7, 0), 0)
    order = list(range(64))
    random.Random(6).shuffle(order)
    last = address(7, order[63])

    # R1's MAC on the second beat of its last line L, R2's lines behind it
    unit = engine(coarse=[7])
    for index in order[:63]:
        send(unit, m.READ, address(7, index))
    unit.pad(m.READ, last, pad_of(m.READ, last))
    for index in range(64):
        unit.pad(m.READ, address(7, index), second_read_pad(address(7, index)))
    unit.line(m.READ, last, words_of(last))
    unit.expected(m.CHUNK, address(7, 5), first_mac)
    assert unit.take_results() == [chunk]
    for index in range(64):
        unit.line(m.READ, address(7, index), words_of(address(7, index)))
    assert unit.take_results() == []
    unit.expected(m.CHUNK, address(7, 9), second_mac)
    assert unit.take_results() == [chunk]
    assert unit.idle() == 1

    # R2's first line taken on the MAC's edge acts first and is a duplicate
    unit = engine(coarse=[7])
    for index in order[:63]:
        send(unit, m.READ, address(7, index))
    send(unit, m.READ, last)
    first = address(7, 0)
    send(unit, m.READ, first)
    unit.expected(m.CHUNK, address(7, 5), first_mac)
    assert unit.take_results() == [m.Result(m.READ, m.LINE, m.DUPLICATE, first, 0), chunk]
    for index in range(1, 64):
        addr = address(7, index)
        unit.line(m.READ, addr, words_of(addr))
        unit.pad(m.READ, addr, second_read_pad(addr))
    unit.expected(m.CHUNK, address(7, 9), second_mac)
    unit.line(m.READ, first, words_of(first))
    unit.pad(m.READ, first, second_read_pad(first))
    assert unit.take_results() == [chunk]
    assert unit.idle() == 1


def test_duplicate_write_closes_read_stays():
    unit = engine(coarse=[7])
    send(unit, m.WRITE, address(7, 4))
    send(unit, m.WRITE, address(7, 4))
    assert [(r.kind, r.status) for r in unit.take_results()] == [(m.LINE, m.DUPLICATE), (m.CHUNK, m.INCOMPLETE)]
    assert unit.context_of(m.WRITE, address(7, 0) >> 6) is None

    send(unit, m.READ, address(7, 4))
    send(unit, m.READ, address(7, 4))
    assert [(r.kind, r.status) for r in unit.take_results()] == [(m.LINE, m.DUPLICATE)]
    assert unit.context_of(m.READ, address(7, 0) >> 6) is not None


def test_conflict_and_expected_cases():
    first = 0x0102
    second = 0x0201
    assert m.slot_of((BASE << 14) | first) == m.slot_of((BASE << 14) | second)
    unit = engine(coarse=[first, second])
    send(unit, m.WRITE, address(first, 0))
    send(unit, m.WRITE, address(second, 0))
    assert unit.take_results() == [m.Result(m.WRITE, m.LINE, m.CONFLICT, address(second, 0), 0)]

    unit.expected(m.CHUNK, address(first, 0), 5)
    unit.expected(m.CHUNK, address(first, 0), 5)
    unit.expected(m.CHUNK, address(second, 0), 5)
    unit.expected(m.CHUNK, address(first, 0), 5, key_id=1)
    statuses = [r.status for r in unit.take_results()]
    assert statuses == [m.DUPLICATE, m.CONFLICT, m.KEY]


def test_partial_write_closes_coarse():
    unit = engine(coarse=[7])
    send(unit, m.WRITE, address(7, 1))
    send(unit, m.WRITE, address(7, 2), partial=True)
    results = unit.take_results()
    assert [(r.kind, r.status) for r in results] == [(m.LINE, m.OK), (m.CHUNK, m.INCOMPLETE)]
    assert results[0].data != 0


def test_error_statuses():
    unit = engine()
    send(unit, m.WRITE, address(1, 1), beats=1)
    send(unit, m.WRITE, address(1, 2), key_id=1)
    unit.write_line(address(1, 3), words_of(3))
    unit.pad(m.WRITE, address(1, 4), 0)
    unit.expected(m.LINE, address(1, 6), 0)
    send(unit, m.READ, address(1, 5))
    statuses = [r.status for r in unit.take_results()]
    assert statuses == [m.INCOMPLETE, m.KEY, m.PAD, m.EXPECTED]


def test_malformed_consumes_expected():
    unit = engine()
    unit.expected(m.LINE, address(1, 1), 0)
    unit.expected(m.LINE, address(1, 2), 0)
    unit.read_line(address(1, 1), None, beats=3)
    unit.pad(m.READ, address(1, 1), 0)
    send(unit, m.READ, address(1, 2))
    statuses = [r.status for r in unit.take_results()]
    assert statuses == [m.INCOMPLETE, m.MISMATCH]


def test_sweep_closes_old_context():
    unit = engine(coarse=[7])
    unit.apb_write(m.REG_SWEEP_AGE, 0)
    unit.apb_write(m.REG_SWEEP_INTERVAL, 4)
    send(unit, m.WRITE, address(7, 0))
    unit.advance(4 * 255)
    assert unit.take_results() == []
    unit.advance(4 * 512)
    assert unit.take_results() == [m.Result(m.WRITE, m.CHUNK, m.INCOMPLETE, address(7, 0), 0)]


def test_map_write_refused_while_open():
    unit = engine(coarse=[7])
    send(unit, m.READ, address(7, 0))
    assert unit.set_class(address(7, 0), m.FINE) is True
    assert unit.apb_read(m.REG_MAP_CLASS) == (m.COARSE, False)
    unit.apb_write(m.REG_SWEEP_INTERVAL, 1)
    unit.advance(256 * 3)
    assert unit.take_results()[0].status == m.INCOMPLETE
    assert unit.set_class(address(7, 0), m.FINE) is False


def test_registers():
    unit = m.Engine()
    assert unit.apb_read(m.REG_ID) == (0x4D494501, False)
    assert unit.apb_read(m.REG_STATUS) == (2, False)
    assert unit.apb_read(0x00C) == (0, True)
    assert unit.apb_read(0x006) == (0, True)
    assert unit.apb_write(0x005, 1) is True
    assert unit.apb_write(0x038, 1) is True
    assert unit.apb_write(m.REG_ID, 0) is False
    assert unit.apb_write(m.REG_KEY_INDEX, 8) is False
    assert unit.apb_write(m.REG_KEY_DATA_HI, 1) is True
    assert unit.apb_write(m.REG_KEY_INDEX, 0x1108) is False
    assert unit.apb_write(m.REG_KEY_DATA_HI, 1) is False
    assert unit.apb_read(m.REG_KEY_DATA_HI) == (0, False)
    assert unit.apb_read(m.REG_KEY_INDEX) == (0x1108, False)


def test_disabled_discards_and_realigns():
    unit = engine()
    unit.apb_write(m.REG_CTRL, 0)
    send(unit, m.WRITE, address(1, 1))
    unit.expected(m.LINE, address(1, 1), 0)
    assert unit.take_results() == [] and unit.idle()
    unit.apb_write(m.REG_CTRL, 1)
    send(unit, m.WRITE, address(1, 2))
    assert unit.take_results()[0].status == m.OK


def test_disable_keeps_pads_of_waiting_lines():
    unit = engine()
    unit.write_line(address(1, 1), words_of(1))
    unit.pad(m.WRITE, address(9, 9), 0)
    unit.apb_write(m.REG_CTRL, 1)
    assert unit.take_results()[0].status == m.PAD
    unit.write_line(address(1, 2), words_of(2))
    unit.apb_write(m.REG_CTRL, 0)
    unit.pad(m.WRITE, address(1, 2), pad_of(m.WRITE, address(1, 2)))
    unit.pad(m.WRITE, address(1, 3), 0)
    assert [r.status for r in unit.take_results()] == [m.OK]
    assert unit.idle()


def test_core_reset_keeps_map_and_positions():
    unit = engine(coarse=[7])
    unit.core_reset()
    assert unit.apb_read(m.REG_CTRL) == (0, False)
    assert unit.words == [[0] * 8, [0] * 8]
    unit.apb_write(m.REG_MAP_BASE, BASE)
    unit.apb_write(m.REG_MAP_INDEX, 7)
    assert unit.apb_read(m.REG_MAP_CLASS) == (m.COARSE, False)
    assert unit.position[(0, 1)] == m.gf_pow(KEY, 8)


def test_result_groups():
    unit = engine(coarse=[7])
    send(unit, m.WRITE, address(7, 4))
    send(unit, m.WRITE, address(7, 4))
    send(unit, m.WRITE, address(2, 0))
    groups = [unit.result_group(r) for r in unit.take_results()]
    assert groups == ["context", "context", "line"]


# ----------------------------------------------------------------------------
# Final revision
# ----------------------------------------------------------------------------

def final_engine(coarse=(7,), sweep=16):
    unit = m.Engine(map_fill=m.FINE, final=True)
    unit.apb_write(m.REG_MAP_BASE, BASE)
    for chunk_index in coarse:
        assert not unit.set_class(address(chunk_index, 0), m.COARSE)
    assert unit.apb_read(m.REG_ID) == (0x4D494502, False)
    assert unit.apb_read(m.REG_KEY_CTRL) == (0, False)
    unit.load_key(KEY, slot=0)
    unit.load_key(OTHER_KEY, slot=1)
    assert unit.apb_read(m.REG_KEY_CTRL) == (BOTH_ACTIVE, False)
    unit.apb_write(m.REG_SWEEP_INTERVAL, sweep)
    unit.apb_write(m.REG_CTRL, 1)
    return unit


OTHER_KEY = KEY ^ 0xFF
BOTH_ACTIVE = (1 << 4) | (1 << 6)
DRAIN = [2 << 4, 2 << 6]
ACTIVATE = [1 << 4, 1 << 6]


def read_chunk_mac(chunk_index, key):
    """Expected chunk MAC that verifies a read of the chunk under this key."""
    total = 0
    powers = m.word_powers(key)
    positions = m.position_powers(key)
    for index in range(64):
        addr = address(chunk_index, index)
        total ^= m.gf_mul(m.line_hash(words_of(addr), powers), positions[index])
        total ^= pad_of(m.READ, addr)
    return total


def kinds(unit):
    return [(r.kind, r.status) for r in unit.take_results()]


def test_final_key_per_line():
    unit = final_engine()
    addr = address(3, 1)
    send(unit, m.WRITE, addr, key_id=0)
    send(unit, m.WRITE, addr, key_id=1)
    first, second = unit.take_results()
    assert first.status == second.status == m.OK and first.data != second.data
    pad = pad_of(m.WRITE, addr)
    assert second.data == (m.line_hash(words_of(addr), m.word_powers(OTHER_KEY)) ^ pad) & m.MASK56


def test_final_key_clash_reopens():
    # A write under the other key closes the context and starts the chunk afresh
    unit = final_engine()
    send(unit, m.WRITE, address(7, 0), key_id=0)
    send(unit, m.WRITE, address(7, 1), key_id=1)
    assert kinds(unit) == [(m.CHUNK, m.INCOMPLETE)]
    context = unit.context_of(m.WRITE, address(7, 0) >> 6)
    assert context.key_id == 1 and context.bitmap == 1 << 1

    # An expected chunk MAC under key 1 displaces a stale key-0 read context
    send(unit, m.READ, address(7, 5), key_id=0)
    unit.expected(m.CHUNK, address(7, 0), read_chunk_mac(7, OTHER_KEY), key_id=1)
    assert kinds(unit) == [(m.CHUNK, m.INCOMPLETE)]
    for index in range(64):
        send(unit, m.READ, address(7, index), key_id=1)
    assert kinds(unit) == [(m.CHUNK, m.OK)]


def test_final_expected_first_on_free_slot():
    unit = final_engine()
    unit.expected(m.CHUNK, address(7, 0), read_chunk_mac(7, OTHER_KEY), key_id=1)
    for index in range(64):
        send(unit, m.READ, address(7, index), key_id=1)
    assert kinds(unit) == [(m.CHUNK, m.OK)]


def test_final_draining_member_clash():
    unit = final_engine(coarse=(7, 8))
    send(unit, m.WRITE, address(8, 0), key_id=0)
    send(unit, m.WRITE, address(7, 0), key_id=1)
    send(unit, m.READ, address(7, 0), key_id=1)
    assert unit.apb_write(m.REG_KEY_CTRL, DRAIN[0]) is False
    send(unit, m.WRITE, address(7, 1), key_id=0)
    assert kinds(unit) == [(m.LINE, m.KEY), (m.CHUNK, m.INCOMPLETE)]
    send(unit, m.READ, address(7, 1), key_id=0)
    assert kinds(unit) == [(m.LINE, m.KEY)]
    assert unit.context_of(m.READ, address(7, 0) >> 6).key_id == 1


def test_final_draining_and_retire():
    unit = final_engine()
    send(unit, m.WRITE, address(7, 0), key_id=0)
    assert unit.apb_write(m.REG_KEY_CTRL, DRAIN[0]) is False
    assert unit.apb_read(m.REG_KEY_CTRL) == ((2 << 4) | (1 << 6), False)
    assert unit.load_power(0, 0, 0, 5) is True
    assert unit.load_power(1, 0, 5, 5) is True
    send(unit, m.WRITE, address(3, 3), key_id=0)
    assert kinds(unit) == [(m.LINE, m.KEY)]
    for index in range(1, 64):
        send(unit, m.WRITE, address(7, index), key_id=0)
    assert kinds(unit) == [(m.CHUNK, m.OK)]
    assert unit.apb_read(m.REG_KEY_CTRL) == (1 << 6, False)
    assert unit.load_power(0, 0, 0, 5) is False
    send(unit, m.WRITE, address(3, 3), key_id=0)
    assert kinds(unit) == [(m.LINE, m.KEY)]
    assert unit.apb_write(m.REG_KEY_CTRL, ACTIVATE[0]) is False
    assert unit.apb_read(m.REG_KEY_CTRL) == (BOTH_ACTIVE, False)


def test_final_draining_opens_nothing():
    unit = final_engine(coarse=(7, 8))
    send(unit, m.READ, address(7, 0), key_id=1)
    unit.apb_write(m.REG_KEY_CTRL, DRAIN[1])
    send(unit, m.READ, address(8, 0), key_id=1)
    unit.expected(m.CHUNK, address(8, 0), 0, key_id=1)
    send(unit, m.READ, address(7, 1), key_id=1)
    assert [r.status for r in unit.take_results()] == [m.KEY, m.KEY]
    assert unit.context_of(m.READ, address(7, 0) >> 6).bitmap == 3
    assert unit.apb_read(m.REG_KEY_CTRL) == ((1 << 4) | (2 << 6), False)
    unit.apb_write(m.REG_SWEEP_INTERVAL, 1)
    unit.advance(256 * 3)
    assert kinds(unit) == [(m.CHUNK, m.INCOMPLETE)]
    assert unit.apb_read(m.REG_KEY_CTRL) == (1 << 4, False)


def test_final_key_decided_at_acceptance():
    # A line accepted while its slot is active may open a context after the drain,
    # and the slot waits for it.
    unit = final_engine()
    unit.write_line(address(7, 0), words_of(address(7, 0)), key_id=0)
    assert unit.apb_write(m.REG_KEY_CTRL, DRAIN[0]) is False
    assert unit.apb_read(m.REG_KEY_CTRL)[0] & 0x30 == 2 << 4
    unit.pad(m.WRITE, address(7, 0), pad_of(m.WRITE, address(7, 0)))
    assert unit.take_results() == []
    for index in range(1, 64):
        send(unit, m.WRITE, address(7, index), key_id=0)
    assert kinds(unit) == [(m.CHUNK, m.OK)]
    assert unit.apb_read(m.REG_KEY_CTRL) == (1 << 6, False)

    # A line accepted while draining with nothing open is refused and does not hold the slot
    unit = final_engine()
    unit.apb_write(m.REG_KEY_CTRL, DRAIN[0])
    assert unit.apb_read(m.REG_KEY_CTRL) == (1 << 6, False)
    unit = final_engine()
    send(unit, m.WRITE, address(7, 0), key_id=0)
    unit.apb_write(m.REG_KEY_CTRL, DRAIN[0])
    unit.write_line(address(7, 1), words_of(address(7, 1)), key_id=0)
    assert unit.apb_read(m.REG_KEY_CTRL)[0] & 0x30 == 2 << 4
    unit.apb_write(m.REG_SWEEP_INTERVAL, 1)
    unit.advance(256 * 3)
    assert kinds(unit) == [(m.CHUNK, m.INCOMPLETE)]
    assert unit.apb_read(m.REG_KEY_CTRL) == (1 << 6, False)
    unit.pad(m.WRITE, address(7, 1), pad_of(m.WRITE, address(7, 1)))
    assert kinds(unit) == [(m.LINE, m.KEY)]


def test_final_fine_read_hashed_at_start():
    # A fine read is hashed when its pad arrives, so a later key change does not reach it
    unit = final_engine()
    addr = address(3, 1)
    send(unit, m.READ, addr, key_id=0)
    unit.apb_write(m.REG_KEY_CTRL, DRAIN[0])
    assert unit.apb_read(m.REG_KEY_CTRL) == (1 << 6, False)
    for index in range(8):
        assert unit.load_power(0, 0, index, 0) is False
    mac = (m.line_hash(words_of(addr), m.word_powers(KEY)) ^ pad_of(m.READ, addr)) & m.MASK56
    unit.expected(m.LINE, addr, mac)
    assert kinds(unit) == [(m.LINE, m.OK)]


def test_final_key_ctrl_commands():
    unit = final_engine(sweep=0)
    assert unit.apb_write(m.REG_KEY_CTRL, DRAIN[0]) is True
    assert unit.apb_read(m.REG_KEY_CTRL) == (BOTH_ACTIVE, False)
    unit.apb_write(m.REG_SWEEP_INTERVAL, 8)
    send(unit, m.WRITE, address(7, 0), key_id=0)
    assert unit.apb_write(m.REG_KEY_CTRL, DRAIN[0] | ACTIVATE[1]) is False
    assert unit.apb_read(m.REG_KEY_CTRL) == ((2 << 4) | (1 << 6), False)
    assert unit.apb_write(m.REG_SWEEP_INTERVAL, 0) is True
    assert unit.apb_write(m.REG_KEY_CTRL, ACTIVATE[0]) is True
    assert unit.apb_write(m.REG_KEY_CTRL, 3 << 6) is True
    assert unit.apb_write(m.REG_KEY_CTRL, DRAIN[0] | 1) is False
    assert unit.apb_read(m.REG_KEY_CTRL) == ((2 << 4) | (1 << 6), False)
    unit.advance(8 * 256 * 3)
    assert kinds(unit) == [(m.CHUNK, m.INCOMPLETE)]
    assert unit.apb_write(m.REG_KEY_CTRL, DRAIN[0]) is False
    assert unit.apb_read(m.REG_KEY_CTRL) == (1 << 6, False)
    assert unit.apb_write(m.REG_SWEEP_INTERVAL, 0) is False


def test_committed_cases():
    directory = ROOT / "tests" / "cases"
    values = []
    for text in (directory / "gfmul.hex").read_text().splitlines():
        if not text.startswith("//"):
            values.append(int(text, 16))
    count = values[0]
    assert count >= 10 and len(values) == 1 + 3 * count
    for vector in range(count):
        a, b, product = values[1 + 3 * vector: 4 + 3 * vector]
        assert polynomial_mod(a, b) == product


TEST_SECONDS = 20


def time_out(signum, frame):
    raise TimeoutError(f"over {TEST_SECONDS} s")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    signal.signal(signal.SIGALRM, time_out)
    for name, test in tests:
        signal.alarm(TEST_SECONDS)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        signal.alarm(0)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
