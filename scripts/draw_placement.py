#!/usr/bin/env python3
"""Draw the cell placement of a routed nextpnr design as a PNG."""

import argparse
import json
import re
import struct
import sys
import zlib

import numpy

SCALE = 6
# Colour by cell type, drawn in this order so the rare hard blocks stay visible
COLOURS = [
    ("TRELLIS_COMB", (120, 160, 220)),
    ("TRELLIS_FF", (40, 90, 170)),
    ("TRELLIS_RAMW", (90, 200, 200)),
    ("DP16KD", (230, 150, 30)),
    ("MULT18X18D", (200, 40, 40)),
    ("ALU54B", (150, 30, 30)),
    ("TRELLIS_IO", (40, 160, 60)),
    ("IOLOGIC", (20, 110, 40)),
    ("SIOLOGIC", (20, 110, 40)),
    ("EHXPLLL", (160, 40, 200)),
    ("DCSC", (160, 40, 200)),
    ("DCCA", (90, 90, 90)),
]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png")
    parser.add_argument("--regions", help="floorplan log whose regions are drawn as outlines")
    arguments = parser.parse_args()

    design = json.load(open(arguments.routed))
    cells = next(iter(design["modules"].values()))["cells"]
    places = {}
    for cell in cells.values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            places.setdefault(cell["type"], []).append((int(match.group(1)), int(match.group(2))))
    if not places:
        sys.exit(f"no placed cells in {arguments.routed}")

    # The LFE5U-85F grid is 126 by 95 tiles, inside a one-tile frame of I/O
    width, height = 128, 97
    counts = numpy.zeros((len(COLOURS), height, width), dtype=numpy.int32)
    for index, (kind, _) in enumerate(COLOURS):
        for x, y in places.get(kind, []):
            counts[index, min(y, height - 1), min(x, width - 1)] += 1

    image = numpy.full((height, width, 3), 250, dtype=numpy.uint8)
    for index, (_, colour) in enumerate(COLOURS):
        image[counts[index] > 0] = colour
    image = image.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
    image[::SCALE * 10, :] = numpy.minimum(image[::SCALE * 10, :], 210)
    image[:, ::SCALE * 10] = numpy.minimum(image[:, ::SCALE * 10], 210)
    # Floorplan regions as black outlines
    if arguments.regions:
        pattern = re.compile(r"floorplan: \d+ cells in (\S+) \((\d+), (\d+), (\d+), (\d+)\)")
        regions = [match.groups() for match in map(pattern.match, open(arguments.regions)) if match]
        if not regions:
            sys.exit(f"no regions in {arguments.regions}")
        for _, *corners in regions:
            x0, y0, x1, y1 = (int(value) for value in corners)
            left, right = x0 * SCALE, (x1 + 1) * SCALE - 1
            top, bottom = y0 * SCALE, (y1 + 1) * SCALE - 1
            image[top:bottom + 1, [left, left + 1, right - 1, right]] = 0
            image[[top, top + 1, bottom - 1, bottom], left:right + 1] = 0
    write_png(arguments.png, image)

    summary = ", ".join(f"{kind} {len(places[kind])}" for kind, _ in COLOURS if kind in places)
    print(f"placement: {arguments.png}, {summary}")


if __name__ == "__main__":
    main()
