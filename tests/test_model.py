"""Reference model tests"""

import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rdo_model as model  # noqa: E402
from cost_table import COST  # noqa: E402
from rdo_model import (  # noqa: E402
    bypass_word, coef_word, entry_word, header_word, pack_state, regular_word,
    subblock_word, tb_start_word,
)


def run(elements, states=None, header=None, trace=True):
    estimator = model.Estimator()
    estimator.load_master(states or [pack_state(512, 8192, 0)] * model.CONTEXTS)
    estimator.command(model.COMMAND_FORK)
    if header is None:
        header = header_word(0, 0, 0, entry_word(3, 3))
    words = [header] + elements[:-1] + [model.set_last(elements[-1])]
    return estimator.run_candidate(0, words, trace)


def bins_of(candidate):
    return [item[:3] if item[0] == "ctx" else item for item in candidate.trace]


def test_cost_table():
    print("cost table: ends and the middle entry")
    assert COST[0] == 1792
    assert COST[32] == 250
    assert COST[63] == 3
    assert all(a > b for a, b in zip(COST, COST[1:]))


def test_cost_table_systemverilog():
    print("cost table: SystemVerilog case body")
    output = subprocess.run([sys.executable, os.path.join(ROOT, "model", "cost_table.py"), "--sv"],
                            check=True, capture_output=True, text=True).stdout.splitlines()
    assert output[0] == "case (index)"
    assert output[1].strip() == "6'd0: cost = 11'd1792;"
    assert output[64].strip() == "6'd63: cost = 11'd3;"
    assert output[-1] == "endcase"


def test_state_update_by_hand():
    print("update: rate index 0, bins 1 then 0")
    state = pack_state(512, 8192, 0)
    state = model.update_state(state, 1)
    assert model.unpack_state(state) == (639, 8447, 0)
    state = model.update_state(state, 0)
    assert model.unpack_state(state) == (480, 8184, 0)

    print("update: rate index 15")
    assert model.unpack_state(model.update_state(pack_state(1000, 100, 15), 0)) == (969, 100, 15)
    assert model.unpack_state(model.update_state(pack_state(1000, 100, 15), 1)) == (1000, 107, 15)


def test_cost_of_a_state():
    print("cost: q = 16384 and the extremes")
    assert model.bin_cost(pack_state(512, 8192, 3), 1) == 250
    assert model.bin_cost(pack_state(512, 8192, 3), 0) == 250
    assert model.bin_cost(pack_state(0, 0, 0), 1) == 1792
    assert model.bin_cost(pack_state(0, 0, 0), 0) == 3
    # q = 16 * 100 + 600 = 2200, so i = 4 for a 1 and 30568 >> 9 = 59 for a 0
    assert model.bin_cost(pack_state(100, 600, 0), 1) == COST[4] == 980
    assert model.bin_cost(pack_state(100, 600, 0), 0) == COST[59]


def test_rate_rounding_and_saturation():
    print("rate: rounding to 1/32 bit and saturation")
    assert model.round_rate(3) == 0
    assert model.round_rate(4) == 1
    assert model.round_rate(11) == 1
    assert model.round_rate(12) == 2
    assert model.round_rate(256 * 524287) == 16777184
    assert model.round_rate(256 * 524288) == 16777215


def test_rice_length():
    print("Rice code lengths")
    assert model.rice_length(3, 0) == 4
    assert model.rice_length(10, 1) == 7
    assert model.rice_length(100, 2) == 16
    assert [model.rice(s) for s in (0, 6, 7, 13, 14, 27, 28, 31)] == [0, 0, 1, 1, 2, 2, 3, 3]


def test_regular_binarizations():
    print("regular: fixed length 101 with two context bins")
    candidate = run([regular_word(20, 5, 3, nctx=2, cap=0)])
    assert bins_of(candidate) == [("ctx", 20, 1), ("ctx", 20, 0), ("bypass", 1)]

    print("regular: truncated unary 2 of 4, cap 1")
    candidate = run([regular_word(30, 2, 4, tu=1, nctx=3, cap=1)])
    assert bins_of(candidate) == [("ctx", 30, 1), ("ctx", 31, 1), ("ctx", 31, 0)]

    print("regular: value above cmax, context wrap")
    candidate = run([regular_word(511, 9, 2, tu=1, nctx=2, cap=7)])
    assert bins_of(candidate) == [("ctx", 511, 1), ("ctx", 0, 1)]
    assert (candidate.bins, candidate.costing_cycles) == (2, 2)

    print("regular: empty element and zero-count bypass")
    candidate = run([regular_word(5, 0, 0), bypass_word(0), bypass_word(4)])
    assert (candidate.bins, candidate.costing_cycles, candidate.cycles) == (4, 1, 3)


def test_neighbor_rules():
    print("neighbor rules against hand-made entries")
    estimator = model.Estimator()
    estimator.load_master([pack_state(512, 8192, 0)] * model.CONTEXTS)
    estimator.command(model.COMMAND_FORK)
    left = entry_word(3, 3, 1 << 4)       # 8x8, flag bit 10 set
    above = entry_word(4, 2, 0)           # 16x4
    estimator.left[0][2] = left
    estimator.above[0][7] = above
    header = header_word(0, 2, 7, entry_word(4, 4), avail_left=1, avail_above=1)
    words = [header,
             regular_word(100, 1, 1, nctx=1, rule=1, sel=10),
             regular_word(100, 1, 1, nctx=1, rule=1, sel=0),
             regular_word(100, 1, 1, nctx=1, rule=2, sel=0),
             regular_word(100, 1, 1, nctx=1, rule=3, split_set=2),
             model.set_last(regular_word(100, 1, 1, nctx=1, rule=1, sel=45))]
    candidate = estimator.run_candidate(0, words, trace=True)
    # Bits 10 and 0 are set only in the left entry
    # Rule 3 counts the left height (3 < 4) and adds 3 * 2
    assert [item[1] for item in candidate.trace] == [101, 101, 101, 107, 100]

    print("neighbor rules with the left entry unavailable")
    header = header_word(0, 2, 7, entry_word(4, 4), avail_left=0, avail_above=1)
    candidate = estimator.run_candidate(1, [header] + words[1:], trace=True)
    assert [item[1] for item in candidate.trace] == [100, 100, 100, 106, 100]


def test_last_position():
    print("last position of an 8x8 luma block at (5,2)")
    candidate = run([tb_start_word(1, 0, 0, 3, 3, 5, 2)])
    assert bins_of(candidate) == [
        ("ctx", 309, 1), ("ctx", 438, 0),
        ("ctx", 259, 1), ("ctx", 259, 1), ("ctx", 260, 1), ("ctx", 260, 1), ("ctx", 261, 0),
        ("ctx", 282, 1), ("ctx", 282, 1), ("ctx", 283, 0),
        ("bypass", 1)]

    print("last position of a 32x32 chroma block at (31,0)")
    candidate = run([tb_start_word(1, 0, 1, 5, 5, 31, 0)])
    prefix_x = [("ctx", 256 + 20 + (i >> 2), 1) for i in range(9)]
    assert bins_of(candidate) == [("ctx", 310, 1), ("ctx", 439, 0)] + prefix_x + [
        ("ctx", 279 + 20, 0), ("bypass", 3)]

    print("coded block flag 0 codes one bin")
    candidate = run([tb_start_word(0, 1, 1, 4, 4)])
    assert bins_of(candidate) == [("ctx", 310, 0)]


def test_diagonal_neighbor():
    print("diagonal neighbor (4,4) of (3,3) in an 8x8 block")
    elements = [tb_start_word(1, 0, 0, 3, 3, 4, 4), coef_word(4, 4, 2, 0, 1),
                subblock_word(1, 0, 1)]
    # Code subblock (1,0) with only (4,0) nonzero, its flag inferred
    reverse = [(3, 3), (3, 2), (2, 3), (3, 1), (2, 2), (1, 3), (3, 0), (2, 1),
               (1, 2), (0, 3), (2, 0), (1, 1), (0, 2), (1, 0), (0, 1)]
    elements += [coef_word(4 + x, y, 0) for x, y in reverse]
    elements += [coef_word(4, 0, 1, 0, 1), subblock_word(0, 1, 0)]
    before = run(elements).costing_cycles
    elements += [coef_word(3, 3, 1, 1)]
    candidate = run(elements)
    # With sum1 = 2, num = 1 and d = 6, sig is SIG + 1 and gt1 is GT1 + 1 + 1 + 5
    assert bins_of(candidate)[before:] == [("ctx", 312, 1), ("ctx", 338, 0), ("bypass", 1)]


def test_transform_skip_neighbors():
    print("transform skip: (0,4) takes its above neighbor (0,3)")
    elements = [tb_start_word(1, 1, 0, 3, 3), subblock_word(0, 0, 1)]
    forward = model.diagonal_scan(4, 4)
    elements += [coef_word(x, y, 2 if (x, y) == (0, 3) else 0) for x, y in forward]
    elements += [subblock_word(0, 1, 1)]
    before = run(elements).costing_cycles
    elements += [coef_word(0, 4, 1, 1)]
    candidate = run(elements)
    assert bins_of(candidate)[before:] == [("ctx", 428, 1), ("ctx", 436, 1), ("ctx", 431, 0)]

    print("transform skip: sign contexts")
    block = model.Block(0, 1, 3, 3)
    signed = {(0, 0): -1, (1, 0): -3, (0, 1): -4, (1, 1): 3, (2, 0): -2, (2, 1): 1, (1, 2): 5}
    block.levels = {position: abs(value) for position, value in signed.items()}
    block.negative = {position: int(value < 0) for position, value in signed.items()}
    candidate = run([bypass_word(1)])
    expected = [(1, 0, 437), (1, 1, 437), (2, 1, 435), (2, 2, 436), (1, 3, 436), (3, 3, 435), (0, 2, 437)]
    for x, y, ctx in expected:
        candidate.trace = []
        block.budget = 100
        candidate.coef_transform_skip(block, x, y, 1, 0, 0)
        assert candidate.trace[1][1] == ctx, (x, y)


def test_budget_into_bypass_mode():
    print("budget: 4x4 block of twos runs out after seven coefficients")
    levels = {(x, y): 2 for x in range(4) for y in range(4)}
    order = model.diagonal_scan(4, 4)[::-1]
    elements = [tb_start_word(1, 0, 0, 2, 2, 3, 3)]
    elements += [coef_word(x, y, levels[(x, y)], 0, int(i == 0)) for i, (x, y) in enumerate(order)]
    candidate = run(elements)
    context_bins = sum(1 for item in candidate.trace if item[0] == "ctx")
    groups = [item[1] for item in candidate.trace if item[0] == "bypass"]
    assert context_bins == 2 + 6 + 3 + 6 * 4
    assert groups[:7] == [1] * 7
    assert len(groups) == 16
    assert candidate.costing_cycles == 51

    print("budget: a coefficient starting at 3 is in bypass mode, at 4 in pass one")
    for seventh, context_count, group_count in ((1, 33, 16), (0, 36, 15)):
        values = [2] * 6 + [seventh] + [2] * 9
        elements = [tb_start_word(1, 0, 0, 2, 2, 3, 3)]
        elements += [coef_word(x, y, values[i], 0, int(i == 0)) for i, (x, y) in enumerate(order)]
        candidate = run(elements)
        assert sum(1 for item in candidate.trace if item[0] == "ctx") == context_count
        assert sum(1 for item in candidate.trace if item[0] == "bypass") == group_count


def test_snapshots_and_commands():
    print("dirty vector: a release drops the adapted states")
    estimator = model.Estimator()
    estimator.load_master([pack_state(512, 8192, 0)] * model.CONTEXTS)
    estimator.command(model.COMMAND_FORK)
    header = header_word(0, 0, 0, entry_word(3, 3))
    words = [header, model.set_last(regular_word(7, 0xFFFF, 16, nctx=15, cap=0))]
    first = estimator.run_candidate(0, words).rate
    estimator.command(0x00)
    assert estimator.run_candidate(0, words).rate == first

    print("commit and fork copy the winner's merged states")
    adapted = estimator.lanes[0].read(7)
    assert adapted != pack_state(512, 8192, 0)
    estimator.command(model.COMMAND_COMMIT | model.COMMAND_FORK)
    assert estimator.master[7] == adapted
    assert estimator.lanes[2].read(7) == adapted
    assert estimator.run_candidate(2, words).rate != first

    print("neighbor update writes the above row and left column")
    estimator.run_candidate(3, [model.set_last(header_word(1, 30, 2046, entry_word(4, 3, 5)))])
    estimator.command(model.COMMAND_NEIGHBOR | 3)
    assert estimator.above[1][2045] is None
    assert estimator.above[1][2046] == estimator.above[1][2047] == entry_word(4, 3, 5)
    assert estimator.left[1][29] is None
    assert estimator.left[1][30] == estimator.left[1][31] == entry_word(4, 3, 5)


def test_case_files_match_model():
    files = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.mem")))
    assert files, "no scenario files"
    for path in files:
        print(f"replay {os.path.basename(path)}")
        assert model.replay(path) == 0


def test_case_files_are_current(tmp_path):
    print("regenerate the scenario files and compare")
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    for path in sorted(tmp_path.glob("*.mem")):
        print(f"compare {path.name}")
        with open(path) as fresh, open(os.path.join(ROOT, "tests", "cases", path.name)) as stored:
            assert fresh.read() == stored.read(), f"{path.name} is out of date"
