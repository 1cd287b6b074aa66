#!/usr/bin/env python3
# Flat timing excerpts

import argparse
import pathlib
import re
import sys

MODES = ["func", "scan_shift"]
CORNERS = ["SS", "FF"]
MAX_LINES = 45

NUMBER = r"-?\d+\.\d+"
PIN = re.compile(rf"^\s*{NUMBER}\s+{NUMBER} [\^v] (\S+) \(\S+\)$")
EXTERNAL = re.compile(rf"^\s*{NUMBER}\s+{NUMBER} (?:[\^v] |  )(?:input|output) external delay$")
CLOCK = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}   (clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:ideal|propagated)\)|clock uncertainty|clock reconvergence pessimism|"
                   r"library (?:setup|hold) time)$")
LATENCY = re.compile(r"clock source latency$|clock network delay \(\w+\)$")
TOTAL = re.compile(rf"^\s+{NUMBER}\s+data (?:arrival|required) time$")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack \((?:MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint: \S.*|Endpoint: \S.*|\s+\(.*\)|Path Group: \S+|Path Type: (?:max|min)|"
                    r" Delay\s+Time\s+Description|-+|)$")
GROUP_ROW = re.compile(rf"^(\S+)\s+({NUMBER})$")
CHECK_ROW = re.compile(rf"^(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} \(VIOLATED\)$")


class GeneratorError(Exception):
    pass


def read_paths(path, kind):
    # Split a report_checks report into paths, each ending at its slack line
    if not path.exists():
        raise GeneratorError(f"{path} is missing")
    paths = []
    block = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint:"):
            if block is not None:
                raise GeneratorError(f"{path}:{block['line']}: path has no slack line")
            block = {"line": number, "lines": [line]}
            continue
        if block is None:
            if line.strip():
                raise GeneratorError(f"{path}:{number}: cannot read '{line}' outside a path")
            continue
        if not (HEADER.match(line) or PIN.match(line) or EXTERNAL.match(line) or CLOCK.match(line)
                or TOTAL.match(line) or SLACK.match(line)):
            raise GeneratorError(f"{path}:{number}: cannot read '{line}'")
        if line.startswith("Path Type:") and line != f"Path Type: {kind}":
            raise GeneratorError(f"{path}:{number}: expected Path Type: {kind}")
        block["lines"].append(line)
        slack = SLACK.match(line)
        if slack:
            block["slack"] = float(slack.group(1))
            paths.append(block)
            block = None
    if block is not None:
        raise GeneratorError(f"{path}:{block['line']}: path has no slack line")
    if not paths:
        raise GeneratorError(f"{path} holds no path")
    return paths


def read_violators(path):
    # Count the rows of report_check_types -violators, path groups apart from the other checks
    if not path.exists():
        raise GeneratorError(f"{path} is missing")
    timing = 0
    other = {}
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or re.fullmatch(r"-+", line) or line == "No paths found.":
            continue
        if re.fullmatch(r"Group\s+Slack", line):
            section = "timing"
        elif re.fullmatch(r"Pin\s+Limit\s+\S+\s+Slack", line):
            if section in (None, "timing"):
                raise GeneratorError(f"{path}:{number}: pin table without a check name")
        elif section == "timing" and GROUP_ROW.match(line):
            timing += 1
        elif section not in (None, "timing") and CHECK_ROW.match(line):
            other[section] += 1
        elif re.fullmatch(r"[a-z][a-z ]+", line):
            section = line
            other[section] = 0
        else:
            raise GeneratorError(f"{path}:{number}: cannot read '{line}'")
    if section is None:
        raise GeneratorError(f"{path} holds no violator table")
    return timing, other


def instance(line):
    return PIN.match(line).group(1).rsplit("/", 1)[0]


def trim(lines):
    # Keep the first and last line of each clock network once a path runs past MAX_LINES
    if len(lines) <= MAX_LINES:
        return lines, 0
    kept = []
    dropped = 0
    index = 0
    while index < len(lines):
        kept.append(lines[index])
        if not LATENCY.search(lines[index]):
            index += 1
            continue

        # The launch network ends at the flip-flop clock pin, just before the Q pin of the same cell.
        end = index + 1
        while end < len(lines) and PIN.match(lines[end]):
            if end + 1 < len(lines) and PIN.match(lines[end + 1]) and instance(lines[end]) == instance(lines[end + 1]):
                break
            end += 1
        else:
            end -= 1
        network = lines[index + 1:end + 1]
        if len(network) > 2:
            kept += [network[0], f"{'':16}({len(network) - 2} clock network lines left out)", network[-1]]
            dropped += len(network) - 2
        else:
            kept += network
        index = end + 1
    return kept, dropped


def literal(lines):
    return ["::", ""] + [f"   {line}".rstrip() for line in lines] + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the worst flat-timing paths as a reStructuredText page.")
    parser.add_argument("--work", required=True, help="folder with the reports of scripts/signoff/flat_timing.py")
    parser.add_argument("--run", required=True, help='label of the run that made the reports, e.g. "run 35"')
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    work = pathlib.Path(args.work)

    # Read the reports of each mode and corner
    summary = []
    sections = []
    for mode in MODES:
        for corner in CORNERS:
            worst = {}
            for check, kind in (("setup", "max"), ("hold", "min")):
                path = work / f"{check}_{mode}_{corner}.rpt"
                paths = read_paths(path, kind)
                worst[check] = min(paths, key=lambda entry: entry["slack"])
                print(f"timing_excerpts: {path.name}: {len(paths)} paths, worst slack {worst[check]['slack']:.1f} ps "
                      f"at line {worst[check]['line']}")
            timing, other = read_violators(work / f"violators_{mode}_{corner}.rpt")
            print(f"timing_excerpts: violators_{mode}_{corner}.rpt: {timing} path ends, "
                  f"{sum(other.values())} other pins")
            summary.append((mode, corner, worst["setup"]["slack"], worst["hold"]["slack"], timing, other))

            # Write both worst paths of this mode and corner
            title = f"``{mode}`` at {corner}"
            sections += [title, "-" * len(title), ""]
            for check in ("setup", "hold"):
                lines, dropped = trim(worst[check]["lines"])
                if len(lines) > MAX_LINES:
                    print(f"timing_excerpts: note: the worst {check} path of {mode} at {corner} keeps "
                          f"{len(lines)} lines after trimming")
                left_out = f", with {dropped} clock network lines left out" if dropped else ""
                sections += [f"Worst {check} path, slack {worst[check]['slack']:.1f} ps "
                             f"(``{check}_{mode}_{corner}.rpt`` line {worst[check]['line']}{left_out}):", ""]
                sections += literal(lines)

    # Write the page
    title = f"Flat timing paths, {args.run}"
    text = [
        f".. Generated by scripts/timing_excerpts.py from the flat-timing reports of {args.run}. "
        "Do not edit by hand.",
        "",
        title,
        "=" * len(title),
        "",
        f"These paths come from flat timing of {args.run}, which times the top with its four lanes in every mode "
        "and corner. Setup is taken from the worst path of the setup report and hold from the worst path of the "
        "hold report. Violators count the path ends that miss timing and, apart from them, the pins that "
        "violate another check.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Setup WNS (ps)",
        "     - Hold WNS (ps)",
        "     - Violating path ends",
        "     - Other violators",
    ]
    for mode, corner, setup, hold, timing, other in summary:
        others = ", ".join(f"{count} {name}" for name, count in other.items()) or "0"
        text += [f"   * - ``{mode}``", f"     - {corner}", f"     - {setup:.1f}", f"     - {hold:.1f}",
                 f"     - {timing}", f"     - {others}"]
    text += ["", *sections]
    text += [
        "Full reports",
        "------------",
        "",
        "The full path reports, 20 paths for each path group, are written to ``build/checks/flat_timing/final`` "
        "by:",
        "",
        ".. code-block:: sh",
        "",
        "   make -f flow/signoff.mk flat-timing",
        "",
    ]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text))
    print(f"timing_excerpts: wrote {output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GeneratorError, OSError) as error:
        print(f"ERROR {error}")
        print("timing_excerpts: nothing written")
        sys.exit(1)
