#!/usr/bin/env python3
"""Summarize out-of-context nextpnr logs: the routed figure of every clock on every seed."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def routed_figures(log):
    text = log.read_text(errors="replace")
    if "Routing complete." not in text:
        return {}
    figures = {}
    for line in text.split("Routing complete.", 1)[1].splitlines():
        match = LINE.search(line)
        if match:
            clock, achieved, verdict, target = match.groups()
            figures[clock] = (float(achieved), verdict, float(target))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args()

    missed = []
    for log in arguments.logs:
        if not log.exists():
            missed.append(f"{log} missing")
            continue
        figures = routed_figures(log)
        if not figures:
            missed.append(f"{log} has no routed timing")
            continue
        for clock, (achieved, verdict, target) in sorted(figures.items()):
            print(f"{log.parent.name}/{log.name}: {clock:<24} {achieved:8.2f} MHz  {verdict} at {target:.2f}")
            if verdict != "PASS":
                missed.append(f"{log.name} {clock} {achieved:.2f} MHz")
    if missed:
        print(f"{arguments.name}: FAIL, " + "; ".join(missed))
        return 1
    print(f"{arguments.name}: PASS, every clock on {len(arguments.logs)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
