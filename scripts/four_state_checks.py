#!/usr/bin/env python3
"""Checker include for the four-state run, from tests/cases/four_state_signals.txt.

Every output of every design unit under fpga_top, and every output pin, must be
named in the list, either with the clock and reset it is checked on or as data,
so a new port fails the run until it is classified.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGN_DIRS = ["rtl/core", "rtl/io", "rtl/top"]
TOP_FILE = "fpga/fpga_top.sv"
KEYWORDS = {"input", "output", "inout", "logic", "wire", "reg", "signed", "var"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(paths):
    """Module name to (header ports with direction, body text)."""
    modules = {}
    for path in paths:
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            header = body[:body.index(");")] if ");" in body else body
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=\b(?:input|output|inout)\b|$)",
                                           header, flags=re.S):
                direction, rest = declaration.group(1), declaration.group(2)
                rest = re.sub(r"\[[^\]]*\]", " ", rest)
                for word in re.findall(r"\b[A-Za-z_]\w*\b", rest):
                    if word not in KEYWORDS and not word.endswith("_t"):
                        ports[word] = direction
            modules[name] = (ports, body)
    return modules


def package_constants():
    constants = {}
    for path in sorted((ROOT / "rtl/core").glob("*_pkg.sv")):
        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", path.read_text()):
            constants[name] = int(value)
    return constants


def instances_in(body, design, constants):
    """(path, module) of each design-module instance in a module body, with the
    lanes of a generate loop expanded."""
    found = []
    loops = []
    pattern = re.compile(r"for\s*\(\s*genvar\s+\w+\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)"
                         r"|\bbegin\b|\bend\b"
                         r"|\b(" + "|".join(sorted(design)) + r")\s*(?:#\s*\(.*?\)\s*)?([A-Za-z_]\w*)\s*\(",
                         flags=re.S)
    depth = 0
    for match in pattern.finditer(body):
        text = match.group(0)
        if match.group(2):
            count = match.group(1)
            count = int(count) if count.isdigit() else constants[count]
            depth += 1
            loops.append((depth, match.group(2), count))
        elif text == "begin":
            depth += 1
        elif text == "end":
            if loops and loops[-1][0] == depth:
                loops.pop()
            depth -= 1
        elif match.group(3):
            module, name = match.group(3), match.group(4)
            paths = [name]
            for _, label, count in reversed(loops):
                paths = [f"{label}[{k}].{path}" for k in range(count) for path in paths]
            found.extend((path, module) for path in paths)
    return found


def hierarchy(modules, design, constants):
    """Every design instance under echo_generator, as path to module."""
    result = {}
    pending = [("", "echo_generator")]
    while pending:
        prefix, module = pending.pop()
        for path, child in instances_in(modules[module][1], design, constants):
            full = f"{prefix}{path}"
            result[full] = child
            pending.append((full + ".", child))
    return result


def read_list(path):
    """(line, unit, clock, reset, [(signal, floats, qualifier)]) a line; clock and reset are None
    for data. A qualifier is (port of the same unit, active low)."""
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) >= 3 and words[1] == "data":
            unit, clock, reset, signals = words[0], None, None, words[2:]
        elif len(words) >= 4:
            unit, clock, reset, signals = words[0], words[1], words[2], words[3:]
        else:
            sys.exit(f"{path}:{number}: expected 'unit clock reset signal...' or 'unit data signal...'")
        parsed = []
        for signal in signals:
            match = re.fullmatch(r"(\w+)(:z)?(?:@(!?)(\w+))?", signal)
            if not match:
                sys.exit(f"{path}:{number}: cannot read {signal}")
            qualifier = (match.group(4), match.group(3) == "!") if match.group(4) else None
            parsed.append((match.group(1), bool(match.group(2)), qualifier))
        entries.append((number, unit, clock, reset, parsed))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=str(ROOT / "tests/cases/four_state_signals.txt"))
    parser.add_argument("--prefix", default="dut", help="instance name of fpga_top in the testbench")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    paths = [path for folder in DESIGN_DIRS for path in sorted((ROOT / folder).glob("*.sv"))]
    modules = read_modules(paths + [ROOT / TOP_FILE])
    design = set(modules) - {"fpga_top", "echo_generator"}
    units = hierarchy(modules, design, package_constants())
    units["pins"] = "fpga_top"

    errors = []
    classified = {}
    groups = {}
    for number, unit, clock, reset, signals in read_list(pathlib.Path(arguments.list)):
        if unit not in units:
            errors.append(f"line {number}: no unit {unit} under echo_generator")
            continue
        ports = modules[units[unit]][0]
        for signal, floats, qualifier in signals:
            if (floats or qualifier) and not clock:
                errors.append(f"line {number}: {signal} has a check condition on a data line")
            if qualifier and qualifier[0] not in ports:
                errors.append(f"line {number}: {qualifier[0]} is not a port of {unit} ({units[unit]})")
            if ports.get(signal) not in ("output", "inout"):
                errors.append(f"line {number}: {signal} is not an output of {unit} ({units[unit]})")
            elif (unit, signal) in classified:
                errors.append(f"line {number}: {unit}.{signal} is listed twice")
            else:
                classified[(unit, signal)] = number
                if clock:
                    groups.setdefault((clock, reset), []).append((unit, signal, floats, qualifier))

    for unit, module in sorted(units.items()):
        for port, direction in modules[module][0].items():
            if direction != "input" and (unit, port) not in classified:
                errors.append(f"{unit}.{port} ({module}) is neither checked nor listed as data")

    if not groups:
        errors.append("the list checks no signal")
    if errors:
        for error in errors:
            print(f"four-state signal list: {error}", file=sys.stderr)
        sys.exit(1)

    def reference(unit, signal):
        if unit == "pins":
            return f"{arguments.prefix}.{signal}"
        return f"{arguments.prefix}.chip.{unit}.{signal}"

    total = sum(len(signals) for signals in groups.values())
    ids = {}
    for (clock, reset), signals in sorted(groups.items()):
        for unit, signal, _, _ in signals:
            ids[(unit, signal)] = len(ids)
    lines = [f"// Generated by scripts/four_state_checks.py from {pathlib.Path(arguments.list).name}; do not edit", "",
             f"  localparam int CHECKED_SIGNALS = {total};",
             f"  localparam int CHECK_GROUPS = {len(groups)};",
             f"  longint checked_edges [{len(groups)}];",
             "  initial foreach (checked_edges[k]) checked_edges[k] = 0;",
             f"  string signal_names [{total}];",
             f"  string signal_clocks [{total}];",
             "  initial begin"]
    for (clock, reset), signals in sorted(groups.items()):
        for unit, signal, _, _ in signals:
            lines.append(f"    signal_names[{ids[(unit, signal)]}] = \"{unit}.{signal}\";")
            lines.append(f"    signal_clocks[{ids[(unit, signal)]}] = \"{clock}\";")
    lines += ["  end", ""]
    names = []
    for index, ((clock, reset), signals) in enumerate(sorted(groups.items())):
        names.append(f"{clock} after {reset}")
        clock_reference = f"{arguments.prefix}.chip.{clock}"
        reset_reference = f"{arguments.prefix}.chip.{reset}"
        lines.append(f"  // {clock}, from the end of {reset}")
        lines.append(f"  always @(posedge {clock_reference})")
        lines.append(f"    if (checking && {reset_reference} === 1'b1) begin")
        lines.append(f"      checked_edges[{index}]++;")
        plain = [(unit, signal) for unit, signal, floats, qualifier in signals if not floats and not qualifier]
        if plain:
            lines.append("      if (^{" + ", ".join(reference(u, s) for u, s in plain) + "} === 1'bx) begin")
            for unit, signal in plain:
                lines.append(f"        if (^{reference(unit, signal)} === 1'bx) unknown({ids[(unit, signal)]});")
            lines.append("      end")
        for unit, signal, floats, qualifier in signals:
            condition = []
            if qualifier:
                condition.append(f"{reference(unit, qualifier[0])} === 1'b{0 if qualifier[1] else 1}")
            if floats:
                condition.append(f"{reference(unit, signal)} !== 'z")
            if condition:
                condition.append(f"^{reference(unit, signal)} === 1'bx")
                lines.append(f"      if ({' && '.join(condition)}) unknown({ids[(unit, signal)]});")
        lines.append("    end")
        lines.append("")

    lines.append("  task automatic report_checks();")
    for index, ((clock, reset), signals) in enumerate(sorted(groups.items())):
        lines.append(f"    $display(\"checked %0d signals on %0d edges of {clock} after {reset}\", "
                     f"{len(signals)}, checked_edges[{index}]);")
        lines.append(f"    if (checked_edges[{index}] == 0) fail(\"no edge of {clock} was checked\");")
    lines.append(f"    $display(\"checked %0d signals in %0d clock and reset groups\", CHECKED_SIGNALS, CHECK_GROUPS);")
    lines.append("  endtask")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"four-state checks: {total} signals in {len(groups)} clock and reset groups, "
          f"{len(classified) - total} outputs listed as data, {len(units)} units")


if __name__ == "__main__":
    main()
