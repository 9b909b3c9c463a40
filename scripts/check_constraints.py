#!/usr/bin/env python3
"""Check the LPF against the pin plan, the clock table and the Trellis device data."""

import argparse
import collections
import csv
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TRELLIS = pathlib.Path("/usr/local/share/trellis/database/ECP5")
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

# Supply that each I/O standard needs in its bank
SUPPLY = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}

# Attribute values nextpnr and the device accept, by I/O standard
ATTRIBUTES = {
    "LVCMOS33": {"DRIVE": {"4", "8", "12", "16"}, "SLEWRATE": {"FAST", "SLOW"},
                 "PULLMODE": {"UP", "DOWN", "NONE"}},
    "LVCMOS25": {"DRIVE": {"4", "8", "12", "16"}, "SLEWRATE": {"FAST", "SLOW"},
                 "PULLMODE": {"UP", "DOWN", "NONE"}},
    "LVDS": {"DIFFRESISTOR": {"100"}},
}

# Placement rules of the pin plan, by port: banks, sides, standards and pin functions
PLAN_RULES = [
    (re.compile(r"adc_(dco|fco|data)$"), {"banks": {7}, "io_type": "LVDS", "direction": "in"}),
    (re.compile(r"adc_spi_\w+$|chirp_trigger$"), {"banks": {7}, "io_type": "LVCMOS25"}),
    (re.compile(r"dac_(clk|data)$"), {"banks": {2, 3}, "io_type": "LVDS", "direction": "out"}),
    (re.compile(r"dac_spi_\w+$"), {"banks": {2}, "io_type": "LVCMOS25"}),
    (re.compile(r"sdram_(dq|dqm)$"), {"sides": {"top"}, "io_type": "LVCMOS33"}),
    (re.compile(r"sdram_(clk|cke|cs_n|ras_n|cas_n|we_n|ba|a)$"),
     {"sides": {"bottom"}, "io_type": "LVCMOS33"}),
    (re.compile(r"usb_\w+$"), {"banks": {1}, "io_type": "LVCMOS33"}),
    (re.compile(r"osc_clk$|reset_button_n$|led$"), {"banks": {0, 1}, "io_type": "LVCMOS33"}),
]
CLOCK_PINS = {
    "adc_dco": {"PCLKT7_0", "PCLKT7_1"},
    "osc_clk": {"URC_GPLL1T_IN"},
    "usb_clkout": {"PCLKT1_0"},
}
CONFIG_BANK = 8


class Report:
    def __init__(self):
        self.errors = []

    def error(self, where, text):
        self.errors.append(f"{where}: {text}")


def rst_table(text, heading):
    """Rows of the first simple table under a section heading, continuation lines merged."""
    lines = text.splitlines()
    try:
        start = next(i for i, line in enumerate(lines)
                     if line.strip() == heading and i + 1 < len(lines)
                     and re.fullmatch(r"-+", lines[i + 1].strip()))
    except StopIteration:
        raise SystemExit(f"no section '{heading}' in the interface document")
    rules = [i for i in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())]
    if len(rules) < 3:
        raise SystemExit(f"no table under '{heading}'")
    spans = [m.span() for m in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = []
        for number, (left, right) in enumerate(spans):
            end = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            cells.append(line[left:end].strip())
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], cells)]
    return rows


def read_device():
    iodb = json.loads((TRELLIS / DEVICE / "iodb.json").read_text())
    tilegrid = json.loads((TRELLIS / DEVICE / "tilegrid.json").read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    height = max(m["row"] for m in iodb["pio_metadata"])
    width = max(m["col"] for m in iodb["pio_metadata"])
    tiles = collections.defaultdict(set)
    for name, tile in tilegrid.items():
        if tile["type"].startswith(("PIC", "PIO")):
            tiles[name.split(":")[0].split("_")[-1]].add(tile["type"])
    enums = {}

    def pio_enums(row, col, letter):
        # A PIO's settings are spread over the tiles of its group: up to two rows below it on
        # the left and right sides, and the next column and row on the top and bottom
        found = collections.defaultdict(set)
        nearby = [(row + down, col + across) for down in range(3) for across in range(2)]
        for kind in {kind for place in nearby for kind in tiles.get("R%dC%d" % place, ())}:
            if kind not in enums:
                enums[kind] = parse_bits(TRELLIS / "tiledata" / kind / "bits.db")
            for key, values in enums[kind].items():
                if key.startswith(f"PIO{letter}."):
                    found[key[5:]] |= values
        return found

    pins = {}
    for pin, location in iodb["packages"][PACKAGE].items():
        row, col, letter = location["row"], location["col"], location["pio"]
        meta = metadata[(row, col, letter)]
        side = ("top" if row == 0 else "bottom" if row == height
                else "left" if col == 0 else "right" if col == width else "inner")
        pins[pin] = {"bank": meta["bank"], "side": side, "letter": letter, "row": row, "col": col,
                     "function": meta.get("function", ""), "enums": pio_enums(row, col, letter)}
    return pins


def parse_bits(path):
    values = collections.defaultdict(set)
    current = None
    for line in path.read_text().splitlines():
        if line.startswith(".config_enum"):
            current = line.split()[1]
        elif line.startswith("."):
            current = None
        elif current and line.strip():
            values[current].add(line.split()[0])
    return values


def complement(pins, pin):
    info = pins[pin]
    other = {"A": "B", "C": "D"}.get(info["letter"])
    for name, candidate in pins.items():
        if (candidate["row"], candidate["col"], candidate["letter"]) == (info["row"], info["col"], other):
            return name
    return None


def parse_lpf(text, report):
    """Statements of the LPF with their line numbers; anything not understood is an error."""
    statements = []
    buffer, first = "", None
    for number, raw in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//", raw, maxsplit=1)[0]
        if not line.strip():
            continue
        if first is None:
            first = number
        buffer += " " + line
        while ";" in buffer:
            command, buffer = buffer.split(";", 1)
            statements.append((first, command.split()))
            first = number if buffer.strip() else None
    if buffer.strip():
        report.error(f"line {first}", "statement without a closing semicolon")
    parsed = []
    for number, words in statements:
        where = f"line {number}"
        text = " ".join(words)
        match = (re.fullmatch(r'LOCATE COMP "([\w\[\]]+)" SITE "(\w+)"', text)
                 or re.fullmatch(r'IOBUF PORT "([\w\[\]]+)"((?: \w+=\w+)+)', text)
                 or re.fullmatch(r'FREQUENCY (PORT|NET) "([\w\[\].$]+)" ([\d.]+) MHZ', text)
                 or re.fullmatch(r"BANK (\d+) VCCIO ([\d.]+) V", text))
        if not match:
            report.error(where, f"unparsed statement '{text}'")
            continue
        verb = words[0]
        parsed.append((where, verb, match.groups()))
    return parsed


def run_mutants(arguments):
    """Apply each mutant to the LPF (and the pin plan) and expect the check to reject it
    for the stated reason."""
    sources = {"lpf": pathlib.Path(arguments.lpf), "plan": pathlib.Path(arguments.pins)}
    mutants = sorted(pathlib.Path(arguments.mutants).glob("*.txt"))
    work = ROOT / "build" / "constraints"
    work.mkdir(parents=True, exist_ok=True)
    missed = 0
    for mutant in mutants:
        edits, expect, problem = [], None, None
        for line in mutant.read_text().splitlines():
            key, _, value = line.partition(": ")
            words = key.split()
            if key == "expect":
                expect = value
            elif words and words[-1] == "find":
                edits.append(["plan" if words[0] == "plan" else "lpf", value, None])
            elif words and words[-1] == "replace":
                if not edits or edits[-1][2] is not None:
                    problem = "a replace line without its find line"
                else:
                    edits[-1][2] = value
        if not edits or expect is None or any(edit[2] is None for edit in edits):
            problem = problem or "needs find, replace and expect lines"
        texts = {name: path.read_text().splitlines() for name, path in sources.items()}
        for source, find, replace in [] if problem else edits:
            hits = [index for index, line in enumerate(texts[source]) if line == find]
            if len(hits) != 1:
                problem = f"'{find}' is found {len(hits)} times in the {source}"
                break
            texts[source][hits[0]] = replace
        if problem:
            print(f"MISSED {mutant.stem}: {problem}")
            missed += 1
            continue
        paths = {}
        for name, lines in texts.items():
            paths[name] = work / f"{mutant.stem}.{name}"
            paths[name].write_text("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, __file__, "--lpf", str(paths["lpf"]),
                                 "--pins", str(paths["plan"]), "--interface", arguments.interface],
                                capture_output=True, text=True)
        rejected = result.returncode != 0 and expect in result.stdout
        missed += not rejected
        output = result.stdout.strip().splitlines() or ["no output"]
        reason = next((line for line in output if expect in line), output[-1])
        changes = "; ".join(f"'{find}' -> '{replace}'" for _, find, replace in edits)
        print(f"{'rejected' if rejected else 'MISSED'} {mutant.stem}: {changes}\n    {reason}")
    if len(mutants) < 4:
        print(f"check-constraints-mutants: FAIL, only {len(mutants)} mutants")
        return 1
    if missed:
        print(f"check-constraints-mutants: FAIL, {missed} of {len(mutants)} mutants not rejected")
        return 1
    print(f"check-constraints-mutants: PASS, all {len(mutants)} mutants rejected")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=str(ROOT / "fpga" / "echo_generator.lpf"))
    parser.add_argument("--pins", default=str(ROOT / "fpga" / "pins.csv"))
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--mutants", help="folder of LPF mutants, each of which must be rejected")
    parser.add_argument("--netlist", help="synthesized JSON whose top-level ports must match the plan")
    arguments = parser.parse_args()
    if arguments.mutants:
        return run_mutants(arguments)
    report = Report()

    for path in (arguments.lpf, arguments.pins, arguments.interface, TRELLIS / DEVICE / "iodb.json"):
        if not pathlib.Path(path).is_file():
            print(f"check-constraints: FAIL, missing {path}")
            return 1

    device = read_device()
    interface = pathlib.Path(arguments.interface).read_text()
    ports = {}
    for name, width, direction, *_ in rst_table(interface, "Top-level ports"):
        ports[name] = (int(width), direction)
    clocks = rst_table(interface, "Clocks and resets")

    # Pin plan against the port list and the device
    with open(arguments.pins, newline="") as handle:
        plan = list(csv.DictReader(handle))
    bits = {}
    pin_owner = {}
    bank_supply = collections.defaultdict(set)
    for number, row in enumerate(plan, 2):
        where = f"{pathlib.Path(arguments.pins).name} line {number}"
        port, pin = row["port"], row["pin"]
        name = f"{port}[{row['bit']}]" if row["bit"] else port
        if port not in ports:
            report.error(where, f"{port} is not a top-level port")
            continue
        width, direction = ports[port]
        if (width == 1) != (row["bit"] == "") or (row["bit"] and not 0 <= int(row["bit"]) < width):
            report.error(where, f"bit '{row['bit']}' does not fit {port} of width {width}")
        if row["direction"] != direction:
            report.error(where, f"{name} is {row['direction']}, the port list says {direction}")
        if pin in pin_owner:
            report.error(where, f"pin {pin} is taken by {pin_owner[pin]} and {name}")
        pin_owner[pin] = name
        if pin not in device:
            report.error(where, f"{pin} is not a pin of the {PACKAGE} package")
            continue
        info = device[pin]
        if str(info["bank"]) != row["bank"] or info["side"] != row["side"]:
            report.error(where, f"{pin} is in bank {info['bank']} on the {info['side']} side, "
                                f"the plan says bank {row['bank']} {row['side']}")
        if info["bank"] == CONFIG_BANK:
            report.error(where, f"{pin} is in the configuration bank")
        if SUPPLY.get(row["io_type"]) != row["vccio"]:
            report.error(where, f"{row['io_type']} needs VCCIO {SUPPLY.get(row['io_type'])}, "
                                f"the plan gives {row['vccio']}")
        bank_supply[info["bank"]].add(row["vccio"])
        function = row["clock_function"]
        if function and info["function"] != function:
            report.error(where, f"{pin} has function '{info['function']}', the plan says {function}")
        if row["pair"] == "negative":
            continue
        if name in bits:
            report.error(where, f"{name} is planned twice")
        bits[name] = dict(row, where=where)
        if port in CLOCK_PINS and info["function"] not in CLOCK_PINS[port]:
            report.error(where, f"{port} must sit on {' or '.join(sorted(CLOCK_PINS[port]))}, "
                                f"{pin} is '{info['function'] or 'a plain I/O'}'")
        for pattern, rule in PLAN_RULES:
            if pattern.fullmatch(port):
                if "banks" in rule and info["bank"] not in rule["banks"]:
                    report.error(where, f"{name} belongs in bank {sorted(rule['banks'])}, "
                                        f"{pin} is in bank {info['bank']}")
                if "sides" in rule and info["side"] not in rule["sides"]:
                    report.error(where, f"{name} belongs on the {'/'.join(rule['sides'])} side")
                if rule.get("io_type", row["io_type"]) != row["io_type"]:
                    report.error(where, f"{name} must be {rule['io_type']}")
                if rule.get("direction", direction) != direction:
                    report.error(where, f"{name} must be an {rule['direction']}put")
                break
        else:
            report.error(where, f"no placement rule covers {port}")
        if row["io_type"] == "LVDS":
            negative = complement(device, pin)
            partner = [r for r in plan if r["pin"] == negative and r["pair"] == "negative"
                       and r["port"] == port and r["bit"] == row["bit"]]
            if row["pair"] != "positive" or negative is None or not partner:
                report.error(where, f"{name} needs a true pin (A or C) with its complement planned "
                                    f"as the negative pin")
            if direction == "out" and "OUTPUT_LVDS" not in info["enums"].get("BASE_TYPE", ()):
                report.error(where, f"{pin} (PIO {info['letter']}, bank {info['bank']}) has no true "
                                    f"LVDS output driver")
        elif row["pair"] != "single":
            report.error(where, f"{name} is {row['io_type']}, so it cannot be a pair member")
        for setting in row["attributes"].split():
            key, _, value = setting.partition("=")
            allowed = ATTRIBUTES.get(row["io_type"], {}).get(key)
            if allowed is None or value not in allowed:
                report.error(where, f"{setting} is not allowed with {row['io_type']}")
            elif key not in info["enums"]:
                report.error(where, f"{pin} has no {key} setting in the device data")
    for bank, supplies in bank_supply.items():
        if len(supplies) > 1:
            report.error("pin plan", f"bank {bank} mixes supplies {sorted(supplies)}")
    for port, (width, _) in ports.items():
        for bit in range(width):
            name = f"{port}[{bit}]" if width > 1 else port
            if name not in bits:
                report.error("pin plan", f"{name} has no pin")

    # Clock table
    port_clocks, net_clocks = {}, {}
    for clock, frequency, _source, constraint in clocks:
        kind, _, target = constraint.partition(" ")
        if kind == "port":
            port_clocks[target] = (clock, float(frequency))
        elif kind == "net":
            net_clocks[target] = (clock, float(frequency))
        elif kind != "derived":
            report.error("clock table", f"{clock}: constraint '{constraint}' is not port, net or derived")
    for port in port_clocks:
        if port not in bits or bits[port]["direction"] != "in":
            report.error("clock table", f"{port} is not an input pin of the plan")
    for port, row in bits.items():
        if row["clock_function"] and row["direction"] == "in" and port not in port_clocks:
            report.error("clock table", f"clock pin {port} has no clock")

    # LPF against all of the above
    located, buffered, frequencies, banks = {}, {}, {}, {}
    for where, verb, groups in parse_lpf(pathlib.Path(arguments.lpf).read_text(), report):
        if verb == "BANK":
            bank, supply = int(groups[0]), groups[1]
            if bank in banks:
                report.error(where, f"bank {bank} has a second supply line")
            banks[bank] = supply
            continue
        if verb == "FREQUENCY":
            kind, target, value = groups[0], groups[1], float(groups[2])
            table = port_clocks if kind == "PORT" else net_clocks
            if (kind, target) in frequencies:
                report.error(where, f"second frequency for {target}")
            frequencies[(kind, target)] = value
            if target not in table:
                report.error(where, f"{kind.lower()} {target} is not in the clock table")
            elif abs(table[target][1] - value) > 0.005:
                report.error(where, f"{target} at {value:g} MHz, the clock table says "
                                    f"{table[target][1]:g} MHz ({table[target][0]})")
            continue
        name = groups[0]
        if name not in bits:
            report.error(where, f"{name} is not a planned port")
            continue
        row = bits[name]
        if verb == "LOCATE":
            if name in located:
                report.error(where, f"{name} is located twice")
            located[name] = groups[1]
            if groups[1] != row["pin"]:
                info = device.get(groups[1])
                detail = f"bank {info['bank']}, PIO {info['letter']}" if info else "not a package pin"
                report.error(where, f"{name} on {groups[1]} ({detail}), the plan puts it on "
                                    f"{row['pin']} (bank {row['bank']})")
        else:
            if name in buffered:
                report.error(where, f"{name} has a second IOBUF line")
            settings = dict(item.split("=", 1) for item in groups[1].split())
            buffered[name] = settings
            expected = dict(item.split("=", 1) for item in row["attributes"].split())
            expected["IO_TYPE"] = row["io_type"]
            if settings != expected:
                report.error(where, f"{name} has {groups[1].strip()}, the plan says "
                                    f"{' '.join(f'{k}={v}' for k, v in sorted(expected.items()))}")
    for name, row in bits.items():
        if name not in located:
            report.error("lpf", f"{name} has no LOCATE line")
        if name not in buffered:
            report.error("lpf", f"{name} has no IOBUF line")
    for port in port_clocks:
        if ("PORT", port) not in frequencies:
            report.error("lpf", f"clock port {port} has no FREQUENCY line")
    for net in net_clocks:
        if ("NET", net) not in frequencies:
            report.error("lpf", f"clock net {net} has no FREQUENCY line")
    for bank, supplies in bank_supply.items():
        if bank not in banks:
            report.error("lpf", f"bank {bank} has no supply line")
        elif banks[bank] not in supplies:
            report.error("lpf", f"bank {bank} at {banks[bank]} V, the plan's standards need "
                                f"{'/'.join(sorted(supplies))} V")
    for bank in banks:
        if bank not in bank_supply:
            report.error("lpf", f"bank {bank} has a supply line but no pin")

    # Top-level ports of the synthesized design, when given
    if arguments.netlist:
        directions = {"input": "in", "output": "out", "inout": "inout"}
        design = json.loads(pathlib.Path(arguments.netlist).read_text())
        top = next((module for module in design["modules"].values()
                    if module.get("attributes", {}).get("top")), None)
        if top is None:
            report.error("netlist", "no top module")
        else:
            netlist_bits = {}
            for port, info in top["ports"].items():
                for bit in range(len(info["bits"])):
                    name = f"{port}[{bit}]" if len(info["bits"]) > 1 else port
                    netlist_bits[name] = directions[info["direction"]]
            for name in sorted(set(netlist_bits) - set(bits)):
                report.error("netlist", f"port {name} has no pin in the plan")
            for name in sorted(set(bits) - set(netlist_bits)):
                report.error("netlist", f"planned port {name} is not in the netlist")
            for name in sorted(set(bits) & set(netlist_bits)):
                if netlist_bits[name] != bits[name]["direction"]:
                    report.error("netlist", f"{name} is {netlist_bits[name]} in the netlist")

    for line in report.errors:
        print(line)
    if report.errors:
        print(f"check-constraints: FAIL, {len(report.errors)} errors in {arguments.lpf}")
        return 1
    print(f"check-constraints: PASS, {len(bits)} port bits on {len(plan)} pins, "
          f"{len(frequencies)} clock constraints, {len(banks)} banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
