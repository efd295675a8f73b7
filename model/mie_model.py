#!/usr/bin/env python3
# ============================================================================
# mie_model.py  Transaction-level reference model of the MAC engine
# ============================================================================
"""Known-answer vector files written by ``--cases DIR``.

Every file is read with $readmemh into an array of 64-bit words. Lines that
start with // are comments. Each value stands alone on its line in hexadecimal.
The first value of every file except keys.hex is the number of vectors N.

keys.hex         K, then the word powers K^1..K^8, then P_0..P_63 (73 values)
gfmul.hex        N, then a, b, a*b for each vector
line_hash.hex    N, then w0..w7, h for each vector, with the powers of keys.hex
fine_lines.hex   N, then addr, w0..w7, pad, line MAC for each vector
coarse_chunk.hex addr, w0..w7, pad for lines 0..63 in index order, then the
                 chunk MAC (641 values)
read_chunk.hex   the same records for the 64 lines of a read chunk in arrival
                 order, then the expected chunk MAC and the verify status
                 (642 values)

Addresses are 40-bit line addresses. The line MAC is zero-extended from 56 bits.
"""

import argparse
import random
import sys
from collections import deque, namedtuple
from pathlib import Path

# ----------------------------------------------------------------------------
# Field arithmetic
# ----------------------------------------------------------------------------

MASK64 = (1 << 64) - 1
MASK56 = (1 << 56) - 1
POLY = (1 << 64) | 0x1B


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    for bit in range(126, 63, -1):
        if (product >> bit) & 1:
            product ^= POLY << (bit - 64)
    return product


def gf_pow(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = gf_mul(result, a)
        a = gf_mul(a, a)
        exponent >>= 1
    return result


def word_powers(key):
    return [gf_pow(key, i + 1) for i in range(8)]


def position_powers(key):
    return [gf_pow(key, 8 * j) for j in range(64)]


def line_hash(words, powers):
    hash_value = 0
    for word, power in zip(words, powers):
        hash_value ^= gf_mul(word, power)
    return hash_value


def slot_of(chunk):
    fold = chunk & 0xFF
    fold ^= (chunk >> 8) & 0xFF
    fold ^= (chunk >> 16) & 0xFF
    fold ^= (chunk >> 24) & 0xFF
    fold ^= (chunk >> 32) & 0x03
    return fold


# ----------------------------------------------------------------------------
# Codes and registers
# ----------------------------------------------------------------------------

WRITE = 0
READ = 1

LINE = 0
CHUNK = 1

OK = 0
MISMATCH = 1
KEY = 2
CONFLICT = 3
DUPLICATE = 4
INCOMPLETE = 5
PAD = 6
EXPECTED = 7

STATUS_NAMES = ["ok", "mismatch", "key", "conflict", "duplicate", "incomplete", "pad", "expected"]

FINE = 0
COARSE = 1

ID_BASE = 0x4D494501
ID_FINAL = 0x4D494502

RETIRED = 0
ACTIVE = 1
DRAINING = 2

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_MAP_BASE = 0x010
REG_MAP_DEFAULT = 0x014
REG_MAP_INDEX = 0x018
REG_MAP_CLASS = 0x01C
REG_KEY_CTRL = 0x020
REG_KEY_INDEX = 0x024
REG_KEY_DATA_LO = 0x028
REG_KEY_DATA_HI = 0x02C
REG_SWEEP_INTERVAL = 0x030
REG_SWEEP_AGE = 0x034

Result = namedtuple("Result", "direction kind status addr data")


class UndefinedMapEntry(Exception):
    pass


class Context:
    __slots__ = ("chunk", "accumulator", "bitmap", "expected_received", "epoch", "key_id")

    def __init__(self, chunk, accumulator, bitmap, expected_received, epoch, key_id):
        self.chunk = chunk
        self.accumulator = accumulator
        self.bitmap = bitmap
        self.expected_received = expected_received
        self.epoch = epoch
        self.key_id = key_id


class Line:
    __slots__ = ("addr", "words", "key_id", "partial", "malformed", "map_class", "fine", "key_state")

    def __init__(self, addr, words, key_id, partial, malformed, map_class, key_state):
        self.addr = addr
        self.words = words
        self.key_id = key_id
        self.partial = partial
        self.malformed = malformed
        self.map_class = map_class
        self.fine = partial or map_class != COARSE
        self.key_state = key_state


class HeldChunk:
    """An expected chunk MAC that waits for the read lines accepted before it."""
    __slots__ = ("ahead", "chunk", "data", "key_id", "key_state")

    def __init__(self, ahead, chunk, data, key_id, key_state):
        self.ahead = ahead
        self.chunk = chunk
        self.data = data
        self.key_id = key_id
        self.key_state = key_state


class LineResult:
    """A read line result in line order, waiting for its expected line MAC if it needs one."""
    __slots__ = ("addr", "status", "mac", "needs_expected")

    def __init__(self, addr, status, mac, needs_expected):
        self.addr = addr
        self.status = status
        self.mac = mac
        self.needs_expected = needs_expected


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    """One engine at transaction level.

    Lines, pads and expected MACs are offered in the order in which the ports
    accept them. Results are appended to ``results`` in the order of their
    causes. The hardware may interleave results of different kind or address
    differently, so a comparison should be made per group (``result_group``).
    With ``final`` the engine is the final revision with key rotation.

    A line starts when its pad is present: its key slot is judged and it is
    hashed then, as in the pipeline. Read line results leave in line order,
    and a fine read line's result waits for its expected line MAC.
    """

    def __init__(self, map_fill=None, final=False):
        self.final = final
        self.map = {}
        self.map_fill = map_fill
        self.position = {}
        self.results = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.enable = 0
        self.map_base = 0
        self.map_default = 0
        self.map_index = 0
        self.key_active = 0
        self.key_state = [RETIRED, RETIRED]
        self.key_index = 0
        self.key_data_lo = 0
        self.key_data_hi = 0
        self.sweep_interval = 0
        self.sweep_age = 0
        self.words = [[0] * 8, [0] * 8]
        self.contexts = [[None] * 256, [None] * 256]
        self.lines = [deque(), deque()]
        self.pads = [deque(), deque()]
        self.held_chunks = deque()
        self.expected_lines = deque()
        self.read_results = deque()
        self.sweep_slot = 0
        self.epoch = 0
        self.sweep_count = 0

    def mgmt_reset(self):
        # Only the bridge lives on the management clock.
        pass

    # Register access

    def apb_write(self, offset, data):
        """Return True when the access ends with PSLVERR."""
        data &= 0xFFFFFFFF
        if offset & 3:
            return True
        if offset in (REG_ID, REG_STATUS):
            return False
        if offset == REG_CTRL:
            self.enable = data & 1
            if not self.enable:
                self.flush()
        elif offset == REG_MAP_BASE:
            self.map_base = data & 0xFFFFF
        elif offset == REG_MAP_DEFAULT:
            self.map_default = data & 0x3
        elif offset == REG_MAP_INDEX:
            self.map_index = data & 0x3FFF
        elif offset == REG_MAP_CLASS:
            chunk = (self.map_base << 14) | self.map_index
            if self.context_of(WRITE, chunk) or self.context_of(READ, chunk):
                return True
            self.map[self.map_index] = data & 0x3
        elif offset == REG_KEY_CTRL:
            if self.final:
                return self.set_key_states(data)
            self.key_active = data & 1
        elif offset == REG_KEY_INDEX:
            self.key_index = data & 0x113F
        elif offset == REG_KEY_DATA_LO:
            self.key_data_lo = data
        elif offset == REG_KEY_DATA_HI:
            self.key_data_hi = data
            return self.store_power()
        elif offset == REG_SWEEP_INTERVAL:
            # The sweep ends every drain, so it cannot be stopped during one.
            if self.final and (data & 0xFFFF) == 0 and DRAINING in self.key_state:
                return True
            self.sweep_interval = data & 0xFFFF
            self.sweep_count = 0
        elif offset == REG_SWEEP_AGE:
            self.sweep_age = data & 0xF
        else:
            return True
        return False

    def apb_read(self, offset):
        """Return (data, pslverr)."""
        if offset & 3:
            return 0, True
        values = {
            REG_ID: ID_FINAL if self.final else ID_BASE,
            REG_CTRL: self.enable,
            REG_STATUS: self.enable | (self.idle() << 1),
            REG_MAP_BASE: self.map_base,
            REG_MAP_DEFAULT: self.map_default,
            REG_MAP_INDEX: self.map_index,
            REG_KEY_CTRL: self.key_control(),
            REG_KEY_INDEX: self.key_index,
            REG_KEY_DATA_LO: 0,
            REG_KEY_DATA_HI: 0,
            REG_SWEEP_INTERVAL: self.sweep_interval,
            REG_SWEEP_AGE: self.sweep_age,
        }
        if offset == REG_MAP_CLASS:
            return self.map_entry(self.map_index), False
        if offset not in values:
            return 0, True
        return values[offset], False

    def store_power(self):
        index = self.key_index & 0x3F
        table = (self.key_index >> 8) & 1
        slot = (self.key_index >> 12) & 1
        value = (self.key_data_hi << 32) | self.key_data_lo
        if table == 0 and index > 7:
            return True
        if self.final and self.key_state[slot] != RETIRED:
            return True
        if table == 0:
            self.words[slot if self.final else 0][index] = value
        else:
            self.position[(slot, index)] = value
        return False

    # Key slots

    def key_control(self):
        if self.final:
            return (self.key_state[0] << 4) | (self.key_state[1] << 6)
        return self.key_active

    def set_key_states(self, data):
        """Each field is a command: 0 leaves the slot, 1 activates it, 2 drains it."""
        wanted = list(self.key_state)
        for slot in (0, 1):
            command = (data >> (4 + 2 * slot)) & 3
            now = self.key_state[slot]
            if command == 3 or (command == ACTIVE and now == DRAINING):
                return True
            if command == DRAINING and now == ACTIVE and self.sweep_interval == 0:
                return True
            if command == ACTIVE and now == RETIRED:
                wanted[slot] = ACTIVE
            if command == DRAINING and now == ACTIVE:
                wanted[slot] = DRAINING
        self.key_state = wanted
        self.retire_drained()
        return False

    def serving(self, key_id):
        """A draining slot still serves while a context is open on it."""
        return any(context is not None and context.key_id == key_id
                   for contexts in self.contexts for context in contexts)

    def key_class(self, key_id, state):
        """Return (refused, opener) for a line or expected chunk MAC.

        The state is the slot's state when the line's first beat or the MAC
        was accepted. An opener may open a context. A draining slot's line or
        MAC may only merge into an open context, and is refused at once when
        the slot has none.
        """
        if not self.final:
            return key_id != self.key_active, True
        if state == ACTIVE:
            return False, True
        if state == DRAINING and self.serving(key_id):
            return False, False
        return True, False

    def retire_drained(self):
        if not self.final:
            return
        for slot in (0, 1):
            if self.key_state[slot] != DRAINING:
                continue
            waiting = any(entry.key_id == slot and entry.key_state == ACTIVE
                          for queue in self.lines for entry in queue)
            waiting = waiting or any(held.key_id == slot and held.key_state == ACTIVE
                                     for held in self.held_chunks)
            if not waiting and not self.serving(slot):
                self.key_state[slot] = RETIRED

    def flush(self):
        # Held pads and expected line MACs that no accepted line waits for are dropped.
        for direction in (WRITE, READ):
            while len(self.pads[direction]) > len(self.lines[direction]):
                self.pads[direction].pop()
        if not self.lines[READ] and not self.read_results:
            self.expected_lines.clear()

    def idle(self):
        held = (any(self.lines) or any(self.pads) or self.held_chunks or self.expected_lines
                or self.read_results)
        return 0 if held else 1

    # Map

    def map_entry(self, index):
        if index in self.map:
            return self.map[index]
        if self.map_fill is None:
            raise UndefinedMapEntry(f"map entry {index:#x} was never written")
        return self.map_fill

    def class_of(self, addr):
        if (addr >> 20) == self.map_base:
            return self.map_entry((addr >> 6) & 0x3FFF)
        return self.map_default

    # Streams

    def line(self, direction, addr, words=None, key_id=0, partial=False, beats=2):
        """Offer one line. A beat count other than 2 makes a malformed line."""
        if not self.enable:
            return
        addr &= (1 << 40) - 1
        malformed = beats != 2
        if malformed:
            words = [0] * 8
        partial = bool(partial) and direction == WRITE
        key_id &= 1
        entry = Line(addr, list(words), key_id, partial, malformed, self.class_of(addr), self.key_state[key_id])
        self.lines[direction].append(entry)
        self.process(direction)

    def write_line(self, addr, words, key_id=0, partial=False, beats=2):
        self.line(WRITE, addr, words, key_id, partial, beats)

    def read_line(self, addr, words, key_id=0, beats=2):
        self.line(READ, addr, words, key_id, False, beats)

    def pad(self, direction, addr, data):
        if not self.enable and not self.lines[direction]:
            return
        self.pads[direction].append((addr & ((1 << 40) - 1), data & MASK64))
        self.process(direction)

    def expected(self, kind, addr, data, key_id=0):
        addr &= (1 << 40) - 1
        data &= MASK64
        if kind == LINE:
            if not self.enable and not self.lines[READ] and not self.read_results:
                return
            self.expected_lines.append((addr, data))
            self.process(READ)
            return
        if not self.enable:
            return
        # It acts after every read line accepted before it, which may still wait for its pad
        key_id &= 1
        self.held_chunks.append(HeldChunk(len(self.lines[READ]), addr >> 6, data, key_id,
                                          self.key_state[key_id]))
        self.release_chunks()
        self.retire_drained()

    def release_chunks(self):
        while self.held_chunks and self.held_chunks[0].ahead == 0:
            held = self.held_chunks.popleft()
            self.expected_chunk(held.chunk, held.data, held.key_id, held.key_state)

    # Line path

    def process(self, direction):
        self.start_lines(direction)
        self.retire_drained()

    def start_lines(self, direction):
        queue = self.lines[direction]
        while queue and self.pads[direction]:
            entry = queue.popleft()
            pad_addr, pad_data = self.pads[direction].popleft()
            self.start_line(direction, entry, pad_addr, pad_data)
            if direction == READ:
                for held in self.held_chunks:
                    held.ahead = max(held.ahead - 1, 0)
                self.release_chunks()
        self.finish_reads()

    def start_line(self, direction, entry, pad_addr, pad_data):
        addr = entry.addr
        refused, opener = self.key_class(entry.key_id, entry.key_state)
        # A line of a draining slot opens nothing, so a fine one is refused.
        refused = refused or (not opener and entry.fine)
        if entry.malformed:
            status = INCOMPLETE
        elif refused:
            status = KEY
        elif pad_addr != addr:
            status = PAD
        else:
            status = OK
        if status != OK:
            self.line_result(direction, addr, status, 0, entry.fine)
            self.refused_close(direction, entry)
            return

        hash_value = line_hash(entry.words, self.words[entry.key_id if self.final else 0])
        if entry.fine:
            mac = (hash_value ^ pad_data) & MASK56
            self.line_result(direction, addr, OK, mac, True)
            if direction == WRITE and entry.partial and entry.map_class == COARSE:
                self.partial_close(addr >> 6)
            return

        index = addr & 0x3F
        power = self.position.get((entry.key_id, index), 0)
        value = gf_mul(hash_value, power) ^ pad_data
        self.coarse_line(direction, addr, value, entry.key_id, opener)

    def line_result(self, direction, addr, status, mac, fine):
        if direction == WRITE:
            self.emit(WRITE, LINE, status, addr, mac)
            return
        self.read_results.append(LineResult(addr, status, mac, fine))

    def finish_reads(self):
        while self.read_results:
            result = self.read_results[0]
            if result.needs_expected and not self.expected_lines:
                return
            self.read_results.popleft()
            status = result.status
            if result.needs_expected:
                expected_addr, expected_data = self.expected_lines.popleft()
                if status == OK and expected_addr != result.addr:
                    status = EXPECTED
                elif status == OK and result.mac != (expected_data & MASK56):
                    status = MISMATCH
            self.emit(READ, LINE, status, result.addr)

    # Context operations

    def context_of(self, direction, chunk):
        context = self.contexts[direction][slot_of(chunk)]
        if context is not None and context.chunk == chunk:
            return context
        return None

    def coarse_line(self, direction, addr, value, key_id, opener):
        chunk = addr >> 6
        index = addr & 0x3F
        slot = slot_of(chunk)
        context = self.contexts[direction][slot]
        if context is None:
            if not opener:
                self.emit(direction, LINE, KEY, addr)
                return
            self.contexts[direction][slot] = Context(chunk, value, 1 << index, False, self.epoch, key_id)
            return
        if context.chunk != chunk:
            self.emit(direction, LINE, CONFLICT, addr)
            return
        if self.final and context.key_id != key_id:
            # The open context belongs to the other key. An opener closes it and
            # starts the chunk afresh; a write under another key has changed the
            # chunk's memory, so it closes the context in any case.
            if opener:
                self.close(direction, slot, INCOMPLETE)
                self.contexts[direction][slot] = Context(chunk, value, 1 << index, False, self.epoch, key_id)
                return
            self.emit(direction, LINE, KEY, addr)
            if direction == WRITE:
                self.close(direction, slot, INCOMPLETE)
            return
        if (context.bitmap >> index) & 1:
            self.emit(direction, LINE, DUPLICATE, addr)
            if direction == WRITE:
                self.close(direction, slot, INCOMPLETE)
            return
        context.accumulator ^= value
        context.bitmap |= 1 << index
        self.check_complete(direction, slot)

    def expected_chunk(self, chunk, data, key_id, key_state):
        addr = chunk << 6
        refused, opener = self.key_class(key_id, key_state if self.final else None)
        if refused:
            self.emit(READ, CHUNK, KEY, addr)
            return
        slot = slot_of(chunk)
        context = self.contexts[READ][slot]
        if context is None:
            if not opener:
                self.emit(READ, CHUNK, KEY, addr)
                return
            self.contexts[READ][slot] = Context(chunk, data, 0, True, self.epoch, key_id)
            return
        if context.chunk != chunk:
            self.emit(READ, CHUNK, CONFLICT, addr)
            return
        if self.final and context.key_id != key_id:
            if opener:
                self.close(READ, slot, INCOMPLETE)
                self.contexts[READ][slot] = Context(chunk, data, 0, True, self.epoch, key_id)
                return
            self.emit(READ, CHUNK, KEY, addr)
            return
        if context.expected_received:
            self.emit(READ, CHUNK, DUPLICATE, addr)
            return
        context.accumulator ^= data
        context.expected_received = True
        self.check_complete(READ, slot)

    def refused_close(self, direction, entry):
        # Memory may hold the refused write's data, which the context does not cover
        if direction == WRITE and entry.map_class == COARSE:
            self.partial_close(entry.addr >> 6)

    def partial_close(self, chunk):
        if self.context_of(WRITE, chunk):
            self.close(WRITE, slot_of(chunk), INCOMPLETE)

    def check_complete(self, direction, slot):
        context = self.contexts[direction][slot]
        if context.bitmap != MASK64:
            return
        if direction == WRITE:
            self.emit(WRITE, CHUNK, OK, context.chunk << 6, context.accumulator)
            self.contexts[WRITE][slot] = None
            return
        if not context.expected_received:
            return
        status = OK if context.accumulator == 0 else MISMATCH
        self.close(READ, slot, status)

    def close(self, direction, slot, status):
        context = self.contexts[direction][slot]
        self.emit(direction, CHUNK, status, context.chunk << 6)
        self.contexts[direction][slot] = None

    # Sweep

    def advance(self, cycles):
        """Let core cycles pass, issuing sweep steps at SWEEP_INTERVAL."""
        if self.sweep_interval == 0:
            return
        self.sweep_count += cycles
        while self.sweep_count >= self.sweep_interval:
            self.sweep_count -= self.sweep_interval
            self.sweep_step()

    def sweep_step(self):
        age = max(1, self.sweep_age)
        slot = self.sweep_slot
        for direction in (WRITE, READ):
            context = self.contexts[direction][slot]
            if context is not None and (self.epoch - context.epoch) % 16 >= age:
                self.close(direction, slot, INCOMPLETE)
        self.sweep_slot = (slot + 1) % 256
        if self.sweep_slot == 0:
            self.epoch = (self.epoch + 1) % 16
        self.retire_drained()

    # Results

    def emit(self, direction, kind, status, addr, data=0):
        if status != OK or direction == READ:
            data = 0
        self.results.append(Result(direction, kind, status, addr, data))

    def result_group(self, result):
        """Results of one group and direction leave in order."""
        if result.kind == CHUNK or result.status in (CONFLICT, DUPLICATE):
            return "context"
        if self.final and result.status == KEY:
            return "either"
        return "line"

    def take_results(self):
        taken = self.results
        self.results = []
        return taken

    # Software sequences

    def load_key(self, key, slot=0):
        for index, value in enumerate(word_powers(key)):
            self.load_power(0, slot, index, value)
        for index, value in enumerate(position_powers(key)):
            self.load_power(1, slot, index, value)
        if self.final:
            self.apb_write(REG_KEY_CTRL, ACTIVE << (4 + 2 * slot))
        else:
            self.apb_write(REG_KEY_CTRL, slot)

    def load_power(self, table, slot, index, value):
        self.apb_write(REG_KEY_INDEX, (slot << 12) | (table << 8) | index)
        self.apb_write(REG_KEY_DATA_LO, value & 0xFFFFFFFF)
        return self.apb_write(REG_KEY_DATA_HI, value >> 32)

    def set_class(self, addr, map_class):
        self.apb_write(REG_MAP_INDEX, (addr >> 6) & 0x3FFF)
        return self.apb_write(REG_MAP_CLASS, map_class)


# ----------------------------------------------------------------------------
# Known-answer vectors
# ----------------------------------------------------------------------------

CASES_SEED = 0x4D4945
HEADER = "// Harborage-MIE known-answer vectors, generated by model/mie_model.py --cases with seed {seed:#x}"


def random_words(rng):
    return [rng.getrandbits(64) for _ in range(8)]


def chunk_records(engine, rng, chunk, direction, order):
    """Send a coarse chunk's lines and pads, return the records in send order."""
    records = []
    for index in order:
        addr = (chunk << 6) | index
        words = random_words(rng)
        pad = rng.getrandbits(64)
        engine.line(direction, addr, words)
        engine.pad(direction, addr, pad)
        records.append([addr] + words + [pad])
    return records


def build_cases(seed=CASES_SEED):
    rng = random.Random(seed)
    files = {}

    key = rng.getrandbits(64)
    powers = word_powers(key)
    positions = position_powers(key)
    files["keys.hex"] = [key] + powers + positions

    top = 1 << 63
    ones = MASK64
    pairs = [(0, 0), (0, ones), (ones, 0), (1, 1), (1, ones), (ones, 1), (top, 2), (2, top),
             (top, top), (ones, ones), (0x1B, top), (1 << 32, 1 << 32), (key, 1), (key, 0)]
    pairs += [(rng.getrandbits(64), rng.getrandbits(64)) for _ in range(18)]
    gfmul = [len(pairs)]
    for a, b in pairs:
        gfmul += [a, b, gf_mul(a, b)]
    files["gfmul.hex"] = gfmul

    hashes = [16]
    for vector in range(16):
        if vector == 0:
            words = [0] * 8
        elif vector == 1:
            words = [1] + [0] * 7
        elif vector == 2:
            words = [ones] * 8
        else:
            words = random_words(rng)
        hashes += words + [line_hash(words, powers)]
    files["line_hash.hex"] = hashes

    engine = Engine(map_fill=FINE)
    base = rng.getrandbits(20)
    engine.apb_write(REG_MAP_BASE, base)
    engine.load_key(key)
    engine.apb_write(REG_CTRL, 1)

    fine = [16]
    for _ in range(16):
        addr = (base << 14 | rng.getrandbits(14)) << 6 | rng.getrandbits(6)
        words = random_words(rng)
        pad = rng.getrandbits(64)
        engine.set_class(addr, FINE)
        engine.write_line(addr, words)
        engine.pad(WRITE, addr, pad)
        (result,) = engine.take_results()
        assert result.status == OK
        fine += [addr] + words + [pad, result.data]
    files["fine_lines.hex"] = fine

    write_chunk = base << 14 | rng.getrandbits(14)
    engine.set_class(write_chunk << 6, COARSE)
    records = chunk_records(engine, rng, write_chunk, WRITE, range(64))
    (result,) = engine.take_results()
    assert result.kind == CHUNK and result.status == OK
    files["coarse_chunk.hex"] = [value for record in records for value in record] + [result.data]

    read_chunk = write_chunk
    while slot_of(read_chunk) == slot_of(write_chunk):
        read_chunk = base << 14 | rng.getrandbits(14)
    engine.set_class(read_chunk << 6, COARSE)
    order = list(range(64))
    rng.shuffle(order)
    shadow = Engine(map_fill=FINE)
    shadow.apb_write(REG_MAP_BASE, base)
    shadow.load_key(key)
    shadow.apb_write(REG_CTRL, 1)
    shadow.set_class(read_chunk << 6, COARSE)
    state = rng.getstate()
    chunk_records(shadow, rng, read_chunk, WRITE, order)
    (golden,) = shadow.take_results()
    rng.setstate(state)
    records = chunk_records(engine, rng, read_chunk, READ, order)
    engine.expected(CHUNK, read_chunk << 6, golden.data)
    (result,) = engine.take_results()
    assert result.kind == CHUNK and result.status == OK
    files["read_chunk.hex"] = [value for record in records for value in record] + [golden.data, result.status]
    return files


def write_cases(directory, seed=CASES_SEED):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, values in build_cases(seed).items():
        text = [HEADER.format(seed=seed), f"// {name}, one 64-bit value per line, layout in the model's header"]
        text += [f"{value:016x}" for value in values]
        (directory / name).write_text("\n".join(text) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Harborage-MIE reference model")
    parser.add_argument("--cases", metavar="DIR", help="write the known-answer vectors into DIR")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=CASES_SEED)
    arguments = parser.parse_args(argv)
    if not arguments.cases:
        parser.print_help()
        return 2
    write_cases(arguments.cases, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
