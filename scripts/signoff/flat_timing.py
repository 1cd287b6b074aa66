#!/usr/bin/env python3
# Flat timing over both levels

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
RESULT = re.compile(r"^RESULT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$")
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers\.$")
PARTIAL = re.compile(r"^Found (\d+) partially unannotated drivers\.$")
ANNOTATION = re.compile(r"^ANNOTATION listed (\d+) no_net (\d+) on_net (\d+) unknown (\d+)$")
CLOCKING = re.compile(r"^CLOCKING registers (\d+) unclocked (\d+)$")
DEFAULTS = {
    "FLAT_TOP_NETLIST": "build/flow/daisy_rdo/final.v",
    "FLAT_LANE_NETLIST": "build/flow/rdo_lane/final.v",
    "FLAT_TOP_SPEF": "build/flow/daisy_rdo/spef/daisy_rdo_%corner%.spef",
    "FLAT_LANE_SPEF": "build/flow/rdo_lane/spef/rdo_lane_%corner%.spef",
    "FLAT_CLOCKS": "propagated",
    "FLAT_PARASITICS": "extracted",
}


def annotation_failures(text, mode, corner):
    """Return the parasitic annotation failures of one session's log."""
    lines = text.splitlines()
    unannotated = [UNANNOTATED.match(line) for line in lines if UNANNOTATED.match(line)]
    partial = [PARTIAL.match(line) for line in lines if PARTIAL.match(line)]
    sorted_drivers = [ANNOTATION.match(line) for line in lines if line.startswith("ANNOTATION")]
    if len(unannotated) != 1 or len(partial) != 1 or len(sorted_drivers) != 1 or sorted_drivers[0] is None:
        return [f"parasitic annotation report of {mode} at {corner} is missing or unreadable"]
    found = int(unannotated[0].group(1))
    partially = int(partial[0].group(1))
    listed, no_net, on_net, unknown = (int(value) for value in sorted_drivers[0].groups())
    if listed != found or no_net + on_net + unknown != found:
        return [f"parasitic annotation report of {mode} at {corner} counts {found} unannotated drivers "
                f"but lists {listed}"]
    print(f"  {mode} {corner}: {found} unannotated drivers, {no_net} of them without a net; "
          f"{partially} partially unannotated")
    failures = []
    if on_net + unknown:
        failures.append(f"unannotated drivers in {mode} at {corner}: {on_net + unknown} on nets")
    if partially:
        failures.append(f"partially unannotated drivers in {mode} at {corner}: {partially}")
    return failures


def clocking_failures(text, mode, corner):
    """Return the failures of one session's register clocking count."""
    counts = [CLOCKING.match(line) for line in text.splitlines() if line.startswith("CLOCKING")]
    if len(counts) != 1 or counts[0] is None:
        return [f"register clocking count of {mode} at {corner} is missing or unreadable"]
    registers, unclocked = (int(value) for value in counts[0].groups())
    print(f"  {mode} {corner}: {registers} register clock pins, {unclocked} without both clock edges")
    if registers == 0:
        return [f"no register clock pin found in {mode} at {corner}"]
    if unclocked:
        return [f"unclocked registers in {mode} at {corner}: {unclocked} of {registers} clock pins lack a clock edge"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Time the top with its four lanes flat, in every mode and corner.")
    parser.add_argument("--modes", default=os.environ.get("FLAT_MODES", "func scan_shift"))
    parser.add_argument("--corners", default=os.environ.get("FLAT_CORNERS", "SS FF"))
    parser.add_argument("--work", default=os.environ.get("FLAT_WORK", str(ROOT / "build" / "checks" / "flat_timing")))
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    for key, value in DEFAULTS.items():
        environment.setdefault(key, str(ROOT / value) if key.startswith("FLAT_TOP_") or key.startswith("FLAT_LANE_")
                               else value)
    environment["FLAT_REPORTS"] = str(work)
    threads = max(1, int(environment.get("CHECK_THREADS", "4")))
    start = time.time()

    print(f"flat_timing: top {environment['FLAT_TOP_NETLIST']}")
    print(f"flat_timing: lane {environment['FLAT_LANE_NETLIST']} as u_lane0 to u_lane3")
    print(f"flat_timing: parasitics {environment['FLAT_PARASITICS']}, clocks {environment['FLAT_CLOCKS']}")
    if environment["FLAT_PARASITICS"] != "extracted" or environment["FLAT_CLOCKS"] != "propagated":
        print("note: these figures are estimates until the routed layout is extracted")

    # One sta session for each mode and corner
    sessions = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            while sum(1 for session in sessions if session[3].poll() is None) >= threads:
                time.sleep(2)
            log = work / f"{mode}_{corner}.log"
            handle = open(log, "w")
            process = subprocess.Popen(["sta", "-no_init", "-exit", str(ROOT / "scripts/signoff/flat_timing.tcl")],
                                       env=dict(environment, FLAT_MODE=mode, FLAT_CORNER=corner),
                                       stdout=handle, stderr=subprocess.STDOUT)
            sessions.append((mode, corner, log, process, handle))
            print(f"started sta for {mode} at {corner}")

    # Collect the slack of each session
    failures = []
    rows = []
    for mode, corner, log, process, handle in sessions:
        process.wait()
        handle.close()
        text = log.read_text()
        drivers_shown = 0
        for line in text.splitlines():
            if line.startswith("unannotated driver "):
                drivers_shown += 1
                if drivers_shown > 10:
                    continue
            if line.startswith(("FAIL", "note:", "linked", "Error", "unannotated driver ", "clock gate view",
                                "unclocked register")):
                print(f"  {mode} {corner}: {line}")
        failures.extend(annotation_failures(text, mode, corner))
        failures.extend(clocking_failures(text, mode, corner))
        results = [RESULT.match(line) for line in text.splitlines() if line.startswith("RESULT")]
        if process.returncode != 0 or len(results) != 1 or results[0] is None:
            failures.append(f"{mode} at {corner} gave no result (status {process.returncode}), see {log}")
            continue
        figures = [float(value) for value in results[0].groups()[2:]]
        rows.append((mode, corner, *figures))
        if figures[0] < 0:
            failures.append(f"setup in {mode} at {corner}: WNS {figures[0]:.1f} ps, TNS {figures[1]:.1f} ps")
        if figures[2] < 0:
            failures.append(f"hold in {mode} at {corner}: WNS {figures[2]:.1f} ps, TNS {figures[3]:.1f} ps")

    # Report
    print(f"{'mode':12}{'corner':>7}{'setup WNS':>11}{'setup TNS':>11}{'hold WNS':>10}{'hold TNS':>10}   (ps)")
    for mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in rows:
        print(f"{mode:12}{corner:>7}{setup_wns:11.1f}{setup_tns:11.1f}{hold_wns:10.1f}{hold_tns:10.1f}")
    print(f"path reports in {work}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"timed in {time.time() - start:.0f} s")
    if failures:
        print(f"flat_timing: FAILED, {len(failures)} checks")
        return 1
    print("flat_timing: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("flat_timing: check could not run")
        sys.exit(1)
