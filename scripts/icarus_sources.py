#!/usr/bin/env python3
"""Copies of the few design files that Icarus Verilog 13 cannot compile as they stand.

Each rewrite keeps the logic exactly and must apply the stated number of times,
so a change to the source makes the build fail instead of compiling the old form.
The source list is printed with the rewritten copies in place of their originals.
"""

import argparse
import pathlib
import re
import sys


def expand_inside(match):
    items = [item.strip() for item in match.group(2).split(",")]
    return "(" + " || ".join(f"{match.group(1)} == {item}" for item in items) + ")"


# Icarus 13 has no "inside" operator, it asks for a cast on a conditional of two
# enum constants assigned to a variable of that enum, and it takes no string-typed
# localparam set from a conditional. The untyped form gives the same text to the
# primitive models' compares.
INSIDE = re.compile(r"\b(\w+) inside \{([^{}]*)\}")
ENUM_CONDITIONAL = re.compile(r"state <= (block_read \? STREAM_BLOCK : AWAIT_RESPONSE);")
STRING_LOCALPARAM = re.compile(r"localparam string (REGISTER_MODE = )")

REWRITES = {
    "rtl/top/clock_monitor.sv": [(INSIDE, expand_inside, 3)],
    "rtl/top/host_bridge.sv": [(ENUM_CONDITIONAL, r"state <= state_t'(\1);", 1)],
    "fpga/lib/block_ram_array.sv": [(STRING_LOCALPARAM, r"localparam \1", 1)],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = []
    done = set()
    for source in arguments.sources:
        text = pathlib.Path(source).read_text()
        stray = INSIDE.findall(text)
        if source not in REWRITES:
            if stray:
                sys.exit(f"icarus_sources: {source} uses 'inside', which Icarus 13 does not take")
            listed.append(source)
            continue
        for pattern, replacement, expected in REWRITES[source]:
            text, count = pattern.subn(replacement, text)
            if count != expected:
                sys.exit(f"icarus_sources: {source}: {pattern.pattern} applied {count} times, expected {expected}")
        copy = out / pathlib.Path(source).name
        # the note goes last, so that line numbers in messages match the original
        copy.write_text(text + f"// Icarus copy of {source}, written by scripts/icarus_sources.py\n")
        listed.append(str(copy))
        done.add(source)
    # The FPGA binding's rewrites apply only to a build that uses it
    fpga_build = any(source.startswith("fpga/lib/") for source in arguments.sources)
    missing = {source for source in set(REWRITES) - done if fpga_build or not source.startswith("fpga/")}
    if missing:
        sys.exit(f"icarus_sources: {' '.join(sorted(missing))} not among the sources")
    print(" ".join(listed))


if __name__ == "__main__":
    main()
