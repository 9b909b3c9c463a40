#!/usr/bin/env python3
"""Simulation models for the synthesized fpga_top netlist, and its planted fault."""

import argparse
import json
import pathlib
import re
import sys


def load_top(path):
    design = json.loads(pathlib.Path(path).read_text())
    if "fpga_top" not in design.get("modules", {}):
        sys.exit(f"netlist_sim: {path} holds no fpga_top module")
    return design, design["modules"]["fpga_top"]


def modules_in(path):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", pathlib.Path(path).read_text(), re.M))


def cell_types(stat_path):
    """Cell types from the yosys stat report of the simulation netlist."""
    types, counting = [], False
    for line in pathlib.Path(stat_path).read_text().splitlines():
        if re.match(r"^\s+\d+ cells$", line):
            counting = True
            continue
        match = re.match(r"^\s+\d+\s+(\S+)$", line)
        if counting and match:
            types.append(match.group(1))
        elif counting and line.strip():
            break
    if not types:
        sys.exit(f"netlist_sim: no cell table in {stat_path}")
    return sorted(set(types))


def models(arguments):
    """Print one model file a line for every cell type of the netlist: the
    yosys library where it has the cell, else the project's primitive model."""
    types = cell_types(arguments.stat)

    library = {}
    for path in arguments.yosys_cells:
        for module in modules_in(path):
            library[module] = path

    files, missing = [], []
    for cell_type in types:
        primitive = pathlib.Path(arguments.primitives) / f"{cell_type}.sv"
        if cell_type in library:
            files.append(library[cell_type])
        elif primitive.is_file():
            files.append(str(primitive))
        else:
            missing.append(cell_type)
    if missing:
        sys.exit("netlist_sim: no simulation model for " + ", ".join(missing))

    for path in dict.fromkeys(files):
        print(path)
    for cell_type in types:
        source = library.get(cell_type, f"{arguments.primitives}/{cell_type}.sv")
        print(f"{cell_type:18s} {source}", file=sys.stderr)


def bit_drivers(top):
    """Map each net bit to the cell and port that drive it."""
    drivers = {}
    for name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    drivers[bit] = (name, port)
    return drivers


def plant(arguments):
    """Invert the LUT4 that computes the next value of the register behind one
    DAC data pin, so the pin shows the complement of the design's bit."""
    design, top = load_top(arguments.json)
    pins = top["ports"].get("dac_data")
    if pins is None or arguments.bit >= len(pins["bits"]):
        sys.exit(f"netlist_sim: fpga_top has no dac_data[{arguments.bit}]")
    pin = pins["bits"][arguments.bit]
    drivers = bit_drivers(top)

    # pin <- ODDRX1F <- register <- LUT4
    name, _ = drivers.get(pin, (None, None))
    if name is None or top["cells"][name]["type"] != "ODDRX1F":
        sys.exit(f"netlist_sim: dac_data[{arguments.bit}] is not driven by an ODDRX1F")
    data = top["cells"][name]["connections"][arguments.port][0]
    register, _ = drivers.get(data, (None, None))
    if register is None or top["cells"][register]["type"] != "TRELLIS_FF":
        sys.exit(f"netlist_sim: {arguments.port} of {name} does not come from a TRELLIS_FF")
    register_input = top["cells"][register]["connections"]["DI"][0]
    lut, _ = drivers.get(register_input, (None, None))
    if lut is None or top["cells"][lut]["type"] != "LUT4":
        sys.exit(f"netlist_sim: the D input of {register} does not come from a LUT4")

    parameters = top["cells"][lut]["parameters"]
    before = parameters["INIT"]
    after = "".join("1" if value == "0" else "0" for value in before)
    parameters["INIT"] = after
    pathlib.Path(arguments.out).write_text(json.dumps(design))
    print(f"planted: {lut} (register {register}, {name} {arguments.port}, dac_data[{arguments.bit}]) "
          f"INIT {int(before, 2):04x} -> {int(after, 2):04x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("models", help="model files for the netlist's cell types")
    listing.add_argument("--stat", required=True)
    listing.add_argument("--yosys-cells", nargs="+", required=True)
    listing.add_argument("--primitives", required=True)
    listing.set_defaults(run=models)

    fault = commands.add_parser("plant", help="invert the LUT4 in front of one DAC data register")
    fault.add_argument("--json", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--bit", type=int, default=5)
    fault.add_argument("--port", choices=["D0", "D1"], default="D0")
    fault.set_defaults(run=plant)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
