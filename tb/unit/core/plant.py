#!/usr/bin/env python3
"""Apply one planted bug from the mutant list to a copy of the core sources."""

import pathlib
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plant.py MUTANT_LIST NAME FOLDER")
    listing, name, folder = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    for line in pathlib.Path(listing).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if fields[0] != name:
            continue
        original, replacement = fields[3].split(" => ")
        path = folder / fields[2]
        text = path.read_text()
        if text.count(original) != 1:
            sys.exit(f"plant.py: '{original}' occurs {text.count(original)} times in {fields[2]}, not once")
        path.write_text(text.replace(original, replacement))
        print(f"plant.py: {name} planted in {path}")
        return
    sys.exit(f"plant.py: no mutant named {name}")


if __name__ == "__main__":
    main()
