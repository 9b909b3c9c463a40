#!/usr/bin/env python3
"""Fmax per clock and utilization of one or more nextpnr runs, side by side."""

import json
import pathlib
import re
import sys

def clock_name(net):
    """The clock's net without nextpnr's global buffer decoration."""
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "DCSC", "TRELLIS_IO"]


def main():
    runs = [pathlib.Path(argument) for argument in sys.argv[1:]]
    if not runs:
        sys.exit("usage: pnr_summary.py RUN_FOLDER...")
    reports = {}
    for run in runs:
        path = run / "report.json"
        if not path.is_file():
            print(f"pnr: FAIL, no report in {run}")
            return 1
        reports[run.name] = json.loads(path.read_text())

    clocks = sorted({clock for report in reports.values() for clock in report["fmax"]},
                    key=clock_name)
    width = max(len(clock_name(clock)) for clock in clocks)
    print(f"{'clock':<{width}}  {'MHz':>7}  " + "  ".join(f"{name:>10}" for name in reports))
    failed = set()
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
            mark = " " if achieved >= target else "!"
            if achieved < target:
                failed.add(name)
            cells.append(f"{achieved:>9.1f}{mark}")
        print(f"{clock_name(clock):<{width}}  {target:>7.2f}  " + "  ".join(cells))

    print()
    for kind in UTILIZATION:
        row = []
        for report in reports.values():
            use = report["utilization"].get(kind)
            row.append(f"{use['used']:>6}/{use['available']:<6}" if use else f"{'--':>13}")
        print(f"{kind:<14}" + "  ".join(row))

    # Hold violations and errors appear only in the log
    for run in runs:
        log = run / "nextpnr.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        problems = [line for line in text.splitlines()
                    if re.search(r"Hold/min time violation|^ERROR", line)]
        if not text or "Program finished normally" not in text and not problems:
            problems.append("the log does not end normally")
        if problems:
            failed.add(run.name)
            for line in problems[:8]:
                print(f"{run.name}: {line.strip()}")

    passing = [name for name in reports if name not in failed]
    print(f"pnr: {len(passing)} of {len(reports)} runs meet every clock"
          + (f" ({', '.join(passing)})" if passing else ""))
    return 0 if runs[0].name in passing else 1


if __name__ == "__main__":
    sys.exit(main())
