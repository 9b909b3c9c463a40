#!/usr/bin/env python3
"""Build and run unit testbenches under Verilator on the chip and FPGA bindings."""

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
PACKAGES = ["rtl/core/echo_tables_pkg.sv"]
BINDINGS = {
    "chip": ["rtl/lib/*.sv"],
    "fpga": ["fpga/lib/*.sv", "fpga/sim/*.sv"],
    "sim": ["fpga/sim/*.sv"],
}
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "-O1", "--x-assign", "unique", "--x-initial", "unique"]


def sources(binding, extra, replace):
    files = [ROOT / p for p in PACKAGES]
    for pattern in BINDINGS[binding]:
        found = sorted(ROOT.glob(pattern))
        if not found:
            raise FileNotFoundError(f"no files match {pattern}")
        files += found
    files += [ROOT / p for p in extra]
    for original, substitute in replace.items():
        if ROOT / original not in files:
            raise FileNotFoundError(f"{original} is not among the sources")
        files = [ROOT / substitute if f == ROOT / original else f for f in files]
    missing = [str(f) for f in files if not f.exists()]
    if missing:
        raise FileNotFoundError(" ".join(missing))
    return [str(f) for f in files]


def run_case(case, binding, build, verilator):
    name = f"{case['name']}.{binding}"
    work = build / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    log = work / "log.txt"
    trace = work / "trace.txt"
    command = [verilator, *VERILATOR_FLAGS, "-Mdir", str(work / "obj"), "-j", "4",
               "--top-module", case["top"], *case.get("defines", []),
               *[f"-G{k}={v}" for k, v in case.get("parameters", {}).items()],
               *sources(binding, case["files"], case.get("replace", {}))]
    with open(log, "w") as out:
        built = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=work)
        if built.returncode != 0:
            return name, False, "build failed", log, None
        binary = work / "obj" / f"V{case['top']}"
        try:
            ran = subprocess.run([str(binary), f"+trace={trace}", "+verilator+seed+7"],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=case.get("timeout", 300))
        except subprocess.TimeoutExpired:
            return name, False, "timed out", log, None
        out.write(ran.stdout)
    passed = ran.returncode == 0 and " PASS" in ran.stdout
    detail = next((line for line in ran.stdout.splitlines() if "PASS" in line or "FAIL" in line
                   or "Error" in line), f"exit {ran.returncode}")
    return name, passed, detail.strip(), log, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite", help="python file holding CASES")
    parser.add_argument("--build", required=True)
    parser.add_argument("--verdict", required=True, help="name for the verdict line")
    parser.add_argument("--expect-fail", action="store_true",
                        help="every case must fail (planted-bug runs)")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CELL_JOBS", "6")))
    parser.add_argument("--only", default="")
    arguments = parser.parse_args()

    verilator = os.environ.get("VERILATOR", "verilator")
    if shutil.which(verilator) is None:
        print(f"{arguments.verdict}: FAIL (no {verilator})")
        return 1
    scope = {}
    exec(pathlib.Path(arguments.suite).read_text(), scope)
    cases = [c for c in scope["CASES"] if arguments.only in c["name"]]
    if not cases:
        print(f"{arguments.verdict}: FAIL (no cases)")
        return 1
    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    jobs = [(case, binding) for case in cases for binding in case.get("bindings", ["chip", "fpga"])]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_case, case, binding, build, verilator): (case["name"], binding)
                   for case, binding in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as error:  # a missing file or a crash is a failure
                key = futures[future]
                results[key] = (f"{key[0]}.{key[1]}", False, f"error: {error}", None, None)

    failures = 0
    for case in cases:
        runs = [results[(case["name"], b)] for b in case.get("bindings", ["chip", "fpga"])]
        for name, passed, detail, log, _ in runs:
            # A planted run must build and run, then fail its checks
            broken = detail.startswith(("build failed", "timed out", "error:"))
            ok = (not passed and not broken) if arguments.expect_fail else passed
            failures += not ok
            print(f"  {'ok  ' if ok else 'FAIL'} {name}: {detail}" + ("" if ok else f" ({log})"))
        traced = [r for r in runs if r[1] and r[4] is not None]
        if not arguments.expect_fail and len(traced) == 2 and case.get("compare", True):
            first, second = (t[4].read_text() for t in traced)
            same = first == second and first.strip() != ""
            failures += not same
            lines = len(first.splitlines())
            print(f"  {'ok  ' if same else 'FAIL'} {case['name']}: chip and fpga traces "
                  + (f"identical ({lines} lines)" if same else "differ or are empty"))
    total = len(jobs)
    if failures:
        print(f"{arguments.verdict}: FAIL ({failures} failed checks over {total} runs)")
        return 1
    what = "failed as planted" if arguments.expect_fail else "passed"
    print(f"{arguments.verdict}: PASS ({total} runs {what})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
