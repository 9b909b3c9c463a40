#!/usr/bin/env python3
"""Merge Verilator line coverage and report it per file for rtl/ and fpga/lib."""

import argparse
import glob
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCOPE = ["rtl/**/*.sv", "fpga/lib/*.sv"]
PROCEDURAL = re.compile(r"^\s*(always\w*|initial|final|function|task)\b", re.M)
RULE_KINDS = ("file", "match", "function", "ifndef SYNTHESIS")


class ReportError(Exception):
    pass


def merge(data, merged):
    files = sorted(glob.glob(str(data / "*.dat")))
    if not files:
        raise ReportError(f"no coverage data in {data}")
    tool = shutil.which("verilator_coverage")
    if tool is None:
        raise ReportError("verilator_coverage is not installed")
    merged.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([tool, "--write", str(merged)] + files, capture_output=True, text=True)
    if result.returncode != 0 or not merged.exists():
        raise ReportError(f"verilator_coverage --write failed: {result.stderr.strip()[:300]}")
    return len(files)


def read_points(merged):
    """Counts by coverage point, summed over the hierarchies that share one source point."""
    points = {}
    for number, line in enumerate(merged.read_text(errors="replace").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            raise ReportError(f"{merged} line {number}: cannot parse {line[:80]!r}")
        fields = {}
        for item in match.group(1).split("\x01"):
            if item:
                key, _, value = item.partition("\x02")
                fields[key] = value
        if "f" not in fields or "l" not in fields:
            raise ReportError(f"{merged} line {number}: a point without file or line")
        path = pathlib.Path(fields["f"])
        path = (path if path.is_absolute() else ROOT / path).resolve()
        try:
            name = str(path.relative_to(ROOT))
        except ValueError:
            name = str(path)
        # A branch without statements (an implicit else) marks a condition's outcome,
        # not a line that ran, so it stays out of line coverage
        if fields.get("t") == "branch" and "S" not in fields:
            continue
        lines = set()
        for span in (fields.get("S") or fields["l"]).split(","):
            first, _, last = span.partition("-")
            lines.update(range(int(first), int(last or first) + 1))
        key = (name, fields["l"], fields.get("n", ""), fields.get("t", ""), fields.get("o", ""),
               tuple(sorted(lines)))
        points[key] = points.get(key, 0) + int(match.group(2))
    return points


def read_rules(path):
    rules = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ", 2)]
        if len(fields) != 3 or not all(fields):
            raise ReportError(f"{path} line {number}: expected 'file | selector | reason'")
        name, selector, reason = fields
        kind = next((k for k in RULE_KINDS if selector == k or selector.startswith(k + " ")), None)
        if kind is None:
            raise ReportError(f"{path} line {number}: unknown selector {selector!r}")
        pattern = selector[len(kind):].strip()
        if kind == "match":
            try:
                pattern = re.compile(pattern)
            except re.error as error:
                raise ReportError(f"{path} line {number}: bad pattern: {error}")
        elif kind == "function" and not re.fullmatch(r"\w+", pattern):
            raise ReportError(f"{path} line {number}: function takes one name")
        elif kind not in ("match", "function") and pattern:
            raise ReportError(f"{path} line {number}: {kind} takes no argument")
        if not (ROOT / name).is_file():
            raise ReportError(f"{path} line {number}: no file {name}")
        rules.append(dict(number=number, file=name, kind=kind, pattern=pattern, reason=reason))
    return rules


def rule_lines(rule, text):
    lines = text.splitlines()
    if rule["kind"] == "file":
        return set(range(1, len(lines) + 1))
    if rule["kind"] == "match":
        return {n for n, line in enumerate(lines, 1) if rule["pattern"].search(line)}
    if rule["kind"] == "function":
        selected, inside = set(), False
        start = re.compile(r"^\s*function\b.*\b" + rule["pattern"] + r"\s*\(")
        for number, line in enumerate(lines, 1):
            inside = inside or bool(start.search(line))
            if inside:
                selected.add(number)
                if re.match(r"\s*endfunction\b", line):
                    inside = False
        return selected
    # Lines compiled only when SYNTHESIS is not defined
    selected, stack = set(), []
    for number, line in enumerate(lines, 1):
        word = line.split()
        directive = word[0] if word else ""
        if directive in ("`ifdef", "`ifndef"):
            stack.append([word[1] if len(word) > 1 else "", directive == "`ifndef"])
            continue
        if directive in ("`else", "`elsif") and stack:
            stack[-1][1] = not stack[-1][1] if directive == "`else" else False
            if directive == "`elsif":
                stack[-1][0] = ""
            continue
        if directive == "`endif" and stack:
            stack.pop()
            continue
        if any(macro == "SYNTHESIS" and negated for macro, negated in stack):
            selected.add(number)
    return selected


def ranges(numbers):
    numbers = sorted(numbers)
    spans, start = [], None
    for index, number in enumerate(numbers):
        if start is None:
            start = number
        if index + 1 == len(numbers) or numbers[index + 1] != number + 1:
            spans.append(str(start) if start == number else f"{start}-{number}")
            start = None
    return ", ".join(spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--data", type=pathlib.Path, help="folder of .dat files to merge")
    parser.add_argument("--merged", type=pathlib.Path, required=True,
                        help="merged data, written from --data or read as given")
    parser.add_argument("--exclusions", type=pathlib.Path, required=True)
    parser.add_argument("--threshold", type=float, required=True)
    parser.add_argument("--runs", type=pathlib.Path, help="verdicts of the top-level runs")
    parser.add_argument("--scope", nargs="*", default=SCOPE, help="file patterns under the repository")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--uncovered", type=pathlib.Path, help="listing of every uncovered line")
    arguments = parser.parse_args()

    try:
        sources = 0
        if arguments.data:
            sources = merge(arguments.data.resolve(), arguments.merged)
        points = read_points(arguments.merged)
        rules = read_rules(arguments.exclusions)
    except (ReportError, OSError) as error:
        print(f"coverage-report: FAIL, {error}")
        return 1

    files = sorted({str(p.relative_to(ROOT)) for pattern in arguments.scope for p in ROOT.glob(pattern)})
    if not files:
        print("coverage-report: FAIL, no source files in scope")
        return 1
    by_file = {}
    for key, count in points.items():
        if key[0] in files:
            for line in key[5]:
                by_file.setdefault(key[0], {}).setdefault(line, []).append(count)

    problems, rows, excluded_rows = [], [], []
    total_lines = total_covered = 0
    for name in files:
        text = (ROOT / name).read_text(errors="replace")
        lines = by_file.get(name, {})
        excluded = set()
        for rule in (r for r in rules if r["file"] == name):
            selected = rule_lines(rule, text) & set(lines)
            rule["lines"] = selected
            excluded |= selected
        counted = {n: counts for n, counts in lines.items() if n not in excluded}
        covered = {n for n, counts in counted.items() if min(counts) > 0}
        if not lines:
            # A file without line points either has no procedural code or was never built
            if PROCEDURAL.search(text):
                problems.append(f"{name} has procedural code but no coverage data")
            rows.append((name, 0, 0, len(excluded), None, []))
            continue
        total_lines += len(counted)
        total_covered += len(covered)
        percent = 100.0 * len(covered) / len(counted) if counted else None
        rows.append((name, len(counted), len(covered), len(excluded), percent,
                     sorted(set(counted) - covered)))

    for rule in rules:
        if rule["file"] not in files:
            problems.append(f"exclusion line {rule['number']}: {rule['file']} is outside the scope")
        elif not rule.get("lines"):
            problems.append(f"exclusion line {rule['number']} ({rule['file']}, {rule['kind']}) "
                            f"excludes no line that carries a coverage point")
        else:
            covered_anyway = [n for n in rule["lines"]
                              if min(by_file[rule["file"]][n]) > 0]
            excluded_rows.append((rule, len(rule["lines"]), len(covered_anyway)))

    total = 100.0 * total_covered / total_lines if total_lines else 0.0
    if total_lines == 0:
        problems.append("no line in scope carries a coverage point")
    below = total < arguments.threshold

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", "rtl", "fpga", "tb", "mk", "scripts",
                            "tests"], cwd=ROOT).returncode != 0
    out = [f"# Line coverage of rtl/ and fpga/lib", "",
           f"Commit {commit}{' with local changes' if dirty else ''}, "
           + (f"{sources} data files merged into {arguments.merged.name}. " if sources else
              f"data read from {arguments.merged}. ")
           + "A line counts as covered when every coverage point on it (a block, or a branch with "
           + "its statements) was reached at least once, summed over the runs, the builds and the "
           + "instances.", ""]
    if arguments.runs and arguments.runs.exists():
        verdicts = arguments.runs.read_text().splitlines()
        passed = sum(" PASS " in f" {v} " for v in verdicts)
        out += [f"Top-level runs: {passed} of {len(verdicts)} passed.", ""]
    out += ["| File | Lines | Covered | Excluded | Coverage |", "|---|---:|---:|---:|---:|"]
    for name, counted, covered, excluded, percent, _ in rows:
        shown = "no line points" if percent is None and counted == 0 and not excluded else (
            "all excluded" if percent is None else f"{percent:.1f} %")
        out.append(f"| {name} | {counted} | {covered} | {excluded} | {shown} |")
    out += [f"| Total | {total_lines} | {total_covered} | "
            f"{sum(r[3] for r in rows)} | {total:.1f} % |", ""]
    under = [r for r in rows if r[4] is not None and r[4] < arguments.threshold]
    if under:
        out += [f"Files under {arguments.threshold:g} %, with their uncovered lines:", ""]
        out += [f"- {name}: {ranges(missing)}" for name, _, _, _, _, missing in under]
        out.append("")
    if excluded_rows:
        out += ["| Excluded | Selector | Lines | Reached anyway | Reason |", "|---|---|---:|---:|---|"]
        for rule, count, reached in excluded_rows:
            pattern = rule["pattern"]
            selector = rule["kind"] + (f" {getattr(pattern, 'pattern', pattern)}" if pattern else "")
            selector = selector.replace("|", "\\|")
            out.append(f"| {rule['file']} | `{selector}` | {count} | {reached} | {rule['reason']} |")
        out.append("")
    verdict = "PASS" if not problems and not below else "FAIL"
    reasons = problems + ([f"total {total:.1f} % is below {arguments.threshold:g} %"] if below else [])
    out.append(f"coverage-report: {verdict}, total {total:.1f} % of {total_lines} lines"
               + (f" ({'; '.join(reasons)})" if reasons else ""))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(out) + "\n")

    if arguments.uncovered:
        listing = []
        for name, _, _, _, _, missing in rows:
            if missing:
                text = (ROOT / name).read_text(errors="replace").splitlines()
                listing += [f"{name}:{n}: {text[n - 1].rstrip()}" for n in missing]
        arguments.uncovered.write_text("\n".join(listing) + "\n")

    for name, counted, covered, excluded, percent, _ in rows:
        if percent is not None:
            print(f"{percent:6.1f} %  {covered:5d} / {counted:<5d} {name}")
    for problem in problems:
        print(f"ERROR {problem}")
    print(out[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
