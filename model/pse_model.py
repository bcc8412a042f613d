#!/usr/bin/env python3
import argparse
import random
import struct
import sys
from pathlib import Path

# OPERATIONS

FP32_ADD = 0
INT32_ADD = 1
SIGNED_MIN = 2
SIGNED_MAX = 3

MASK32 = 0xFFFFFFFF
QUIET_NAN = 0x7FC00000
SIGN_BIT = 0x80000000
EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF


def is_nan(bits):
    return (bits & EXPONENT_MASK) == EXPONENT_MASK and (bits & FRACTION_MASK) != 0


def is_infinity(bits):
    return (bits & 0x7FFFFFFF) == EXPONENT_MASK


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def fp32_add(a, b):
    """Binary32 sum of two bit patterns, computed exactly on integers and rounded once."""
    a &= MASK32
    b &= MASK32

    # Special operands
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinity(a) and is_infinity(b):
        return a if a == b else QUIET_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # Exact sum as an integer times 2^(exponent - 150)
    def unpack(bits):
        exponent = (bits >> 23) & 0xFF
        fraction = bits & FRACTION_MASK
        significand = fraction | 0x800000 if exponent else fraction
        value = significand << (max(exponent, 1) - 1)
        return -value if bits & SIGN_BIT else value

    total = unpack(a) + unpack(b)
    if total == 0:
        return SIGN_BIT if a == SIGN_BIT and b == SIGN_BIT else 0

    # Round to 24 significant bits, or to the subnormal step 2^-149
    sign = SIGN_BIT if total < 0 else 0
    magnitude = abs(total)
    lsb = max(magnitude.bit_length() - 24, 0)
    significand = round_shift(magnitude, lsb)
    if significand >> 24:
        significand >>= 1
        lsb += 1
    if significand < 0x800000:
        return sign | significand
    biased = lsb + 1
    if biased >= 0xFF:
        return sign | EXPONENT_MASK
    return sign | (biased << 23) | (significand & FRACTION_MASK)


def to_signed(bits):
    bits &= MASK32
    return bits - (1 << 32) if bits & SIGN_BIT else bits


def combine_element(operation, partner, local):
    """Element of A op P, where A came from the lower rank and P is the local partial."""
    if operation == FP32_ADD:
        return fp32_add(partner, local)
    if operation == INT32_ADD:
        return (partner + local) & MASK32
    if operation == SIGNED_MIN:
        return partner if to_signed(partner) < to_signed(local) else local & MASK32
    if operation == SIGNED_MAX:
        return partner if to_signed(partner) > to_signed(local) else local & MASK32
    raise ValueError(f"operation {operation}")


def combine(operation, partner, local):
    return tuple(combine_element(operation, a, p) for a, p in zip(partner, local))


# SCAN BY RECURSIVE DOUBLING


def stage_count(size):
    return (size - 1).bit_length()


class Scan:
    """Every partial that every rank sends, and every rank's result, for one scan."""

    def __init__(self, operation, size, contributions):
        if not 2 <= size <= 256:
            raise ValueError(f"size {size}")
        if len(contributions) != size:
            raise ValueError("one contribution per rank")
        self.operation = operation
        self.size = size
        self.contributions = [tuple(block) for block in contributions]
        self.stages = stage_count(size)
        self.sends = [dict() for _ in range(size)]
        self.combines = [0] * size
        partials = [tuple(block) for block in contributions]
        for stage in range(self.stages):
            distance = 1 << stage
            sent = list(partials)
            for rank in range(size):
                if rank + distance < size:
                    self.sends[rank][stage] = sent[rank]
            for rank in range(distance, size):
                partials[rank] = combine(operation, sent[rank - distance], partials[rank])
                self.combines[rank] += 1
        self.results = partials

    def partner_send(self, rank, stage):
        """The partial that rank receives at stage, or None when the stage has no partner."""
        if rank < (1 << stage) or stage >= self.stages:
            return None
        return self.sends[rank - (1 << stage)][stage]


# FLITS AND TABLE ENTRIES

CONTRIB = 0
PARTIAL = 1
RESULT = 2


def header(kind, slot, stage, destination, source, tag):
    return (kind << 30) | (slot << 25) | (stage << 22) | (destination << 14) | (source << 6) | tag


def flit(header_word, elements):
    value = header_word
    for index, element in enumerate(elements):
        value |= (element & MASK32) << (32 + 32 * index)
    return value


def descriptor(operation, size, rank, tag, reserved=0):
    return operation | ((size - 1) << 2) | (rank << 10) | (tag << 18) | (reserved << 24)


def rank_flits(scan, rank, slot, tag, route):
    """The flits that a rank sends, in order: its partials and then its result."""
    flits = []
    for stage in range(scan.stages):
        if stage in scan.sends[rank]:
            word = header(PARTIAL, slot, stage, rank + (1 << stage), rank, tag)
            flits.append(flit(word, scan.sends[rank][stage]))
    word = header(RESULT, slot, scan.stages - 1, route & 0xFF, rank, tag)
    flits.append(flit(word, scan.results[rank]))
    return flits


# CASE FILES
# A record holds, from its top bit: kind (8), slice (8), scan (16), word (32), double word (64) and flit (160).
# SCAN: word {tag, slot, op, N - 1}, double word with the combines of slice j in bits 39 + 8j to 32 + 8j and
# the local slices in bits 3 to 0. LOCAL: route entry, descriptor and CONTRIB. SEND: a PARTIAL from a remote
# rank. EXPECT: a flit that the slice sends, in order, with word bit 0 set when the fabric loops it back.

RECORD_SCAN = 0x01
RECORD_LOCAL = 0x02
RECORD_SEND = 0x03
RECORD_EXPECT = 0x04
RECORD_END = 0xFF


def record(kind, slice_index=0, scan_index=0, word=0, double=0, flit_value=0):
    value = (kind << 280) | (slice_index << 272) | (scan_index << 256) | (word << 224) | (double << 160) | flit_value
    return f"{value:072x}"


class CaseWriter:
    """Collects scans and writes them as records of 288 bits for $readmemh."""

    def __init__(self, command):
        self.command = command
        self.lines = []
        self.scans = 0

    def add(self, scan, slot, tag, locals_by_slice, rng, contrib_noise=False):
        """locals_by_slice maps a slice to (rank, route entry, reserved descriptor bits)."""
        index = self.scans
        self.scans += 1
        mask = 0
        combines = 0
        for slice_index, (rank, _, _) in locals_by_slice.items():
            if rank % 4 != slice_index or rank >= scan.size:
                raise ValueError(f"rank {rank} cannot stand in slice {slice_index}")
            mask |= 1 << slice_index
            combines |= scan.combines[rank] << (32 + 8 * slice_index)
        word = (scan.size - 1) | (scan.operation << 8) | (slot << 16) | (tag << 24)
        self.lines.append(record(RECORD_SCAN, 0, index, word, combines | mask))
        local_ranks = {rank for rank, _, _ in locals_by_slice.values()}

        # Local ranks with their descriptors, routes and CONTRIBs
        for slice_index in sorted(locals_by_slice):
            rank, route, reserved = locals_by_slice[slice_index]
            stage, source = (rng.randrange(8), rng.randrange(256)) if contrib_noise else (0, 0)
            contribution = flit(header(CONTRIB, slot, stage, rank, source, tag), scan.contributions[rank])
            entry = descriptor(scan.operation, scan.size, rank, tag, reserved)
            self.lines.append(record(RECORD_LOCAL, slice_index, index, route, entry, contribution))

        # Partials that remote ranks send to local ranks
        for stage in range(scan.stages):
            for slice_index in sorted(locals_by_slice):
                rank = locals_by_slice[slice_index][0]
                partial = scan.partner_send(rank, stage)
                source = rank - (1 << stage)
                if partial is None or source in local_ranks:
                    continue
                word = header(PARTIAL, slot, stage, rank, source, tag)
                self.lines.append(record(RECORD_SEND, slice_index, index, stage, 0, flit(word, partial)))

        # Flits that local ranks send, looped back where the destination is local
        for slice_index in sorted(locals_by_slice):
            rank, route, _ = locals_by_slice[slice_index]
            for value in rank_flits(scan, rank, slot, tag, route):
                kind = (value >> 30) & 3
                destination = (value >> 14) & 0xFF
                loopback = int(kind == PARTIAL and destination in local_ranks)
                self.lines.append(record(RECORD_EXPECT, slice_index, index, loopback, 0, value))
        return index

    def write(self, path):
        self.lines.append(record(RECORD_END, 0, self.scans))
        text = f"// generated by {self.command}\n" + "\n".join(self.lines) + "\n"
        Path(path).write_text(text)


# OPERAND VALUES

FP32_CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00800000, 0x80800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
    0x3F800000, 0xBF800000, 0x33800000, 0x33800001, 0x34000000, 0x3F800001, 0xBF800001, 0x4B800000,
]

# Pairs (A, P) that reach one rounding or special case each
FP32_PAIRS = [
    (0x3F800000, 0x33800000),  # tie, stays even
    (0x3F800001, 0x33800000),  # tie, rounds up to even
    (0x3F800000, 0x33800001),  # just above the tie
    (0x3F800000, 0xB3800000),  # tie below one
    (0x3F800001, 0xBF800000),  # cancellation to one step
    (0x3F800000, 0xBF800000),  # exact zero
    (0x80000000, 0x80000000),  # both negative zero
    (0x80000000, 0x00000000),  # mixed zeros
    (0x00400000, 0x00400000),  # subnormals to the smallest normal
    (0x00000001, 0x80000001),  # subnormal cancellation
    (0x00800000, 0x80000001),  # normal to the largest subnormal
    (0x007FFFFF, 0x00000001),  # subnormal carry into the exponent
    (0x7F7FFFFF, 0x7F7FFFFF),  # overflow
    (0x7F7FFFFF, 0x73800000),  # tie at the largest finite
    (0x7F7FFFFF, 0x73800001),  # rounds to infinity
    (0x7F800000, 0xFF800000),  # opposite infinities
    (0x7F800000, 0x3F800000),  # infinity and finite
    (0xFF800000, 0xFF800000),  # equal infinities
    (0x7F800001, 0x3F800000),  # signalling NaN
    (0xFFC00001, 0x7F800000),  # NaN and infinity
    (0x4B800000, 0x3F800000),  # 2^24 + 1, a tie
    (0x4B800001, 0x3F800000),  # 2^24 + 3, a tie upwards
    (0xCB800000, 0x4B7FFFFF),  # large cancellation
    (0x3FFFFFFF, 0x3FFFFFFF),  # carry out of the significand
]

# Pairs (A, P) whose difference lies three quarters of a step below a power of two. Without the sticky bit it
# would look like a tie and round up to the power of two.
FP32_STICKY_PAIRS = [
    (0x3F800000, 0xB3400000),  # 1 - 1.5 * 2^-25
    (0xBF800000, 0x33400000),  # -1 + 1.5 * 2^-25
    (0x4B000000, 0xBEC00000),  # 2^23 - 0.375
    (0x0D800000, 0x81400000),  # 2^-100 - 1.5 * 2^-125
]

INT32_CORNERS = [0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 0x7FFFFFFE, 0x55555555, 0xAAAAAAAA]


def random_fp32(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 31
    if choice < 0.70:
        exponent = rng.randrange(120, 136)
    elif choice < 0.85:
        exponent = rng.randrange(1, 255)
    elif choice < 0.95:
        exponent = rng.choice([0, 1, 2])
    else:
        return rng.choice(FP32_CORNERS[:10] + FP32_CORNERS[16:])
    return sign | (exponent << 23) | rng.getrandbits(23)


def random_int32(rng, operation):
    if rng.random() < 0.1:
        return rng.choice(INT32_CORNERS)
    if operation == INT32_ADD:
        return rng.getrandbits(32)
    return rng.getrandbits(32) if rng.random() < 0.5 else rng.randrange(-1000, 1000) & MASK32


def random_contributions(rng, operation, size, local_ranks=()):
    if operation != FP32_ADD:
        return [tuple(random_int32(rng, operation) for _ in range(4)) for _ in range(size)]
    blocks = [[random_fp32(rng) for _ in range(4)] for _ in range(size)]

    # Corner pairs meet at the stage-0 combine of a local rank
    for rank in local_ranks:
        if rank == 0:
            continue
        for element in range(4):
            if rng.random() < 0.6:
                partner, local = rng.choice(FP32_PAIRS)
                blocks[rank - 1][element] = partner
                blocks[rank][element] = local

    # Rare special values late in the group, so that most lanes stay finite
    for rank in range(size):
        for element in range(4):
            if rank > size // 2 and rng.random() < 0.01:
                blocks[rank][element] = rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001])
    return [tuple(block) for block in blocks]


def random_locals(rng, size, count=None):
    """One rank per slice, for a random subset of the slices."""
    slices = [index for index in range(4) if index < size]
    rng.shuffle(slices)
    count = rng.randint(1, len(slices)) if count is None else min(count, len(slices))
    chosen = {}
    for slice_index in sorted(slices[:count]):
        ranks = list(range(slice_index, size, 4))
        chosen[slice_index] = (rng.choice(ranks), rng.getrandbits(32), rng.getrandbits(40))
    return chosen


# SUITES


def suite_workload(rng, command, steered_slots=32):
    """N = 256 scans in every slot and slice, local ranks above 127 and never partners of each other."""
    writer = CaseWriter(command)
    for slot in range(steered_slots):
        base = 128 + 16 * rng.randrange(7)
        offsets = [0, 5, 10, 15]
        locals_by_slice = {index: (base + offsets[index], rng.getrandbits(32), rng.getrandbits(40)) for index in range(4)}
        operation = slot % 4
        contributions = random_contributions(rng, operation, 256, [rank for rank, _, _ in locals_by_slice.values()])
        writer.add(Scan(operation, 256, contributions), slot, rng.randrange(64), locals_by_slice, rng)
    return writer


def suite_scans(rng, command, count=64):
    writer = CaseWriter(command)
    sequence = rng.randrange(32)
    for index in range(count):
        size = rng.choice([2, 3, 4, 5, 8, 9, 16, 17, 33, 64, 128, 129, 255, 256, rng.randint(2, 256), rng.randint(2, 256)])
        operation = index % 4 if index < 8 else rng.randrange(4)
        locals_by_slice = random_locals(rng, size)
        contributions = random_contributions(rng, operation, size, [rank for rank, _, _ in locals_by_slice.values()])
        writer.add(Scan(operation, size, contributions), sequence % 32, rng.randrange(64), locals_by_slice, rng,
                   contrib_noise=rng.random() < 0.3)
        sequence += rng.randint(1, 3)

    # One rank in each slice whose stage-0 combine meets a sticky pair in every element
    for slice_index in range(4):
        rank = 4 + slice_index
        blocks = [list(block) for block in random_contributions(rng, FP32_ADD, 8, [rank])]
        for element in range(4):
            partner, local = FP32_STICKY_PAIRS[(element + slice_index) % 4]
            blocks[rank - 1][element] = partner
            blocks[rank][element] = local
        locals_by_slice = {slice_index: (rank, rng.getrandbits(32), rng.getrandbits(40))}
        writer.add(Scan(FP32_ADD, 8, blocks), sequence % 32, rng.randrange(64), locals_by_slice, rng)
        sequence += 1
    return writer


def suite_credits(rng, command):
    writer = CaseWriter(command)

    # Rank 0 of N = 256 in every slot of slice 0, with random ranks elsewhere
    for slot in range(32):
        operation = rng.randrange(4)
        locals_by_slice = {0: (0, rng.getrandbits(32), 0)}
        for slice_index in (1, 2, 3):
            if rng.random() < 0.5:
                locals_by_slice[slice_index] = (slice_index + 4 * rng.randrange(64), rng.getrandbits(32), 0)
        contributions = random_contributions(rng, operation, 256, [rank for rank, _, _ in locals_by_slice.values()])
        writer.add(Scan(operation, 256, contributions), slot, rng.randrange(64), locals_by_slice, rng)

    # Fully local N = 4 scans for idle gaps
    for index in range(12):
        operation = rng.randrange(4)
        locals_by_slice = {rank: (rank, rng.getrandbits(32), 0) for rank in range(4)}
        writer.add(Scan(operation, 4, random_contributions(rng, operation, 4, range(4))), index % 32,
                   rng.randrange(64), locals_by_slice, rng)

    # Rank j of N = 256 alone, nine flits each, to count the egress credits of slice j
    for index in range(8):
        slice_index = index % 4
        operation = rng.randrange(4)
        locals_by_slice = {slice_index: (slice_index, rng.getrandbits(32), 0)}
        writer.add(Scan(operation, 256, random_contributions(rng, operation, 256, [slice_index])), 16 + index,
                   rng.randrange(64), locals_by_slice, rng)
    return writer


def suite_errors(rng, command):
    writer = CaseWriter(command)
    layouts = [
        (8, {0: 4}, 3),           # A: drops on an open slot
        (16, {0: 4}, 4),          # B: stage without partner inside S
        (8, {1: 5}, 5),           # C: CONTRIB before the slot opens
        (256, {0: 128}, 6),       # D: partial held across an early reopen
        (8, {2: 6}, 7),           # E: scan before the stale-tag reopen
        (8, {2: 6}, 7),           # F: scan after the stale-tag reopen
        (8, {3: 7}, 8),           # G: duplicates of every kind
    ]
    tags = rng.sample(range(64), len(layouts))
    for (size, ranks, slot), tag in zip(layouts, tags):
        operation = rng.choice([FP32_ADD, INT32_ADD])
        locals_by_slice = {index: (rank, rng.getrandbits(32), 0) for index, rank in ranks.items()}
        contributions = random_contributions(rng, operation, size, list(ranks.values()))
        writer.add(Scan(operation, size, contributions), slot, tag, locals_by_slice, rng)
    return writer


def suite_pending(rng, command):
    writer = CaseWriter(command)

    # Fillers: one send at each of stages 0 to 6, in slices 1 and 2
    fillers_one = rng.sample(range(65, 128, 4), 8)
    fillers_two = rng.sample(range(66, 128, 4), 8)
    while any(two == one + 1 for one, two in zip(fillers_one, fillers_two)):
        rng.shuffle(fillers_two)
    for slot in range(8):
        locals_by_slice = {1: (fillers_one[slot], rng.getrandbits(32), 0), 2: (fillers_two[slot], rng.getrandbits(32), 0)}
        operation = rng.randrange(4)
        contributions = random_contributions(rng, operation, 256, [rank for rank, _, _ in locals_by_slice.values()])
        writer.add(Scan(operation, 256, contributions), slot, rng.randrange(64), locals_by_slice, rng)

    # Targets: ranks 5 and 2 of N = 8, which are not partners of each other
    for slot in range(8, 32):
        locals_by_slice = {1: (5, rng.getrandbits(32), 0), 2: (2, rng.getrandbits(32), 0)}
        operation = FP32_ADD if slot % 2 else INT32_ADD
        contributions = random_contributions(rng, operation, 8, [5, 2])
        writer.add(Scan(operation, 8, contributions), slot, rng.randrange(64), locals_by_slice, rng)
    return writer


def suite_axi(rng, command):
    writer = CaseWriter(command)
    for index in range(48):
        operation = rng.randrange(4)
        locals_by_slice = {1: (1, rng.getrandbits(32), rng.getrandbits(40))}
        writer.add(Scan(operation, 2, random_contributions(rng, operation, 2, [1])), index % 32, rng.randrange(64),
                   locals_by_slice, rng)
    return writer


def suite_resets(rng, command):
    writer = CaseWriter(command)
    for index in range(24):
        size = rng.randint(2, 256)
        operation = rng.randrange(4)
        locals_by_slice = random_locals(rng, size, count=rng.randint(2, 4))
        contributions = random_contributions(rng, operation, size, [rank for rank, _, _ in locals_by_slice.values()])
        writer.add(Scan(operation, size, contributions), index, rng.randrange(64), locals_by_slice, rng)
    return writer


SUITES = {
    "workload": suite_workload,
    "scans": suite_scans,
    "credits": suite_credits,
    "errors": suite_errors,
    "pending": suite_pending,
    "axi": suite_axi,
    "resets": suite_resets,
}


def generate(folder, seed):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    command = f"python3 model/pse_model.py gen {folder.as_posix()} --seed {seed}"
    for name, suite in SUITES.items():
        rng = random.Random(f"{seed}:{name}")
        suite(rng, command).write(folder / f"{name}.hex")


# SELF-TEST


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def self_test(count):
    """Checks the integer FP32 adder against numpy's float32 add where numpy is installed."""
    failures = 0
    checked = 0
    assert fp32_add(0x3F800000, 0x3F800000) == float_bits(2.0)
    assert fp32_add(0x3F800000, 0x33800000) == 0x3F800000
    assert fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    assert fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert fp32_add(0x3F800000, 0xBF800000) == 0x00000000
    assert fp32_add(0x7F800000, 0xFF800000) == QUIET_NAN
    assert fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F800000
    assert fp32_add(0x00400000, 0x00400000) == 0x00800000
    assert combine_element(SIGNED_MIN, 0xFFFFFFFF, 1) == 0xFFFFFFFF
    assert combine_element(SIGNED_MAX, 0x80000000, 0x7FFFFFFF) == 0x7FFFFFFF
    assert combine_element(INT32_ADD, 0xFFFFFFFF, 2) == 1
    scan = Scan(INT32_ADD, 8, [(rank, 0, 0, 0) for rank in range(8)])
    assert [block[0] for block in scan.results] == [0, 1, 3, 6, 10, 15, 21, 28]
    assert scan.sends[5] == {0: (5, 0, 0, 0), 1: (9, 0, 0, 0)}
    try:
        import numpy
    except ImportError:
        print("self-test: numpy is not installed, so only the fixed cases ran")
        return 0
    rng = random.Random(1)
    values = list(FP32_CORNERS) + [value for pair in FP32_PAIRS for value in pair]
    pairs = [(a, b) for a in values for b in values] + list(FP32_PAIRS) + list(FP32_STICKY_PAIRS)
    pairs += [(random_fp32(rng), random_fp32(rng)) for _ in range(count)]
    pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(count)]
    left = numpy.array([a for a, _ in pairs], dtype=numpy.uint32).view(numpy.float32)
    right = numpy.array([b for _, b in pairs], dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        totals = (left + right).view(numpy.uint32)
    for (a, b), total in zip(pairs, totals.tolist()):
        expected = QUIET_NAN if is_nan(total) else total
        got = fp32_add(a, b)
        checked += 1
        if got != expected:
            failures += 1
            if failures <= 10:
                print(f"self-test: {a:08x} + {b:08x} gives {got:08x}, numpy {expected:08x}")
    print(f"self-test: {checked} FP32 sums against numpy, {failures} differ")
    return 1 if failures else 0


# COMMAND LINE


def parse_block(text):
    words = [int(word, 0) for word in text.split(",")]
    if len(words) != 4:
        raise argparse.ArgumentTypeError("a block is four comma-separated words")
    return tuple(word & MASK32 for word in words)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reference model of the scan engine and writer of the testbench's case files.")
    commands = parser.add_subparsers(dest="command", required=True)
    gen = commands.add_parser("gen", help="write the testbench's case files")
    gen.add_argument("folder")
    gen.add_argument("--seed", type=int, default=1)
    test = commands.add_parser("selftest", help="check the FP32 adder")
    test.add_argument("--count", type=int, default=200000)
    show = commands.add_parser("scan", help="print every send and result of one scan")
    show.add_argument("operation", type=int, choices=range(4))
    show.add_argument("blocks", nargs="+", type=parse_block, help="x(0) x(1) ... as a,b,c,d")
    arguments = parser.parse_args(argv)

    if arguments.command == "gen":
        generate(arguments.folder, arguments.seed)
        return 0
    if arguments.command == "selftest":
        return self_test(arguments.count)
    scan = Scan(arguments.operation, len(arguments.blocks), arguments.blocks)
    for rank in range(scan.size):
        for stage, block in sorted(scan.sends[rank].items()):
            print(f"rank {rank} stage {stage} to {rank + (1 << stage)}: " + " ".join(f"{word:08x}" for word in block))
        print(f"rank {rank} result: " + " ".join(f"{word:08x}" for word in scan.results[rank]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
