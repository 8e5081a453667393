#!/usr/bin/env python3
# ============================================================================
# acl_model.py  Reference model and vector generator of the classifier
# ============================================================================

import argparse
import os
import random
import sys

# ============================================================================
# Key and rule layout
# ============================================================================

FIELDS = (
    ("src_addr", 72, 32),
    ("dst_addr", 40, 32),
    ("src_port", 24, 16),
    ("dst_port", 8, 16),
    ("protocol", 0, 8),
)

RULES = 2048
KEYS_PER_PASS = 3
RULES_PER_SLICE = 256
SLICES = RULES // RULES_PER_SLICE
KEY_BITS = 104

FULL_LOWER = tuple(0 for _ in FIELDS)
FULL_UPPER = tuple((1 << width) - 1 for _, _, width in FIELDS)
EMPTY_LOWER = FULL_UPPER
EMPTY_UPPER = FULL_LOWER

# The SRAM preload of the power-virus run gives every rule the bounds
# 0x55.. and 0xAA.. in every field.
PRELOAD_LOWER = tuple(int("5" * (width // 4), 16) for _, _, width in FIELDS)
PRELOAD_UPPER = tuple(int("A" * (width // 4), 16) for _, _, width in FIELDS)


def pack(fields):
    value = 0
    for (_, shift, width), field in zip(FIELDS, fields):
        assert 0 <= field < (1 << width)
        value |= field << shift
    return value


def unpack(value):
    return tuple((value >> shift) & ((1 << width) - 1) for _, shift, width in FIELDS)


# ============================================================================
# Rules, matching and priority
# ============================================================================

class Rule:
    def __init__(self, lower, upper):
        self.lower = tuple(lower)
        self.upper = tuple(upper)

    def is_empty(self):
        return any(low > high for low, high in zip(self.lower, self.upper))

    def matches(self, key):
        return all(low <= field <= high
                   for low, field, high in zip(self.lower, key, self.upper))


EMPTY_RULE = Rule(EMPTY_LOWER, EMPTY_UPPER)


class RuleTable:
    """Rule table in commit order.

    Every committed write creates a new version. A key sees exactly one
    version, and the versions seen are monotonic in key order."""

    def __init__(self, fill=EMPTY_RULE):
        self.rules = [fill] * RULES
        self.history = []

    def write(self, index, rule):
        self.history.append((index, self.rules[index]))
        self.rules[index] = rule

    def reset(self):
        self.rules = [EMPTY_RULE] * RULES
        self.history = []

    def classify(self, key):
        for index, rule in enumerate(self.rules):
            if rule.matches(key):
                return True, index
        return False, 0

    def classify_version(self, key, version):
        """Result of a key against the table as it stood after `version` writes."""
        rules = list(self.rules)
        for index, old in reversed(self.history[version:]):
            rules[index] = old
        for index, rule in enumerate(rules):
            if rule.matches(key):
                return True, index
        return False, 0


# ============================================================================
# Rule shapes
# ============================================================================

def field_range(rng, width, shape):
    top = (1 << width) - 1
    if shape == "full":
        return 0, top
    if shape == "exact":
        value = rng.choice([0, top, rng.randrange(top + 1)])
        return value, value
    if shape == "zero":
        return 0, 0
    if shape == "ones":
        return top, top
    if shape == "prefix":
        length = rng.randrange(1, width + 1)
        base = rng.randrange(top + 1) & ~((1 << (width - length)) - 1) & top
        return base, base | ((1 << (width - length)) - 1)
    if shape == "low":
        return 0, rng.randrange(top + 1)
    if shape == "high":
        return rng.randrange(top + 1), top
    low = rng.randrange(top + 1)
    high = rng.randrange(top + 1)
    return min(low, high), max(low, high)


SHAPES = ("full", "full", "exact", "prefix", "prefix", "range", "range", "low", "high",
          "zero", "ones")


def random_rule(rng, empty_share=0.06):
    lower = []
    upper = []
    for _, _, width in FIELDS:
        low, high = field_range(rng, width, rng.choice(SHAPES))
        lower.append(low)
        upper.append(high)
    if rng.random() < empty_share:
        # lower bound one above the upper bound in one field
        field = rng.randrange(len(FIELDS))
        top = (1 << FIELDS[field][2]) - 1
        high = rng.randrange(top)
        lower[field] = high + 1
        upper[field] = high
    return Rule(lower, upper)


def box_rule(rng, tight=True):
    """A rule that only keys aimed at it are likely to hit."""
    lower = []
    upper = []
    for _, _, width in FIELDS:
        top = (1 << width) - 1
        span = rng.randrange(1, max(2, top >> (width // 2 if tight else 2)))
        low = rng.randrange(top - span + 1)
        lower.append(low)
        upper.append(low + span)
    return Rule(lower, upper)


# ============================================================================
# Keys aimed at rules
# ============================================================================

def aimed_key(rng, rule, outside_share=0.25):
    key = []
    outside = rng.random() < outside_share
    miss_field = rng.randrange(len(FIELDS)) if outside else -1
    for field, (_, _, width) in enumerate(FIELDS):
        top = (1 << width) - 1
        low, high = rule.lower[field], rule.upper[field]
        if low > high:
            low, high = high, low
        if field == miss_field:
            candidates = [value for value in (low - 1, high + 1) if 0 <= value <= top]
            if candidates:
                key.append(rng.choice(candidates))
                continue
        choice = rng.random()
        if choice < 0.3:
            key.append(low)
        elif choice < 0.6:
            key.append(high)
        else:
            key.append(rng.randint(low, high))
    return tuple(key)


def random_key(rng):
    return tuple(rng.randrange(1 << width) for _, _, width in FIELDS)


# ============================================================================
# Vector files
# ============================================================================

END_MARK = 0xF


def rule_word(phase, index, rule):
    return "%01X%03X%026X%026X" % (phase, index, pack(rule.lower), pack(rule.upper))


def key_word(group, key, result):
    hit, index = result
    return "%02X%026X%04X" % (group, pack(key), (hit << 15) | index)


def write_file(path, command, lines, width):
    with open(path, "w") as handle:
        handle.write("// Generated by %s; do not edit\n" % command)
        for line in lines:
            handle.write(line + "\n")
        handle.write("F" * width + "\n")


def write_rules(path, command, entries):
    write_file(path, command, [rule_word(phase, index, rule) for phase, index, rule in entries], 56)


def write_keys(path, command, entries):
    write_file(path, command, [key_word(group, key, result) for group, key, result in entries], 32)


def spread_indices(rng, count):
    """Rule indices over all eight slices, including both macro halves."""
    per_slice = count // SLICES
    indices = []
    for slice_number in range(SLICES):
        base = slice_number * RULES_PER_SLICE
        local = rng.sample(range(RULES_PER_SLICE), per_slice)
        indices.extend(base + value for value in local)
    return sorted(indices)


# ============================================================================
# Case sets
# ============================================================================

def case_random(rng, rule_count, key_count, catch_all):
    table = RuleTable()
    entries = []
    for index in spread_indices(rng, rule_count):
        rule = random_rule(rng) if rng.random() < 0.6 else box_rule(rng, tight=rng.random() < 0.5)
        entries.append((0, index, rule))
    if catch_all:
        entries.append((0, RULES - 8, Rule(FULL_LOWER, FULL_UPPER)))
    for phase, index, rule in entries:
        table.write(index, rule)
    keys = [FULL_LOWER, FULL_UPPER]
    written = [rule for _, _, rule in entries]
    while len(keys) < key_count:
        if rng.random() < 0.85:
            keys.append(aimed_key(rng, rng.choice(written)))
        else:
            keys.append(random_key(rng))
    return entries, [(0, key, table.classify(key)) for key in keys]


def case_edges(rng):
    table = RuleTable()
    entries = []

    # single matches at priority-encoder corners
    singles = []
    for slice_number, local in ((0, 0), (1, 7), (2, 128), (3, 255), (4, 7), (5, 0),
                                (6, 255), (7, 128), (7, 255), (0, 3), (2, 4), (3, 15),
                                (4, 16), (5, 63), (6, 64), (1, 127)):
        index = slice_number * RULES_PER_SLICE + local
        rule = box_rule(rng)
        entries.append((0, index, rule))
        singles.append(rule)

    # protocol-exact rules against back-to-back passes
    protocol_rules = []
    for index, protocol in ((1300, 6), (1301, 132), (1302, 17), (1303, 255), (1304, 0), (1305, 128)):
        lower = list(FULL_LOWER)
        upper = list(FULL_UPPER)
        lower[0] = upper[0] = 0x0A0B0C0D
        lower[4] = upper[4] = protocol
        rule = Rule(lower, upper)
        entries.append((0, index, rule))
        protocol_rules.append(rule)

    # overlaps across slices and chunks
    overlap = box_rule(rng, tight=False)
    for index in (1100, 1800, 1101, 1615, 1616):
        entries.append((0, index, overlap))

    # empty rules in front of a rule that the same keys hit
    shadowed = box_rule(rng, tight=False)
    for field in range(len(FIELDS)):
        lower = list(shadowed.lower)
        upper = list(shadowed.upper)
        lower[field], upper[field] = upper[field], lower[field]
        entries.append((0, 400 + field, Rule(lower, upper)))
    entries.append((0, 410, shadowed))

    # field edges: all zeros, all ones, prefixes
    zeros_rule = Rule(FULL_LOWER, (0, 0, 0, 0, 0))
    ones_rule = Rule(FULL_UPPER, FULL_UPPER)
    prefix_rule = Rule((0x0A000000, 0xC0A80000, 0x0400, 0x0050, 6),
                       (0x0AFFFFFF, 0xC0A8FFFF, 0x07FF, 0x0050, 6))
    entries.append((0, 1900, zeros_rule))
    entries.append((0, 1901, ones_rule))
    entries.append((0, 1902, prefix_rule))

    for phase, index, rule in entries:
        table.write(index, rule)

    keys = [FULL_LOWER, FULL_UPPER, FULL_LOWER, FULL_UPPER]
    single_keys = []
    for rule in singles:
        single_keys.append(aimed_key(rng, rule, outside_share=0.0))
        single_keys.append(aimed_key(rng, rule, outside_share=1.0))
    keys.extend(single_keys)

    # Every key three times in a row, so that at full rate each copy takes
    # another key slot of the pass.
    for key in single_keys:
        keys.extend([key] * KEYS_PER_PASS)
    for _ in range(12):
        for protocol in (6, 132, 6, 134, 17, 145, 255, 127, 0, 128, 6, 6):
            keys.append((0x0A0B0C0D, rng.randrange(1 << 32), rng.randrange(1 << 16),
                         rng.randrange(1 << 16), protocol))
    for _ in range(16):
        keys.append(aimed_key(rng, overlap))
        keys.append(aimed_key(rng, shadowed))
        keys.append(aimed_key(rng, prefix_rule))
    keys.append((0, 0, 0, 0, 0))
    keys.append(FULL_UPPER)
    for _ in range(24):
        keys.append(random_key(rng))
    return entries, [(0, key, table.classify(key)) for key in keys]


def case_writes(rng):
    """Base table, then a load of one rule per slice at one local index,
    then two commits to one rule, then scattered writes."""
    table = RuleTable()
    entries = []
    local = 77
    old_boxes = [box_rule(rng) for _ in range(SLICES)]
    new_boxes = [box_rule(rng) for _ in range(SLICES)]
    for slice_number in range(SLICES):
        entries.append((0, slice_number * RULES_PER_SLICE + local, old_boxes[slice_number]))
    background = [box_rule(rng, tight=False) for _ in range(8)]
    for number, rule in enumerate(background):
        entries.append((0, 40 + 250 * number, rule))
    target = 500
    original = box_rule(rng)
    first = box_rule(rng)
    second = box_rule(rng)
    entries.append((0, target, original))
    for slice_number in range(SLICES):
        entries.append((1, slice_number * RULES_PER_SLICE + local, new_boxes[slice_number]))
    entries.append((2, target, first))
    entries.append((3, target, second))
    scattered = []
    for index in spread_indices(rng, 8):
        rule = box_rule(rng)
        entries.append((4, index, rule))
        scattered.append(rule)
    for phase, index, rule in entries:
        table.write(index, rule)

    keys = []
    for slice_number in range(SLICES):
        for _ in range(4):
            keys.append((0, aimed_key(rng, old_boxes[slice_number], 0.1)))
            keys.append((1, aimed_key(rng, new_boxes[slice_number], 0.1)))
    for _ in range(6):
        keys.append((2, aimed_key(rng, original, 0.1)))
        keys.append((2, aimed_key(rng, first, 0.1)))
        keys.append((2, aimed_key(rng, second, 0.1)))
    for rule in scattered:
        keys.append((3, aimed_key(rng, rule, 0.2)))
    for rule in background:
        keys.append((3, aimed_key(rng, rule, 0.2)))
    for _ in range(16):
        keys.append((3, random_key(rng)))
    rng.shuffle(keys)
    return entries, [(group, key, table.classify(key)) for group, key in keys]


def case_basic(rng):
    """Base rules over every slice and the rules that resets and
    backpressure runs commit."""
    table = RuleTable()
    entries = []
    base = []
    for index in (3, 300, 640, 900, 1030, 1290, 1800, 2047):
        rule = box_rule(rng, tight=False)
        entries.append((0, index, rule))
        base.append(rule)
    staged = []
    for index in (12, 268, 777, 1023, 1100, 1535, 1700, 1990):
        rule = box_rule(rng)
        entries.append((1, index, rule))
        staged.append(rule)
    for phase, index, rule in entries:
        table.write(index, rule)
    keys = []
    for rule in base:
        for _ in range(6):
            keys.append((0, aimed_key(rng, rule, 0.2)))
    for rule in staged:
        for _ in range(6):
            keys.append((1, aimed_key(rng, rule, 0.15)))
    for _ in range(16):
        keys.append((2, random_key(rng)))
    rng.shuffle(keys)
    return entries, [(group, key, table.classify(key)) for group, key in keys]


def preload_inside(rng, field):
    low, high = PRELOAD_LOWER[field], PRELOAD_UPPER[field]
    choice = rng.random()
    if choice < 0.1:
        return low
    if choice < 0.2:
        return high
    return rng.randint(low, high)


# Each miss leaves the preloaded bounds in one field, on one side, either by
# one or by a random distance.
PRELOAD_MISSES = tuple((field, side, adjacent)
                       for field in range(len(FIELDS))
                       for side in ("below", "above")
                       for adjacent in (True, False))


def preload_miss(rng, number):
    field, side, adjacent = PRELOAD_MISSES[number % len(PRELOAD_MISSES)]
    key = [preload_inside(rng, index) for index in range(len(FIELDS))]
    top = (1 << FIELDS[field][2]) - 1
    if side == "below":
        low = PRELOAD_LOWER[field]
        key[field] = low - 1 if adjacent else rng.randrange(low)
    else:
        high = PRELOAD_UPPER[field]
        key[field] = high + 1 if adjacent else rng.randint(high + 1, top)
    return tuple(key)


def case_workload(rng, key_count):
    """Every other key misses the preloaded table. Three keys a pass then
    put each kind of miss into every key slot."""
    table = RuleTable(fill=Rule(PRELOAD_LOWER, PRELOAD_UPPER))
    keys = []
    for number in range(key_count):
        if number % 2:
            keys.append(preload_miss(rng, number // 2))
        else:
            keys.append(tuple(preload_inside(rng, field) for field in range(len(FIELDS))))
    return [(0, key, table.classify(key)) for key in keys]


def case_rmw(rng):
    """One rule in each rule half of every slice, over the preloaded table.
    Each rule lies outside the preloaded bounds in one field, so its own
    keys reach it past every preloaded rule of higher priority."""
    table = RuleTable(fill=Rule(PRELOAD_LOWER, PRELOAD_UPPER))
    entries = []
    for slice_number in range(SLICES):
        for half in range(2):
            index = slice_number * RULES_PER_SLICE + half * 128 + rng.randrange(128)
            rule = box_rule(rng, tight=False)
            lower = list(rule.lower)
            upper = list(rule.upper)
            field = rng.randrange(len(FIELDS))
            top = (1 << FIELDS[field][2]) - 1
            if rng.random() < 0.5:
                upper[field] = rng.randrange(1, PRELOAD_LOWER[field])
                lower[field] = rng.randrange(upper[field])
            else:
                lower[field] = rng.randint(PRELOAD_UPPER[field] + 1, top - 1)
                upper[field] = rng.randint(lower[field] + 1, top)
            entries.append((0, index, Rule(lower, upper)))
    for phase, index, rule in entries:
        table.write(index, rule)

    keys = []
    for _, _, rule in entries:
        for _ in range(2 * KEYS_PER_PASS):
            keys.append(aimed_key(rng, rule, outside_share=0.0))
    for number in range(3 * len(PRELOAD_MISSES)):
        keys.append(preload_miss(rng, number))
    for _ in range(4 * KEYS_PER_PASS):
        keys.append(tuple(preload_inside(rng, field) for field in range(len(FIELDS))))
    return entries, [(0, key, table.classify(key)) for key in keys]


# Positions over every slice, both rule halves and every place of a 4-flag
# chunk. The list holds the comparator, encoder and write-merge cells that
# the mutation check found unreached by the other cases. Rules are written
# in list order, so local rules 113 and 117 of slice 3 must survive the later
# write of local rule 107 in the same half, which rewrites all their rows.
WINNER_POSITIONS = ((0, 57), (0, 165), (1, 52), (1, 231), (2, 43), (2, 46), (2, 181), (3, 38), (3, 219),
                    (4, 96), (4, 173), (4, 180), (5, 110), (5, 157), (6, 123), (6, 142), (7, 49), (7, 242),
                    (3, 113), (3, 117), (3, 107), (5, 18), (6, 149), (1, 216))


def bound_keys(rng, rule):
    """Keys on the bounds and inside them, then two that leave the rule by one."""
    lower = list(rule.lower)
    upper = list(rule.upper)
    lane_a = (0, 2, 4)
    mixed_a = [lower[field] if field in lane_a else upper[field] for field in range(len(FIELDS))]
    mixed_b = [upper[field] if field in lane_a else lower[field] for field in range(len(FIELDS))]
    keys = [tuple(lower), tuple(upper), tuple(mixed_a), tuple(mixed_b)]
    for _ in range(2):
        keys.append(tuple(rng.randint(low, high) for low, high in zip(lower, upper)))
    below = list(rng.choice(keys[4:]))
    above = list(rng.choice(keys[4:]))
    field = rng.randrange(len(FIELDS))
    below[field] = lower[field] - 1
    above[(field + 2) % len(FIELDS)] = upper[(field + 2) % len(FIELDS)] + 1
    return keys, [tuple(below), tuple(above)]


def case_winners(rng):
    """One rule at each winner position, alone among its neighbours. Each
    rule wins its own keys, on its bounds and inside them, in every key
    slot, and every key comes three times in a row so that at full rate
    each copy takes another slot."""
    table = RuleTable()
    entries = []
    for slice_number, local in WINNER_POSITIONS:
        index = slice_number * RULES_PER_SLICE + local
        rule = box_rule(rng)
        while min(rule.lower) == 0 or any(high == (1 << width) - 1
                                          for high, (_, _, width) in zip(rule.upper, FIELDS)):
            rule = box_rule(rng)
        entries.append((0, index, rule))
        table.write(index, rule)

    keys = []
    for _, index, rule in entries:
        inside, outside = bound_keys(rng, rule)
        for key in inside:
            assert table.classify(key) == (True, index)
        for key in inside + outside:
            keys.extend([key] * KEYS_PER_PASS)
    return entries, [(0, key, table.classify(key)) for key in keys]


# ============================================================================
# Generation
# ============================================================================

def generate(out, seed):
    command = "python3 model/acl_model.py --seed %d --out %s" % (seed, out)
    os.makedirs(out, exist_ok=True)

    def rng_for(number):
        return random.Random(seed * 1000 + number)

    for number, rule_count, key_count, catch_all in ((1, 40, 210, False), (2, 48, 180, True)):
        rules, keys = case_random(rng_for(number), rule_count, key_count, catch_all)
        write_rules(os.path.join(out, "random_%d_rules.hex" % number), command, rules)
        write_keys(os.path.join(out, "random_%d_keys.hex" % number), command, keys)

    rules, keys = case_edges(rng_for(10))
    write_rules(os.path.join(out, "edges_rules.hex"), command, rules)
    write_keys(os.path.join(out, "edges_keys.hex"), command, keys)

    rules, keys = case_writes(rng_for(20))
    write_rules(os.path.join(out, "writes_rules.hex"), command, rules)
    write_keys(os.path.join(out, "writes_keys.hex"), command, keys)

    rules, keys = case_basic(rng_for(30))
    write_rules(os.path.join(out, "basic_rules.hex"), command, rules)
    write_keys(os.path.join(out, "basic_keys.hex"), command, keys)

    keys = case_workload(rng_for(40), 240)
    write_keys(os.path.join(out, "workload_keys.hex"), command, keys)

    rules, keys = case_rmw(rng_for(50))
    write_rules(os.path.join(out, "rmw_rules.hex"), command, rules)
    write_keys(os.path.join(out, "rmw_keys.hex"), command, keys)

    rules, keys = case_winners(rng_for(60))
    write_rules(os.path.join(out, "winners_rules.hex"), command, rules)
    write_keys(os.path.join(out, "winners_keys.hex"), command, keys)


# ============================================================================
# Self-check of the matching rules
# ============================================================================

def self_check():
    table = RuleTable()
    assert table.classify(FULL_LOWER) == (False, 0)
    table.write(7, Rule(FULL_LOWER, FULL_UPPER))
    table.write(3, Rule((0, 0, 0, 0, 6), (0, 0, 0, 0, 6)))
    assert table.classify((0, 0, 0, 0, 6)) == (True, 3)
    assert table.classify((0, 0, 0, 0, 7)) == (True, 7)
    table.write(0, Rule((1, 0, 0, 0, 0), (0, 0, 0, 0, 0)))
    assert table.classify((0, 0, 0, 0, 0)) == (True, 7)
    table.write(3, EMPTY_RULE)
    assert table.classify_version((0, 0, 0, 0, 6), 2) == (True, 3)
    assert table.classify_version((0, 0, 0, 0, 6), 4) == (True, 7)
    assert unpack(pack(FULL_UPPER)) == FULL_UPPER
    assert pack(FULL_UPPER) == (1 << KEY_BITS) - 1


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench vector files.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    self_check()
    generate(args.out, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
