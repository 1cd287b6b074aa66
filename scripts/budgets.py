#!/usr/bin/env python3
# Lane port budgets

import argparse
import csv
import itertools
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Clock terms
PERIOD_PS = 943
SETUP_UNCERTAINTY_PS = 30
PORT_REGISTER_PS = 60
SETUP_OCV_PS = 40
HOLD_OCV_PS = 20
PATH_LIMIT_PS = PERIOD_PS - SETUP_UNCERTAINTY_PS - PORT_REGISTER_PS - SETUP_OCV_PS
HOLD_TERMS_PS = PORT_REGISTER_PS + HOLD_OCV_PS
# Hold split: the top carries 70 ps of the 80 on the east edge, where its wires to the lane pins are 100 to
# 235 um long with repeaters. On the west edge it carries 50 in its port buffer column, since the lane's rate
# outputs could not take their 40 at FF inside their setup budget (run 21).
TOP_HOLD_PS = {"east": 70, "west": 50}

# Lane parts measured on the routed lane of run 18 (the route-repaired database of run 17, signoff parasitics
# read back by the flow), slow corner: for each group the largest of (lane budget - setup slack) over its
# worst 300 paths, and the delay of the hold buffers on that path, in ps. Run 18 used a -40 ps minimum budget on
# every port, so the lane carried 40 ps of the hold terms.
MEASURED_LANE_PS = {
    "se": (332.6, 137.5),
    "se_ready": (193.1, 0.0),
    "rate": (166.2, 0.0),
    "fork": (456.1, 264.0),
    "commit_request": (370.1, 209.1),
    "commit_data": (251.8, 0.0),
    "cmd_done": (327.4, 148.7),
    "lane_idle": (169.5, 0.0),
    "bin_costed": (208.8, 47.7),
    "nbr_req": (306.1, 0.0),
    "nbr_req_ready": (297.9, 127.9),
    "nbr_rsp": (371.7, 150.7),
    "cu_record": (315.1, 0.0),
    "rst_n": (448.8, 329.1),
    "scan_input": (404.8, 261.8),
    "scan_output": (227.6, 0.0),
}
# Top parts of the west-edge groups measured in run 16 (largest over the four lanes, SS), in ps. With the lane's
# rate outputs at 190 ps, hold repair could not add the 7.4 ps that they missed at FF without breaking setup
# (run 21), so these groups take half the room that both measured parts leave.
MEASURED_TOP_PS = {"se": 443.8, "se_ready": 443.6, "rate": 576.6}
# A hold buffer's delay at SS is about 2.3 times its delay at FF (BUFx2_ASAP7_75t_R in run 18: 36 ps against
# 15 ps), so the 30 ps of minimum delay that the east groups hand to the top free up to 69 ps at SS.
SS_PER_FF = 2.3
# Margin over the measured lane part
LANE_MARGIN_PS = 20
# lane_idle keeps no margin: its two measured parts (lane 169.5 ps, top 639.5 ps in run 16) sum to 809 ps of
# the 813, so it stays combinational inside a budget that both parts meet.
LANE_MARGIN_EXCEPTIONS_PS = {"lane_idle": 0}
BUDGET_ROUND_PS = 5

# Top-level delay estimates at SS
DELAY_PER_UM_PS = 0.75
CLOCK_TO_OUTPUT_PS = 70
REPEATER_PS = 40
PORT_BUFFER_PS = 50
SELECT_PS = 45
RESET_MASK_PS = 20
SETUP_PS = 35
EXTERNAL_INPUT_PS = 380
EXTERNAL_OUTPUT_PS = 420
ROUND_PS = 10

# Planned die and lanes, first estimate
DIE_WIDTH = 316.8
DIE_HEIGHT = 198.0
PORT_COLUMN = 5.0
LANE_WIDTH = 202.3
LANE_HEIGHT = 40.5
CHANNEL = 12.0
LANE_WEST = PORT_COLUMN
LANE_EAST = PORT_COLUMN + LANE_WIDTH

# Lane origins from the south edge, lanes 2 and 3 mirrored about the x axis
LANES = [
    {"name": "u_lane0", "south": 3 * (LANE_HEIGHT + CHANNEL), "mirrored": False},
    {"name": "u_lane1", "south": 2 * (LANE_HEIGHT + CHANNEL), "mirrored": False},
    {"name": "u_lane2", "south": 1 * (LANE_HEIGHT + CHANNEL), "mirrored": True},
    {"name": "u_lane3", "south": 0.0, "mirrored": True},
]

# Top-level endpoints as x, y and half-height
MIDDLE = 2 * (LANE_HEIGHT + CHANNEL) - CHANNEL / 2
ENDPOINTS = {
    "west ports": None,
    "fork launch registers": (LANE_EAST + 8.0, MIDDLE, 20.0),
    "commit request register": (LANE_EAST + 12.0, MIDDLE, 3.0),
    "commit select and registers": (LANE_EAST + 16.0, MIDDLE, 20.0),
    "command unit": (LANE_EAST + 10.0, MIDDLE + 12.0, 4.0),
    "neighbor registers": (LANE_EAST + 53.0, MIDDLE, 12.0),
    "reset register": (232.0, 4.0, 0.0),
    "scan ports": (250.0, 2.0, 0.0),
}

# Lane pin groups, with spans measured from the lane edge that faces the middle of the die
GROUPS = [
    {"group": "se", "direction": "input", "ports": ["se_valid", "se_data[*]"],
     "edge": "west", "span": (2.0, 24.0), "shape": "west", "endpoint": "west ports"},
    {"group": "se_ready", "direction": "output", "ports": ["se_ready"],
     "edge": "west", "span": (2.0, 24.0), "shape": "west", "endpoint": "west ports", "mask": True},
    {"group": "rate", "direction": "output", "ports": ["rate_valid", "rate_value[*]"],
     "edge": "west", "span": (26.0, 38.0), "shape": "west", "endpoint": "west ports", "mask": True},
    {"group": "fork", "direction": "input", "ports": ["fork_valid", "fork_addr[*]", "fork_data[*]"],
     "edge": "east", "span": (1.0, 13.0), "shape": "broadcast", "endpoint": "fork launch registers"},
    {"group": "commit_request", "direction": "input", "ports": ["commit_valid", "commit_addr[*]"],
     "edge": "east", "span": (13.0, 14.0), "shape": "broadcast", "endpoint": "commit request register"},
    {"group": "commit_data", "direction": "output", "ports": ["commit_data[*]"],
     "edge": "east", "span": (14.0, 25.0), "shape": "single", "endpoint": "commit select and registers",
     "select": True},
    {"group": "cmd_done", "direction": "input", "ports": ["cmd_done"],
     "edge": "east", "span": (25.0, 25.5), "shape": "broadcast", "endpoint": "command unit"},
    {"group": "lane_idle", "direction": "output", "ports": ["lane_idle"],
     "edge": "east", "span": (25.0, 25.5), "shape": "single", "endpoint": "command unit"},
    {"group": "bin_costed", "direction": "output", "ports": ["bin_costed"],
     "edge": "east", "span": (25.5, 26.0), "shape": "single", "endpoint": "command unit"},
    {"group": "nbr_req", "direction": "output", "ports": ["nbr_req_valid", "nbr_req_data[*]"],
     "edge": "east", "span": (26.0, 27.5), "shape": "single", "endpoint": "neighbor registers",
     "select": True},
    {"group": "nbr_req_ready", "direction": "input", "ports": ["nbr_req_ready"],
     "edge": "east", "span": (27.5, 27.6), "shape": "single", "endpoint": "neighbor registers"},
    {"group": "nbr_rsp", "direction": "input", "ports": ["nbr_rsp_valid", "nbr_rsp_data[*]"],
     "edge": "east", "span": (27.6, 32.0), "shape": "broadcast", "endpoint": "neighbor registers"},
    {"group": "cu_record", "direction": "output", "ports": ["cu_record[*]"],
     "edge": "east", "span": (32.0, 36.0), "shape": "single", "endpoint": "neighbor registers",
     "select": True},
    {"group": "rst_n", "direction": "input", "ports": ["rst_n"],
     "edge": "east", "span": (36.0, 36.2), "shape": "broadcast", "endpoint": "reset register"},
    {"group": "scan_input", "direction": "input", "ports": ["scan_en", "scan_in[*]"],
     "edge": "east", "span": (36.2, 37.0), "shape": "broadcast", "endpoint": "scan ports"},
    {"group": "scan_output", "direction": "output", "ports": ["scan_out[*]"],
     "edge": "east", "span": (37.0, 37.5), "shape": "single", "endpoint": "scan ports"},
]


def pin_position(lane, edge, offset):
    x = LANE_WEST if edge == "west" else LANE_EAST
    if lane["mirrored"]:
        y = lane["south"] + LANE_HEIGHT - offset
    else:
        y = lane["south"] + offset
    return (x, y)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_tree_length(points):
    # Grow the tree by Prim's algorithm over rectilinear distances
    if len(points) < 2:
        return 0.0
    reached = [points[0]]
    waiting = list(points[1:])
    total = 0.0
    while waiting:
        best = min(((distance(a, b), b) for a in reached for b in waiting), key=lambda item: item[0])
        total += best[0]
        reached.append(best[1])
        waiting.remove(best[1])
    return total


def steiner_tree_length(terminals):
    # Try every set of at most n-2 Steiner points on the Hanan grid and keep the shortest spanning tree
    terminals = list(dict.fromkeys(terminals))
    if len(terminals) < 3:
        return spanning_tree_length(terminals)
    xs = sorted({p[0] for p in terminals})
    ys = sorted({p[1] for p in terminals})
    candidates = [(x, y) for x in xs for y in ys if (x, y) not in terminals]
    best = spanning_tree_length(terminals)
    for count in range(1, len(terminals) - 1):
        for extra in itertools.combinations(candidates, count):
            best = min(best, spanning_tree_length(terminals + list(extra)))
    return best


def endpoint_positions(name):
    if ENDPOINTS[name] is None:
        return None
    x, y, half = ENDPOINTS[name]
    return [(x, y - half), (x, y + half)]


def wire_estimate(group):
    # Take both end bits of the pin span against both ends of the register group
    low, high = group["span"]
    worst = {"steiner": 0.0, "spanning": 0.0, "lane": "all"}
    for offset in (low, high):
        if group["shape"] == "west":
            # The top port faces its lane pin across the port buffer column.
            length = PORT_COLUMN
            if length > worst["steiner"]:
                worst = {"steiner": length, "spanning": length, "lane": "all"}
            continue
        for source in endpoint_positions(group["endpoint"]):
            if group["shape"] == "broadcast":
                terminals = [source] + [pin_position(lane, group["edge"], offset) for lane in LANES]
                steiner = steiner_tree_length(terminals)
                spanning = spanning_tree_length(terminals)
                if steiner > worst["steiner"]:
                    worst = {"steiner": steiner, "spanning": spanning, "lane": "all"}
            else:
                for lane in LANES:
                    length = distance(source, pin_position(lane, group["edge"], offset))
                    if length > worst["steiner"]:
                        worst = {"steiner": length, "spanning": length, "lane": lane["name"]}
    return worst


def top_terms(group, wire_ps):
    if group["shape"] == "west" and group["direction"] == "input":
        terms = [EXTERNAL_INPUT_PS, PORT_BUFFER_PS, wire_ps]
    elif group["shape"] == "west":
        # The top masks se_ready and rate_valid with its reset register ahead of the port buffer.
        terms = [wire_ps, RESET_MASK_PS if group.get("mask") else 0, PORT_BUFFER_PS, EXTERNAL_OUTPUT_PS]
    elif group["direction"] == "input":
        terms = [CLOCK_TO_OUTPUT_PS, REPEATER_PS, wire_ps]
    else:
        terms = [REPEATER_PS, wire_ps, SELECT_PS if group.get("select") else 0, SETUP_PS]
    return sum(terms)


def build_table():
    rows = []
    for group in GROUPS:
        wire = wire_estimate(group)
        wire_ps = wire["steiner"] * DELAY_PER_UM_PS
        side = "west" if group["shape"] == "west" else "east"
        top_hold = TOP_HOLD_PS[side]
        lane_hold = HOLD_TERMS_PS - top_hold
        # The lane's part: measured, less the hold buffers that the top now carries, plus the margin
        measured, hold_buffers = MEASURED_LANE_PS[group["group"]]
        freed = min(hold_buffers, (TOP_HOLD_PS[side] - 40) * SS_PER_FF)
        margin = LANE_MARGIN_EXCEPTIONS_PS.get(group["group"], LANE_MARGIN_PS)
        if side == "west":
            # The west-edge groups split the room over both measured parts evenly
            margin = max(margin, (PATH_LIMIT_PS - measured - MEASURED_TOP_PS[group["group"]]) / 2)
        lane_setup = BUDGET_ROUND_PS * math.ceil((measured - freed + margin) / BUDGET_ROUND_PS)
        top_setup = PATH_LIMIT_PS - lane_setup
        lane_max = PERIOD_PS - SETUP_UNCERTAINTY_PS - lane_setup
        lane_min = top_hold - HOLD_TERMS_PS
        rows.append({
            "group": group["group"],
            "direction": group["direction"],
            "ports": " ".join(group["ports"]),
            "shape": group["shape"],
            "worst_lane": wire["lane"],
            "steiner_um": round(wire["steiner"], 1),
            "spanning_um": round(wire["spanning"], 1),
            "wire_ps": round(wire_ps, 1),
            "top_setup_ps": top_setup,
            "lane_setup_ps": lane_setup,
            "sum_ps": top_setup + lane_setup,
            "top_hold_ps": top_hold,
            "lane_hold_ps": lane_hold,
            "lane_max_ps": lane_max,
            "lane_min_ps": lane_min,
        })
    return rows


def write_constraints(rows, path):
    lines = [
        "# Lane port budgets, written by scripts/budgets.py from the lane parts measured in run 18",
        "",
    ]
    for row in rows:
        command = "set_input_delay" if row["direction"] == "input" else "set_output_delay"
        ports = row["ports"]
        lines.append(f"# {row['group']}")
        lines.append(f"{command} {{*}}$outside -max {row['lane_max_ps']} [get_ports {{{ports}}}]")
        lines.append(f"{command} {{*}}$outside -min {row['lane_min_ps']} [get_ports {{{ports}}}]")
        lines.append("")
    path.write_text("\n".join(lines))


def write_table(rows, path):
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Write the lane port budgets.")
    parser.add_argument("--constraints", default=str(ROOT / "constraints" / "lane_budgets.tcl"))
    parser.add_argument("--table", default=str(ROOT / "constraints" / "lane_budgets.csv"))
    args = parser.parse_args()

    # Check the floorplan estimate
    stack = 4 * LANE_HEIGHT + 3 * CHANNEL
    if abs(stack - DIE_HEIGHT) > 0.01:
        sys.exit(f"lane stack is {stack} um, die height is {DIE_HEIGHT} um")
    if abs(DIE_WIDTH / DIE_HEIGHT - 1.6) > 0.005:
        sys.exit(f"die aspect ratio is {DIE_WIDTH / DIE_HEIGHT:.3f}, not 1.6")

    print(f"path limit {PATH_LIMIT_PS} ps = {PERIOD_PS} - {SETUP_UNCERTAINTY_PS} - "
          f"{PORT_REGISTER_PS} - {SETUP_OCV_PS}")
    print(f"hold terms {HOLD_TERMS_PS} ps, top {TOP_HOLD_PS['east']} ps on the east edge and "
          f"{TOP_HOLD_PS['west']} ps on the west edge")
    rows = build_table()

    # Print the table
    print(f"{'group':16} {'dir':6} {'lane':8} {'steiner':>8} {'mst':>7} {'top':>5} {'lane':>5} {'sum':>5}")
    for row in rows:
        ratio = row["steiner_um"] / row["spanning_um"] if row["spanning_um"] else 1.0
        if not 0.5 < ratio <= 1.0:
            sys.exit(f"{row['group']}: Steiner to spanning tree ratio {ratio:.3f} is outside (1/2, 1]")
        print(f"{row['group']:16} {row['direction'][:3]:6} {row['worst_lane']:8} {row['steiner_um']:8.1f} "
              f"{row['spanning_um']:7.1f} {row['top_setup_ps']:5} {row['lane_setup_ps']:5} {row['sum_ps']:5}")

    # Write the outputs
    write_constraints(rows, pathlib.Path(args.constraints))
    write_table(rows, pathlib.Path(args.table))
    print(f"wrote {args.constraints}")
    print(f"wrote {args.table}")


if __name__ == "__main__":
    main()
