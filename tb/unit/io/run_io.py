#!/usr/bin/env python3
"""Lint, build and run the capture and replay unit testbenches, optionally on a planted bug."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
TB = ROOT / "tb" / "unit" / "io"

CROSSING = ["rtl/lib/chip_sync.sv", "rtl/core/cdc_handshake.sv"]
UNITS = {
    "adc_capture": CROSSING,
    "dac_output": CROSSING + ["rtl/lib/chip_ddr_out.sv"],
    "replay_reader": [],
}
FIFO = ["rtl/core/cdc_fifo.sv", "rtl/lib/chip_sram_2p_dual_clock.sv"]
DAC_SCENARIOS = ["basic", "back_to_back", "zero_gap", "missing", "extra", "early", "short_frame",
                 "no_echo", "settings", "reset", "sdram_reset"]
# name: (testbench, defines, units, other sources, scenarios)
BENCHES = {
    "adc_capture": ("adc_capture_tb", [], ["adc_capture"], CROSSING,
                    ["basic", "rules", "tight", "overrun", "settings", "reset", "sdram_reset",
                     "core_reset", "in_window", "abort_header", "abort_early", "abort_overrun",
                     "abort_align", "end_held", "token_limit", "token_close"]),
    "adc_receiver": ("adc_receiver_tb", [], ["adc_capture"], CROSSING + ["rtl/lib/chip_lvds_rx7.sv"],
                     ["receiver"]),
    "dac_output": ("dac_output_tb", [], ["dac_output"], CROSSING + ["rtl/lib/chip_ddr_out.sv"],
                   DAC_SCENARIOS + ["starved", "starved_edge", "cut", "cut_overlap", "cut_empty"]),
    # the scripted stream holds whole frames, so only the chain drops 64 full chirps in time
    "replay_chain": ("dac_output_tb", ["-DCHAIN"], ["dac_output", "replay_reader"],
                     CROSSING + FIFO + ["rtl/lib/chip_ddr_out.sv"],
                     DAC_SCENARIOS + ["chirps_128_to_64"]),
    "replay_reader": ("replay_reader_tb", [], ["replay_reader"], CROSSING + FIFO,
                      ["basic", "skip", "resets", "core_reset_reading", "core_reset_asking",
                       "dac_reset_header", "aborted_grants"]),
}
TIMEOUT = 600


def read_plants():
    plants = {}
    for line in (TB / "plants.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, unit, old, new = (field.strip() for field in line.split(" | ", 3))
        plants[name] = (unit, old.replace("\\n", "\n"), new.replace("\\n", "\n"))
    return plants


def plant(rtl_dir, name, plants):
    unit, old, new = plants[name]
    path = rtl_dir / f"{unit}.sv"
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"plant {name}: the line to change occurs {text.count(old)} times in {unit}.sv")
    path.write_text(text.replace(old, new))


def ecp5_cells():
    """The yosys ECP5 primitive declarations that the FPGA bindings instantiate."""
    try:
        data = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout
    except OSError:
        return "missing-yosys-config"
    return str(Path(data.strip()) / "ecp5" / "cells_bb.v")


def run(command, log, cwd=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            output.write(f"\n{error}\n")
            return False
    return result.returncode == 0


def check(build, rtl_dir, first_failure=False):
    """Return (failures, passes) over lint, builds and scenarios, or stop at the first failure."""
    failures, passes = [], 0
    build.mkdir(parents=True, exist_ok=True)

    for unit, needs in UNITS.items():
        sources = [str(rtl_dir / f"{unit}.sv")] + [str(ROOT / n) for n in needs]
        missing = [s for s in sources if not Path(s).exists()]
        if missing:
            failures.append(f"lint {unit}: missing {' '.join(missing)}")
            continue
        steps = {
            "verilator": ["verilator", "--lint-only", "-Wall", "--top-module", unit] + sources,
            "iverilog": ["iverilog", "-g2012", "-o", str(build / f"{unit}.vvp"), "-s", unit] + sources,
            "yosys": ["yosys", "-q", "-p",
                      f"read_slang --empty-blackboxes -v {ecp5_cells()} --top {unit} "
                      + " ".join(s.replace(str(ROOT / "rtl" / "lib"), str(ROOT / "fpga" / "lib"))
                                 for s in sources)],
        }
        for tool, command in steps.items():
            if run(command, build / f"lint_{unit}_{tool}.log"):
                passes += 1
            else:
                failures.append(f"{tool} {unit}, see {build}/lint_{unit}_{tool}.log")
                if first_failure:
                    return failures, passes

    for bench, (top, defines, units, needs, scenarios) in BENCHES.items():
        sources = ([str(TB / f"{top}.sv")] + [str(rtl_dir / f"{u}.sv") for u in units]
                   + [str(ROOT / n) for n in needs])
        missing = [s for s in sources if not Path(s).exists()]
        if missing:
            failures.append(f"build {bench}: missing {' '.join(missing)}")
            continue
        directory = build / bench
        shutil.rmtree(directory, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", "0", "-Wno-fatal", "-Wno-WIDTH",
                   "-Wno-UNUSED", "--top-module", top, "-Mdir", str(directory)] + defines + sources
        if not run(command, build / f"build_{bench}.log"):
            failures.append(f"build {bench}, see {build}/build_{bench}.log")
            if first_failure:
                return failures, passes
            continue
        for scenario in scenarios:
            log = build / f"{bench}_{scenario}.log"
            run([str(directory / f"V{top}"), f"+scenario={scenario}"], log)
            lines = log.read_text(errors="replace").splitlines()
            verdicts = [l for l in lines if l.startswith(("PASS ", "FAIL "))]
            if len(verdicts) == 1 and verdicts[0].startswith("PASS "):
                passes += 1
            else:
                failures.append(f"{bench} {scenario}, see {log}")
                if first_failure:
                    return failures, passes
    return failures, passes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--plant", help="run on a copy of rtl/io with this bug planted")
    parser.add_argument("--all-plants", action="store_true",
                        help="pass only if every planted bug fails the checks")
    args = parser.parse_args()

    plants = read_plants()
    if args.all_plants:
        caught = []
        for name in plants:
            rtl_dir = args.build / name / "rtl"
            shutil.rmtree(rtl_dir, ignore_errors=True)
            shutil.copytree(ROOT / "rtl" / "io", rtl_dir)
            plant(rtl_dir, name, plants)
            failures, _ = check(args.build / name, rtl_dir, first_failure=True)
            print(f"plant {name}: {'caught by ' + failures[0] if failures else 'NOT caught'}")
            if failures:
                caught.append(name)
        if len(caught) == len(plants) and plants:
            print(f"check-io-planted: PASS (all {len(plants)} planted bugs caught)")
            return 0
        print(f"check-io-planted: FAIL ({len(plants) - len(caught)} of {len(plants)} planted bugs not caught)")
        return 1

    rtl_dir = ROOT / "rtl" / "io"
    if args.plant:
        rtl_dir = args.build / "rtl"
        shutil.rmtree(rtl_dir, ignore_errors=True)
        shutil.copytree(ROOT / "rtl" / "io", rtl_dir)
        plant(rtl_dir, args.plant, plants)
    failures, passes = check(args.build, rtl_dir)
    for failure in failures:
        print(f"  failed: {failure}")
    label = f" with plant {args.plant}" if args.plant else ""
    if failures:
        print(f"check-io: FAIL{label} ({len(failures)} failed, {passes} passed)")
        return 1
    print(f"check-io: PASS{label} ({passes} lint, build and scenario checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
