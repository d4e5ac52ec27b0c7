#!/usr/bin/env python3
# ============================================================================
# rse_cases.py: stimulus and expected results for the testbench
# ============================================================================

import argparse
import collections
import copy
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rse_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Record format
# ----------------------------------------------------------------------------

OP_SEGMENT = 0x01
OP_CHUNK   = 0x02
OP_WRITE   = 0x03
OP_READ    = 0x04
OP_END     = 0x0F

START_RESET       = 0
START_CLEAR       = 1
START_CLEAR_PARKED = 2

CHUNK_HOLD_OUTPUT = 0x01
CHUNK_ALTERNATE   = 0x02
CHUNK_DECIDES     = 0x04
REGISTER_OVERLAP  = 0x01

START_NAMES = {START_RESET: "reset", START_CLEAR: "clear in flight", START_CLEAR_PARKED: "clear with parked beat"}


class CaseWriter:
    def __init__(self, name, transforms, seed):
        self.name = name
        self.engine = model.Engine(transforms)
        self.random = random.Random(seed)
        self.words = []
        self.segment_header = None
        self.segment_chunks = 0
        self.history = []
        self.segment_history = []
        self.results = []
        self.votes = collections.Counter()
        self.next_id = 0
        self.alternate = None
        self.race_pending = False

    # Segments
    def segment(self, start):
        self.close_segment()
        if self.alternate is not None:
            if self.race_pending and start == START_CLEAR:
                self.race_pending = False
            else:
                self.alternate = None
        if start == START_RESET:
            self.engine.reset()
        else:
            self.engine.clear()
        self.segment_header = len(self.words)
        self.segment_history = []
        self.segment_chunks = 0
        self.words.append([(OP_SEGMENT << 56) | (start << 48), f"segment {START_NAMES[start]}"])

    def close_segment(self):
        if self.segment_header is not None:
            self.words[self.segment_header][0] |= self.segment_chunks

    # Chunks
    def chunk(self, data, chunk_id=None, flags=0):
        data = bytes(data)
        if chunk_id is None:
            chunk_id = self.next_id
        chunk_id &= model.ID_MASK
        self.next_id = (chunk_id + 1) & model.ID_MASK
        _, base_id, votes = self.engine.chunk(data, chunk_id)
        alternate = None
        if self.alternate is not None:
            _, other_base, other_votes = self.alternate.chunk(data, chunk_id)
            if (other_base, other_votes) != (base_id, votes) or flags & CHUNK_DECIDES:
                alternate = (other_base, other_votes)
                flags |= CHUNK_ALTERNATE
        self.words.append([(OP_CHUNK << 56) | (flags << 48) | (len(data) << 32) | chunk_id,
                           f"chunk {chunk_id:06x} length {len(data)}"])
        self.words.append([(votes << 24) | base_id, f"expect base {base_id:06x} votes {votes}"])
        if alternate is not None:
            self.words.append([(alternate[1] << 24) | alternate[0],
                               f"or base {alternate[0]:06x} votes {alternate[1]} if issued after the clear"])
        for offset in range(0, len(data), 8):
            piece = data[offset:offset + 8]
            self.words.append([int.from_bytes(piece, "little"), None])
        self.history.append(data)
        self.segment_history.append(data)
        self.results.append((chunk_id, base_id, votes))
        self.votes[votes] += 1
        self.segment_chunks += 1
        return base_id, votes

    def race_chunk(self, data):
        """Last chunk end before a clear in flight, which may issue before or after the command."""
        self.alternate = copy.deepcopy(self.engine)
        self.alternate.clear()
        self.race_pending = True
        return self.chunk(data, flags=CHUNK_DECIDES)

    # Register port
    def write(self, address, data, overlap=False):
        self.engine.write(address, data)
        if self.alternate is not None:
            self.alternate.write(address, data)
        flags = REGISTER_OVERLAP if overlap else 0
        self.words.append([(OP_WRITE << 56) | (flags << 48) | (address << 40) | data,
                           f"write {address:02x} {data:08x}"])

    def read(self, address, overlap=False):
        value = self.engine.read(address)
        flags = REGISTER_OVERLAP if overlap else 0
        self.words.append([(OP_READ << 56) | (flags << 48) | (address << 40) | value,
                           f"read {address:02x} expect {value:08x}"])

    # Content helpers
    def random_bytes(self, length):
        return bytes(self.random.randrange(256) for _ in range(length))

    def edited(self, data, edits):
        data = bytearray(data)
        for _ in range(edits):
            position = self.random.randrange(len(data))
            data[position] ^= self.random.randrange(1, 256)
        return bytes(data)

    def save(self, directory):
        self.close_segment()
        self.words.append([OP_END << 56, "end"])
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/rse_cases.py; do not edit.\n")
            for word, comment in self.words:
                if comment is None:
                    handle.write(f"{word:016x}\n")
                else:
                    handle.write(f"{word:016x} // {comment}\n")
        return path


# ----------------------------------------------------------------------------
# Chunk mixes
# ----------------------------------------------------------------------------

def even_length(writer, low, high):
    """Log-uniform even length, so short and long chunks both occur."""
    value = int(round(low * (high / low) ** writer.random.random()))
    value = max(low, min(high, value))
    return value - (value & 1)


def near_duplicate(writer, low, high, even):
    source = writer.random.choice(writer.history)
    data = bytearray(source)
    if writer.random.random() < 0.3:
        change = writer.random.randrange(2, 34, 2)
        if writer.random.random() < 0.5:
            data = data[:max(low, len(data) - change)]
        else:
            data += writer.random_bytes(change)
    if even and len(data) & 1:
        data = data[:-1]
    data = data[:high]
    roll = writer.random.random()
    edits = 0 if roll < 0.08 else writer.random.randrange(1, 4) if roll < 0.55 else writer.random.randrange(4, 24)
    return writer.edited(data, edits)


def workload_chunks(writer, count, low, high):
    for _ in range(count):
        if writer.history and writer.random.random() < 0.7:
            writer.chunk(near_duplicate(writer, low, high, even=True))
        else:
            writer.chunk(writer.random_bytes(even_length(writer, low, high)))


def short_chunks(writer, count):
    for _ in range(count):
        roll = writer.random.random()
        if roll < 0.25:
            data = writer.random_bytes(writer.random.randrange(1, 3))
        elif roll < 0.35 and writer.history:
            data = writer.random.choice(writer.history[-40:])
        elif roll < 0.55 and writer.history:
            source = writer.random.choice(writer.history[-40:])
            data = writer.edited(source, 1) if len(source) > 24 else source
        elif roll < 0.9:
            data = writer.random_bytes(writer.random.randrange(3, 48))
        else:
            data = writer.random_bytes(writer.random.randrange(48, 200))
        writer.chunk(data)


# ----------------------------------------------------------------------------
# Datapath pairs
# ----------------------------------------------------------------------------

# Repeats of one chunk cannot show a wrong product, because both copies are
# hashed wrongly in the same way. A leading zero byte keeps every fingerprint
# but moves it to the other byte position, and adds a position of fingerprint
# 0. The chunks 00+A and 00+00+A therefore hold the same fingerprints and hit
# in every partition, while each winning product comes from the position 0
# multiplier in one chunk and from the position 1 multiplier in the other.

def shifted_pair(writer, data):
    writer.chunk(b"\0" + data)
    writer.chunk(b"\0\0" + data)


def shifted_pairs(writer, count):
    for _ in range(count):
        length = int(round(2 * 32 ** writer.random.random()))
        shifted_pair(writer, writer.random_bytes(length))


def transform_products(writer, partition, transform, values):
    a_value = writer.engine.staging_a[partition][transform]
    b_value = writer.engine.staging_b[partition][transform]
    return [(a_value * value + b_value) & model.WORD_MASK for value in values]


def close_products(writer, partition, transform, bit, high_larger):
    """Four bytes whose positions 2 and 3 give the two largest products of one
    transform, equal above the given bit.

    Positions 2 and 3 of a four-byte chunk have the fingerprints X and
    256 X + d3 (no reduction below degree 32), so their product difference
    a (255 X + d3) can be chosen and solved for X and d3.
    """
    a_value = writer.engine.staging_a[partition][transform]
    b_value = writer.engine.staging_b[partition][transform]
    inverse = pow(a_value, -1, 1 << 32)
    low = 1 << bit
    if bit < 12:
        candidates = list(range(low, 2 * low))
        writer.random.shuffle(candidates)
    else:
        candidates = (writer.random.randrange(low, 2 * low) for _ in range(4000))
    for difference in candidates:
        step = difference if high_larger else -difference
        prefix, last = divmod((inverse * step) & model.WORD_MASK, 255)
        if prefix >> 24:
            continue
        data = prefix.to_bytes(3, "big") + bytes([last])
        products = transform_products(writer, partition, transform, model.fingerprints(data))
        if (products[2] ^ products[3]) >> (bit + 1):
            continue
        if min(products[2:]) > max(products[:2] + [b_value]):
            return data
    return None


BOOTH_DIGIT = (0, 1, 1, 2, -2, -1, -1, 0)


def booth_digit(value, row):
    return BOOTH_DIGIT[((value << 1) >> (2 * row)) & 7]


def booth_digits(value):
    """Nonzero (row, digit) pairs of the radix-4 recoding of a multiplier."""
    return {(row, booth_digit(value, row)) for row in range(16) if booth_digit(value, row)}


def digit_rich_value(generator, covered):
    """Odd multiplier built row by row from Booth digits not yet covered."""
    best = None
    for _ in range(16):
        value = 1
        for row in range(16):
            options = [value | (pair << (2 * row)) for pair in range(4)]
            if row == 0:
                options = [option for option in options if option & 1]
            fresh = [option for option in options
                     if booth_digit(option, row) and (row, booth_digit(option, row)) not in covered]
            value = generator.choice(fresh or options)
        gain = len(booth_digits(value) - covered)
        if best is None or gain > best[0]:
            best = (gain, value)
    covered |= booth_digits(best[1])
    return best[1]


def close_pairs(writer, transforms):
    """Maxima decided in the lowest bits, by the position compare of one beat
    in the chunk with two leading zero bytes and by the running compare in
    the chunk with one."""
    for partition in range(model.PARTITIONS):
        for transform in range(transforms):
            for bit in range(32):
                for high_larger in (False, True):
                    data = close_products(writer, partition, transform, bit, high_larger)
                    if data is not None:
                        shifted_pair(writer, data)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(transforms, scale):
    for seed in range(1, 200):
        writer = CaseWriter("workload", transforms, seed)
        writer.next_id = 0xFFFFF0
        writer.segment(START_RESET)
        workload_chunks(writer, 120 * scale, 64, 4096)
        total = sum(len(data) for data in writer.history)
        if all(writer.votes[votes] >= 2 for votes in range(7)) and total <= 120000 * scale:
            return writer
    raise RuntimeError("no seed gives every vote count in a workload of bounded size")


def case_stream(transforms, scale):
    writer = CaseWriter("stream", transforms, 11)
    writer.next_id = 0x123456
    writer.segment(START_RESET)
    short_chunks(writer, 200 * scale)
    for _ in range(10 * scale):
        if writer.random.random() < 0.5:
            writer.chunk(near_duplicate(writer, 1, 600, even=False))
        else:
            writer.chunk(writer.random_bytes(writer.random.randrange(60, 600)))
    short_chunks(writer, 100 * scale)
    shifted_pairs(writer, 300 * scale)
    close_pairs(writer, transforms)
    return writer


def coefficient_addresses(transforms):
    for partition in range(model.PARTITIONS):
        for transform in range(transforms):
            base = 0x10 * (partition + 1) + 2 * transform
            yield base
            yield base + 1


def case_registers(transforms, scale):
    writer = CaseWriter("registers", transforms, 21)
    writer.next_id = 0x000100
    writer.segment(START_RESET)
    generator = writer.random

    # A repeat streams while new values are written, so it still hits with the old
    # values; the repeat after the acknowledge misses in the rewritten partitions.
    sample = writer.random_bytes(700)
    writer.chunk(sample)
    writer.chunk(sample)
    for address in (0x10, 0x11, 0x44, 0x45):
        writer.write(address, generator.getrandbits(32), overlap=True)
    writer.read(0x10, overlap=True)
    writer.chunk(sample)
    writer.chunk(sample)
    for address in (0x10, 0x11, 0x44, 0x45):
        writer.read(address)

    # a_t bit 0, reserved and read-only addresses
    writer.write(0x32, 0x0F0F0F00)
    writer.write(0x10 + 2 * transforms, 0xFFFFFFFF)
    writer.write(0x6F, 0xA5A5A5A5)
    writer.write(0x04, 0xFFFFFFFF)
    writer.write(0x00, 0x00000000)
    writer.write(0x01, 0xFFFFFFFF)
    writer.write(0x02, 0xFFFFFFFE)
    writer.write(0x80, 0x12345678)
    writer.write(0xFF, 0x87654321)
    for address in (0x32, 0x10 + 2 * transforms, 0x6F, 0x04, 0x00, 0x01, 0x02, 0x03, 0x80, 0xFF):
        writer.read(address)

    # Every coefficient rewritten, half of them while a repeat streams
    for address in coefficient_addresses(transforms):
        if generator.random() < 0.5:
            probe = writer.random_bytes(generator.randrange(200, 400, 2))
            writer.chunk(probe)
            writer.chunk(probe)
            writer.write(address, generator.getrandbits(32), overlap=True)
            writer.chunk(probe)
        else:
            writer.write(address, generator.getrandbits(32))
        if generator.random() < 0.3:
            writer.read(generator.choice(list(coefficient_addresses(transforms))), overlap=False)
    writer.chunk(sample)
    for _ in range(6 * scale):
        if generator.random() < 0.6:
            writer.chunk(near_duplicate(writer, 64, 800, even=True))
        else:
            writer.chunk(writer.random_bytes(generator.randrange(64, 800, 2)))
    for address in coefficient_addresses(transforms):
        writer.read(address)

    # Datapath pairs under written coefficients, which give every Booth row
    # digits and b values that the strapped table leaves out
    covered = collections.defaultdict(set)
    for repeat in range(4):
        for address in coefficient_addresses(transforms):
            if address & 1:
                writer.write(address, generator.getrandbits(32))
            else:
                writer.write(address, digit_rich_value(generator, covered[address]))
        shifted_pairs(writer, 50 * scale)
        if repeat == 0:
            close_pairs(writer, transforms)
    return writer


def mixed_chunks(writer, count, earlier=()):
    generator = writer.random
    pool = list(earlier)
    for _ in range(count):
        roll = generator.random()
        longer = [data for data in writer.segment_history if len(data) >= 200]
        if roll < 0.15 and pool:
            data = generator.choice(pool)
        elif roll < 0.35 and writer.segment_history:
            data = generator.choice(writer.segment_history)
        elif roll < 0.6 and longer:
            data = writer.edited(generator.choice(longer), generator.randrange(1, 3))
        elif roll < 0.8:
            data = writer.random_bytes(generator.randrange(200, 400))
        else:
            data = writer.random_bytes(generator.randrange(1, 200))
        writer.chunk(data)


def low_set_chunk(writer):
    """Chunk whose set index is 0 or 1 in some partition, so the sweep reaches it first."""
    while True:
        data = writer.random_bytes(writer.random.randrange(8, 41))
        if min(feature & 0xFF for feature in writer.engine.features(data)) <= 1:
            return data


def clear_tail(writer, last):
    """Three short repeats, then a repeat that races the clear command."""
    short = [data for data in writer.segment_history if len(data) <= 6]
    for _ in range(3):
        writer.chunk(writer.random.choice(short))
    writer.race_chunk(last)


def short_starts(writer):
    for _ in range(3):
        writer.chunk(writer.random_bytes(writer.random.randrange(1, 7)))


def case_clear(transforms, scale):
    writer = CaseWriter("clear", transforms, 31)
    writer.next_id = 0x400000
    writer.segment(START_RESET)
    short_starts(writer)
    last = low_set_chunk(writer)
    writer.chunk(last)
    mixed_chunks(writer, 10 * scale)
    clear_tail(writer, last)
    before = list(writer.segment_history)

    # Clear with chunk ends in the partitions
    writer.segment(START_CLEAR)
    writer.chunk(before[-1])
    writer.chunk(before[-2])
    mixed_chunks(writer, 10 * scale, earlier=before)
    for index in range(8):
        data = writer.history[-3] if index == 2 else writer.random_bytes(writer.random.randrange(1, 120))
        writer.chunk(data, flags=CHUNK_HOLD_OUTPUT if index == 0 else 0)
    before = list(writer.segment_history)

    # Clear with the ninth chunk end parked on credits
    writer.segment(START_CLEAR_PARKED)
    writer.chunk(before[-1])
    writer.chunk(before[-1])
    short_starts(writer)
    last = low_set_chunk(writer)
    writer.chunk(last)
    mixed_chunks(writer, 8 * scale, earlier=before)
    clear_tail(writer, last)
    before = list(writer.segment_history)

    writer.segment(START_CLEAR)
    writer.chunk(before[-1])
    writer.chunk(before[-4])
    mixed_chunks(writer, 6 * scale, earlier=before)
    return writer


def same_set_chunks(writer, partition, count, length, set_index=None):
    """Distinct-tag chunks whose super-feature of one partition falls in one set."""
    engine = writer.engine
    generator = writer.random
    by_set = collections.defaultdict(dict)
    while True:
        data = writer.random_bytes(length)
        values = model.fingerprints(data)
        feature = model.super_feature(values, engine.staging_a[partition], engine.staging_b[partition])
        if set_index is not None and feature & 0xFF != set_index:
            continue
        group = by_set[feature & 0xFF]
        group.setdefault(feature >> 8, data)
        if len(group) >= count:
            chunks = list(group.values())
            generator.shuffle(chunks)
            return chunks


def overflow_sequence(writer, chunks, steps):
    for data in chunks[:6]:
        writer.chunk(data)
    for _ in range(steps):
        writer.chunk(writer.random.choice(chunks))


def case_overflow(transforms, scale):
    writer = CaseWriter("overflow", transforms, 41)
    writer.next_id = 0x7FFFF8

    # Victim order after the post-reset clear
    writer.segment(START_RESET)
    group = same_set_chunks(writer, 0, 9, 20)
    overflow_sequence(writer, group, 20 * scale)

    # Victim order after a table clear
    writer.segment(START_CLEAR)
    group = same_set_chunks(writer, 4, 9, 33)
    overflow_sequence(writer, group, 20 * scale)

    # Ties on the chunk ID, across the wrap and without it
    writer.segment(START_RESET)
    content = writer.random_bytes(90)
    writer.chunk(content, 0xFFFFFE)
    writer.chunk(content, 0x000001)
    base_id, votes = writer.chunk(content, 0x000002)
    assert (base_id, votes) == (0x000001, 6)
    content = writer.random_bytes(91)
    writer.chunk(content, 0x000010)
    writer.chunk(content, 0x000011)
    base_id, votes = writer.chunk(content, 0x000012)
    assert (base_id, votes) == (0x000011, 6)

    # Partial-count ties from near-duplicates, two of them across the wrap
    plans = [(0xFFFFFE, 0x000001, 0x000002), (0x000200, 0x000203, 0x000204), (0xFFFFF0, 0x000000, 0x000004)]
    probe = model.Engine(transforms)
    for ids in plans:
        for _ in range(4000):
            base = writer.random_bytes(600)
            older = writer.edited(base, 2)
            newer = writer.edited(base, 2)
            features = probe.features(base)
            count_older = sum(1 for left, right in zip(probe.features(older), features) if left == right)
            count_newer = sum(1 for left, right in zip(probe.features(newer), features) if left == right)
            if count_older == count_newer and 1 <= count_older <= 5:
                break
        else:
            raise RuntimeError("no partial-count tie found")
        writer.segment(START_CLEAR)
        writer.chunk(older, ids[0])
        writer.chunk(newer, ids[1])
        base_id, votes = writer.chunk(base, ids[2])
        assert (base_id, votes) == (ids[1], count_newer), (base_id, votes, ids, count_newer)

    # Set 0 filled, then again after a reset, whose sweep must clear it
    writer.segment(START_CLEAR)
    group = same_set_chunks(writer, 2, 9, 24, set_index=0)
    overflow_sequence(writer, group, 6 * scale)
    writer.segment(START_RESET)
    overflow_sequence(writer, group, 12 * scale)
    return writer


def case_resets(transforms, scale):
    writer = CaseWriter("resets", transforms, 51)
    writer.next_id = 0xABC000
    for segment in range(6):
        writer.segment(START_RESET)
        if segment == 1:
            # Changed coefficients must return to their reset values
            writer.write(0x20, writer.random.getrandbits(32))
            writer.write(0x53, writer.random.getrandbits(32))
        mixed_chunks(writer, 14 * scale)
    return writer


def partial_vote(chunk_id, matches, id_mask):
    """Vote of the model with base IDs compared only in the bits of id_mask."""
    masked = [[(hit, base_id & id_mask) for hit, base_id in partition] for partition in matches]
    best = None
    for partition_matches, partition_masked in zip(matches, masked):
        for (hit, base_id), (_, key_id) in zip(partition_matches, partition_masked):
            if not hit:
                continue
            count = sum(1 for other in masked if any(h and i == key_id for h, i in other))
            key = (-count, (chunk_id - base_id) & model.ID_MASK)
            if best is None or key < best[0]:
                best = (key, base_id, count)
    return (0, 0) if best is None else (best[1], best[2])


# ID bytes left in the compare of a partial vote
ID_MASKS = (0xFFFF00, 0xFF00FF, 0x00FFFF, 0xFF0000, 0x00FF00, 0x0000FF)


def table_matches(engine, data):
    """Hits of a chunk in the current table, without inserting it."""
    matches = []
    for partition, feature in enumerate(engine.features(data)):
        ways = engine.table[partition][feature & 0xFF]
        matches.append([(entry.valid and entry.tag == feature >> 8,
                         entry.base_id if entry.valid and entry.tag == feature >> 8 else 0) for entry in ways])
    return matches


def matching_partitions(probe, data, base):
    features = probe.features(base)
    return frozenset(partition for partition, feature in enumerate(probe.features(data)) if feature == features[partition])


def contest_sources(writer, probe, sizes):
    """Base chunk and one edited copy per size, each matching the base in its own partitions only."""
    for _ in range(200):
        base = writer.random_bytes(300)
        copies = {}
        for _ in range(300):
            data = writer.edited(base, writer.random.randrange(1, 3))
            copies.setdefault(matching_partitions(probe, data, base), data)
        chosen = []
        used = frozenset()
        for size in sizes:
            found = [(partitions, data) for partitions, data in copies.items()
                     if len(partitions) == size and not partitions & used]
            if not found:
                break
            partitions, data = writer.random.choice(found)
            chosen.append(data)
            used |= partitions
        else:
            return base, chosen
    raise RuntimeError(f"no edited copies match in disjoint partition counts {sizes}")


# ----------------------------------------------------------------------------
# Voter faults
# ----------------------------------------------------------------------------

COLUMNS        = 3
COLUMN_ENTRIES = 2 * model.WAYS
RECENCY_BIT    = 10

# Faults of the voter's column logic that a result must show:
#   ("recency", w)    bit 10 of partition 4's winning recency reads 0 when way w wins
#   ("cross", c, e)   hit of partition 3 way 3 inverted in its compare with entry e of column c
#   ("carry", s, n)   byte carry of the pair compare of partition 0 way s and partition 3 way n inverted
VOTER_FAULTS = tuple([("recency", way) for way in range(model.WAYS)]
                     + [("cross", column, entry) for column in (1, 2) for entry in range(COLUMN_ENTRIES)]
                     + [("carry", south, north) for south in range(model.WAYS) for north in range(model.WAYS)])


def entry_place(column, entry):
    return column + COLUMNS * (entry // model.WAYS), entry % model.WAYS


def id_bytes_equal(first, second):
    return [((first ^ second) >> (8 * byte)) & 0xFF == 0 for byte in range(3)]


def column_vote(chunk_id, matches, fault=None):
    """Vote as the voter's columns compute it, with one of VOTER_FAULTS applied if given.

    A missing way carries base ID 0, as the table returns it."""
    hits = [[hit for hit, _ in partition] for partition in matches]
    ids = [[base_id for _, base_id in partition] for partition in matches]
    counts = [[int(hit) for hit in partition] for partition in hits]

    # Pairs within a column, where a partition counts once
    partners = set()
    for column in range(COLUMNS):
        north = column + COLUMNS
        for south_way in range(model.WAYS):
            for north_way in range(model.WAYS):
                both = hits[column][south_way] and hits[north][north_way]
                equal = id_bytes_equal(ids[column][south_way], ids[north][north_way])
                if column == 0 and fault == ("carry", south_way, north_way):
                    match = False
                    for byte in range(3):
                        match = both and equal[byte] and not (byte == 0 or match)
                else:
                    match = both and all(equal)
                if match:
                    partners |= {(column, south_way), (north, north_way)}
    for partition, way in partners:
        counts[partition][way] += 1

    # Partitions of other columns holding the base of each entry
    holders = collections.defaultdict(set)
    for first in range(COLUMNS):
        for second in range(first + 1, COLUMNS):
            for low in range(COLUMN_ENTRIES):
                for high in range(COLUMN_ENTRIES):
                    low_partition, low_way = entry_place(first, low)
                    high_partition, high_way = entry_place(second, high)
                    low_hit = hits[low_partition][low_way]
                    if (first, low) == (0, COLUMN_ENTRIES - 1) and fault == ("cross", second, high):
                        low_hit = not low_hit
                    if low_hit and hits[high_partition][high_way] \
                            and ids[low_partition][low_way] == ids[high_partition][high_way]:
                        holders[low_partition, low_way].add(high_partition)
                        holders[high_partition, high_way].add(low_partition)
    for (partition, way), partitions in holders.items():
        counts[partition][way] += len(partitions)

    # Best way of each partition, then best partition
    best = None
    for partition in range(model.PARTITIONS):
        keys = [(-counts[partition][way], (chunk_id - ids[partition][way]) & model.ID_MASK, way)
                for way in range(model.WAYS)]
        count, recency, way = min(keys)
        if partition == 4 and fault == ("recency", way):
            recency &= ~(1 << RECENCY_BIT)
        if best is None or (count, recency) < best:
            best = (count, recency)
    votes = -best[0]
    return ((chunk_id - best[1]) & model.ID_MASK if votes else 0), votes


def exact_copy(writer, probe, partitions):
    """Base chunk and an edited copy that matches it in exactly the given partitions."""
    wanted = frozenset(partitions)
    for _ in range(400):
        base = writer.random_bytes(300)
        features = probe.features(base)
        for _ in range(300):
            data = writer.edited(base, writer.random.randrange(1, 3))
            found = frozenset(partition for partition, feature in enumerate(probe.features(data))
                              if feature == features[partition])
            if found == wanted:
                return base, data
    raise RuntimeError(f"no edited copy matches its base in exactly partitions {sorted(wanted)}")


def set_filler(writer, partition, set_index, keep):
    """Eight bytes that fall in one set of a partition and in none of the sets in keep."""
    engine = writer.engine
    while True:
        data = writer.random_bytes(8)
        values = model.fingerprints(data)
        if model.super_feature(values, engine.staging_a[partition], engine.staging_b[partition]) & 0xFF != set_index:
            continue
        if any(model.super_feature(values, engine.staging_a[other], engine.staging_b[other]) & 0xFF == other_set
               for other, other_set in keep.items() if other != partition):
            continue
        return data


def recorded_chunk(writer, outcomes, data, chunk_id):
    matches = table_matches(writer.engine, data)
    base_id, votes = writer.chunk(data, chunk_id)
    outcomes.append((chunk_id, matches, (base_id, votes)))
    return base_id, votes


def planted_base(writer, probe, outcomes, placement, copy_id, chunk_id):
    """Copy of a base in the given way of each given partition and nowhere else, then the base.

    Fillers in the same sets come first until each way is the victim."""
    base, copy = exact_copy(writer, probe, placement)
    features = probe.features(base)
    sets = {partition: features[partition] & 0xFF for partition in placement}
    filler_id = copy_id - 0x10
    for partition, way in placement.items():
        ways = writer.engine.table[partition][sets[partition]]
        while model.choose_victim(ways) != way:
            recorded_chunk(writer, outcomes, set_filler(writer, partition, sets[partition], sets), filler_id)
            filler_id += 1
    recorded_chunk(writer, outcomes, copy, copy_id)
    return recorded_chunk(writer, outcomes, base, chunk_id)


def voter_fault_placements():
    """Partition ways that make each of VOTER_FAULTS change the vote."""
    for way in range(model.WAYS):
        yield {4: way}
    for column in (1, 2):
        for entry in range(COLUMN_ENTRIES):
            partition, way = entry_place(column, entry)
            yield {3: model.WAYS - 1, partition: way}
    for south in range(model.WAYS):
        for north in range(model.WAYS):
            yield {0: south, 3: north}


# ----------------------------------------------------------------------------
# Directed voter ties
# ----------------------------------------------------------------------------

# Recencies of a newer and an older base, (chunk ID - base ID) mod 2^24
RECENCY_PAIRS = (
    (0x2A5C71, 0x3B5C71),   # high byte only
    (0x2A5C71, 0x2A6D71),   # middle byte only
    (0x2A5C71, 0x2A5C82),   # low byte only
    (0x2A5CF0, 0x3B5C10),   # low byte against the high byte
    (0x2A5CF0, 0x2A6D10),   # low byte against the middle byte
    (0x2AF071, 0x3B1071),   # middle byte against the high byte
    (0x2AF0F0, 0x3B1010),   # low and middle bytes against the high byte
    (0x00FFFF, 0x010000),   # borrow through two bytes
    (0x0000FF, 0x000100),   # borrow through one byte
)

# Newest first, then three older bases that each differ from it in other bytes
RECENCY_QUADS = (
    (0x2A5C71, 0x3B5C71, 0x2A6D71, 0x2A5C82),
    (0x2A80F0, 0x3B0010, 0x2A9010, 0x2A80F1),
)

WAY_PAIRS = ((0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2))

# Older and newer partition sets of ties between partitions
PARTITION_LAYOUTS = (({0}, {1}), ({4}, {2}), ({5}, {3}), ({0, 3}, {2, 4}), ({1, 5}, {0, 4}), ({2, 3}, {1, 5}))


class Tie:
    """Bases planted in chosen ways before a query chunk, and the result it must give.

    Each insert is (base ID, {partition: way}), and its copy matches the query
    in exactly those partitions. A way of None takes the victim."""

    def __init__(self, chunk_id, inserts, base_id, votes):
        self.chunk_id = chunk_id & model.ID_MASK
        self.inserts = [(insert_id & model.ID_MASK, placement) for insert_id, placement in inserts]
        self.expected = (base_id & model.ID_MASK, votes)


def same_ways(partitions, way):
    return {partition: way for partition in partitions}


def recency_ties():
    ties = []
    chunk_id = 0x1C2B3A

    # Two bases in two ways of the same partitions, the newer in the higher or lower way
    for index, (newer, older) in enumerate(RECENCY_PAIRS):
        for flip in range(2):
            step = 2 * index + flip
            partition = step % model.PARTITIONS
            partitions = [(partition + offset) % model.PARTITIONS for offset in ((0,), (0, 3), (0, 1, 2))[index % 3]]
            low, high = WAY_PAIRS[(step + step // 6) % 6]
            older_way, newer_way = (high, low) if flip else (low, high)
            ties.append(Tie(chunk_id, [(chunk_id - older, same_ways(partitions, older_way)),
                                       (chunk_id - newer, same_ways(partitions, newer_way))],
                            chunk_id - newer, len(partitions)))
            chunk_id += 0x05A3C7

    # Two bases in separate partitions
    for index, (newer, older) in enumerate(RECENCY_PAIRS):
        for flip in range(2):
            older_set, newer_set = PARTITION_LAYOUTS[(2 * index + flip) % len(PARTITION_LAYOUTS)]
            if flip:
                older_set, newer_set = newer_set, older_set
            ties.append(Tie(chunk_id, [(chunk_id - older, same_ways(older_set, None)),
                                       (chunk_id - newer, same_ways(newer_set, None))],
                            chunk_id - newer, len(newer_set)))
            chunk_id += 0x05A3C7

    # Four bases in the four ways of the same partitions, the newest in each way
    for index, recencies in enumerate(RECENCY_QUADS):
        for way in range(model.WAYS):
            partition = (3 * index + way) % model.PARTITIONS
            partitions = [partition] if index == 0 else [partition, (partition + 3) % model.PARTITIONS]
            oldest_first = sorted(recencies, reverse=True)
            inserts = [(chunk_id - recency, same_ways(partitions, (way + 1 + order) % model.WAYS))
                       for order, recency in enumerate(oldest_first)]
            ties.append(Tie(chunk_id, inserts, chunk_id - recencies[0], len(partitions)))
            chunk_id += 0x05A3C7
    return ties


def wrap_ties():
    ties = []

    # Bases on both sides of the wrap, in two ways of the same partitions and in separate partitions
    for partitions in ([2], [1, 5]):
        for older_way, newer_way in ((0, 1), (3, 1)):
            ties.append(Tie(0x000003, [(0xFFFFFE, same_ways(partitions, older_way)),
                                       (0x000001, same_ways(partitions, newer_way))], 0x000001, len(partitions)))
    for older_set, newer_set in (({4}, {0}), ({0}, {4}), ({1, 3}, {2, 5})):
        ties.append(Tie(0x000003, [(0xFFFFFE, same_ways(older_set, None)),
                                   (0x000001, same_ways(newer_set, None))], 0x000001, len(newer_set)))

    # The insert of 000000 sees FFFFFF in the lower way and leaves a borrow, which the query's
    # first byte must not take.
    for partitions, older_way, newer_way in (([3], 0, 1), ([0, 2, 4], 1, 3), ([5], 2, 0)):
        ties.append(Tie(0x000002, [(0xFFFFFF, same_ways(partitions, older_way)),
                                   (0x000000, same_ways(partitions, newer_way))], 0x000000, len(partitions)))

    # Recencies one apart across a byte borrow, and a query at 000000
    for older, newer, chunk_id in ((0xFF0005, 0xFF0006, 0x000005), (0xFFFF05, 0xFFFF06, 0x000005),
                                   (0xFFFFFE, 0xFFFFFF, 0x000000)):
        for older_way, newer_way in ((1, 2), (2, 1)):
            ties.append(Tie(chunk_id, [(older, {4: older_way}), (newer, {4: newer_way})], newer, 1))

    # Four ways across the wrap
    for way in (0, 3):
        ids = (0xFFFFFE, 0xFFFFFF, 0x000000, 0x000001)
        inserts = [(base_id, {1: (way + 1 + order) % model.WAYS}) for order, base_id in enumerate(ids)]
        ties.append(Tie(0x000002, inserts, 0x000001, 1))
    return ties


def equal_id_ties():
    # The same ID in several ways of a partition stands for an entry kept over 2^24
    # chunks. The copies reuse the chunk ID to place it.
    chunk_id = 0x6E1234
    base = chunk_id - 0x000321
    other = chunk_id - 0x010203
    ties = [
        Tie(chunk_id, [(base, {0: 0}), (base, {0: 1})], base, 1),
        Tie(chunk_id, [(base, {5: 1}), (base, {5: 2}), (base, {5: 3})], base, 1),
        Tie(chunk_id, [(base, {2: way}) for way in range(model.WAYS)], base, 1),
        Tie(chunk_id, [(base, {1: 0, 2: 3}), (base, {1: 2})], base, 2),
        Tie(chunk_id, [(base, {4: 0, 1: 1}), (base, {4: 1}), (base, {4: 3})], base, 2),
        Tie(chunk_id, [(base, same_ways(range(model.PARTITIONS), 0))] + [(base, {3: way}) for way in (1, 2, 3)], base, 6),
        Tie(chunk_id, [(base, {0: 0, 3: 1, 2: 0}), (base, {0: 2, 3: 3})], base, 3),
        # Equal IDs against a base of the same count
        Tie(chunk_id, [(other, {3: 0}), (base, {3: 1}), (base, {3: 2}), (base, {3: 3})], base, 1),
        Tie(chunk_id, [(other, {3: 3}), (base, {3: 0}), (base, {3: 1}), (base, {3: 2})], base, 1),
        Tie(chunk_id, [(base - 0x1000, {5: 0}), (base - 0x1000, {5: 1}), (base - 0x1000, {5: 2}), (base, {5: 3})], base, 1),
        Tie(chunk_id, [(other, {1: None})] + [(base, {4: way}) for way in range(model.WAYS)], base, 1),
        # Two ways of partition 0 count once, so the older base held by three partitions wins
        Tie(chunk_id, [(other, same_ways((2, 3, 4), None)), (base, {0: 0, 1: 0}), (base, {0: 1})], other, 3),
    ]
    return ties


def directed_ties():
    return recency_ties() + wrap_ties() + equal_id_ties()


def tie_copies(writer, probe, wanted):
    """Query chunk and, for each wanted partition set, a copy that matches it in exactly those partitions."""
    everywhere = frozenset(range(model.PARTITIONS))
    for _ in range(100):
        query = writer.random_bytes(300)
        features = probe.features(query)
        copies = {everywhere: query}
        for _ in range(1000):
            if wanted <= copies.keys():
                return query, copies
            data = writer.edited(query, writer.random.randrange(1, 3))
            found = frozenset(partition for partition, feature in enumerate(probe.features(data))
                              if feature == features[partition])
            copies.setdefault(found, data)
    raise RuntimeError(f"contest: no query chunk has copies matching in exactly {sorted(map(sorted, wanted))}")


def planted_tie(writer, probe, outcomes, tie, filler_ids):
    """Copies of a query in the ways of the tie, fillers first where a way is not yet the victim, then the query."""
    query, copies = tie_copies(writer, probe, {frozenset(placement) for _, placement in tie.inserts})
    sets = {partition: feature & 0xFF for partition, feature in enumerate(probe.features(query))}
    planned = [[(False, 0)] * model.WAYS for _ in range(model.PARTITIONS)]
    for base_id, placement in tie.inserts:
        for partition, way in placement.items():
            ways = writer.engine.table[partition][sets[partition]]
            while way is not None and model.choose_victim(ways) != way:
                recorded_chunk(writer, outcomes, set_filler(writer, partition, sets[partition], sets), next(filler_ids))
            planned[partition][model.choose_victim(ways)] = (True, base_id)
        recorded_chunk(writer, outcomes, copies[frozenset(placement)], base_id)
    if table_matches(writer.engine, query) != planned:
        raise RuntimeError(f"contest: the ways of the tie at chunk {tie.chunk_id:06x} are not as planned")
    result = recorded_chunk(writer, outcomes, query, tie.chunk_id)
    if result != tie.expected:
        raise RuntimeError(f"contest: the tie at chunk {tie.chunk_id:06x} gives base {result[0]:06x} votes {result[1]}, "
                           f"planned {tie.expected[0]:06x} votes {tie.expected[1]}")


# ----------------------------------------------------------------------------
# Contest plan
# ----------------------------------------------------------------------------

BYTE_SETS  = ((0,), (1,), (0, 1), (2,), (0, 2), (1, 2), (0, 1, 2))
VOTE_SIZES = ((3, 1), (2, 2), (1, 3), (3, 2, 1), (2, 1, 1))


class ContestPlan:
    def __init__(self, contests, placements, ties, model_fault=None):
        self.contests = contests
        self.placements = placements
        self.ties = ties
        self.model_fault = model_fault


def default_contest_plan(scale):
    contests = [(byte_set, sizes) for byte_set in BYTE_SETS for sizes in VOTE_SIZES * scale]
    return ContestPlan(contests, list(voter_fault_placements()), directed_ties())


def read_contest_plan(path):
    """Plan of a contest input file, which holds no directed ties."""
    contests = []
    placements = []
    model_fault = None
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind, fields = words[0], words[1:]
        try:
            if kind == "contest" and len(fields) == 2:
                byte_set = tuple(int(byte) for byte in fields[0].split(","))
                sizes = tuple(int(size) for size in fields[1].split(","))
                if len(set(byte_set)) != len(byte_set) or not set(byte_set) <= {0, 1, 2}:
                    raise ValueError
                if min(sizes) < 1 or sum(sizes) > model.PARTITIONS:
                    raise ValueError
                contests.append((byte_set, sizes))
            elif kind == "plant" and fields:
                placement = {}
                for field in fields:
                    partition, way = (int(value) for value in field.split(":"))
                    if partition in placement or not 0 <= partition < model.PARTITIONS or not 0 <= way < model.WAYS:
                        raise ValueError
                    placement[partition] = way
                placements.append(placement)
            elif kind == "model-fault" and fields and model_fault is None:
                model_fault = (fields[0],) + tuple(int(field) for field in fields[1:])
                if model_fault not in VOTER_FAULTS:
                    raise ValueError
            else:
                raise ValueError
        except ValueError:
            raise RuntimeError(f"{path}, line {number}: cannot read '{line.strip()}'") from None
    return ContestPlan(contests, placements, [], model_fault)


def case_contest(transforms, scale, plan=None):
    writer = CaseWriter("contest", transforms, 61)
    probe = model.Engine(transforms)
    writer.segment(START_RESET)
    if plan is None:
        plan = default_contest_plan(scale)

    # Bases that differ in every nonempty set of ID bytes, older ones first
    contests = 0
    separated = collections.Counter()
    outcomes = []
    older = 0x5A3C10
    for byte_set, sizes in plan.contests:
        base, copies = contest_sources(writer, probe, sizes)
        chunk_id = older
        for data in copies:
            recorded_chunk(writer, outcomes, data, chunk_id)
            for byte in byte_set:
                chunk_id += 1 << (8 * byte)
            chunk_id &= model.ID_MASK
        matches = table_matches(writer.engine, base)
        base_id, votes = recorded_chunk(writer, outcomes, base, chunk_id)
        assert votes == max(sizes), (byte_set, sizes, base_id, votes)
        if len({entry_id for partition in matches for hit, entry_id in partition if hit}) > 1:
            contests += 1
        for id_mask in ID_MASKS:
            if partial_vote(chunk_id, matches, id_mask) != (base_id, votes):
                separated[id_mask] += 1
        older = (older + 0x000101) & model.ID_MASK

    # Bases held by single ways of chosen partitions. The base is 0x4C5 chunks
    # old, so bit 10 of its recency is set.
    copy_id = 0x6D2000
    for placement in plan.placements:
        planted_base(writer, probe, outcomes, placement, copy_id, copy_id + 0x4C5)
        copy_id += 0x800

    # Ties on count decided by recency, bases across the wrap and equal IDs in several ways
    filler_ids = (identifier & model.ID_MASK for identifier in itertools.count(0x7A0000))
    for tie in plan.ties:
        planted_tie(writer, probe, outcomes, tie, filler_ids)

    # Every byte compare must change some results
    for id_mask in ID_MASKS:
        if separated[id_mask] < 3:
            raise RuntimeError(f"contest: only {separated[id_mask]} results depend on the ID bits outside {id_mask:06x}")

    # Every voter fault must change some result
    shown = collections.Counter()
    for chunk_id, matches, result in outcomes:
        if not any(hit for partition in matches for hit, _ in partition):
            continue
        if column_vote(chunk_id, matches, plan.model_fault) != result:
            raise RuntimeError(f"contest: the column vote of chunk {chunk_id:06x} differs from the model")
        for fault in VOTER_FAULTS:
            if column_vote(chunk_id, matches, fault) != result:
                shown[fault] += 1
    missing = [fault for fault in VOTER_FAULTS if shown[fault] == 0]
    if missing:
        raise RuntimeError(f"contest: no result shows the voter faults {missing}")

    writer.summary = f"{contests} contests, results changed by ID masks " \
        + " ".join(f"{id_mask:06x}:{separated[id_mask]}" for id_mask in ID_MASKS) \
        + f", by each of {len(VOTER_FAULTS)} voter faults {min(shown.values())} or more" \
        + f", {len(plan.ties)} directed ties"
    return writer


# ----------------------------------------------------------------------------
# Chunk-ID wrap
# ----------------------------------------------------------------------------

# Faults of the voter's recency subtract that a result must show. Fault (p, w)
# keeps the borrow out of the last ID byte of way w of partition p and takes
# it into the first byte of the next chunk. The recency of that way then comes
# out one lower, and the result names the base ID plus one.
STALE_BORROW_FAULTS = tuple((partition, way) for partition in range(model.PARTITIONS) for way in range(model.WAYS))

WRAP_CHAIN_START = 0xFFFFFB
WRAP_CHAIN_COPIES = 10


def last_borrows(chunk_id, matches):
    """Borrow out of the high byte of each way's subtract. A missing way carries base ID 0."""
    return [[hit and base_id > chunk_id for hit, base_id in partition] for partition in matches]


def borrow_vote(chunk_id, matches, borrows, fault=None):
    """Vote with the previous chunk's borrow kept in the way of one of STALE_BORROW_FAULTS."""
    best = None
    for partition, partition_matches in enumerate(matches):
        for way, (hit, base_id) in enumerate(partition_matches):
            if not hit:
                continue
            count = sum(1 for other in matches if any(h and i == base_id for h, i in other))
            kept = int(fault == (partition, way) and borrows[partition][way])
            key = (-count, (chunk_id - base_id - kept) & model.ID_MASK)
            if best is None or key < best:
                best = key
    if best is None:
        return 0, 0
    return (chunk_id - best[1]) & model.ID_MASK, -best[0]


def free_sets(features, reserved):
    return not any(feature & 0xFF in reserved[partition] for partition, feature in enumerate(features))


def reserve_sets(features, reserved):
    for partition, feature in enumerate(features):
        reserved[partition].add(feature & 0xFF)


def wrap_layout(copies, partition):
    """Newer and older partition sets of equal size, the newer holding the partition, if copies exist for them."""
    if frozenset([partition]) not in copies:
        return None
    for newer in copies:
        if partition not in newer or len(newer) not in (2, 3):
            continue
        for older in copies:
            if len(older) == len(newer) and not older & newer:
                return newer, older
    return None


def wrap_query(writer, probe, reserved, partition):
    """Query chunk in sets of no earlier tie, with the copies of a tie won in the given partition."""
    for _ in range(200):
        query = writer.random_bytes(300)
        features = probe.features(query)
        if not free_sets(features, reserved):
            continue
        copies = {}
        for _ in range(1000):
            data = writer.edited(query, writer.random.randrange(1, 3))
            found = frozenset(other for other, feature in enumerate(probe.features(data))
                              if feature == features[other])
            copies.setdefault(found, data)
            layout = wrap_layout(copies, partition)
            if layout is not None:
                newer, older = layout
                return query, features, copies[newer], copies[older], copies[frozenset([partition])], layout
    raise RuntimeError(f"wrap: no query chunk gives a tie on count won in partition {partition}")


def wrap_filler(writer, partition, set_index, reserved):
    """Eight bytes in one set of a partition and in no reserved set of the others."""
    engine = writer.engine
    while True:
        data = writer.random_bytes(8)
        values = model.fingerprints(data)
        if model.super_feature(values, engine.staging_a[partition], engine.staging_b[partition]) & 0xFF != set_index:
            continue
        if any(model.super_feature(values, engine.staging_a[other], engine.staging_b[other]) & 0xFF in reserved[other]
               for other in range(model.PARTITIONS) if other != partition):
            continue
        return data


def case_wrap(transforms, scale):
    writer = CaseWriter("wrap", transforms, 71)
    probe = model.Engine(transforms)
    writer.next_id = WRAP_CHAIN_START - 0x100 * scale
    writer.segment(START_RESET)
    reserved = [set() for _ in range(model.PARTITIONS)]
    outcomes = []
    groups = []

    def send(data, group):
        recorded_chunk(writer, outcomes, data, writer.next_id)
        groups.append(group)

    # Ties on count planted before the wrap, the newer base in each way of each partition
    ties = []
    for _ in range(scale):
        for way in range(model.WAYS):
            for partition in range(model.PARTITIONS):
                query, features, newer_copy, older_copy, borrow_copy, layout = \
                    wrap_query(writer, probe, reserved, partition)
                reserve_sets(features, reserved)
                set_index = features[partition] & 0xFF
                older_id = writer.next_id
                send(older_copy, "plant")
                ways = writer.engine.table[partition][set_index]
                while model.choose_victim(ways) != way:
                    send(wrap_filler(writer, partition, set_index, reserved), "plant")
                newer_id = writer.next_id
                send(newer_copy, "plant")
                ties.append((partition, way, query, borrow_copy, older_id, newer_id, layout))
    if writer.next_id > WRAP_CHAIN_START or writer.next_id < 0x800000:
        raise RuntimeError(f"wrap: the planted bases run up to {writer.next_id:06x}, past the repeats")

    # One chunk repeated across the wrap. From 000001 on, the winner sits in the way whose
    # entry above the chunk ID the previous repeat hit and replaced.
    while True:
        repeat = writer.random_bytes(64)
        features = probe.features(repeat)
        if free_sets(features, reserved):
            reserve_sets(features, reserved)
            break
    writer.next_id = WRAP_CHAIN_START
    for _ in range(WRAP_CHAIN_COPIES):
        send(repeat, "repeat")

    # After the wrap, a copy that hits the newer base in its partition alone, then the query
    for partition, way, query, borrow_copy, older_id, newer_id, (newer, older) in ties:
        send(borrow_copy, "tie")
        matches = table_matches(writer.engine, query)
        held = [(other, base_id) for other, partition_matches in enumerate(matches)
                for hit, base_id in partition_matches if hit]
        planned = {(other, newer_id) for other in newer} | {(other, older_id) for other in older} \
            | {(partition, writer.results[-1][0])}
        if matches[partition][way] != (True, newer_id) or len(held) != len(planned) or set(held) != planned:
            raise RuntimeError(f"wrap: the query of partition {partition} way {way} does not see the planted bases")
        send(query, "tie")
        if writer.results[-1][1:] != (newer_id, len(newer)):
            raise RuntimeError(f"wrap: the query of partition {partition} way {way} does not find base {newer_id:06x}")

    # Every fault must change results of both groups
    shown = {group: collections.Counter() for group in ("repeat", "tie")}
    borrows = None
    for (chunk_id, matches, result), group in zip(outcomes, groups):
        if borrows is not None and any(hit for partition in matches for hit, _ in partition):
            if borrow_vote(chunk_id, matches, borrows) != result:
                raise RuntimeError(f"wrap: the borrow vote of chunk {chunk_id:06x} differs from the model")
            for fault in STALE_BORROW_FAULTS:
                if group in shown and borrow_vote(chunk_id, matches, borrows, fault) != result:
                    shown[group][fault] += 1
        borrows = last_borrows(chunk_id, matches)
    for group, counts in shown.items():
        missing = [fault for fault in STALE_BORROW_FAULTS if counts[fault] == 0]
        if missing:
            raise RuntimeError(f"wrap: no {group} result shows the kept borrows {missing}")

    writer.summary = f"{len(ties)} ties, {WRAP_CHAIN_COPIES} repeats from {WRAP_CHAIN_START:06x}, " \
        + f"by each of {len(STALE_BORROW_FAULTS)} kept borrows " \
        + " and ".join(f"{min(counts.values())} or more {group} results" for group, counts in shown.items())
    return writer


# ----------------------------------------------------------------------------
# MIN_VOTES cases
# ----------------------------------------------------------------------------

# Record formats of the MIN_VOTES files, beside those of CaseWriter:
#   chunk result word   bits 23:0 base ID and 26:24 votes before the filter,
#                       bit 32 + t set when the result leaves unchanged at MIN_VOTES t
#   RESET  (OP_RESET)   bits 49:48 reset kind, bits 54:52 reset flags
#   RESET with RESET_RACE: bits 47:40 the point of the MIN_VOTES handshake
#                       at which the reset is asserted, bits 31:0 the write
#                       data. The chunks up to the next record stream back to
#                       back under the write, as in a sweep window.
#   WRITE with REGISTER_OVERLAP in a sweep file: the chunks up to the next
#                       record, a read, stream back to back under the write
OP_RESET = 0x05

RESET_CORE     = 1
RESET_REGISTER = 2
RESET_BOTH     = 3
RESET_NAMES    = {RESET_CORE: "rst_n", RESET_REGISTER: "reg_rst_n", RESET_BOTH: "rst_n and reg_rst_n"}

RESET_IN_TRAFFIC  = 0x01
RESET_FIRST_CYCLE = 0x02
RESET_RACE        = 0x04

# Points of a MIN_VOTES write at which a racing reset is asserted
RACE_REQUEST      = 0
RACE_CAPTURE_EDGE = 1
RACE_CAPTURED     = 2
RACE_COMPLETED    = 3
RACE_ACK_EDGE     = 4
RACE_ACKNOWLEDGED = 5
RACE_NAMES = {RACE_REQUEST: "request", RACE_CAPTURE_EDGE: "capture edge", RACE_CAPTURED: "captured",
              RACE_COMPLETED: "completed", RACE_ACK_EDGE: "acknowledge edge", RACE_ACKNOWLEDGED: "acknowledged"}
RACE_POINTS = {
    RESET_CORE:     (RACE_REQUEST, RACE_CAPTURED, RACE_COMPLETED, RACE_ACK_EDGE, RACE_ACKNOWLEDGED),
    RESET_REGISTER: (RACE_REQUEST, RACE_CAPTURE_EDGE, RACE_CAPTURED, RACE_COMPLETED, RACE_ACKNOWLEDGED),
    RESET_BOTH:     (RACE_REQUEST, RACE_CAPTURED, RACE_COMPLETED, RACE_ACKNOWLEDGED),
}

MIN_VOTES_REGMAP = "min_votes_regmap.hex"

# Thresholds written in turn by the sweep, from the reset value 0. Each pair
# of neighbours leaves some count in between, so that the two values differ.
SWEEP_THRESHOLDS = (7, 1, 6, 2, 5, 3, 4, 0)
SWEEP_CHUNKS     = 26
SWEEP_BYTES      = 6


def kept_mask(base_id, votes):
    mask = 0
    for threshold in range(8):
        if model.filter_result(base_id, votes, threshold) == (base_id, votes):
            mask |= 1 << threshold
    return mask


class MinVotesWriter(CaseWriter):
    """Chunk results before the filter, with the thresholds that keep them."""

    def chunk(self, data, chunk_id=None, flags=0):
        data = bytes(data)
        if chunk_id is None:
            chunk_id = self.next_id
        chunk_id &= model.ID_MASK
        self.next_id = (chunk_id + 1) & model.ID_MASK
        _, base_id, votes = self.engine.lookup(data, chunk_id)
        mask = kept_mask(base_id, votes)
        kept = [threshold for threshold in range(8) if mask >> threshold & 1]
        self.words.append([(OP_CHUNK << 56) | (flags << 48) | (len(data) << 32) | chunk_id,
                           f"chunk {chunk_id:06x} length {len(data)}"])
        self.words.append([(mask << 32) | (votes << 24) | base_id,
                           f"expect base {base_id:06x} votes {votes}, unchanged at MIN_VOTES {kept[0]} to {kept[-1]}"])
        for offset in range(0, len(data), 8):
            self.words.append([int.from_bytes(data[offset:offset + 8], "little"), None])
        self.history.append(data)
        self.segment_history.append(data)
        self.results.append((chunk_id, base_id, votes))
        self.votes[votes] += 1
        self.segment_chunks += 1
        return base_id, votes

    def reset(self, kind, flags=0):
        if kind != RESET_REGISTER:
            self.engine.reset()
        self.words.append([(OP_RESET << 56) | (flags << 52) | (kind << 48), f"reset {RESET_NAMES[kind]}"])

    def race(self, kind, point, data):
        self.words.append([(OP_RESET << 56) | (RESET_RACE << 52) | (kind << 48) | (point << 40) | data,
                           f"reset {RESET_NAMES[kind]} at the {RACE_NAMES[point]} point of a MIN_VOTES write of {data:08x}"])


def counted_pair(writer, count, length):
    """Copy and base chunk that the copy matches in exactly count partitions, None for the copy of count 0."""
    engine = writer.engine
    for _ in range(2000):
        base = writer.random_bytes(length)
        if count == 0:
            return None, base
        if count == model.PARTITIONS:
            return base, base
        features = engine.features(base)
        for _ in range(200):
            data = writer.edited(base, writer.random.randrange(1, 3))
            if sum(1 for left, right in zip(engine.features(data), features) if left == right) == count:
                return data, base
    raise RuntimeError(f"min_votes: no copy matches its base in exactly {count} partitions")


def planted_chunk(writer, count, length):
    """Copy then base, whose result has the planted count."""
    copy, base = counted_pair(writer, count, length)
    if copy is not None:
        writer.chunk(copy)
    base_id, votes = writer.chunk(base)
    if votes != count:
        raise RuntimeError(f"min_votes: planted {count} votes, the model gives {votes}")
    return base


def planted_traffic(writer, rounds, low=6, high=40):
    for _ in range(rounds):
        counts = list(range(model.PARTITIONS + 1))
        writer.random.shuffle(counts)
        for count in counts:
            planted_chunk(writer, count, writer.random.randrange(low, high + 1))


def case_min_votes_counts(transforms, scale):
    writer = MinVotesWriter("min_votes_counts", transforms, 81)
    writer.next_id = 0x3D0000
    writer.segment(START_RESET)
    writer.read(model.ADDR_MIN_VOTES)
    filtered = []
    for threshold in range(8):
        writer.write(model.ADDR_MIN_VOTES, threshold | (writer.random.getrandbits(29) << 3))
        writer.read(model.ADDR_MIN_VOTES)
        for _ in range(2 * scale):
            counts = list(range(model.PARTITIONS + 1))
            writer.random.shuffle(counts)
            for count in counts:
                base = planted_chunk(writer, count, writer.random.randrange(6, 41))
                if threshold == 7 and count > 0:
                    filtered.append((base, writer.results[-1][0]))

    # Filtered results were still inserted, so their repeats find them
    writer.write(model.ADDR_MIN_VOTES, 0)
    for base, chunk_id in filtered:
        base_id, votes = writer.chunk(base)
        if (base_id, votes) != (chunk_id, model.PARTITIONS):
            raise RuntimeError(f"min_votes: repeat of chunk {chunk_id:06x} does not find it")
    return writer


def case_min_votes_sweep(transforms, scale):
    writer = MinVotesWriter("min_votes_sweep", transforms, 82)
    writer.next_id = 0xFFFF00
    writer.segment(START_RESET)
    old = 0
    differing = 0
    trials = 5 * len(SWEEP_THRESHOLDS) * scale
    for trial in range(trials):
        new = SWEEP_THRESHOLDS[trial % len(SWEEP_THRESHOLDS)]
        low, high = max(min(old, new), 1), max(old, new) - 1
        pairs = [counted_pair(writer, writer.random.randint(low, high), SWEEP_BYTES) for _ in range(SWEEP_CHUNKS)]
        for copy, _ in pairs:
            writer.chunk(copy)
        writer.write(model.ADDR_MIN_VOTES, new, overlap=True)
        for _, base in pairs:
            base_id, votes = writer.chunk(base)
            differing += int(model.filter_result(base_id, votes, old) != model.filter_result(base_id, votes, new))
        writer.read(model.ADDR_MIN_VOTES)
        old = new
    windows = trials * SWEEP_CHUNKS
    if differing < 0.9 * windows:
        raise RuntimeError(f"min_votes: only {differing} of {windows} sweep results differ between the thresholds")
    writer.summary = f"{differing} of {windows} results under a write differ between the old and new MIN_VOTES"
    return writer


def case_min_votes_resets(transforms, scale):
    writer = MinVotesWriter("min_votes_resets", transforms, 83)
    writer.next_id = 0x5E0000
    writer.segment(START_RESET)
    for kind, threshold in ((RESET_CORE, 4), (RESET_REGISTER, 3), (RESET_BOTH, 5), (RESET_REGISTER, 6)):
        writer.write(model.ADDR_MIN_VOTES, threshold)
        writer.read(model.ADDR_MIN_VOTES)
        planted_traffic(writer, 3 * scale)
        writer.reset(kind, RESET_IN_TRAFFIC)
        writer.read(model.ADDR_MIN_VOTES)
        planted_traffic(writer, 2 * scale)
    return writer


def case_min_votes_first(transforms, scale):
    writer = MinVotesWriter("min_votes_first", transforms, 84)
    writer.next_id = 0x6F0000
    writer.segment(START_RESET)
    for kind, before, after in ((RESET_CORE, 5, 2), (RESET_REGISTER, 3, 6), (RESET_BOTH, 6, 4)):
        writer.write(model.ADDR_MIN_VOTES, before)
        planted_traffic(writer, scale)
        writer.reset(kind, RESET_FIRST_CYCLE)
        writer.read(model.ADDR_MIN_VOTES)
        planted_traffic(writer, scale)
        writer.reset(kind, RESET_FIRST_CYCLE)
        writer.write(model.ADDR_MIN_VOTES, after | (writer.random.getrandbits(29) << 3))
        writer.read(model.ADDR_MIN_VOTES)
        planted_traffic(writer, 2 * scale)
    return writer


def case_min_votes_race(transforms, scale):
    writer = MinVotesWriter("min_votes_race", transforms, 85)
    writer.next_id = 0x7A0000
    writer.segment(START_RESET)
    races = [(kind, point) for kind, points in RACE_POINTS.items() for point in points] * 2 * scale
    differing = 0
    for kind, point in races:
        # Old and new values, both above 1, so that each differs from the reset value too
        old, new = writer.random.sample(range(2, 8), 2)
        writer.write(model.ADDR_MIN_VOTES, old)
        writer.read(model.ADDR_MIN_VOTES)
        low, high = min(old, new), max(old, new) - 1
        pairs = [counted_pair(writer, writer.random.randint(low, high), SWEEP_BYTES) for _ in range(SWEEP_CHUNKS)]
        for copy, _ in pairs:
            writer.chunk(copy)
        writer.race(kind, point, new | (writer.random.getrandbits(29) << 3))
        for _, base in pairs:
            base_id, votes = writer.chunk(base)
            differing += int(model.filter_result(base_id, votes, old) != model.filter_result(base_id, votes, new))
        if kind != RESET_REGISTER:
            writer.engine.reset()
        planted_traffic(writer, scale)
    if differing != len(races) * SWEEP_CHUNKS:
        raise RuntimeError(f"min_votes: only {differing} of {len(races) * SWEEP_CHUNKS} race results differ")
    writer.summary = f"{len(races)} resets racing a MIN_VOTES write, {differing} streamed results differ"
    return writer


def case_min_votes(transforms, scale):
    return [case_min_votes_counts(transforms, scale), case_min_votes_sweep(transforms, scale),
            case_min_votes_resets(transforms, scale), case_min_votes_first(transforms, scale),
            case_min_votes_race(transforms, scale)]


CASES = {
    "workload":  case_workload,
    "stream":    case_stream,
    "registers": case_registers,
    "clear":     case_clear,
    "overflow":  case_overflow,
    "resets":    case_resets,
    "contest":   case_contest,
    "wrap":      case_wrap,
    "min_votes": case_min_votes,
}


def write_register_map(directory, transforms, name="regmap.hex", top_registers=False):
    """regmap.hex lists the coefficients as writable, and MIN_VOTES only with top_registers."""
    engine = model.Engine(transforms)
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("// Generated by model/rse_cases.py; do not edit.\n")
        handle.write("// reset value, writable bits, bits that read as one\n")
        for address in range(256):
            writable, ones = engine.register_masks(address)
            if address < 0x10 and not top_registers:
                writable, ones = 0, 0
            handle.write(f"{engine.read(address):08x}{writable:08x}{ones:08x} // {address:02x}\n")
    return path


def package_transforms():
    """TRANSFORMS_DEFAULT as the RTL package sets it, so the cases follow the design."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "rse_pkg.sv")
    match = re.search(r"TRANSFORMS_DEFAULT\s*=\s*(\d+)", open(path).read())
    if match is None:
        raise RuntimeError(f"no TRANSFORMS_DEFAULT in {path}")
    return int(match.group(1))


def main():
    cases = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser = argparse.ArgumentParser(description="Writes the testbench case files")
    parser.add_argument("--out", default=cases)
    parser.add_argument("--transforms", type=int, default=None, help="default: TRANSFORMS_DEFAULT of rtl/rse_pkg.sv")
    parser.add_argument("--scale", type=int, default=1, help="multiplies the chunk counts")
    parser.add_argument("--case", action="append", choices=list(CASES), help="writes only this case, may be repeated")
    parser.add_argument("--contest-input", metavar="FILE", help="contest plan that replaces the built-in one")
    arguments = parser.parse_args()

    # A contest case from another plan must not replace the committed one
    plan = None
    if arguments.contest_input is not None:
        if os.path.realpath(arguments.out) == os.path.realpath(cases):
            parser.error("--contest-input needs --out with another folder")
        try:
            plan = read_contest_plan(arguments.contest_input)
        except (OSError, RuntimeError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1

    if arguments.transforms is None:
        arguments.transforms = package_transforms()
    os.makedirs(arguments.out, exist_ok=True)
    print(f"wrote {write_register_map(arguments.out, arguments.transforms)}")
    for name, build in CASES.items():
        if arguments.case and name not in arguments.case:
            continue
        try:
            writers = build(arguments.transforms, arguments.scale, plan) if name == "contest" \
                else build(arguments.transforms, arguments.scale)
        except RuntimeError as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        if name == "min_votes":
            print(f"wrote {write_register_map(arguments.out, arguments.transforms, MIN_VOTES_REGMAP, True)}")
        else:
            writers = [writers]
        for writer in writers:
            path = writer.save(arguments.out)
            total = sum(len(data) for data in writer.history)
            histogram = " ".join(f"{votes}:{writer.votes[votes]}" for votes in range(7))
            print(f"wrote {path}: {len(writer.results)} chunks, {total} bytes, votes {histogram}")
            if hasattr(writer, "summary"):
                print(f"    {writer.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
