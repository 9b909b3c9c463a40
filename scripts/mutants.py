#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.csv, or run each against its check."""

import argparse
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "status", "note"]

# Fixed operator list, tried in this order on a drawn line
OPERATORS = {
    "negate-condition": (re.compile(r"\bif\s*\((.+)\)\s*(begin)?\s*$"),
                         lambda m: f"if (!({m.group(1)})){' begin' if m.group(2) else ''}"),
    "flip-comparison": (re.compile(r"\s(==|!=|>=|<|>)\s"), None),
    "swap-plus-minus": (re.compile(r"(?<=\s)([+-])(?=\s)"), None),
    "off-by-one": (re.compile(r"(?:'[sS]?[dD]|(?<![\w'.]))(\d+)(?![\w'.])"), None),
    "swap-and-or": (re.compile(r"(&&|\|\|)"), None),
    "stuck-zero": (re.compile(r"^(\s*\w[\w\[\]:.]*\s*<=\s*)([^;]+);"), lambda m: f"{m.group(1)}'0;"),
    "change-frequency": (re.compile(r"^(FREQUENCY\s+PORT\s+\"?\w+\"?\s+)([\d.]+)(\s+MHZ\s*;)", re.I),
                         lambda m: f"{m.group(1)}{float(m.group(2)) * 1.25:g}{m.group(3)}"),
    "change-io-type": (re.compile(r"IO_TYPE=(\w+)"), None),
}

FLIP = {"==": "!=", "!=": "==", ">=": "<", "<": ">=", ">": "<="}
IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}

CHECK_FOR = [
    ("rtl/core/echo_", "check-core-echo"),
    ("rtl/core/kinematics_", "check-core-kinematics"),
    ("rtl/core/scatterer_scheduler", "check-core-echo"),
    ("rtl/core/frame_sequencer", "check-sequencer"),
    ("rtl/core/speed_bridge", "check-sequencer"),
    ("rtl/core/cdc_", "check-crossings"),
    ("rtl/io/sdram", "check-sdram"),
    ("rtl/io/adc_", "check-io"),
    ("rtl/io/dac_", "check-io"),
    ("rtl/io/replay_", "check-io"),
    ("rtl/lib/", "check-lib-cells"),
    ("fpga/echo_generator.lpf", "check-constraints"),
]


def apply_operator(name, line):
    pattern, replace = OPERATORS[name]
    match = pattern.search(line)
    if not match:
        return None
    if name == "flip-comparison":
        new = FLIP[match.group(1)]
    elif name == "swap-plus-minus":
        new = "-" if match.group(1) == "+" else "+"
    elif name == "off-by-one":
        new = str(int(match.group(1)) + 1)
    elif name == "swap-and-or":
        new = "||" if match.group(1) == "&&" else "&&"
    elif name == "change-io-type":
        if match.group(1) not in IO_SWAP:
            return None
        new = f"IO_TYPE={IO_SWAP[match.group(1)]}"
    else:
        if name == "stuck-zero" and re.fullmatch(r"\s*(\d*'[bdh]?0+|'0|0)\s*", match.group(2)):
            return None
        return line[:match.start()] + replace(match) + line[match.end():]
    start, end = (match.start(1), match.end(1)) if name != "change-io-type" else match.span()
    return line[:start] + new + line[end:]


def candidate_lines(path):
    text = (ROOT / path).read_text().splitlines()
    for line in text:
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#", "import", "module", "endmodule",
                                                "input", "output", "parameter", "localparam")):
            continue
        if text.count(line) != 1:
            continue
        yield line


def check_for(path):
    for prefix, check in CHECK_FOR:
        if path.startswith(prefix):
            return check
    return None


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(count, seed, files):
    rows = read_table()
    taken = {(row["file"], row["anchor"]) for row in rows}
    generator = random.Random(seed)
    pool = []
    for path in files:
        if check_for(path) is None:
            sys.exit(f"no check is named for {path}")
        for line in candidate_lines(path):
            if (path, line.strip()) not in taken:
                pool.append((path, line))
    generator.shuffle(pool)
    added = 0
    for path, line in pool:
        if added == count:
            break
        operators = [name for name in OPERATORS if apply_operator(name, line) not in (None, line)]
        if not operators:
            continue
        operator = generator.choice(operators)
        rows.append({"id": f"M{len(rows) + 1:02d}", "file": path, "anchor": line.strip(),
                     "operator": operator, "check": check_for(path), "status": "active",
                     "note": ""})
        added += 1
    write_table(rows)
    print(f"drew {added} rows into {TABLE.relative_to(ROOT)}")


def plant(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}")
    index = hits[0]
    body = lines[index].rstrip("\n")
    mutated = apply_operator(row["operator"], body)
    if mutated is None or mutated == body:
        raise RuntimeError(f"{row['id']}: {row['operator']} does not apply to its line")
    lines[index] = mutated + "\n"
    path.write_text("".join(lines))
    return body.strip(), mutated.strip()


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split("\n")
    for name in filter(None, listed):
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (destination / "build").mkdir(exist_ok=True)


def run(selected, timeout):
    rows = [row for row in read_table() if row["status"] == "active"]
    if selected:
        rows = [row for row in rows if row["id"] in selected]
    if not selected and len(rows) < 3:
        print(f"only {len(rows)} active planted faults, at least 3 are needed")
        return 1
    missed = 0
    for row in rows:
        tree = ROOT / "build" / "mutants" / row["id"]
        copy_tree(tree)
        try:
            before, after = plant(row, tree)
        except RuntimeError as error:
            print(f"MISSED {row['id']}: {error}")
            missed += 1
            continue
        log = tree.parent / f"{row['id']}.log"
        with open(log, "w") as handle:
            try:
                result = subprocess.run(["make", "--no-print-directory", row["check"]], cwd=tree,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
                caught = result.returncode != 0
            except subprocess.TimeoutExpired:
                caught = False
        verdict = "caught" if caught else "MISSED"
        missed += not caught
        print(f"{verdict} {row['id']} {row['file']} {row['operator']} by {row['check']}: "
              f"'{before}' -> '{after}'")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.files)
        return 0
    return run(set(arguments.ids), arguments.timeout)


if __name__ == "__main__":
    sys.exit(main())
