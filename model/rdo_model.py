#!/usr/bin/env python3
"""Rate estimator reference model"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cost_table import COST  # noqa: E402

CONTEXTS = 512
LANES = 4
RATE_MAX = (1 << 24) - 1
ABOVE_ENTRIES = 2048
LEFT_ENTRIES = 32

# Element kinds
HEADER = 0
REGULAR = 1
BYPASS = 2
TB_START = 3
SUBBLOCK = 4
COEF = 5

# Context ranges
LASTX = 256
LASTY = 279
CSBF = 302
CSBF_TS = 306
CBF = 309
SIG = 311
SIG_C = 323
GT1 = 331
GT1_C = 352
PAR = 363
PAR_C = 384
GT3 = 395
GT3_C = 416
SIG_TS = 427
GT1_TS = 430
PAR_TS = 433
GT3_TS = 434
SIGN_TS = 435
TSF = 438

# Command bits
COMMAND_COMMIT = 1 << 2
COMMAND_FORK = 1 << 3
COMMAND_NEIGHBOR = 1 << 4

GROUP = [0, 1, 2, 3, 4, 4, 5, 5] + [6] * 4 + [7] * 4 + [8] * 8 + [9] * 8


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit in bits {high}:{low}")
    return value << low


# Context state word

def pack_state(p0, p1, rate_index):
    return put(p0, 9, 0) | put(p1, 23, 10) | put(rate_index, 27, 24)


def unpack_state(state):
    return field(state, 9, 0), field(state, 23, 10), field(state, 27, 24)


def bin_cost(state, value):
    p0, p1, _ = unpack_state(state)
    q = 16 * p0 + p1
    probability = q if value else 32768 - q
    return COST[min(63, probability >> 9)]


def update_state(state, value):
    p0, p1, rate_index = unpack_state(state)
    shift0 = (rate_index >> 2) + 2
    shift1 = (rate_index & 3) + 3 + shift0
    p0 = p0 - (p0 >> shift0) + ((1023 * value) >> shift0)
    p1 = p1 - (p1 >> shift1) + ((16383 * value) >> shift1)
    return pack_state(p0, p1, rate_index)


def round_rate(cost_sum):
    return min((cost_sum + 4) >> 3, RATE_MAX)


# Residual coding helpers

def rice(template_sum):
    if template_sum <= 6:
        return 0
    if template_sum <= 13:
        return 1
    if template_sum <= 27:
        return 2
    return 3


def rice_length(value, parameter):
    prefix = value >> parameter
    if prefix < 5:
        return prefix + 1 + parameter
    escape = (prefix - 4).bit_length() - 1
    return 5 + 2 * escape + 1 + parameter


def diagonal_scan(width, height):
    order = []
    for diagonal in range(width + height - 1):
        for y in range(min(diagonal, height - 1), -1, -1):
            x = diagonal - y
            if x < width:
                order.append((x, y))
    return order


def last_prefix_context(log2_size, chroma):
    if chroma:
        return 20, min(2, (1 << log2_size) >> 3)
    offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
    return offset, (log2_size + 1) >> 2


# Element words

def entry_word(log2w, log2h, flags=0):
    return put(log2w, 2, 0) | put(log2h, 5, 3) | put(flags, 38, 6)


def header_word(tree, row, col, entry, avail_left=0, avail_above=0, last=0):
    return (put(HEADER, 63, 60) | put(last, 59, 59) | put(avail_left, 57, 57)
            | put(avail_above, 56, 56) | put(tree, 55, 55) | put(row, 54, 50)
            | put(col, 49, 39) | put(entry, 38, 0))


def regular_word(ctx_base, value, cmax, tu=0, nctx=0, cap=0, rule=0, sel=0,
                 split_set=0, last=0):
    return (put(REGULAR, 63, 60) | put(last, 59, 59) | put(tu, 57, 57)
            | put(rule, 56, 55) | put(ctx_base, 54, 46) | put(nctx, 45, 42)
            | put(cap, 41, 39) | put(sel, 38, 33) | put(split_set, 32, 31)
            | put(cmax, 23, 16) | put(value, 15, 0))


def bypass_word(count, last=0):
    return put(BYPASS, 63, 60) | put(last, 59, 59) | put(count, 15, 0)


def tb_start_word(cbf, ts, chroma, log2w, log2h, last_x=0, last_y=0, last=0):
    return (put(TB_START, 63, 60) | put(last, 59, 59) | put(cbf, 58, 58)
            | put(ts, 57, 57) | put(chroma, 56, 56) | put(log2w, 55, 53)
            | put(log2h, 52, 50) | put(last_x, 49, 45) | put(last_y, 44, 40))


def subblock_word(sx, sy, csbf, last=0):
    return (put(SUBBLOCK, 63, 60) | put(last, 59, 59) | put(sx, 50, 48)
            | put(sy, 42, 40) | put(csbf, 0, 0))


def coef_word(x, y, level, sign=0, sig_inferred=0, last=0):
    return (put(COEF, 63, 60) | put(last, 59, 59) | put(sig_inferred, 58, 58)
            | put(sign, 57, 57) | put(x, 52, 48) | put(y, 44, 40)
            | put(level, 15, 0))


def set_last(word):
    return word | (1 << 59)


# Reserved bits of each kind
RESERVED_BITS = {
    HEADER: 1 << 58,
    REGULAR: (1 << 58) | (0x7F << 24),
    BYPASS: ((1 << 43) - 1) << 16,
    TB_START: (1 << 40) - 1,
    SUBBLOCK: (0xFF << 51) | (0x1F << 43) | (((1 << 39) - 1) << 1),
    COEF: (0xF << 53) | (0x7 << 45) | (((1 << 24) - 1) << 16),
}


def reserved_mask(kind):
    return RESERVED_BITS.get(kind, (1 << 59) - 1)


# Transform block state

class Block:
    def __init__(self, chroma, ts, log2w, log2h):
        self.chroma = chroma
        self.ts = ts
        self.width = 1 << log2w
        self.height = 1 << log2h
        self.budget = (7 << (log2w + log2h)) >> 2
        self.levels = {}
        self.negative = {}
        self.flags = {}
        self.subblock = None
        self.first_coef = True

    def level(self, x, y):
        if not (0 <= x < self.width and 0 <= y < self.height):
            return 0
        return self.levels.get((x, y), 0)

    def signed(self, x, y):
        level = self.level(x, y)
        if level == 0:
            return 0
        return -1 if self.negative[(x, y)] else 1

    def flag(self, sx, sy):
        return self.flags.get((sx, sy), 0)

    def start_subblock(self, sx, sy, flag):
        self.subblock = (sx, sy)
        self.flags[(sx, sy)] = flag


class CandidateError(Exception):
    pass


# One candidate on one lane

class Candidate:
    def __init__(self, lane, header, above, left, trace=False):
        self.lane = lane
        self.header = header
        self.avail_left = field(header, 57, 57)
        self.avail_above = field(header, 56, 56)
        self.entry = field(header, 38, 0)
        self.above = above
        self.left = left
        self.cost_sum = 0
        self.bins = 0
        self.costing_cycles = 0
        self.empty_elements = 0
        self.block = None
        self.trace = [] if trace else None

    @property
    def rate(self):
        return round_rate(self.cost_sum)

    @property
    def cycles(self):
        return self.costing_cycles + self.empty_elements

    # Bins

    def context_bin(self, ctx, value):
        state = self.lane.read(ctx)
        cost = bin_cost(state, value)
        self.cost_sum += cost
        self.lane.write(ctx, update_state(state, value))
        self.bins += 1
        self.costing_cycles += 1
        if self.trace is not None:
            self.trace.append(("ctx", ctx, value, cost, state))

    def bypass_group(self, count):
        if count == 0:
            return
        self.cost_sum += 256 * count
        self.bins += count
        self.costing_cycles += 1
        if self.trace is not None:
            self.trace.append(("bypass", count))

    # Elements

    def element(self, word):
        bins_before = self.bins
        kind = field(word, 63, 60)
        if kind == HEADER:
            raise CandidateError("header inside a candidate")
        elif kind == REGULAR:
            self.regular(word)
        elif kind == BYPASS:
            self.bypass_group(field(word, 15, 0))
        elif kind == TB_START:
            self.tb_start(word)
        elif kind == SUBBLOCK:
            self.subblock(word)
        elif kind == COEF:
            self.coef(word)
        if self.bins == bins_before:
            self.empty_elements += 1

    # Regular element

    def neighbor_increment(self, rule, sel, split_set):
        def entry_bit(entry):
            return 0 if sel > 38 else field(entry, sel, sel)

        left_bit = entry_bit(self.left) if self.avail_left else 0
        above_bit = entry_bit(self.above) if self.avail_above else 0
        if rule == 0:
            return 0
        if rule == 1:
            return left_bit + above_bit
        if rule == 2:
            return left_bit | above_bit
        log2w = field(self.entry, 2, 0)
        log2h = field(self.entry, 5, 3)
        left_smaller = self.avail_left and field(self.left, 5, 3) < log2h
        above_smaller = self.avail_above and field(self.above, 2, 0) < log2w
        return int(left_smaller) + int(above_smaller) + 3 * split_set

    def regular(self, word):
        tu = field(word, 57, 57)
        rule = field(word, 56, 55)
        ctx_base = field(word, 54, 46)
        nctx = field(word, 45, 42)
        cap = field(word, 41, 39)
        sel = field(word, 38, 33)
        split_set = field(word, 32, 31)
        cmax = field(word, 23, 16)
        value = field(word, 15, 0)

        # Binarize
        if tu:
            ones = min(value, cmax)
            bins = [1] * ones + ([0] if ones < cmax else [])
        else:
            length = min(cmax, 16)
            bins = [(value >> (length - 1 - i)) & 1 for i in range(length)]

        # Code the bins
        inc = self.neighbor_increment(rule, sel, split_set)
        coded = min(nctx, len(bins))
        for i in range(coded):
            self.context_bin((ctx_base + inc + min(i, cap)) % CONTEXTS, bins[i])
        self.bypass_group(len(bins) - coded)

    # Transform block start

    def tb_start(self, word):
        cbf = field(word, 58, 58)
        ts = field(word, 57, 57)
        chroma = field(word, 56, 56)
        log2w = field(word, 55, 53)
        log2h = field(word, 52, 50)
        last_x = field(word, 49, 45)
        last_y = field(word, 44, 40)
        self.block = Block(chroma, ts, log2w, log2h)

        self.context_bin(CBF + chroma, cbf)
        if not cbf:
            return
        self.context_bin(TSF + chroma, ts)
        if ts:
            return

        # Code both prefixes, then both suffixes as one group
        suffix = 0
        for base, position, log2_size in ((LASTX, last_x, log2w), (LASTY, last_y, log2h)):
            cmax = GROUP[(1 << log2_size) - 1]
            prefix = min(GROUP[position], cmax)
            offset, shift = last_prefix_context(log2_size, chroma)
            for i in range(prefix):
                self.context_bin(base + offset + (i >> shift), 1)
            if prefix < cmax:
                self.context_bin(base + offset + (prefix >> shift), 0)
            if prefix > 3:
                suffix += (prefix >> 1) - 1
        self.bypass_group(suffix)

    # Coded sub-block flag

    def current_block(self):
        if self.block is None:
            raise CandidateError("residual element before TB_START")
        return self.block

    def subblock(self, word):
        block = self.current_block()
        sx = field(word, 50, 48)
        sy = field(word, 42, 40)
        csbf = field(word, 0, 0)
        if block.ts:
            ctx = CSBF_TS + block.flag(sx - 1, sy) + block.flag(sx, sy - 1)
        else:
            ctx = CSBF + min(1, block.flag(sx + 1, sy) + block.flag(sx, sy + 1)) + 2 * block.chroma
        self.context_bin(ctx, csbf)
        block.start_subblock(sx, sy, csbf)

    # Coefficient

    def regular_template(self, block, x, y):
        sum1 = 0
        nonzero = 0
        total = 0
        for nx, ny in ((x + 1, y), (x + 2, y), (x, y + 1), (x, y + 2), (x + 1, y + 1)):
            level = block.level(nx, ny)
            sum1 += level if level <= 3 else min(level, 4 + (level & 1))
            nonzero += level != 0
            total += level
        return sum1, nonzero, total

    def coef(self, word):
        block = self.current_block()
        sig_inferred = field(word, 58, 58)
        sign = field(word, 57, 57)
        x = field(word, 52, 48)
        y = field(word, 44, 40)
        level = field(word, 15, 0)

        # Start a new subblock with an inferred flag
        if block.subblock != (x >> 2, y >> 2):
            block.start_subblock(x >> 2, y >> 2, 1)

        if block.ts:
            self.coef_transform_skip(block, x, y, level, sign, sig_inferred)
        else:
            self.coef_regular(block, x, y, level, sig_inferred)

        # Store the level after its bins
        if level and x < block.width and y < block.height:
            block.levels[(x, y)] = min(level, 63)
            block.negative[(x, y)] = sign
        block.first_coef = False

    def coef_regular(self, block, x, y, level, sig_inferred):
        sum1, nonzero, total = self.regular_template(block, x, y)
        diagonal = x + y

        # Code in bypass mode below a budget of 4
        if block.budget < 4:
            parameter = rice(min(31, total))
            self.bypass_group(rice_length(level, parameter) + (1 if level else 0))
            return

        # Derive pass-one contexts
        if block.chroma:
            sig_ctx = SIG_C + min((sum1 + 1) >> 1, 3) + (4 if diagonal < 2 else 0)
            gt1_base, par_base, gt3_base = GT1_C, PAR_C, GT3_C
            region = 5 if diagonal == 0 else 0
        else:
            sig_ctx = SIG + min((sum1 + 1) >> 1, 3) + (8 if diagonal < 2 else 4 if diagonal < 5 else 0)
            gt1_base, par_base, gt3_base = GT1, PAR, GT3
            region = 15 if diagonal == 0 else 10 if diagonal < 3 else 5 if diagonal < 10 else 0
        offset = 0 if block.first_coef else min(sum1 - nonzero, 4) + 1 + region

        # Code pass-one bins
        if not sig_inferred:
            self.context_bin(sig_ctx, int(level > 0))
            block.budget -= 1
        if level == 0:
            return
        self.context_bin(gt1_base + offset, int(level > 1))
        block.budget -= 1
        if level > 1:
            self.context_bin(par_base + offset, (level - 2) & 1)
            self.context_bin(gt3_base + offset, int(level > 3))
            block.budget -= 2

        # Code sign and remainder
        group = 1
        if level > 3:
            parameter = rice(min(31, max(0, total - 20)))
            group += rice_length((level - 4) >> 1, parameter)
        self.bypass_group(group)

    def coef_transform_skip(self, block, x, y, level, sign, sig_inferred):
        left = block.signed(x - 1, y)
        above = block.signed(x, y - 1)
        nonzero = int(left != 0) + int(above != 0)
        parameter = 1

        # Code in bypass mode below a budget of 4
        if block.budget < 4:
            self.bypass_group(rice_length(level, parameter) + (1 if level else 0))
            return

        # Derive the sign context
        if left == -above:
            sign_ctx = SIGN_TS
        elif left >= 0 and above >= 0:
            sign_ctx = SIGN_TS + 1
        else:
            sign_ctx = SIGN_TS + 2

        # Code pass-one bins. The sign is context-coded but does not count against the budget.
        if not sig_inferred:
            self.context_bin(SIG_TS + nonzero, int(level > 0))
            block.budget -= 1
        if level == 0:
            return
        self.context_bin(sign_ctx, sign)
        self.context_bin(GT1_TS + nonzero, int(level > 1))
        block.budget -= 1
        if level > 1:
            self.context_bin(PAR_TS, (level - 2) & 1)
            self.context_bin(GT3_TS, int(level > 3))
            block.budget -= 2
        if level > 3:
            self.bypass_group(rice_length((level - 4) >> 1, parameter))


# Lane snapshots

class Lane:
    def __init__(self):
        self.current = [None] * CONTEXTS
        self.next = [None] * CONTEXTS
        self.dirty = [False] * CONTEXTS
        self.cu_record = None

    def read(self, ctx):
        state = self.next[ctx] if self.dirty[ctx] else self.current[ctx]
        if state is None:
            raise CandidateError(f"context {ctx} read before any fork")
        return state

    def write(self, ctx, state):
        self.next[ctx] = state
        self.dirty[ctx] = True

    def merged(self):
        return [self.read(ctx) for ctx in range(CONTEXTS)]

    def start(self, header):
        self.dirty = [False] * CONTEXTS
        self.cu_record = header


# Whole estimator

class Estimator:
    def __init__(self):
        self.master = [None] * CONTEXTS
        self.lanes = [Lane() for _ in range(LANES)]
        self.above = [[None] * ABOVE_ENTRIES for _ in range(2)]
        self.left = [[None] * LEFT_ENTRIES for _ in range(2)]
        self.forked = False

    def load_master(self, states):
        for ctx, state in enumerate(states):
            self.master[ctx] = state & 0x0FFFFFFF

    def lookup(self, tree, row, col):
        return self.above[tree][col], self.left[tree][row]

    def run_candidate(self, lane_index, words, trace=False):
        if not self.forked:
            raise CandidateError("candidate before the first fork")
        if not words or field(words[0], 63, 60) != HEADER:
            raise CandidateError("candidate does not start with a header")

        # Start and look up neighbors
        header = words[0]
        lane = self.lanes[lane_index]
        lane.start(header)
        tree = field(header, 55, 55)
        above, left = self.lookup(tree, field(header, 54, 50), field(header, 49, 39))
        candidate = Candidate(lane, header, above, left, trace)
        if field(header, 57, 57) and left is None:
            raise CandidateError("left neighbor marked available but never written")
        if field(header, 56, 56) and above is None:
            raise CandidateError("above neighbor marked available but never written")

        # Run the elements up to the last flag
        if field(header, 59, 59):
            if len(words) != 1:
                raise CandidateError("elements after the last flag")
            return candidate
        for position, word in enumerate(words[1:], start=1):
            candidate.element(word)
            if field(word, 59, 59):
                if position != len(words) - 1:
                    raise CandidateError("elements after the last flag")
                return candidate
        raise CandidateError("candidate without a last element")

    def command(self, command):
        winner = self.lanes[command & 3]

        if command & COMMAND_COMMIT:
            self.master = winner.merged()

        if command & COMMAND_FORK:
            if None in self.master:
                raise CandidateError("fork of an unloaded master table")
            for lane in self.lanes:
                lane.current = list(self.master)
            self.forked = True

        if command & COMMAND_NEIGHBOR:
            record = winner.cu_record
            if record is None:
                raise CandidateError("neighbor update from a lane that never started")
            self.neighbor_update(record)

    def neighbor_update(self, header):
        tree = field(header, 55, 55)
        row = field(header, 54, 50)
        col = field(header, 49, 39)
        entry = field(header, 38, 0)
        width = 1 << (field(entry, 2, 0) - 2)
        height = 1 << (field(entry, 5, 3) - 2)
        for c in range(col, min(col + width, ABOVE_ENTRIES)):
            self.above[tree][c] = entry
        for r in range(row, min(row + height, LEFT_ENTRIES)):
            self.left[tree][r] = entry


# Scenario files

OP_END = 0x00
OP_MASTER_LOAD = 0x01
OP_ELEMENTS = 0x02
OP_RATE = 0x03
OP_COMMAND = 0x04
OP_MASTER_CHECK = 0x05
OP_BURST = 0x06


def record_header(op, lane=0, count=0, arg=0):
    return put(op, 63, 56) | put(lane, 55, 48) | put(count, 47, 32) | put(arg, 31, 0)


def read_scenario(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    records = []
    position = 0
    while position < len(words):
        header = words[position]
        op = field(header, 63, 56)
        count = field(header, 47, 32)
        payload = words[position + 1:position + 1 + count]
        if len(payload) != count:
            raise ValueError(f"record at word {position} is cut short")
        records.append((op, field(header, 55, 48), field(header, 31, 0), payload))
        position += 1 + count
        if op == OP_END:
            break
    return records


def print_trace(candidate):
    for item in candidate.trace:
        if item[0] == "ctx":
            _, ctx, value, cost, state = item
            p0, p1, rate_index = unpack_state(state)
            print(f"  ctx {ctx:3d} bin {value} cost {cost:4d} state {state:08x}"
                  f" (p0 {p0} p1 {p1} r {rate_index})")
        else:
            print(f"  bypass {item[1]}")


def replay(path, trace=False):
    estimator = Estimator()
    results = {}
    failures = 0
    decision = 0
    for op, lane, arg, payload in read_scenario(path):
        if op == OP_MASTER_LOAD:
            estimator.load_master(payload)
        elif op == OP_ELEMENTS:
            results[lane] = estimator.run_candidate(lane, payload, trace)
        elif op == OP_RATE:
            candidate = results[lane]
            costing = field(payload[0], 63, 32)
            bins = field(payload[0], 31, 0)
            status = "ok"
            if (candidate.rate, candidate.costing_cycles, candidate.bins) != (arg, costing, bins):
                status = f"MISMATCH expected rate {arg} costing {costing} bins {bins}"
                failures += 1
            print(f"decision {decision} lane {lane}: rate {candidate.rate} bins {candidate.bins} "
                  f"costing cycles {candidate.costing_cycles} {status}")
            if trace:
                print_trace(candidate)
        elif op == OP_COMMAND:
            estimator.command(arg & 0xFF)
            print(f"decision {decision}: command 0x{arg & 0xFF:02x}")
            results = {}
            decision += 1
        elif op == OP_MASTER_CHECK:
            wrong = [c for c in range(CONTEXTS) if estimator.master[c] != payload[c]]
            print(f"master check: {len(wrong)} contexts differ")
            failures += bool(wrong)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Replay a scenario file through the model.")
    parser.add_argument("scenario")
    parser.add_argument("--trace", action="store_true", help="print every bin")
    arguments = parser.parse_args()
    failures = replay(arguments.scenario, arguments.trace)
    print("PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
