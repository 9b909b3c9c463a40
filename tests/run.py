#!/usr/bin/env python3
"""Run every check listed in tests/checks.txt and print the totals."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_list(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 1)
        entries.append((fields[0], fields[1] if len(fields) > 1 else "", number))
    return entries


def needs_of(entries):
    """A check line may end in 'needs A,B' (it runs after A and B and fails if they
    did) or 'after A,B' (it only waits for them)."""
    needs = {}
    for name, rest, number in entries:
        for word, required in (("needs ", True), ("after ", False)):
            if rest.startswith(word):
                items = rest[len(word):].replace(",", " ").split()
                needs[name] = [(item, required) for item in items]
    return needs


def run_check(target, timeout, log_dir, waits=()):
    for name, required, future in waits:
        if future.result()[1] != "pass" and required:
            log_path = log_dir / f"{target}.log"
            log_path.write_text(f"not run: {name} failed\n")
            return target, f"not run, {name} failed", 0.0, log_path
    log_path = log_dir / f"{target}.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["make", "--no-print-directory", target], cwd=ROOT,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            status = "pass" if result.returncode == 0 else f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            status = f"timed out after {timeout} s"
    return target, status, time.monotonic() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CHECK_JOBS", "5")))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("CHECK_TIMEOUT", "2400")))
    parser.add_argument("targets", nargs="*")
    arguments = parser.parse_args()

    checks = read_list(ROOT / "tests" / "checks.txt")
    known = {name: reason for name, reason, _ in read_list(ROOT / "tests" / "known_misses.txt")}
    for name, reason, number in read_list(ROOT / "tests" / "known_misses.txt"):
        if not reason:
            sys.exit(f"known_misses.txt line {number}: {name} has no reason")
    targets = arguments.targets or [name for name, _, _ in checks]
    unknown = [name for name in known if name not in {c for c, _, _ in checks}]
    if unknown:
        sys.exit(f"known_misses.txt names checks that are not listed: {' '.join(unknown)}")

    log_dir = ROOT / "build" / "tests"
    log_dir.mkdir(parents=True, exist_ok=True)

    needs = needs_of(checks)
    for name, wanted in needs.items():
        missing = [item for item, _ in wanted if item not in {c for c, _, _ in checks}]
        if missing:
            sys.exit(f"checks.txt: {name} needs unlisted checks: {' '.join(missing)}")

    passed, failed, unexpected = [], [], []
    # Checks that others wait for are started first, so a waiting check never holds
    # every worker while the check it needs is still queued
    ordered = sorted(targets, key=lambda name: name in needs)
    waiting_pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(needs)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        submitted = {}
        futures = []
        for target in ordered:
            if target in needs:
                waits = [(name, required, submitted[name]) for name, required in needs[target]
                         if name in submitted]
                gate = waiting_pool.submit(lambda w=waits: [f.result() for _, _, f in w])
                future = pool.submit(lambda t=target, w=waits, g=gate: (g.result(), run_check(
                    t, arguments.timeout, log_dir, w))[1])
            else:
                future = pool.submit(run_check, target, arguments.timeout, log_dir)
            submitted[target] = future
            futures.append(future)
        for future in concurrent.futures.as_completed(futures):
            target, status, seconds, log_path = future.result()
            if status == "pass":
                passed.append(target)
                note = "  (listed as a known miss, but it passed: remove it from the list)" \
                    if target in known else ""
                if note:
                    unexpected.append(target)
                print(f"PASS {target} ({seconds:.0f} s){note}", flush=True)
            else:
                failed.append(target)
                if target in known:
                    print(f"FAIL {target} ({status}, {seconds:.0f} s), known miss: {known[target]}",
                          flush=True)
                else:
                    unexpected.append(target)
                    print(f"FAIL {target} ({status}, {seconds:.0f} s)", flush=True)
                    tail = log_path.read_text(errors="replace").splitlines()[-25:]
                    for line in tail:
                        print(f"    | {line}")

    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
