#!/usr/bin/env python3
"""Fmax per clock, worst paths, hold and utilization of nextpnr runs, side by side.

The first run folder is the committed seed. The runs pass when the committed seed
and at least one other meet every clock with no hold violation, and every run
given finished its timing analysis.
"""

import argparse
import json
import pathlib
import re
import sys


def clock_name(net):
    """The clock's net without nextpnr's global buffer decoration."""
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "DCSC", "TRELLIS_IO"]


def log_problems(text):
    """What makes a log unusable as a timing result, and its hold violations."""
    problems = []
    if not text:
        return ["no log"]
    routed = text.rfind("Routing complete")
    if routed < 0:
        problems.append("routing did not complete")
    else:
        after = text[routed:]
        if "Max frequency for clock" not in after:
            problems.append("no timing analysis after routing")
        if "Critical path report for clock" not in after:
            problems.append("no critical path report after routing")
    if "Program finished normally" not in text and not re.search(r"^ERROR: Max frequency", text, re.M):
        problems.append("the log does not end normally")
    for line in text.splitlines():
        if re.search(r"Hold/min time violation", line):
            problems.append(line.strip())
        elif line.startswith("ERROR") and "Max frequency" not in line:
            problems.append(line.strip())
    return problems


def worst_paths(report):
    """Per clock: delay, logic and routing of nextpnr's critical path, with its ends."""
    paths = {}
    for path in report.get("critical_paths", []):
        if path["from"] != path["to"]:
            continue
        segments = path["path"]
        logic = sum(s["delay"] for s in segments if s["type"] in ("clk-to-q", "logic", "setup"))
        routing = sum(s["delay"] for s in segments if s["type"] == "routing")
        source = segments[0].get("from", {}).get("cell", "?")
        sink = segments[-1].get("to", {}).get("cell", "?")
        paths[path["from"]] = (logic + routing, logic, routing, source, sink)
    return paths


def short(cell, width=60):
    cell = re.sub(r"_TRELLIS_FF_Q.*|\$.*", "", cell)
    return cell if len(cell) <= width else "..." + cell[-(width - 3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=pathlib.Path,
                        help="run folders, the committed seed first")
    parser.add_argument("--paths", action="store_true", help="print each clock's worst path")
    arguments = parser.parse_args()
    runs = arguments.runs

    # A seed without a report failed to place or route, and counts as missing its clocks.
    # Only the committed seed must have one.
    reports, failed, unusable = {}, set(), set()
    for run in runs:
        path = run / "report.json"
        if not path.is_file():
            status = run / "exit_status"
            print(f"{run.name}: no report, exit status "
                  f"{status.read_text().strip() if status.is_file() else 'not recorded'}")
            failed.add(run.name)
            if run == runs[0]:
                unusable.add(run.name)
            continue
        reports[run.name] = json.loads(path.read_text())

    if reports:
        clocks = sorted({clock for report in reports.values() for clock in report["fmax"]},
                        key=clock_name)
        width = max(len(clock_name(clock)) for clock in clocks)
        print(f"{'clock':<{width}}  {'MHz':>7}  " + "  ".join(f"{name:>10}" for name in reports))
        for clock in clocks:
            target = next(report["fmax"][clock]["constraint"] for report in reports.values()
                          if clock in report["fmax"])
            cells = []
            for name, report in reports.items():
                achieved = report["fmax"].get(clock, {}).get("achieved")
                if achieved is None:
                    cells.append(f"{'--':>10}")
                    failed.add(name)
                    continue
                if achieved < target:
                    failed.add(name)
                cells.append(f"{achieved:>9.1f}{' ' if achieved >= target else '!'}")
            print(f"{clock_name(clock):<{width}}  {target:>7.2f}  " + "  ".join(cells))

        print()
        for kind in UTILIZATION:
            row = []
            for report in reports.values():
                use = report["utilization"].get(kind)
                row.append(f"{use['used']:>6}/{use['available']:<6}" if use else f"{'--':>13}")
            print(f"{kind:<14}" + "  ".join(row))

    # Run time, hold and completeness come from the log
    print()
    for run in runs:
        log = run / "nextpnr.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        problems = log_problems(text)
        if run.name not in reports:
            last = [line for line in text.splitlines() if line.startswith("Info:") or line.startswith("ERROR")]
            print(f"{run.name}: no timing result; the log ends: {last[-1].strip() if last else 'no log'}")
            continue
        seconds = run / "seconds"
        took = f"{int(seconds.read_text()) / 60:.0f} min" if seconds.is_file() else "time not recorded"
        router = re.findall(r"Router1 time ([0-9.]+)s", text)
        placer = re.findall(r"(?:SA placement|Placer) time ([0-9.]+)s", text)
        print(f"{run.name}: {took} in all"
              + (f", placement {float(placer[-1]) / 60:.0f} min" if placer else "")
              + (f", routing {float(router[-1]) / 60:.0f} min" if router else "")
              + (", no hold violation" if not problems else ""))
        if problems:
            failed.add(run.name)
            unusable.add(run.name)
            for line in problems[:8]:
                print(f"{run.name}: {line}")

    if arguments.paths:
        for name, report in reports.items():
            print()
            print(f"{name}: worst path of each clock (ns: total, logic, routing)")
            for clock, (total, logic, routing, source, sink) in sorted(worst_paths(report).items()):
                print(f"  {clock_name(clock):<22} {total:6.2f} {logic:6.2f} {routing:6.2f}  "
                      f"{short(source)} -> {short(sink)}")

    names = [run.name for run in runs]
    passing = [name for name in names if name not in failed]
    print()
    print(f"pnr: {len(passing)} of {len(names)} runs meet every clock with no hold violation"
          + (f" ({', '.join(passing)})" if passing else ""))
    if unusable:
        print(f"pnr: FAIL, no usable timing result from {', '.join(sorted(unusable))}")
        return 1
    if names[0] not in passing:
        print(f"pnr: FAIL, the committed seed {names[0]} misses")
        return 1
    if len(names) > 1 and not any(name in passing for name in names[1:]):
        print("pnr: FAIL, no other seed meets every clock")
        return 1
    print("pnr: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
