#!/usr/bin/env python3
# Lane budget check

import argparse
import csv
import fnmatch
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import budgets  # noqa: E402

DELAY_LINE = re.compile(
    r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?\d+(?:\.\d+)?)\s+"
    r"\[get_ports\s+\{([^{}]+)\}\]$"
)
PORT_LINE = re.compile(r"^\s*(input|output|inout)\b([^;]*?)$")


def read_limits(path):
    limits = tomllib.loads(path.read_text())
    for clock in limits["timing"]["clock"]:
        if clock["name"] == "core_clk":
            hold, setup = clock["uncertainty_ns"]
            return round(clock["period_ns"] * 1000), round(setup * 1000), round(hold * 1000)
    raise ValueError(f"{path}: no core_clk entry")


def ports_from_rtl(path):
    # Read the ANSI port list of rdo_lane
    text = re.sub(r"//.*", "", path.read_text())
    header = re.search(r"module\s+rdo_lane\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path}: no port list for rdo_lane")
    ports = {}
    direction = None
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        match = PORT_LINE.match(item)
        if match:
            direction = match.group(1)
            item = match.group(2)
        name = re.findall(r"([A-Za-z_][A-Za-z0-9_$]*)\s*$", item)
        if not name or direction is None:
            raise ValueError(f"{path}: cannot read port declaration '{item}'")
        ports[name[0]] = direction
    return ports


def ports_from_interface(path):
    # Read the Lane ports table of the interface specification
    text = path.read_text()
    section = re.search(r"^Lane ports\n-+\n(.*?)(?=^\S.*\n[-=~]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no Lane ports section")
    ports = {}
    rows = re.split(r"^\s*\* - ", section.group(1), flags=re.M)[1:]
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        if len(cells) < 2 or cells[0] == "Port":
            continue
        names = re.findall(r"``([a-z_0-9]+)``", cells[0])
        directions = [word.strip() for word in cells[1].split(",")]
        if len(directions) == 1:
            directions = directions * len(names)
        if len(directions) != len(names):
            raise ValueError(f"{path}: row '{cells[0]}' has {len(names)} ports and {len(directions)} directions")
        for name, direction in zip(names, directions):
            ports[name] = {"in": "input", "out": "output"}[direction]
    if "bin_costed" not in ports:
        ports["bin_costed"] = "output"
    return ports


def read_constraints(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = DELAY_LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        entries.append({
            "line": number,
            "direction": match.group(1),
            "kind": match.group(2),
            "value": float(match.group(3)),
            "patterns": match.group(4).split(),
        })
    return entries


def matches(pattern, port):
    return fnmatch.fnmatchcase(port, pattern.replace("[*]", ""))


def main():
    parser = argparse.ArgumentParser(description="Check the lane port budgets against the path limit.")
    parser.add_argument("--constraints", default=str(ROOT / "constraints" / "lane_budgets.tcl"))
    parser.add_argument("--table", default=str(ROOT / "constraints" / "lane_budgets.csv"))
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "rdo_lane.limits.toml"))
    args = parser.parse_args()
    failures = []

    # Clock terms from the locked limits
    period, setup_uncertainty, hold_uncertainty = read_limits(pathlib.Path(args.limits))
    limit = period - setup_uncertainty - budgets.PORT_REGISTER_PS - budgets.SETUP_OCV_PS
    print(f"core_clk {period} ps, setup uncertainty {setup_uncertainty} ps, path limit {limit} ps")
    print(f"hold terms {budgets.HOLD_TERMS_PS} ps at the fast corner")

    # Lane ports
    interface = ROOT / "doc" / "interface.rst"
    ports = ports_from_interface(interface)
    print(f"read {len(ports)} lane ports from {interface.relative_to(ROOT)}")
    rtl = ROOT / "rtl" / "lane" / "rdo_lane.sv"
    if rtl.exists():
        rtl_ports = ports_from_rtl(rtl)
        print(f"read {len(rtl_ports)} lane ports from {rtl.relative_to(ROOT)}")
        for port in sorted(set(ports) | set(rtl_ports)):
            if ports.get(port) != rtl_ports.get(port):
                failures.append(f"{port}: {ports.get(port, 'absent')} in the interface, "
                                f"{rtl_ports.get(port, 'absent')} in the RTL")
    ports.pop("clk", None)

    # Budgets
    entries = read_constraints(pathlib.Path(args.constraints))
    with open(args.table, newline="") as handle:
        table = list(csv.DictReader(handle))
    print(f"read {len(entries)} delays from {args.constraints} and {len(table)} groups from {args.table}")

    # Every pattern names a port of the right direction
    for entry in entries:
        for pattern in entry["patterns"]:
            named = [port for port in ports if matches(pattern, port)]
            if not named:
                failures.append(f"line {entry['line']}: {pattern} matches no lane port")
            for port in named:
                if ports[port] != entry["direction"]:
                    failures.append(f"line {entry['line']}: {port} is an {ports[port]}, "
                                    f"not an {entry['direction']}")

    # Every port has one top budget and both lane delays
    for port in sorted(ports):
        rows = [row for row in table if any(matches(pattern, port) for pattern in row["ports"].split())]
        delays = {kind: [entry for entry in entries if entry["kind"] == kind
                         and any(matches(pattern, port) for pattern in entry["patterns"])]
                  for kind in ("max", "min")}
        if len(rows) != 1:
            failures.append(f"{port}: {len(rows)} rows in the top budget table")
            continue
        if len(delays["max"]) != 1 or len(delays["min"]) != 1:
            failures.append(f"{port}: {len(delays['max'])} -max and {len(delays['min'])} -min delays")
            continue
        row = rows[0]
        top_setup = float(row["top_setup_ps"])
        lane_setup = period - setup_uncertainty - delays["max"][0]["value"]
        total = top_setup + lane_setup
        if total > limit:
            failures.append(f"{port} ({row['group']}): top {top_setup:g} + lane {lane_setup:g} "
                            f"= {total:g} ps, above {limit} ps")
        hold = float(row["top_hold_ps"]) - delays["min"][0]["value"]
        if hold < budgets.HOLD_TERMS_PS:
            failures.append(f"{port} ({row['group']}): hold shares cover {hold:g} ps, "
                            f"below {budgets.HOLD_TERMS_PS} ps")

    # Report each group
    for row in table:
        print(f"  {row['group']:16} top {row['top_setup_ps']:>4} ps  lane {row['lane_setup_ps']:>4} ps  "
              f"sum {row['sum_ps']:>4} ps  wire {row['steiner_um']:>6} um")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"lane budgets: {len(failures)} failures")
        return 1
    print(f"lane budgets: {len(ports)} ports within {limit} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("lane budgets: check could not run")
        sys.exit(1)
