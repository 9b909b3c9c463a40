#!/usr/bin/env python3
"""Routing demand of a placed nextpnr design, estimated per tile and charged to units.

Each net spreads its expected wire length, (width + height) of its bounding box
scaled up with fanout, evenly over the tiles of that box (the RUDY estimate).
Nets on the global clock network are left out. The report gives the total and
the peak, the share of the hottest 5 % of tiles that each unit's nets take, the
nets with the most demand, how far each unit's cells spread, and the nets
crossing one window of tiles.
"""

import argparse
import collections
import json
import re
import sys

import numpy


def load(path):
    design = json.load(open(path))
    modules = design["modules"]
    top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))
    module = modules[top]
    places = {}
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            places[name] = (int(match.group(1)), int(match.group(2)))
    if not places:
        sys.exit(f"congestion_estimate: {path} holds no placement")
    drivers, sinks = {}, collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if name not in places:
            continue
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, int):
                    if direction == "output":
                        drivers[bit] = name
                    else:
                        sinks[bit].append(name)
    global_nets = {bit for name, net in module["netnames"].items() if name.startswith("$glbnet$")
                   for bit in net["bits"] if isinstance(bit, int)}
    return module, places, drivers, sinks, global_nets


def unit_of(cell):
    """The unit a cell belongs to: lanes are merged, other units keep two levels."""
    name = re.sub(r"\$.*", "", cell)
    lane = re.match(r"chip\.core\.(lanes|delay_memory\.lane_replica)\[\d\]", name)
    if lane:
        return f"chip.core.{lane.group(1)}[*]"
    parts = name.split(".")
    return ".".join(parts[:3]) if parts[0] == "chip" else parts[0]


def net_boxes(places, drivers, sinks, global_nets):
    for bit, driver in drivers.items():
        if bit in global_nets:
            continue
        points = [places[driver]] + [places[sink] for sink in sinks.get(bit, []) if sink in places]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        fanout = len(points) - 1
        weight = 1.0 if fanout <= 3 else 1.0 + 0.3 * fanout ** 0.5
        yield bit, driver, fanout, min(xs), max(xs), min(ys), max(ys), weight


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="nextpnr --write JSON of a placed or routed design")
    parser.add_argument("--window", type=int, nargs=4, metavar=("X0", "X1", "Y0", "Y1"),
                        help="also list the nets crossing these tiles")
    parser.add_argument("--spread", action="store_true", help="list how far each unit's cells spread")
    arguments = parser.parse_args()

    module, places, drivers, sinks, global_nets = load(arguments.placed)
    width = max(x for x, _ in places.values()) + 1
    height = max(y for _, y in places.values()) + 1
    grid = numpy.zeros((width, height))
    by_unit = collections.defaultdict(lambda: numpy.zeros((width, height)))
    heavy = []
    for bit, driver, fanout, x0, x1, y0, y1, weight in net_boxes(places, drivers, sinks, global_nets):
        span_x, span_y = x1 - x0 + 1, y1 - y0 + 1
        demand = weight * (span_x + span_y)
        density = demand / (span_x * span_y)
        grid[x0:x1 + 1, y0:y1 + 1] += density
        by_unit[unit_of(driver)][x0:x1 + 1, y0:y1 + 1] += density
        if fanout > 200:
            heavy.append((demand, fanout, span_x, span_y, driver))

    used = grid[grid > 0]
    threshold = numpy.percentile(used, 95)
    hot = grid >= threshold
    print(f"demand: total {grid.sum():.0f}, mean {used.mean():.1f} a used tile, "
          f"95th percentile {threshold:.1f}, peak {grid.max():.1f}")
    peak = numpy.unravel_index(numpy.argmax(grid), grid.shape)
    print(f"peak tile: x {peak[0]} y {peak[1]}")
    print()
    print("share of the hottest 5 % of tiles, by the unit driving the nets")
    hot_total = grid[hot].sum()
    for share, total, unit in sorted(((g[hot].sum() / hot_total, g.sum(), u) for u, g in by_unit.items()),
                                     reverse=True)[:12]:
        print(f"  {100 * share:5.1f} %   total {total:9.0f}   {unit}")
    print()
    print("nets of over 200 loads with the most demand")
    for demand, fanout, span_x, span_y, driver in sorted(heavy, reverse=True)[:12]:
        print(f"  {demand:7.0f}  {fanout:5d} loads  box {span_x:3d} x {span_y:3d}  {driver[:90]}")

    if arguments.spread:
        groups = collections.defaultdict(list)
        for name, place in places.items():
            lane = re.match(r"chip\.core\.(lanes|delay_memory\.lane_replica)\[(\d)\]", name)
            groups[f"lane {lane.group(2)}" if lane else unit_of(name)].append(place)
        print()
        print("cell spread by unit (standard deviation of x and y in tiles)")
        for unit in sorted(groups, key=lambda unit: -len(groups[unit]))[:14]:
            points = numpy.array(groups[unit])
            print(f"  {unit:36s} {len(points):6d} cells  x {points[:, 0].min():3d}-{points[:, 0].max():3d}"
                  f" (sd {points[:, 0].std():4.1f})  y {points[:, 1].min():3d}-{points[:, 1].max():3d}"
                  f" (sd {points[:, 1].std():4.1f})")

    if arguments.window:
        x0w, x1w, y0w, y1w = arguments.window
        crossing = collections.Counter()
        for bit, driver, fanout, x0, x1, y0, y1, weight in net_boxes(places, drivers, sinks, global_nets):
            if x1 < x0w or x0 > x1w or y1 < y0w or y0 > y1w:
                continue
            span_x, span_y = x1 - x0 + 1, y1 - y0 + 1
            overlap = (min(x1, x1w) - max(x0, x0w) + 1) * (min(y1, y1w) - max(y0, y0w) + 1)
            name = re.sub(r"\$.*|_(TRELLIS|LUT4|CCU2C|PFUMX|MULT18X18D).*", "", driver)
            name = re.sub(r"\[\d+\]", "[*]", name)
            crossing[".".join(name.split(".")[:5])] += weight * (span_x + span_y) / (span_x * span_y) * overlap
        total = sum(crossing.values())
        print()
        print(f"nets in the window x {x0w}-{x1w}, y {y0w}-{y1w}: demand {total:.0f}")
        for name, demand in crossing.most_common(10):
            print(f"  {100 * demand / total:5.1f} %  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
