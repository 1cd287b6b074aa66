#!/usr/bin/env python3
# Lane budgets as built

import argparse
import csv
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import budgets  # noqa: E402
from check_budgets import matches  # noqa: E402

INSTANCES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
FIELDS = ["view", "corner", "instance", "port", "direction", "check", "value_ps"]
FILES = [("top", "SS", "setup"), ("top", "FF", "hold"), ("lane", "SS", "setup"), ("lane", "FF", "hold")]
UNTIMED = re.compile(r"^note: (\S+) (?:is held constant in this mode|has no setup path)")


class GeneratorError(Exception):
    pass


def group_of(table, port):
    base = re.sub(r"\[\d+\]$", "", port)
    rows = [row for row in table if any(matches(pattern, base) for pattern in row["ports"].split())]
    if len(rows) != 1:
        raise GeneratorError(f"lane port {port} matches {len(rows)} rows of the budget table")
    return rows[0]


def read_parts(work, table):
    worst = {}
    missed = set()
    for view, corner, check in FILES:
        path = work / f"{view}_{corner}.csv"
        if not path.exists():
            raise GeneratorError(f"{path} is missing")
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != FIELDS:
                raise GeneratorError(f"{path}: header {reader.fieldnames}, expected {FIELDS}")
            count = 0
            for row in reader:
                where = f"{path}:{reader.line_num}"
                if None in row or None in row.values():
                    raise GeneratorError(f"{where}: expected {len(FIELDS)} fields")
                if (row["view"], row["corner"], row["check"]) != (view, corner, check):
                    raise GeneratorError(f"{where}: {row['view']} {row['corner']} {row['check']} row "
                                         f"in the {view} {check} file at {corner}")
                try:
                    value = float(row["value_ps"])
                except (TypeError, ValueError):
                    raise GeneratorError(f"{where}: cannot read value '{row['value_ps']}'")
                try:
                    group = group_of(table, row["port"])
                except GeneratorError as error:
                    raise GeneratorError(f"{where}: {error}")

                # Take each part and miss as scripts/signoff/lane_budgets.py does
                if view == "top":
                    placement = row["instance"]
                    if placement not in INSTANCES:
                        raise GeneratorError(f"{where}: unexpected instance '{placement}'")
                    usage = value
                    budget = float(group[f"top_{check}_ps"])
                    miss = value > budget if check == "setup" else value < budget
                else:
                    placement = "lane"
                    if row["instance"]:
                        raise GeneratorError(f"{where}: lane row names instance '{row['instance']}'")
                    budget = float(group[f"lane_{check}_ps"])
                    usage = budget - value if check == "setup" else budget + value
                    miss = value < 0
                key = (group["group"], placement, check)
                if key not in worst or (usage > worst[key] if check == "setup" else usage < worst[key]):
                    worst[key] = usage
                if miss:
                    missed.add(key)
                count += 1
        if not count:
            raise GeneratorError(f"{path} holds no rows")
        print(f"budgets_as_built: read {count} {check} rows from {path}")
    return worst, missed


def untimed_ports(work, table, absent):
    # Accept a placement without rows only where the measurement log says why its pins have no path
    ports = {}
    for view, corner, check in FILES:
        keys = [key for key in absent if key[2] == check and (key[1] == "lane") == (view == "lane")]
        if not keys:
            continue
        log = work / f"{view}_{corner}.log"
        if not log.exists():
            raise GeneratorError(f"no measurement for {keys[0][0]} {check} in {keys[0][1]}, and no {log} to say why")
        noted = {}
        for line in log.read_text().splitlines():
            match = UNTIMED.match(line)
            if match:
                noted.setdefault(group_of(table, match.group(1))["group"], []).append(match.group(1))
        for key in keys:
            if key[0] not in noted:
                raise GeneratorError(f"no measurement for {key[0]} {check} in {key[1]}, and {log} notes no "
                                     "untimed pin of that group")
            ports[key] = sorted(noted[key[0]])
    return ports


def untimed_note(untimed, check, run):
    ports = sorted({port for key, names in untimed.items() if key[2] == check for port in names})
    if not ports:
        return ""
    return (f" Cells that read \"no path\" have no timed path in {run}, because the measurement log "
            f"notes the group's pins ({', '.join(f'``{port}``' for port in ports)}) as held constant "
            "or without a setup path.")


def list_table(check, table, worst, missed, limit):
    def cell(key):
        if key not in worst:
            return "no path"
        return f"{worst[key]:.1f}" + (" (miss)" if key in missed else "")

    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Group"] + [f"``{instance}`` (ps)" for instance in INSTANCES]
    header += ["Top budget (ps)", "Lane part (ps)", "Lane budget (ps)", "Worst sum (ps)"]
    rows = [header]
    beyond = 0
    for group in table:
        name = group["group"]
        tops = [worst[(name, instance, check)] for instance in INSTANCES if (name, instance, check) in worst]
        lane = worst.get((name, "lane", check))
        if not tops or lane is None:
            total = "no path"
        elif check == "setup":
            total = max(tops) + lane
            over = total > limit
        else:
            total = min(tops) + lane
            over = total < limit
        if total != "no path":
            beyond += over
            total = f"{total:.1f}" + ((" (over)" if check == "setup" else " (under)") if over else "")
        rows.append([f"``{name}``"] + [cell((name, instance, check)) for instance in INSTANCES]
                    + [group[f"top_{check}_ps"], cell((name, "lane", check)), group[f"lane_{check}_ps"],
                       total])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines, beyond


def main():
    parser = argparse.ArgumentParser(description="Write the measured lane budget parts as reStructuredText tables.")
    parser.add_argument("--work", required=True, help="folder with top_SS.csv, top_FF.csv, lane_SS.csv, lane_FF.csv")
    parser.add_argument("--table", default=str(ROOT / "constraints" / "lane_budgets.csv"))
    parser.add_argument("--run", required=True, help='label of the run that made the measurements, e.g. "run 35"')
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the budget table
    table_path = pathlib.Path(args.table)
    if not table_path.exists():
        raise GeneratorError(f"{table_path} is missing")
    with open(table_path, newline="") as handle:
        table = list(csv.DictReader(handle))
    if not table:
        raise GeneratorError(f"{table_path} holds no groups")
    print(f"budgets_as_built: {len(table)} groups in {table_path}")

    # Read the measured parts
    work = pathlib.Path(args.work)
    worst, missed = read_parts(work, table)
    absent = [(group["group"], placement, check) for group in table for check in ("setup", "hold")
              for placement in INSTANCES + ["lane"] if (group["group"], placement, check) not in worst]
    untimed = untimed_ports(work, table, absent)
    for name, placement, check in absent:
        print(f"budgets_as_built: no {check} path for {name} in {placement}, "
              f"noted for {' '.join(untimed[(name, placement, check)])}")

    # Write the fragment
    limit = budgets.PATH_LIMIT_PS
    hold_terms = budgets.HOLD_TERMS_PS
    setup_lines, setup_over = list_table("setup", table, worst, missed, limit)
    hold_lines, hold_under = list_table("hold", table, worst, missed, hold_terms)
    text = [
        f".. Generated by scripts/budgets_as_built.py from the lane-budget measurements of {args.run}. "
        "Do not edit by hand.",
        "",
        f"Setup parts were measured in {args.run} at SS. A part is the worst pin of its group, so the top's part "
        "is the largest in each placement and the lane's part is its setup budget less its smallest setup slack. "
        f"The worst sum adds the largest top part to the lane part and must stay within the {limit} ps path "
        "limit." + untimed_note(untimed, "setup", args.run),
        "",
        *setup_lines,
        "",
        f"Hold parts were measured in {args.run} at FF. A part is the worst pin of its group, so the top's part "
        "is the smallest in each placement and the lane's part is its hold budget plus its smallest hold slack. "
        f"The worst sum adds the smallest top part to the lane part and must cover the {hold_terms} ps of hold "
        "terms." + untimed_note(untimed, "hold", args.run),
        "",
        *hold_lines,
        "",
    ]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text))
    print(f"budgets_as_built: {len(missed)} group placements miss their budgets "
          f"({sum(1 for key in missed if key[2] == 'setup')} setup, {sum(1 for key in missed if key[2] == 'hold')} "
          f"hold) and {len(absent)} have no path, {len(missed) + len(absent)} in all")
    print(f"budgets_as_built: {setup_over} setup sums over {limit} ps, {hold_under} hold sums under {hold_terms} ps")
    print(f"budgets_as_built: wrote {output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GeneratorError, OSError, KeyError) as error:
        print(f"ERROR {error}")
        print("budgets_as_built: nothing written")
        sys.exit(1)
