#!/usr/bin/env python3
"""Scenario file generator"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rdo_model as model  # noqa: E402
from rdo_model import (  # noqa: E402
    CONTEXTS, LANES, bypass_word, coef_word, diagonal_scan, entry_word, header_word,
    regular_word, set_last, subblock_word, tb_start_word,
)

MAX_WORDS = 90000
DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                              "tests", "cases")

FORK = 0x08
COMMIT_FORK = 0x0C
COMMIT_FORK_NEIGHBOR = 0x1C


# Scenario writer

class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.estimator = model.Estimator()
        self.words = []
        self.decisions = 0
        self.candidates = 0
        self.bins = 0

    def emit(self, op, lane=0, arg=0, payload=()):
        self.words.append(model.record_header(op, lane, len(payload), arg))
        self.words.extend(payload)

    def master_load(self, states=None):
        if states is None:
            states = [random_state(self.random) for _ in range(CONTEXTS)]
        self.estimator.load_master(states)
        self.emit(model.OP_MASTER_LOAD, payload=states)
        self.decision({}, FORK)

    def burst(self, code):
        self.emit(model.OP_BURST, arg=code)

    def decision(self, candidates, command):
        for lane in sorted(candidates):
            words = candidates[lane]
            candidate = self.estimator.run_candidate(lane, words)
            self.emit(model.OP_ELEMENTS, lane, payload=words)
            summary = (candidate.costing_cycles << 32) | candidate.bins
            self.emit(model.OP_RATE, lane, candidate.rate, [summary])
            self.candidates += 1
            self.bins += candidate.bins
        self.estimator.command(command)
        self.emit(model.OP_COMMAND, arg=command)
        self.decisions += 1

    def master_check(self):
        self.emit(model.OP_MASTER_CHECK, payload=list(self.estimator.master))

    def write(self, directory):
        self.emit(model.OP_END)
        if len(self.words) > MAX_WORDS:
            raise RuntimeError(f"{self.name}: {len(self.words)} words, above {MAX_WORDS}")
        path = os.path.join(directory, self.name + ".mem")
        with open(path, "w") as handle:
            handle.writelines(f"{word:016x}\n" for word in self.words)
        size = os.path.getsize(path)
        print(f"{self.name}: {self.decisions} decisions, {self.candidates} candidates, "
              f"{self.bins} bins, {len(self.words)} words, {size / 1000:.1f} kB")


def random_state(rng):
    return model.pack_state(rng.randrange(1024), rng.randrange(16384), rng.randrange(16))


def candidate(header, elements):
    if not elements:
        return [set_last(header)]
    return [header] + elements[:-1] + [set_last(elements[-1])]


def with_noise(rng, word):
    mask = model.reserved_mask(model.field(word, 63, 60))
    return word | (rng.getrandbits(64) & mask)


def header_for(estimator, tree, row, col, log2w, log2h, flags=0, left=True, above=True):
    avail_left = int(left and estimator.left[tree][row] is not None)
    avail_above = int(above and estimator.above[tree][col] is not None)
    return header_word(tree, row, col, entry_word(log2w, log2h, flags), avail_left, avail_above)


# Transform blocks

def forward_positions(log2w, log2h):
    subblocks = diagonal_scan(1 << (log2w - 2), 1 << (log2h - 2))
    inner = diagonal_scan(4, 4)
    return [[(4 * sx + px, 4 * sy + py) for px, py in inner] for sx, sy in subblocks]


def coef_for(levels, position, sig_inferred=0):
    value = levels.get(position, 0)
    return coef_word(position[0], position[1], abs(value), int(value < 0), sig_inferred)


def regular_block(log2w, log2h, chroma, levels):
    subblocks = forward_positions(log2w, log2h)
    nonzero = [(s, p) for s, group in enumerate(subblocks)
               for p, position in enumerate(group) if levels.get(position, 0)]
    if not nonzero:
        return [tb_start_word(0, 0, chroma, log2w, log2h)]

    # Find the last position in forward scan order
    last_subblock, last_index = nonzero[-1]
    last_x, last_y = subblocks[last_subblock][last_index]
    words = [tb_start_word(1, 0, chroma, log2w, log2h, last_x, last_y)]

    # Visit subblocks in reverse order
    for s in range(last_subblock, -1, -1):
        group = subblocks[s]
        start = last_index if s == last_subblock else 15
        coded = any(levels.get(position, 0) for position in group)
        if 0 < s < last_subblock:
            sx, sy = group[0][0] >> 2, group[0][1] >> 2
            words.append(subblock_word(sx, sy, int(coded)))
            if not coded:
                continue
        for p in range(start, -1, -1):
            position = group[p]
            if s == last_subblock and p == last_index:
                inferred = 1
            elif 0 < s < last_subblock and p == 0:
                inferred = int(not any(levels.get(q, 0) for q in group[1:]))
            else:
                inferred = 0
            words.append(coef_for(levels, position, inferred))
    return words


def transform_skip_block(log2w, log2h, chroma, levels):
    subblocks = forward_positions(log2w, log2h)
    if not any(levels.get(position, 0) for group in subblocks for position in group):
        return [tb_start_word(0, 1, chroma, log2w, log2h)]
    words = [tb_start_word(1, 1, chroma, log2w, log2h)]

    # Visit subblocks in forward order. The last flag is inferred when every earlier flag is 0.
    any_coded = False
    for s, group in enumerate(subblocks):
        coded = any(levels.get(position, 0) for position in group)
        inferred_flag = s == len(subblocks) - 1 and not any_coded
        if not inferred_flag:
            sx, sy = group[0][0] >> 2, group[0][1] >> 2
            words.append(subblock_word(sx, sy, int(coded)))
            if not coded:
                continue
        any_coded = True
        for p, position in enumerate(group):
            inferred = int(p == 15 and not inferred_flag
                           and not any(levels.get(q, 0) for q in group[:15]))
            words.append(coef_for(levels, position, inferred))
    return words


def block(log2w, log2h, chroma, ts, levels):
    if ts:
        return transform_skip_block(log2w, log2h, chroma, levels)
    return regular_block(log2w, log2h, chroma, levels)


def random_level(rng, large=0.02):
    pick = rng.random()
    if pick < 0.55:
        level = 1
    elif pick < 0.75:
        level = 2
    elif pick < 0.87:
        level = rng.randint(3, 5)
    elif pick < 1.0 - large:
        level = rng.randint(6, 40)
    else:
        level = rng.randint(41, 5000)
    return -level if rng.random() < 0.5 else level


def random_levels(rng, log2w, log2h, density=0.5, decay=0.85, large=0.02):
    levels = {}
    for y in range(1 << log2h):
        for x in range(1 << log2w):
            if rng.random() < density * decay ** (x + y):
                levels[(x, y)] = random_level(rng, large)
    return levels


def random_block(rng, sizes=(2, 3, 4, 5), ts_share=0.15, density=None):
    log2w = rng.choice(sizes)
    log2h = rng.choice(sizes)
    chroma = int(rng.random() < 0.3)
    ts = int(rng.random() < ts_share)
    if density is None:
        density = rng.uniform(0.2, 0.9)
    levels = random_levels(rng, log2w, log2h, density, rng.uniform(0.75, 0.95))
    if not levels and rng.random() < 0.8:
        levels[(0, 0)] = random_level(rng)
    return block(log2w, log2h, chroma, ts, levels)


# Regular elements

def random_regular(rng, ctx_range=(0, 255)):
    ctx_base = rng.randint(*ctx_range)
    style = rng.random()
    if style < 0.45:
        # Flag with a neighbor rule
        rule = rng.randrange(4)
        return regular_word(ctx_base, rng.randrange(2), 1, nctx=1, rule=rule,
                            sel=rng.randrange(6, 39), split_set=rng.randrange(4))
    if style < 0.7:
        # Truncated-unary index
        cmax = rng.randint(1, 6)
        return regular_word(ctx_base, rng.randint(0, cmax), cmax, tu=1,
                            nctx=rng.randint(1, 3), cap=rng.randint(0, 2))
    if style < 0.85:
        # Fixed-length bypass value
        return regular_word(ctx_base, rng.getrandbits(16), rng.randint(2, 8))

    # Fixed-length value with context-coded and bypass bins
    cmax = rng.randint(1, 16)
    return regular_word(ctx_base, rng.getrandbits(16), cmax, tu=0,
                        nctx=rng.randint(0, 15), cap=rng.randint(0, 7), rule=rng.randrange(3),
                        sel=rng.randrange(64))


def random_elements(rng, size):
    elements = []
    for _ in range(size):
        pick = rng.random()
        if pick < 0.45:
            elements.append(random_regular(rng))
        elif pick < 0.55:
            elements.append(bypass_word(rng.randint(1, 24)))
        else:
            elements.extend(random_block(rng, density=rng.uniform(0.1, 0.6)))
    return elements


# smoke

def make_smoke():
    scenario = Scenario("smoke", 1)
    rng = scenario.random
    scenario.master_load()
    estimator = scenario.estimator

    # Run small candidates of every element kind
    candidates = {}
    for lane in range(LANES):
        header = header_for(estimator, 0, 0, 8 * lane, 3, 3, flags=lane)
        elements = [
            regular_word(20 + lane, 1, 1, nctx=1),
            regular_word(30, 2, 3, tu=1, nctx=2, cap=1),
            bypass_word(3),
        ]
        elements += regular_block(2, 2, 0, {(1, 1): -2, (1, 0): 1, (0, 0): -5})
        if lane == 3:
            elements += regular_block(3, 3, 1, {(5, 2): 1, (1, 1): -3, (0, 0): 2})
        candidates[lane] = candidate(header, elements)
    scenario.decision(candidates, COMMIT_FORK_NEIGHBOR | 1)

    # Read the neighbor entry, code subblocks and a transform-skip block
    candidates = {}
    for lane in range(LANES):
        header = header_for(estimator, 0, 0, 8, 3, 3, flags=0x5)
        elements = [regular_word(40, 1, 1, nctx=1, rule=1, sel=6)]
        elements += regular_block(3, 3, 0, {(4, 4): 2, (4, 0): 1, (3, 3): rng.choice([1, -1])})
        if lane & 1:
            elements += transform_skip_block(2, 3, 0, {(0, 0): 1, (1, 0): -2, (0, 4): 1})
        candidates[lane] = candidate(header, elements)
    scenario.decision(candidates, COMMIT_FORK | 2)
    scenario.master_check()
    return scenario


# kinds

def make_kinds():
    scenario = Scenario("kinds", 2)
    rng = scenario.random
    scenario.master_load()
    estimator = scenario.estimator

    def noise(word):
        return with_noise(rng, word)

    # Cover binarizations and edge values without neighbors
    fixed = [
        regular_word(1, 0, 0, nctx=1),
        regular_word(2, 1, 1, nctx=1),
        regular_word(3, 0x15, 5, nctx=3, cap=1),
        regular_word(4, 0xBEEF, 16, nctx=15, cap=7),
        regular_word(5, 0xA5C3, 20, nctx=15, cap=0),
        regular_word(6, 0x1234, 16, nctx=0),
        regular_word(7, 0x3F, 8, nctx=8, cap=7),
        regular_word(8, 0x0F, 8, nctx=15, cap=3),
    ]
    unary = [
        regular_word(9, 0, 0, tu=1, nctx=1),
        regular_word(10, 3, 5, tu=1, nctx=2, cap=1),
        regular_word(11, 5, 5, tu=1, nctx=15, cap=7),
        regular_word(12, 9, 5, tu=1, nctx=3, cap=2),
        regular_word(13, 255, 255, tu=1, nctx=15, cap=7),
        regular_word(14, 200, 255, tu=1, nctx=0),
        regular_word(510, 7, 12, tu=1, nctx=15, cap=7),
        regular_word(511, 0xFFFF, 16, nctx=15, cap=7),
    ]
    rules = [regular_word(100 + 4 * s, 1, 1, nctx=1, rule=r, sel=rng.randrange(64), split_set=s)
             for r in range(4) for s in range(4)]
    others = [bypass_word(0), bypass_word(1), bypass_word(65535)]
    others += [(kind << 60) | (rng.getrandbits(59) & model.reserved_mask(kind)) for kind in range(6, 16)]
    others += [tb_start_word(0, 0, 0, 3, 3), tb_start_word(0, 1, 1, 2, 2)]
    small_block = regular_block(2, 2, 0, {(3, 3): 1, (0, 0): -1})
    residual = small_block + regular_block(5, 5, 1, {(31, 31): 2, (30, 28): -1, (0, 0): 3})
    residual += regular_block(5, 3, 0, {(17, 6): 1, (2, 2): 7, (0, 0): -70})
    residual += regular_block(2, 5, 0, {(3, 26): -1, (0, 9): 2})
    residual += transform_skip_block(3, 2, 1, {(0, 0): 4, (5, 1): -1, (7, 3): 2})
    candidates = {
        0: candidate(header_for(estimator, 0, 0, 0, 4, 4, flags=0x1A2B3C4), [noise(w) for w in fixed]),
        1: candidate(header_for(estimator, 0, 0, 0, 4, 4), [noise(w) for w in unary]),
        2: candidate(noise(header_for(estimator, 0, 0, 0, 4, 4, flags=0x155555555)),
                     [noise(w) for w in rules + others]),
        3: candidate(header_for(estimator, 0, 0, 0, 4, 4), [noise(w) for w in residual]),
    }
    scenario.decision(candidates, COMMIT_FORK_NEIGHBOR | 2)

    # Apply the neighbor rules to the entry just written
    def rule_set(seed_flags):
        words = []
        for sel in (0, 1, 2, 3, 4, 5, 6, 17, 38, 39, 63):
            words.append(regular_word(200 + (sel % 16), seed_flags & 1, 1, nctx=1, rule=1, sel=sel))
            words.append(regular_word(220 + (sel % 16), 1, 2, tu=1, nctx=2, cap=1, rule=2, sel=sel))
        for split_set in range(4):
            words.append(regular_word(240, 1, 1, nctx=1, rule=3, split_set=split_set))
        return words

    candidates = {
        0: candidate(header_for(estimator, 0, 0, 0, 5, 5), rule_set(1)),
        1: candidate(header_for(estimator, 0, 4, 4, 3, 3, flags=0x0F0F0F0F0), rule_set(0)),
        2: candidate(header_for(estimator, 0, 0, 0, 3, 3, left=False), rule_set(1)),
        3: candidate(header_for(estimator, 0, 0, 0, 5, 5, above=False), rule_set(0)),
    }
    scenario.decision(candidates, COMMIT_FORK_NEIGHBOR | 1)

    # Read different left and above entries in both trees
    candidates = {
        0: candidate(header_for(estimator, 0, 4, 0, 4, 4), rule_set(1)),
        1: candidate(header_for(estimator, 0, 0, 4, 5, 3), rule_set(0)),
        2: candidate(header_for(estimator, 0, 4, 0, 3, 2, left=False, above=False), rule_set(1)),
        3: candidate(header_for(estimator, 1, 8, 16, 3, 2, flags=0x1FFFFFFFF), rule_set(1)),
    }
    scenario.decision(candidates, 0x13)

    # Read the chroma tree entry and commit without a fork
    candidates = {
        0: candidate(header_for(estimator, 1, 8, 16, 2, 2), rule_set(0)),
        1: candidate(header_for(estimator, 1, 8, 17, 4, 4), rule_set(1)),
        2: candidate(header_for(estimator, 1, 9, 16, 4, 3), rule_set(0)),
        3: candidate(header_for(estimator, 0, 5, 5, 3, 3), rule_set(1) + small_block),
    }
    scenario.decision(candidates, 0x04)

    # Run again from the old snapshot and release only
    candidates = {lane: candidate(header_for(estimator, 0, 4, 4, 3, 3), fixed + unary[:3])
                  for lane in range(LANES)}
    scenario.decision(candidates, 0x00)

    # Commit and fork
    candidates = {lane: candidate(header_for(estimator, 0, 4, 4, 3, 3), fixed[lane:] + small_block)
                  for lane in range(LANES)}
    scenario.decision(candidates, COMMIT_FORK | 3)

    # Run truncated unary values 0 to 16 with every bin context-coded
    unary_steps = [regular_word(260 + value, value, 16, tu=1, nctx=15, cap=7) for value in range(17)]
    candidates = {lane: candidate(header_for(estimator, 0, 4, 4, 3, 3), unary_steps[lane:] + unary_steps[:lane])
                  for lane in range(LANES)}
    scenario.decision(candidates, 0x00)

    # Write every left-column entry of both trees, each with its own row and tree in its flags
    def left_flags(tree, row, tag):
        return row | (tree << 5) | (1 << 6) | (tag << 7) | (rng.getrandbits(20) << 8)

    def write_left(tree, row, tag):
        lane = row % LANES
        header = header_word(tree, row, 64 * tree + row, entry_word(2, 2, left_flags(tree, row, tag)))
        scenario.decision({lane: candidate(header, [bypass_word(1)])}, 0x10 | lane)

    # Read the entry back through rule 1 on flag bits 0 to 7
    probe = [regular_word(120 + 2 * bit, 1, 1, nctx=1, rule=1, sel=6 + bit) for bit in range(8)]

    def read_left(cells):
        candidates = {}
        for lane, (tree, row) in enumerate(cells):
            candidates[lane] = candidate(header_for(estimator, tree, row, 2000, 2, 2, above=False), probe)
        scenario.decision(candidates, 0x00)

    cells = [(tree, row) for tree in range(2) for row in range(32)]
    for tree, row in cells:
        write_left(tree, row, 0)
    for first in range(0, len(cells), LANES):
        read_left(cells[first:first + LANES])

    # Rewrite row 0 and read row 31, which the last sweep wrote last
    write_left(0, 0, 1)
    write_left(1, 0, 1)
    read_left([(0, 31), (1, 31), (0, 0), (1, 0)])
    scenario.master_check()
    return scenario


# template

def diagonal_blocks():
    cases = [(3, 3, 0, {(4, 4): 2, (4, 0): 1, (3, 3): 1}),
             (3, 3, 1, {(4, 4): 2, (4, 0): 1, (3, 3): -1}),
             (3, 3, 0, {(4, 4): 6, (4, 0): 1, (3, 3): 2, (2, 2): 1}),
             (3, 3, 0, {(4, 4): 64, (4, 0): 1, (3, 3): 1})]

    # Place below-right subblock origins beside many (3,3) corners
    for log2w, log2h, corners in ((4, 4, [(0, 0), (1, 1), (2, 1)]),
                                  (5, 5, [(0, 0), (2, 3), (6, 6), (3, 0)]),
                                  (5, 3, [(0, 0), (4, 0), (6, 0)]),
                                  (3, 5, [(0, 2), (0, 6)]),
                                  (4, 2, [(0, 0)]),
                                  (2, 4, [(0, 0)])):
        width = 1 << log2w
        height = 1 << log2h

        # Leave the right and lower subblocks uncoded, then code the right, then both
        for variant in range(3):
            levels = {}
            for sx, sy in corners:
                x = 4 * sx
                y = 4 * sy
                right = x + 4 < width
                below = y + 4 < height
                if right and below:
                    levels[(x + 4, y + 4)] = 3
                if variant >= 1 and right:
                    levels[(x + 4, y + 1)] = 1
                if variant == 2 and below:
                    levels[(x + 1, y + 4)] = -1
                levels[(x + 3, y + 3)] = 1
                levels[(x, y)] = -2
            cases.append((log2w, log2h, variant & 1, levels))
    return [regular_block(*case) for case in cases]


def corner_blocks():
    # The below-right neighbor (x+1, y+1) of a subblock's (3,3) position lies in the diagonal subblock. When the
    # subblock between them in that row is uncoded, the lane keeps the diagonal subblock's (0,0) level as the row's
    # corner entry. Corner levels of 32 and above set the entry's top bit: 32 alone moves the sum of the first pass
    # (and so the significance context), and with a (3,3) level above 3 the total picks the Rice parameter.
    cases = []
    places = ((3, 3, (0, 0)), (4, 4, (0, 0)), (4, 4, (1, 1)), (4, 4, (2, 1)), (5, 5, (3, 4)), (5, 5, (6, 6)),
              (5, 5, (0, 5)), (5, 3, (4, 0)), (3, 5, (0, 6)))
    for index, (log2w, log2h, (sx, sy)) in enumerate(places):
        for corner, level in ((32, 1), (40, 9), (63, -12), (33, 2), (5000, 6)):
            levels = {(4 * sx + 4, 4 * sy + 4): corner, (4 * sx + 3, 4 * sy + 3): level, (0, 0): 1}
            cases.append((log2w, log2h, index & 1, levels))
    return [regular_block(*case) for case in cases]


def gap_blocks():
    cases = [
        # Code, skip and code along a subblock row and a subblock column
        (4, 4, 0, {(13, 13): 1, (5, 13): 2, (4, 12): 1, (13, 5): 2, (12, 4): 1, (1, 1): 1}),
        (4, 4, 1, {(14, 12): 3, (6, 12): 1, (12, 6): 1, (0, 0): 1}),
        (5, 5, 0, {(28, 28): 2, (20, 28): 1, (4, 28): 1, (28, 4): 1, (12, 12): 5, (0, 0): 1}),
        (5, 4, 0, {(28, 12): 1, (12, 12): 2, (20, 4): 1, (3, 1): 1}),
        (2, 5, 1, {(1, 29): 1, (2, 13): 2, (0, 1): 1}),
    ]
    return [regular_block(*case) for case in cases]


def budget_blocks(rng):
    blocks = []
    for log2w, log2h in ((2, 2), (2, 2), (3, 2), (2, 3), (3, 3)):
        for chroma in (0, 1):
            levels = {(x, y): rng.choice([2, 3, 4, 7, 12, -2, -5, -30])
                      for y in range(1 << log2h) for x in range(1 << log2w)}
            blocks.append(regular_block(log2w, log2h, chroma, levels))
    for log2w, log2h in ((2, 2), (3, 3)):
        levels = {(x, y): rng.choice([1, 2, 5, -9, -4, 3])
                  for y in range(1 << log2h) for x in range(1 << log2w)}
        blocks.append(transform_skip_block(log2w, log2h, rng.randrange(2), levels))
    return blocks


def size_blocks(rng):
    blocks = []
    for log2w in range(2, 6):
        for log2h in range(2, 6):
            for chroma in (0, 1):
                levels = random_levels(rng, log2w, log2h, rng.uniform(0.3, 0.8), 0.9)
                levels.setdefault((0, 0), 1)
                blocks.append(regular_block(log2w, log2h, chroma, levels))
    return blocks


def transform_skip_cases(rng):
    blocks = []

    # Take above and left neighbors from other subblocks
    blocks.append(transform_skip_block(3, 3, 0, {(0, 3): 2, (0, 4): 1, (3, 0): -1, (4, 0): 1}))
    blocks.append(transform_skip_block(3, 3, 1, {(0, 3): -3, (0, 4): -1, (3, 0): 1, (4, 0): -2}))

    # Cover every sign combination with one or both neighbors in other subblocks
    for x, y in ((4, 4), (4, 1), (1, 4)):
        for left in (0, 1, -1):
            for above in (0, 2, -2):
                levels = {(x - 1, y): left, (x, y - 1): above, (x, y): rng.choice([1, -1, 3, -5])}
                levels = {position: value for position, value in levels.items() if value}
                blocks.append(transform_skip_block(3, 3, rng.randrange(2), levels))

    # Repeat inside one subblock
    for left in (0, 1, -1):
        for above in (0, 1, -1):
            levels = {(1, 2): left, (2, 1): above, (2, 2): rng.choice([1, -2])}
            blocks.append(transform_skip_block(2, 2, 0, {p: v for p, v in levels.items() if v}))

    # Skip a subblock between coded ones
    blocks.append(transform_skip_block(4, 4, 0, {(0, 3): 1, (0, 8): 2, (3, 0): 1, (8, 0): -1}))
    blocks.append(transform_skip_block(4, 2, 0, {(0, 0): 1, (13, 3): -1}))
    blocks.append(transform_skip_block(2, 4, 1, {(3, 3): 1, (0, 12): 1}))
    blocks.append(transform_skip_block(5, 5, 0, random_levels(rng, 5, 5, 0.6, 0.97)))
    return blocks


def make_template():
    scenario = Scenario("template", 3)
    rng = scenario.random
    scenario.master_load()
    estimator = scenario.estimator
    blocks = diagonal_blocks() + corner_blocks() + gap_blocks() + budget_blocks(rng)
    blocks += size_blocks(rng) + transform_skip_cases(rng)
    print(f"template: {len(blocks)} blocks")

    # Deal the blocks to the lanes, a few per candidate
    position = 0
    while position < len(blocks):
        candidates = {}
        for lane in range(LANES):
            elements = []
            for _ in range(3):
                if position < len(blocks):
                    elements += blocks[position]
                    position += 1
            if elements:
                candidates[lane] = candidate(header_for(estimator, 0, 0, 0, 5, 5), elements)
        scenario.decision(candidates, COMMIT_FORK | rng.randrange(LANES))
    scenario.master_check()
    return scenario


# hazard

def single(ctx, value):
    return regular_word(ctx, value, 1, nctx=1)


def hazard_sequences(rng):
    sequences = []

    # Repeat one context back to back, one apart and two apart
    sequences.append([regular_word(50, rng.getrandbits(16), 16, nctx=15, cap=0) for _ in range(4)])
    sequences.append([single(ctx, rng.randrange(2)) for _ in range(12) for ctx in (60, 61)])
    sequences.append([single(ctx, rng.randrange(2)) for _ in range(12) for ctx in (70, 90)])
    sequences.append([single(ctx, rng.randrange(2)) for _ in range(10) for ctx in (80, 81, 120)])
    sequences.append([single(ctx, rng.randrange(2)) for _ in range(10) for ctx in (100, 3, 300)])

    # Alternate the two contexts of one word
    for low, high, far in ((10, 11, 40), (266, 267, 296), (510, 511, 0)):
        sequences.append([single(high, 1), single(far + 1, 0), single(far + 2, 1),
                          single(low, 1), single(far, 0), single(high, 1)])
        sequences.append([single(low, 0), single(far + 1, 1), single(far + 2, 0),
                          single(high, 0), single(far, 1), single(low, 0)])
        sequences.append([single(low, 1), single(high, 0), single(low, 1), single(high, 1),
                          single(low, 0), single(far, 1), single(high, 0)])

    # Use one address in both SRAMs
    sequences.append([single(ctx, rng.randrange(2)) for _ in range(6) for ctx in (10, 266)])
    sequences.append([single(ctx, rng.randrange(2)) for _ in range(6) for ctx in (11, 267, 10)])

    # Run long on one context
    sequences.append([regular_word(130, rng.getrandbits(16), 16, nctx=15, cap=0) for _ in range(40)])
    sequences.append([regular_word(400, 0xFFFF, 16, nctx=15, cap=0) for _ in range(30)])
    sequences.append([regular_word(140, 255, 255, tu=1, nctx=15, cap=0) for _ in range(4)])

    # Mix regular elements on residual contexts with coefficient bins
    mixed = [single(model.SIG + 8, 1), single(model.GT1 + 15, 0)]
    mixed += regular_block(2, 2, 0, {(0, 0): 3, (1, 0): 1, (0, 1): -2})
    mixed += [single(model.SIG + 8, 0), single(model.CBF, 1), single(model.CBF, 0)]
    mixed += regular_block(2, 2, 0, {(0, 0): 1})
    sequences.append(mixed)
    return sequences


def make_hazard():
    scenario = Scenario("hazard", 4)
    rng = scenario.random
    scenario.master_load()
    estimator = scenario.estimator
    sequences = hazard_sequences(rng)

    # Run each sequence on every lane
    for number, sequence in enumerate(sequences):
        candidates = {lane: candidate(header_for(estimator, 0, 0, 0, 3, 3), sequence)
                      for lane in range(LANES)}
        scenario.decision(candidates, COMMIT_FORK | (number % LANES))

    # Check that a release drops the adapted states
    run = [regular_word(10, 0xFFFF, 16, nctx=15, cap=0), single(11, 1), single(10, 1)]
    for command in (0x00, 0x00, 0x04, 0x00, COMMIT_FORK | 1):
        candidates = {lane: candidate(header_for(estimator, 0, 0, 0, 3, 3), run)
                      for lane in range(LANES)}
        scenario.decision(candidates, command)
    scenario.master_check()
    return scenario


# decisions

def random_candidate(rng, estimator, size):
    tree = int(rng.random() < 0.25)
    log2w = rng.randint(2, 7)
    log2h = rng.randint(2, 7)
    row = rng.randrange(model.LEFT_ENTRIES)
    col = rng.randrange(40)
    header = header_for(estimator, tree, row, col, log2w, log2h, rng.getrandbits(33),
                        left=rng.random() < 0.9, above=rng.random() < 0.9)
    if rng.random() < 0.3:
        header = with_noise(rng, header)
    elements = random_elements(rng, size)
    if rng.random() < 0.3:
        elements = [with_noise(rng, word) for word in elements]
    if rng.random() < 0.1:
        elements.append(rng.choice([bypass_word(0), regular_word(5, 0, 0), 0x7 << 60]))
    return candidate(header, elements)


def make_decisions():
    scenario = Scenario("decisions", 5)
    rng = scenario.random
    scenario.master_load()
    estimator = scenario.estimator

    # Take every step combination with every winner, then reserved bits
    commands = [(steps << 2) | winner for steps in range(8) for winner in range(LANES)]
    rng.shuffle(commands)
    commands = commands + [0xE0 | COMMIT_FORK_NEIGHBOR | 1, 0xA0 | 0x08, 0x60 | 0x0C | 3, 0x20]

    for number, command in enumerate(commands):
        if number < 2:
            lanes = list(range(LANES))
        elif number == 12:
            lanes = []
        else:
            lanes = [lane for lane in range(LANES) if rng.random() < 0.75]

        candidates = {}
        for lane in lanes:
            if rng.random() < 0.08:
                header = header_for(estimator, 0, rng.randrange(model.LEFT_ENTRIES), rng.randrange(40), 3, 3)
                candidates[lane] = [set_last(header)]
            else:
                candidates[lane] = random_candidate(rng, estimator, rng.randint(1, 10))
        scenario.decision(candidates, command)
        if command & model.COMMAND_COMMIT and rng.random() < 0.4:
            scenario.master_check()
    scenario.master_check()
    return scenario


# large

def large_levels(rng, log2w, log2h, low, high):
    return {(x, y): rng.choice([1, -1]) * rng.randint(low, high)
            for y in range(1 << log2h) for x in range(1 << log2w)}


def make_large():
    scenario = Scenario("large", 6)
    rng = scenario.random
    scenario.master_load()
    estimator = scenario.estimator
    header = header_for(estimator, 0, 0, 0, 7, 7)

    # Build candidates of about 90,000 bits and above saturation
    above_16_bits = [bypass_word(65535)] + regular_block(5, 5, 0, large_levels(rng, 5, 5, 100, 60000))
    above_16_bits += [bypass_word(1000), random_regular(rng)]
    saturating = [bypass_word(65535)] * 9 + regular_block(5, 5, 1, large_levels(rng, 5, 5, 1, 40))

    # Stop at the largest rate and one bypass bin above it
    below = [bypass_word(65535)] * 8 + [bypass_word(7)]
    above = [bypass_word(65535)] * 8 + [bypass_word(8)]
    scenario.decision({0: candidate(header, above_16_bits), 1: candidate(header, saturating),
                       2: candidate(header, below), 3: candidate(header, above)}, COMMIT_FORK)

    # Build coefficient-only candidates above 65,536 bits
    coefficients = []
    for _ in range(3):
        coefficients += regular_block(5, 5, 0, large_levels(rng, 5, 5, 1000, 65535))
    mixed = transform_skip_block(5, 5, 0, large_levels(rng, 5, 5, 5000, 65535))
    mixed += [bypass_word(60000)]
    scenario.decision({0: candidate(header, coefficients), 3: candidate(header, mixed)}, COMMIT_FORK | 3)

    # Pass 2^20 bits, where the high part of the accumulator wraps
    exact = [bypass_word(65535)] * 16 + [bypass_word(16)]
    beyond = [bypass_word(65535)] * 17 + [random_regular(rng)]
    widest = [bypass_word(65535)] * 24
    scenario.decision({0: candidate(header, exact), 1: candidate(header, beyond),
                       2: candidate(header, widest)}, COMMIT_FORK | 1)

    # Step the Rice escape through every length with k = 1 in transform skip, in pass-one mode
    # first and in bypass mode once the budget is spent
    pass_one = [20 + 4 * (1 << i) for i in range(1, 14)] + [16 + 8 * (1 << i) for i in range(1, 13)]
    pass_one += [5, 100, 1000]
    bypass = [2 * (4 + (1 << i)) for i in range(1, 15)] + [2 * (3 + (2 << i)) + 1 for i in range(1, 14)]
    bypass += [rng.randint(1, 40) for _ in range(9)]
    order = [position for group in forward_positions(3, 3) for position in group]
    candidates = {}
    for lane in range(LANES):
        levels = {position: rng.choice([1, -1]) * level
                  for position, level in zip(order, pass_one + sorted(bypass, reverse=bool(lane & 1)))}
        candidates[lane] = candidate(header, transform_skip_block(3, 3, lane >> 1, levels))
    scenario.decision(candidates, COMMIT_FORK | 2)

    # Step the escape for every Rice parameter in regular coding. Position (0,0) of a 4x4 block
    # takes the step, and the level of its five template neighbors sets k. With the other ten
    # positions coded too, the budget is spent before (0,0), which is then in bypass mode.
    neighbors = [(1, 0), (2, 0), (0, 1), (0, 2), (1, 1)]
    others = [(x, y) for y in range(4) for x in range(4) if (x, y) != (0, 0) and (x, y) not in neighbors]
    ladder = []
    for mode, neighbor_levels in (("pass_one", (1, 6, 8, 12)), ("bypass", (1, 2, 3, 6))):
        for k, neighbor in enumerate(neighbor_levels):
            for i in range(16):
                for value in ((4 + (1 << i)) << k, ((4 + (2 << i)) << k) - 1):
                    level = 4 + 2 * value if mode == "pass_one" else value
                    if level > 65535:
                        continue
                    levels = {position: neighbor for position in neighbors}
                    if mode == "bypass":
                        levels.update({position: neighbor for position in others})
                    levels[(0, 0)] = rng.choice([1, -1]) * level
                    ladder += regular_block(2, 2, 0, levels)
    scenario.decision({lane: candidate(header, ladder) for lane in range(LANES)}, COMMIT_FORK | 0)
    scenario.master_check()
    return scenario


# workload

def workload_unit(rng):
    pick = rng.random()
    if pick < 0.5:
        return [random_regular(rng) for _ in range(rng.randint(1, 4))]
    if pick < 0.6:
        return [bypass_word(rng.randint(1, 12))]
    return random_block(rng, ts_share=0.1, density=rng.uniform(0.3, 0.9))


def workload_candidate(rng, estimator, header):
    target = rng.randint(256, 900)

    # Size the candidate on a scratch estimator that shares the neighbor store
    trial = model.Estimator()
    trial.above = estimator.above
    trial.left = estimator.left
    trial.load_master([0] * CONTEXTS)
    trial.command(FORK)
    while True:
        elements = []
        while True:
            elements += workload_unit(rng)
            words = candidate(header, elements)
            result = trial.run_candidate(0, words)
            if result.costing_cycles >= target:
                break
        if result.bins <= 1200 and result.empty_elements == 0:
            return words


def make_workload():
    scenario = Scenario("workload", 7)
    rng = scenario.random
    scenario.master_load()
    scenario.burst(1)
    estimator = scenario.estimator

    # Walk CUs in raster order along a CTU row
    col = 0
    row = 0
    for number in range(24):
        log2w = rng.choice([3, 4, 4, 5])
        log2h = rng.choice([3, 4, 4, 5])
        tree = int(rng.random() < 0.2)
        flags = rng.getrandbits(33)
        header = header_for(estimator, tree, row, col, log2w, log2h, flags)
        candidates = {lane: workload_candidate(rng, estimator, header) for lane in range(LANES)}
        scenario.decision(candidates, COMMIT_FORK_NEIGHBOR | rng.randrange(LANES))
        print(f"workload: decision {number + 1} of 24")
        col += 1 << (log2w - 2)
        if col >= 64:
            col = 0
            row = (row + 8) % model.LEFT_ENTRIES
    scenario.master_check()
    return scenario


MAKERS = {
    "smoke": make_smoke,
    "kinds": make_kinds,
    "template": make_template,
    "hazard": make_hazard,
    "decisions": make_decisions,
    "large": make_large,
    "workload": make_workload,
}


def main():
    parser = argparse.ArgumentParser(description="Write the scenario files.")
    parser.add_argument("names", nargs="*", default=list(MAKERS), help="scenarios to write")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    for name in arguments.names:
        print(f"{name}: generating")
        MAKERS[name]().write(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
