#!/usr/bin/env python3
# Lane budgets in all four placements

import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_budgets import matches  # noqa: E402

INSTANCES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RUNS = [("top", "SS"), ("top", "FF"), ("lane", "SS"), ("lane", "FF")]


class CheckError(Exception):
    pass


def run_sessions(work, environment):
    # One sta session per view and corner, up to CHECK_THREADS at once
    threads = max(1, int(environment.get("CHECK_THREADS", "4")))
    processes = []
    for view, corner in RUNS:
        while sum(1 for entry in processes if entry[4].poll() is None) >= threads:
            time.sleep(2)
        output = work / f"{view}_{corner}.csv"
        log = work / f"{view}_{corner}.log"
        output.unlink(missing_ok=True)
        session = dict(environment, BUDGET_VIEW=view, BUDGET_OUTPUT=str(output), FLAT_CORNER=corner,
                       FLAT_MODE="func", FLAT_REPORTS=str(work))
        handle = open(log, "w")
        command = ["sta", "-no_init", "-exit", str(ROOT / "scripts/signoff/lane_budgets.tcl")]
        processes.append((view, corner, output, log, subprocess.Popen(command, env=session, stdout=handle,
                                                                     stderr=subprocess.STDOUT), handle))
        print(f"started sta for the {view} view at {corner}")
    results = []
    problems = []
    for view, corner, output, log, process, handle in processes:
        process.wait()
        handle.close()
        for line in log.read_text().splitlines():
            if line.startswith(("FAIL", "measured", "core_clk", "note:", "clocks")):
                print(f"  {view} {corner}: {line}")
        if not output.exists() or "wrote " not in log.read_text() and "lane pins have no timed path" not in log.read_text():
            raise CheckError(f"the {view} view at {corner} did not finish, see {log}")
        if process.returncode != 0:
            problems.append(f"the {view} view at {corner} has lane pins without a timed path, see {log}")
        with open(output, newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise CheckError(f"{output} is empty")
        results += rows
    return results, problems


def group_of(table, port):
    base = re.sub(r"\[\d+\]$", "", port)
    rows = [row for row in table if any(matches(pattern, base) for pattern in row["ports"].split())]
    if len(rows) != 1:
        raise CheckError(f"lane port {port} matches {len(rows)} rows of the budget table")
    return rows[0]


def main():
    parser = argparse.ArgumentParser(description="Measure each lane port path against its top and lane budgets.")
    parser.add_argument("--table", default=str(ROOT / "constraints" / "lane_budgets.csv"))
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "lane_budgets"))
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failures = []

    # Sums of the budgets themselves
    print("lane_budgets: checking the budget sums with scripts/check_budgets.py")
    sums = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_budgets.py"), "--table", args.table],
                          capture_output=True, text=True)
    print("  " + sums.stdout.strip().splitlines()[-1] if sums.stdout.strip() else "  (no output)")
    if sums.returncode != 0:
        print(sums.stdout)
        failures.append("scripts/check_budgets.py failed on the budget sums")

    # Measured parts
    environment = dict(os.environ)
    for key in ("FLAT_TOP_NETLIST", "FLAT_LANE_NETLIST", "FLAT_TOP_SPEF", "FLAT_LANE_SPEF", "FLAT_CLOCKS", "BUDGET_LANE_VIEW"):
        if key not in environment:
            raise CheckError(f"{key} is not set")
    print(f"lane_budgets: parasitics {environment.get('FLAT_PARASITICS', 'extracted')}, "
          f"clocks {environment['FLAT_CLOCKS']}")
    measured, problems = run_sessions(work, environment)
    failures += problems
    with open(args.table, newline="") as handle:
        table = list(csv.DictReader(handle))

    # Compare the top's part in each placement and the lane's own part with their budgets
    worst = {}
    misses = {}
    for row in measured:
        try:
            value = float(row["value_ps"])
        except (KeyError, ValueError):
            raise CheckError(f"cannot read measured row {row}")
        group = group_of(table, row["port"])
        name = group["group"]
        if row["view"] == "top":
            instance = row["instance"]
            if instance not in INSTANCES:
                raise CheckError(f"unexpected instance {instance}")
            if row["check"] == "setup":
                budget = float(group["top_setup_ps"])
                usage = value
                missed = value > budget
            else:
                budget = float(group["top_hold_ps"])
                usage = value
                missed = value < budget
        else:
            instance = "lane"
            if row["check"] == "setup":
                budget = float(group["lane_setup_ps"])
            else:
                budget = float(group["lane_hold_ps"])
            usage = budget - value if row["check"] == "setup" else budget + value
            missed = value < 0
        key = (name, instance, row["check"])
        better = (lambda old: usage > old) if row["check"] == "setup" else (lambda old: usage < old)
        if key not in worst or better(worst[key][0]):
            worst[key] = (usage, budget, row["port"])
        if missed:
            misses.setdefault(key, []).append(row["port"])

    # One line for each group and placement that misses its budget
    for (name, instance, check), ports in misses.items():
        usage, budget, port = worst[(name, instance, check)]
        where = instance if instance != "lane" else "the lane's own timing"
        failures.append(f"{name} in {where}: {check} part {usage:.1f} ps at {port} against a budget of "
                        f"{budget:g} ps ({len(ports)} pins miss)")

    # Every group must be measured in every placement
    for group in table:
        for check in ("setup", "hold"):
            for instance in INSTANCES + ["lane"]:
                if (group["group"], instance, check) not in worst:
                    failures.append(f"group {group['group']} has no {check} measurement in {instance}")

    # Report
    for check, sense in (("setup", "largest"), ("hold", "smallest")):
        print(f"{check}: {sense} part of each group in ps, with its budget")
        print(f"  {'group':16}" + "".join(f"{instance:>9}" for instance in INSTANCES)
              + f"{'top':>6}{'lane':>9}{'budget':>8}")
        for group in table:
            parts = [worst.get((group["group"], instance, check)) for instance in INSTANCES + ["lane"]]
            cells = "".join(f"{part[0]:9.1f}" if part else f"{'-':>9}" for part in parts[:4])
            top = group["top_setup_ps"] if check == "setup" else group["top_hold_ps"]
            lane = parts[4]
            lane_budget = group["lane_setup_ps"] if check == "setup" else group["lane_hold_ps"]
            print(f"  {group['group']:16}{cells}{top:>6}{(lane[0] if lane else float('nan')):9.1f}{lane_budget:>8}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"checked in {time.time() - start:.0f} s")
    if failures:
        print(f"lane_budgets: FAILED, {len(failures)} misses")
        return 1
    print("lane_budgets: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        print("lane_budgets: check could not run")
        sys.exit(1)
