#!/usr/bin/env python3
"""Copy the model sources and change one piece of text in one of them."""

import argparse
import pathlib
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", required=True)
    parser.add_argument("--replace", required=True)
    parser.add_argument("--with", dest="replacement", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(arguments.source, out)

    # The fault must land exactly once, or the copy would test something else
    target = out / arguments.file
    text = target.read_text()
    count = text.count(arguments.replace)
    if count != 1:
        sys.exit(f"plant: '{arguments.replace}' occurs {count} times in {arguments.file}, not once")
    target.write_text(text.replace(arguments.replace, arguments.replacement))
    print(f"plant: {arguments.file}: '{arguments.replace}' -> '{arguments.replacement}'")


if __name__ == "__main__":
    main()
