#!/usr/bin/env python3
# ============================================================================
# rse_model.py: bit-exact reference model of the sketch engine
# ============================================================================

import argparse
import random
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

POLYNOMIAL    = 0x04C11DB7
POLYNOMIAL_33 = (1 << 32) | POLYNOMIAL
WINDOW_BYTES  = 48
PARTITIONS    = 6
WAYS          = 4
SETS          = 256
TRANSFORMS    = 4
ID_MASK       = 0xFFFFFF
WORD_MASK     = 0xFFFFFFFF

IDENT_VALUE    = 0x4B525345
ADDR_IDENT     = 0x00
ADDR_CONFIG    = 0x01
ADDR_CONTROL   = 0x02
ADDR_STATUS    = 0x03
ADDR_MIN_VOTES = 0x05
MIN_VOTES_MASK = 0x7

AGE_INVALID   = 3


# ----------------------------------------------------------------------------
# GF(2) polynomial arithmetic
# ----------------------------------------------------------------------------

def poly_mod(value, modulus=POLYNOMIAL_33):
    degree = modulus.bit_length() - 1
    while value.bit_length() > degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def poly_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        right >>= 1
    return product


def poly_mulmod(left, right, modulus=POLYNOMIAL_33):
    return poly_mod(poly_multiply(left, right), modulus)


def poly_gcd(left, right):
    while right:
        left, right = right, poly_mod(left, right)
    return left


# Contribution of the byte that leaves the window, d * x^384 mod P
OUTGOING = [poly_mod(byte << (8 * WINDOW_BYTES)) for byte in range(256)]


# ----------------------------------------------------------------------------
# Fingerprint, transforms and fold
# ----------------------------------------------------------------------------

def fingerprints(data):
    """Rolling Rabin fingerprint at every byte position of one chunk."""
    values = []
    current = 0
    for position, byte in enumerate(data):
        leaving = data[position - WINDOW_BYTES] if position >= WINDOW_BYTES else 0
        current = poly_mod((current << 8) ^ byte ^ OUTGOING[leaving])
        values.append(current)
    return values


def fingerprint_direct(data, position):
    """Fingerprint of one position from the window sum, without rolling."""
    window = 0
    for offset in range(WINDOW_BYTES):
        index = position - offset
        if index >= 0:
            window |= data[index] << (8 * offset)
    return poly_mod(window)


def rotate_left(value, amount):
    amount %= 32
    return ((value << amount) | (value >> (32 - amount))) & WORD_MASK if amount else value


def super_feature(values, coefficients_a, coefficients_b):
    feature = 0
    for transform, (a_value, b_value) in enumerate(zip(coefficients_a, coefficients_b)):
        maximum = max((a_value * value + b_value) & WORD_MASK for value in values)
        feature ^= rotate_left(maximum, (11 * transform) % 32)
    return feature


def reset_coefficient_a(partition, transform):
    return ((0x9E3779B9 * (4 * partition + transform + 1)) & WORD_MASK) | 1


def reset_coefficient_b(partition, transform):
    return (0x7F4A7C15 * (4 * partition + transform + 1)) & WORD_MASK


# ----------------------------------------------------------------------------
# Table entries
# ----------------------------------------------------------------------------

class Entry:
    __slots__ = ("valid", "age", "tag", "base_id")

    def __init__(self, valid=False, age=AGE_INVALID, tag=0, base_id=0):
        self.valid = valid
        self.age = age
        self.tag = tag
        self.base_id = base_id

    def word(self):
        return (self.base_id & ID_MASK) | ((self.tag & ID_MASK) << 24) \
            | ((self.age & 3) << 48) | (int(self.valid) << 50)


def choose_victim(ways):
    for way, entry in enumerate(ways):
        if not entry.valid:
            return way
    for way, entry in enumerate(ways):
        if entry.age == 3:
            return way
    raise AssertionError("full set without an entry of age 3")


def lookup_and_insert(ways, tag, chunk_id):
    """Returns (hit, base_id) per way, then writes the new entry into the set."""
    matches = [(entry.valid and entry.tag == tag, entry.base_id if entry.valid and entry.tag == tag else 0)
               for entry in ways]
    victim = choose_victim(ways)
    victim_age = ways[victim].age
    for way, entry in enumerate(ways):
        if way != victim and entry.valid and entry.age < victim_age:
            entry.age += 1
    ways[victim] = Entry(True, 0, tag, chunk_id)
    return matches


# ----------------------------------------------------------------------------
# Voter
# ----------------------------------------------------------------------------

def filter_result(base_id, votes, min_votes):
    """A count below MIN_VOTES leaves as a result with no hit."""
    if votes == 0 or votes < min_votes:
        return 0, 0
    return base_id, votes


def vote(chunk_id, matches):
    """matches[p][w] = (hit, id). Returns (base_id, votes)."""
    best = None
    for partition_matches in matches:
        for hit, base_id in partition_matches:
            if not hit:
                continue
            count = sum(1 for other in matches if any(h and i == base_id for h, i in other))
            distance = (chunk_id - base_id) & ID_MASK
            key = (-count, distance)
            if best is None or key < best[0]:
                best = (key, base_id, count)
    if best is None:
        return 0, 0
    return best[1], best[2]


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, transforms=TRANSFORMS):
        if not 2 <= transforms <= 4:
            raise ValueError("TRANSFORMS must be 2 to 4")
        self.transforms = transforms
        self.reset()

    def reset(self):
        self.min_votes = 0
        self.staging_a = [[reset_coefficient_a(p, t) for t in range(self.transforms)] for p in range(PARTITIONS)]
        self.staging_b = [[reset_coefficient_b(p, t) for t in range(self.transforms)] for p in range(PARTITIONS)]
        self.clear()

    def clear(self):
        self.table = [[[Entry() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(PARTITIONS)]

    # Register map
    def owner(self, address):
        partition = (address >> 4) - 1
        offset = address & 0xF
        if 0 <= partition < PARTITIONS and offset < 2 * self.transforms:
            return partition, offset >> 1, offset & 1
        return None

    def read(self, address):
        address &= 0xFF
        if address == ADDR_IDENT:
            return IDENT_VALUE
        if address == ADDR_CONFIG:
            return self.transforms | (PARTITIONS << 4)
        if address == ADDR_MIN_VOTES:
            return self.min_votes
        place = self.owner(address)
        if place is None:
            return 0
        partition, transform, is_b = place
        return (self.staging_b if is_b else self.staging_a)[partition][transform]

    def write(self, address, data):
        address &= 0xFF
        data &= WORD_MASK
        if address == ADDR_CONTROL:
            if data & 1:
                self.clear()
            return
        if address == ADDR_MIN_VOTES:
            self.min_votes = data & MIN_VOTES_MASK
            return
        place = self.owner(address)
        if place is None:
            return
        partition, transform, is_b = place
        if is_b:
            self.staging_b[partition][transform] = data
        else:
            self.staging_a[partition][transform] = data | 1

    def register_masks(self, address):
        """(writable bits, bits that read as one whatever is written)."""
        if address == ADDR_MIN_VOTES:
            return MIN_VOTES_MASK, 0
        place = self.owner(address)
        if place is None:
            return 0, 0
        return (WORD_MASK, 0) if place[2] else (WORD_MASK & ~1, 1)

    # Chunk path
    def features(self, data):
        values = fingerprints(data)
        return [super_feature(values, self.staging_a[p], self.staging_b[p]) for p in range(PARTITIONS)]

    def lookup(self, data, chunk_id):
        """Looks a chunk up and inserts it. Returns the vote before the MIN_VOTES filter."""
        if len(data) < 1:
            raise ValueError("a chunk has at least one byte")
        chunk_id &= ID_MASK
        matches = []
        for partition, feature in enumerate(self.features(data)):
            ways = self.table[partition][feature & 0xFF]
            matches.append(lookup_and_insert(ways, feature >> 8, chunk_id))
        base_id, votes = vote(chunk_id, matches)
        return chunk_id, base_id, votes

    def chunk(self, data, chunk_id):
        chunk_id, base_id, votes = self.lookup(data, chunk_id)
        base_id, votes = filter_result(base_id, votes, self.min_votes)
        return chunk_id, base_id, votes


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def is_irreducible_rabin(modulus):
    """Rabin's test for a degree-32 polynomial over GF(2)."""
    degree = modulus.bit_length() - 1
    power = 2
    for _ in range(degree):
        power = poly_mulmod(power, power, modulus)
    if power != 2:
        return False
    power = 2
    for _ in range(degree // 2):
        power = poly_mulmod(power, power, modulus)
    return poly_gcd(modulus, power ^ 2) == 1


def has_small_factor(modulus):
    """Trial division by every polynomial of degree 1 to 16."""
    for divisor in range(2, 1 << 17):
        if poly_mod(modulus, divisor) == 0:
            return True
    return False


def self_check(seed=1):
    failures = []
    generator = random.Random(seed)

    def expect(condition, text):
        if not condition:
            failures.append(text)

    # Polynomial
    expect(is_irreducible_rabin(POLYNOMIAL_33), "Rabin's test finds P(x) reducible")
    expect(not has_small_factor(POLYNOMIAL_33), "P(x) has a factor of degree 16 or less")

    # Rolling against direct window sum
    for length in (1, 2, 47, 48, 49, 96, 150):
        data = bytes(generator.randrange(256) for _ in range(length))
        rolled = fingerprints(data)
        for position in range(length):
            if rolled[position] != fingerprint_direct(data, position):
                failures.append(f"fingerprint length {length} position {position}")
                break

    # One byte leaves the window exactly 48 positions later
    data = bytes([1] + [0] * 60)
    rolled = fingerprints(data)
    expect(rolled[0] == 1, "single byte fingerprint")
    expect(rolled[4] == poly_mod(1 << 32), "x^32 reduces to the polynomial constant")
    expect(rolled[47] == poly_mod(1 << 376), "byte at the window end")
    expect(all(value == 0 for value in rolled[48:]), "byte does not leave the window after 48 positions")

    # Coefficients
    for partition in range(8):
        for transform in range(4):
            expect(reset_coefficient_a(partition, transform) & 1, "even reset coefficient a")
    engine = Engine()
    expect(engine.read(0x10) == 0x9E3779B9 * 1 & WORD_MASK | 1, "COEF_A[0][0] reset value")
    expect(engine.read(0x11) == 0x7F4A7C15, "COEF_B[0][0] reset value")
    engine.write(0x22, 0x12345678)
    expect(engine.read(0x22) == 0x12345679, "a_t bit 0 does not read 1")
    engine.write(0x18, 0xFFFFFFFF)
    expect(engine.read(0x18) == 0, "reserved partition offset")
    expect(engine.read(ADDR_CONFIG) == (0x60 | TRANSFORMS), "CONFIG")

    # Ages of a full set form a permutation, victim order
    ways = [Entry() for _ in range(WAYS)]
    order = []
    for step in range(200):
        before = [entry.valid for entry in ways]
        victim = choose_victim(ways)
        order.append(victim)
        lookup_and_insert(ways, generator.randrange(4), step)
        if all(before):
            expect(sorted(entry.age for entry in ways) == [0, 1, 2, 3], f"ages not a permutation at insert {step}")
        else:
            expect(victim == before.index(False), "victim is not the lowest invalid way")
    expect(order[:4] == [0, 1, 2, 3], "first four inserts fill ways 0 to 3")
    expect(order[4:12] == [0, 1, 2, 3, 0, 1, 2, 3], "a full set is not replaced oldest first")

    # Voter, hand-worked
    miss = [(False, 0)] * WAYS

    def partitions(*rows):
        table = [list(miss) for _ in range(PARTITIONS)]
        for partition, way, base_id in rows:
            table[partition][way] = (True, base_id)
        return table

    expect(vote(100, partitions()) == (0, 0), "no hit")
    expect(vote(100, partitions((0, 0, 40), (1, 2, 40), (2, 1, 70))) == (40, 2), "count beats recency")
    expect(vote(100, partitions((0, 0, 40), (1, 2, 70))) == (70, 1), "tie goes to the newest")
    expect(vote(100, partitions((0, 0, 40), (0, 1, 40), (3, 3, 70))) == (70, 1),
           "two ways of one partition count once")
    expect(vote(0x000002, partitions((0, 0, 0xFFFFFE), (1, 0, 0x000001))) == (0x000001, 1),
           "tie across the chunk ID wrap")
    expect(vote(5, partitions(*[(p, 3, 1) for p in range(PARTITIONS)])) == (1, 6), "six votes")

    # MIN_VOTES register and result filter
    engine = Engine()
    expect(engine.read(ADDR_MIN_VOTES) == 0, "MIN_VOTES reset value")
    engine.write(ADDR_MIN_VOTES, 0xFFFFFFFE)
    expect(engine.read(ADDR_MIN_VOTES) == 6, "MIN_VOTES bits 31:3 not ignored")
    engine.clear()
    expect(engine.read(ADDR_MIN_VOTES) == 6, "MIN_VOTES changed by a table clear")
    engine.reset()
    expect(engine.read(ADDR_MIN_VOTES) == 0, "MIN_VOTES not cleared by a reset")
    expect(engine.register_masks(ADDR_MIN_VOTES) == (MIN_VOTES_MASK, 0), "MIN_VOTES writable bits")
    for threshold in range(8):
        for votes in range(7):
            kept = filter_result(0x123456 if votes else 0, votes, threshold)
            want = (0, 0) if votes < max(threshold, 1) else (0x123456, votes)
            expect(kept == want, f"filter of {votes} votes at MIN_VOTES {threshold}")
    data = bytes(generator.randrange(256) for _ in range(80))
    engine.chunk(data, 10)
    engine.write(ADDR_MIN_VOTES, 7)
    expect(engine.chunk(data, 11) == (11, 0, 0), "six votes kept at MIN_VOTES 7")
    engine.write(ADDR_MIN_VOTES, 6)
    expect(engine.chunk(data, 12) == (12, 11, 6), "a filtered chunk was not inserted")

    return failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the sketch engine")
    parser.add_argument("--self-check", action="store_true", help="test the model's own invariants")
    parser.add_argument("--transforms", type=int, default=TRANSFORMS)
    parser.add_argument("--chunk", metavar="HEX", help="bytes of one chunk, looked up in an empty table")
    arguments = parser.parse_args()

    if arguments.self_check:
        failures = self_check()
        for failure in failures:
            print(f"FAIL {failure}")
        print("SELF-CHECK PASS" if not failures else f"SELF-CHECK FAIL ({len(failures)})")
        return 1 if failures else 0

    if arguments.chunk is not None:
        engine = Engine(arguments.transforms)
        data = bytes.fromhex(arguments.chunk)
        for partition, feature in enumerate(engine.features(data)):
            print(f"partition {partition} super-feature {feature:08x} set {feature & 0xFF:02x}")
        return 0

    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
