#!/usr/bin/env python3
"""Build a model cross-check of dac_output or adc_capture and run it over a fixed set of seeds."""

import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = ROOT / "tb" / "unit" / "compare"

CROSSING = ["rtl/lib/chip_sync.sv", "rtl/core/cdc_handshake.sv"]
UNITS = {
    "dac": {
        "target": "check-dac-model-compare",
        "top": "dac_output",
        "rtl": ["rtl/io/dac_output.sv"] + CROSSING + ["rtl/lib/chip_ddr_out.sv"],
        "harness": "dac_compare.cpp",
        # each situation behind a known difference must come up somewhere in the seeds
        "coverage": ["first-trigger overflows", "overflow and skip together", "first triggers refused late",
                     "starved frames", "drop cycles on an empty stream", "seek cycles on an empty stream",
                     "non-zero samples"],
    },
    "capture": {
        "target": "check-capture-model-compare",
        "top": "adc_capture",
        "rtl": ["rtl/io/adc_capture.sv"] + CROSSING,
        "harness": "capture_compare.cpp",
        "coverage": ["frames", "early", "incomplete", "extra", "seeds at the limit"],
    },
}
BUILD_TIMEOUT = 600
RUN_TIMEOUT = 600


def read_plants():
    plants = {}
    for line in (HERE / "plants.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, unit, path, old, new = (field.strip() for field in line.split(" | ", 4))
        plants[name] = (unit, path, old.replace("\\n", "\n"), new.replace("\\n", "\n"))
    return plants


def sources_with_plant(unit, build, plant):
    """The unit's RTL, with one file copied into the build folder and changed for a plant."""
    sources = [ROOT / name for name in UNITS[unit]["rtl"]]
    if plant is None:
        return sources, None
    plant_unit, path, old, new = plant
    original = ROOT / path
    if plant_unit != unit or original not in sources:
        return None, f"the plant changes {path} of {plant_unit}, which the {unit} check does not build"
    text = original.read_text()
    if text.count(old) != 1:
        return None, f"the plant's text occurs {text.count(old)} times in {path}"
    copy = build / "planted" / original.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(old, new))
    return [copy if source == original else source for source in sources], None


def build_harness(unit, build, sources, model_sources, model_cflags):
    settings = UNITS[unit]
    missing = [str(s) for s in list(sources) + list(model_sources) if not Path(s).exists()]
    if missing:
        return None, f"missing {' '.join(missing)}"
    objects = build / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = (["verilator", "--cc", "--exe", "--build", "-j", "0", "--public-flat-rw", "-Wno-fatal",
                "--top-module", settings["top"], "-Mdir", str(objects), "-CFLAGS", f"{model_cflags} -O2"]
               + [str(s) for s in sources] + [str(HERE / settings["harness"])] + [str(s) for s in model_sources])
    log = build / "build.log"
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except (OSError, subprocess.TimeoutExpired) as error:
            output.write(f"\n{error}\n")
            return None, f"build did not finish, see {log}"
    program = objects / f"V{settings['top']}"
    if result.returncode != 0 or not program.exists():
        return None, f"build failed, see {log}"
    return program, None


def run_seeds(program, first, count, jobs, extra):
    """Run the seeds in chunks, returning (lines naming a seed, summed summary counts, errors)."""
    chunk = max(1, -(-count // jobs))
    ranges = [(start, min(chunk, first + count - start)) for start in range(first, first + count, chunk)]

    def one(span):
        start, length = span
        try:
            result = subprocess.run([str(program), "--first", str(start), "--count", str(length)] + extra,
                                    capture_output=True, text=True, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            return span, None, f"seeds {start} to {start + length - 1} timed out"
        return span, result, None

    lines, totals, errors = [], {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for (start, length), result, error in pool.map(one, ranges):
            if error:
                errors.append(error)
                continue
            output = result.stdout.splitlines()
            summaries = [line for line in output if line.startswith("summary: ")]
            if len(summaries) != 1 or result.returncode not in (0, 1):
                errors.append(f"seeds {start} to {start + length - 1} ended with code {result.returncode} "
                              f"{result.stderr.strip()[-200:]}")
                continue
            lines += [line for line in output if line.startswith("seed ")]
            for part in summaries[0][len("summary: "):].split(", "):
                match = re.fullmatch(r"(\d+) (.+)", part) or re.fullmatch(r"(.+) (\d+)", part)
                if not match:
                    errors.append(f"unparsed summary field '{part}'")
                    continue
                number, name = match.groups() if match.group(1).isdigit() else match.groups()[::-1]
                totals[name] = totals.get(name, 0) + int(number)
    return lines, totals, errors


def check(unit, build, model_sources, model_cflags, first, count, jobs, plant=None, extra=(), show=True):
    """Return ("pass", "differ" or "error", message)."""
    build.mkdir(parents=True, exist_ok=True)
    sources, error = sources_with_plant(unit, build, plant)
    if error:
        return "error", error
    program, error = build_harness(unit, build, sources, model_sources, model_cflags)
    if error:
        return "error", error
    lines, totals, errors = run_seeds(program, first, count, jobs, list(extra))
    log = build / "seeds.log"
    log.write_text("\n".join(lines + errors) + "\n")
    if errors:
        return "error", f"{errors[0]} ({len(errors)} runs failed)"
    if totals.get("seeds") != count:
        return "error", f"{totals.get('seeds', 0)} of {count} seeds ran"
    different = [line for line in lines if "DIFFERENT" in line]
    if different or totals.get("different"):
        for line in different[:8] if show else []:
            print(f"  {line}")
        # a full-gap trigger inside the last window is where the capture is known to differ
        in_window = [line for line in different if re.search(r", [1-9]\d* in-window triggers", line)]
        note = f", {len(in_window)} of them with in-window triggers" if in_window else ""
        return "differ", f"{len(different)} of {count} seeds differ from the model{note}, see {log}"
    uncovered = [name for name in UNITS[unit]["coverage"] if not totals.get(name)]
    if uncovered:
        return "error", f"no seed reaches: {', '.join(uncovered)}"
    covered = ", ".join(f"{name} {totals[name]}" for name in UNITS[unit]["coverage"])
    return "pass", f"{count} seeds same as the model ({covered})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", choices=sorted(UNITS), help="the unit to check")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--model-sources", nargs="+", required=True)
    parser.add_argument("--model-cflags", required=True)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--plant", help="run on a copy of the RTL with this bug planted")
    parser.add_argument("--all-plants", action="store_true",
                        help="pass only if every planted bug makes its check fail")
    parser.add_argument("--harness-option", action="append", default=[],
                        help="passed on to the harness, e.g. --no-in-window")
    args = parser.parse_args()
    plants = read_plants()

    if args.all_plants:
        # The capture runs without in-window triggers, and a plant only counts as caught
        # if the same seeds pass on the unplanted RTL
        options = {"dac": [], "capture": ["--no-in-window"]}
        units = sorted({plant[0] for plant in plants.values()})
        with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
            clean = dict(zip(units, pool.map(
                lambda unit: check(unit, args.build / f"{unit}_clean", args.model_sources, args.model_cflags,
                                   args.first, args.count, args.jobs, extra=options[unit], show=False), units)))
            planted = dict(zip(plants, pool.map(
                lambda name: check(plants[name][0], args.build / name, args.model_sources, args.model_cflags,
                                   args.first, args.count, args.jobs, plant=plants[name],
                                   extra=options[plants[name][0]], show=False), plants)))
        caught = 0
        for name, plant in plants.items():
            status, message = clean[plant[0]]
            if status != "pass":
                print(f"plant {name}: inconclusive, the unplanted RTL already fails ({message})")
                continue
            status, message = planted[name]
            if status == "differ":
                print(f"plant {name}: caught, {message}")
                caught += 1
            else:
                print(f"plant {name}: NOT caught ({message})")
        if plants and caught == len(plants):
            print(f"check-compare-planted: PASS (all {len(plants)} planted bugs caught)")
            return 0
        print(f"check-compare-planted: FAIL ({len(plants) - caught} of {len(plants)} planted bugs not caught)")
        return 1

    if not args.unit:
        parser.error("--unit is needed unless --all-plants is given")
    plant = None
    label = ""
    if args.plant:
        if args.plant not in plants:
            raise SystemExit(f"no plant named {args.plant} in {HERE / 'plants.txt'}")
        plant = plants[args.plant]
        label = f" with plant {args.plant}"
    status, message = check(args.unit, args.build, args.model_sources, args.model_cflags, args.first, args.count,
                            args.jobs, plant=plant, extra=args.harness_option)
    print(f"{UNITS[args.unit]['target']}: {'PASS' if status == 'pass' else 'FAIL'}{label} ({message})")
    return 0 if status == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
