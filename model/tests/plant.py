#!/usr/bin/env python3
"""Copy the model sources and change one piece of text in one of them, as a row of a plant list gives it."""

import argparse
import pathlib
import shutil
import sys


def read_row(path, name):
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ", 3)]
        if len(fields) != 4:
            sys.exit(f"plant: a line of {path} has {len(fields)} fields, not 4")
        if fields[0] == name:
            return fields[1], fields[2].replace("\\n", "\n"), fields[3].replace("\\n", "\n")
    sys.exit(f"plant: no plant named {name} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plants", required=True)
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()
    file, replace, replacement = read_row(arguments.plants, arguments.name)

    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(arguments.source, out)

    # The fault must land exactly once, or the copy would test something else
    target = out / file
    text = target.read_text()
    count = text.count(replace)
    if count != 1:
        sys.exit(f"plant: '{replace}' occurs {count} times in {file}, not once")
    target.write_text(text.replace(replace, replacement))
    print(f"plant: {file}: '{replace}' -> '{replacement}'")


if __name__ == "__main__":
    main()
