# nextpnr --post-route script: the worst register-to-register paths of each clock, several
# endpoints deep, with their logic levels. nextpnr itself reports only the worst path of a
# clock, so we redo the arrival times here from the routed net delays and the cell delays
# that nextpnr-ecp5 0.11 prints for speed grade 8. The first line of each clock repeats the
# worst path, which must agree with nextpnr's own critical path report.
#
# Environment: OOC_PATHS_REPORT (output file, required), OOC_PATHS_NETLIST (the yosys JSON
# netlist, for the registers' own names), OOC_PATHS_COUNT (paths, default 5), OOC_PATHS_NETS
# (1 to list the nets along each path).

import json
import os
import re
import sys

sys.setrecursionlimit(100000)

REPORT = os.environ.get("OOC_PATHS_REPORT")
COUNT = int(os.environ.get("OOC_PATHS_COUNT", "5"))
NETS = os.environ.get("OOC_PATHS_NETS") == "1"
if not REPORT:
    raise SystemExit("ooc_paths.py: OOC_PATHS_REPORT is not set")

# Cell delays in ns, as nextpnr-ecp5 0.11 reports them for grade 8
CLOCK_TO_Q = {"TRELLIS_FF": 0.395, "DP16KD": 4.263}
# A block RAM read through its output register (REGMODE OUTREG)
CLOCK_TO_Q_OUTPUT_REGISTER = 0.970
LSR_SETUP = 0.287
LUT = 0.180
LUT_TO_MUX = 0.306
MUX = 0.193
MUX_FROM_F1 = 0.126
CARRY_OUT = 0.355
CARRY_IN_TO_SUM = 0.328
CARRY_THROUGH = {"COMB0": 0.056, "COMB1": 0.0}

RAM_PORT = re.compile(r"^(DI|AD|CE|OCE|WE|CS|RST|DO)([AB])")
MADE_NAME = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|PFUMX|L6MUX21|DP16KD)_|\$")


def register_names(netlist):
    """RTL name of each register bit, by the yosys cell that drives it."""
    names = {}
    if not netlist:
        return names
    with open(netlist) as handle:
        design = json.load(handle)
    for module in design["modules"].values():
        bit_names = {}
        for net, info in module["netnames"].items():
            if MADE_NAME.search(net):
                continue
            for index, bit in enumerate(info["bits"]):
                label = net if len(info["bits"]) == 1 else f"{net}[{index}]"
                if bit not in bit_names or len(label) < len(bit_names[bit]):
                    bit_names[bit] = label
        for cell, info in module["cells"].items():
            q = info["connections"].get("Q")
            if q and q[0] in bit_names:
                names[cell] = bit_names[q[0]]
    return names


NAMES = register_names(os.environ.get("OOC_PATHS_NETLIST"))


def items(mapping):
    """Key and value pairs of a nextpnr map, whose iterator a comprehension cannot take."""
    pairs = []
    iterator = iter(mapping)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return pairs
        pairs.append((pair.first, pair.second))


def ports(cell):
    return dict(items(cell.ports))


def attribute(cell, name):
    return str(dict(items(cell.attrs)).get(name, ""))


def comb_arcs(cell_name, output):
    """Input ports of a TRELLIS_COMB that reach this output, with their delays."""
    if output == "F":
        return [(pin, LUT) for pin in "ABCD"] + [("FCI", CARRY_IN_TO_SUM)]
    if output == "OFX":
        return ([(pin, LUT_TO_MUX) for pin in "ABCD"] + [("M", MUX), ("F1", MUX_FROM_F1),
                                                          ("FXA", MUX), ("FXB", MUX)])
    if output == "FCO":
        half = "COMB0" if cell_name.endswith("COMB0") else "COMB1"
        return [(pin, CARRY_OUT) for pin in "ABCD"] + [("FCI", CARRY_THROUGH[half])]
    return []


def clock_of(cell, port_name):
    cell_ports = ports(cell)
    if cell.type == "TRELLIS_FF":
        clock = cell_ports.get("CLK")
        return clock.net.name if clock and clock.net else None
    if cell.type == "DP16KD":
        match = RAM_PORT.match(port_name)
        if match:
            clock = cell_ports.get("CLK" + match.group(2))
            return clock.net.name if clock and clock.net else None
    return None


def is_carry(cell):
    return str(dict(items(cell.params)).get("MODE", "")) == "CCU2"


# Arrival at a driver: {clock: (time, step list)}, each step (cell, in port, out port, delay)
arrivals = {}


def route_delay(net, cell_name, port_name):
    for user in net.users:
        if user.cell is not None and user.cell.name == cell_name and user.port == port_name:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return 0.0


def input_arrival(cell, port_name):
    port = ports(cell).get(port_name)
    if port is None or port.net is None or port.net.driver.cell is None:
        return {}
    net = port.net
    delay = route_delay(net, cell.name, port_name)
    result = {}
    for clock, (time, steps) in driver_arrival(net.driver.cell, net.driver.port).items():
        result[clock] = (time + delay, steps + [("route", net.name, delay)])
    return result


def driver_arrival(cell, port_name):
    key = (cell.name, port_name)
    if key in arrivals:
        return arrivals[key]
    arrivals[key] = {}
    result = {}
    if cell.type in CLOCK_TO_Q:
        clock = clock_of(cell, port_name)
        if clock is not None:
            delay = CLOCK_TO_Q[cell.type]
            parameters = dict(items(cell.params))
            port_b = port_name.startswith("DOB")
            mode = parameters.get("REGMODE_B" if port_b else "REGMODE_A", parameters.get("REGMODE", ""))
            if cell.type == "DP16KD" and "OUTREG" in str(mode):
                delay = CLOCK_TO_Q_OUTPUT_REGISTER
            result[clock] = (delay, [("start", cell.name, port_name)])
    elif cell.type == "TRELLIS_COMB":
        for pin, delay in comb_arcs(cell.name, port_name):
            for clock, (time, steps) in input_arrival(cell, pin).items():
                if clock not in result or time + delay > result[clock][0]:
                    result[clock] = (time + delay, steps + [("cell", cell.name, pin, port_name, delay)])
    arrivals[key] = result
    return result


def endpoint_ports(cell):
    if cell.type == "TRELLIS_FF":
        return [(name, LSR_SETUP if name == "LSR" else 0.0) for name in ("DI", "M", "CE", "LSR")]
    if cell.type == "DP16KD":
        return [(name, 0.0) for name in ports(cell)
                if RAM_PORT.match(name) and not name.startswith("DO")]
    return []


def register_name(cell):
    """The register's RTL name, else the source line that made it, else the cell name."""
    if cell.name in NAMES:
        return NAMES[cell.name]
    source = attribute(cell, "src").split("|")[0]
    if cell.type == "TRELLIS_FF" and source:
        return f"a register of {source}"
    return cell.name


def levels(steps):
    luts, chains, carries, in_chain = 0, 0, 0, False
    for step in steps:
        if step[0] != "cell":
            continue
        cell = ctx.cells[step[1]]
        if is_carry(cell):
            carries += 1
            if not (in_chain and step[2] == "FCI"):
                chains += 1
            in_chain = step[3] == "FCO"
        else:
            luts += 1
            in_chain = False
    return luts, chains, carries


def sources(steps):
    lines = []
    for step in steps:
        if step[0] in ("cell", "start"):
            source = attribute(ctx.cells[step[1]], "src").split("|")[0]
            if source and not source.startswith("/") and source not in lines:
                lines.append(source)
    return lines


worst = {}
for name, cell in ctx.cells:
    for port_name, setup in endpoint_ports(cell):
        clock = clock_of(cell, port_name)
        if clock is None:
            continue
        arrival = input_arrival(cell, port_name)
        if clock not in arrival:
            continue
        time, steps = arrival[clock]
        end = re.sub(r"\[\d+\]$", "", register_name(cell))
        if end.startswith("a register of"):
            end = cell.name
        candidate = (time + setup, steps, cell.name, port_name)
        if end not in worst.setdefault(clock, {}) or candidate[0] > worst[clock][end][0]:
            worst[clock][end] = candidate

with open(REPORT, "w") as report:
    for clock in sorted(worst):
        paths = sorted(worst[clock].items(), key=lambda item: -item[1][0])[:COUNT]
        report.write(f"clock {clock}: {len(worst[clock])} endpoint registers\n")
        for rank, (end, (time, steps, cell_name, port_name)) in enumerate(paths, 1):
            luts, chains, carries = levels(steps)
            start = register_name(ctx.cells[steps[0][1]])
            logic = sum(step[-1] for step in steps if step[0] == "cell")
            routing = sum(step[-1] for step in steps if step[0] == "route")
            report.write(f"  {rank}. {time:5.2f} ns ({1000.0 / time:6.1f} MHz), {luts} LUT levels, "
                         f"{chains} carry chains of {carries} CCU2 cells, "
                         f"{logic:.2f} ns logic, {routing:.2f} ns routing\n")
            report.write(f"     from {start}\n     to   {end} ({port_name})\n")
            report.write(f"     through {', '.join(sources(steps)) or 'no source lines'}\n")
            if NETS:
                for step in steps:
                    if step[0] == "route":
                        report.write(f"       {step[2]:4.2f} {step[1][:110]}\n")
