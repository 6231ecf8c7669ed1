#!/usr/bin/env python3
"""Prints the cells of a flat synthesized netlist of txagg by unit, as a reStructuredText table for doc/plan.rst.
Registers and macros belong to the unit in their instance name. A combinational cell belongs to the unit of the
register, macro or output port that its output reaches through the fewest combinational cells, and a tie goes to
the unit with more such shortest paths, then to the unit listed first."""

import argparse
import glob
import gzip
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

UNITS = ("u_fetch", "u_sched", "u_pack", "u_window", "u_staging", "u_frame", "u_phy6", "u_phy5", "u_phy2",
         "u_regs", "u_rxdma")
RESETS = "reset synchronizers"
TOP = "top"
PORTS = "ports"
UNREACHED = "unreached"

SEQUENTIAL = re.compile(r"DFF|SDF|DHL|DLL|ICG")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
GENERATE = re.compile(r"g_\w+(\[\d+\])?$")

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
SELECT = r"\[(\d+)(?::(\d+))?\]"
MODULE = re.compile(rf"module\s+({IDENT})\s*\(")
DECLARATION = re.compile(rf"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?({IDENT}(?:\s*,\s*{IDENT})*)\s*;$")
INSTANCE = re.compile(rf"([A-Za-z_][\w$]*)\s+({IDENT})\s*\($")
SIMPLE_PIN = re.compile(r"\.([A-Za-z_]\w*)\(([A-Za-z_][\w$]*(?:\[\d+\])?)\),?$")
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\((.*)\)\s*,?$")
ASSIGN = re.compile(r"assign\s+(.+?)\s*=\s*(.+?)\s*;$")
TERM = re.compile(rf"\s*(?:({IDENT})\s*(?:{SELECT})?|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+))\s*")
LIBERTY = re.compile(r"^\s*(cell|pin|pg_pin|bus|area|direction|ff|latch|clock_gating_integrated_cell)\s*"
                     r"(?:\(\s*\"?([^\")]*)\"?\s*\)|:[ \t]*\"?([^;\"\n]*)\"?)", re.M)

RULE = ("Registers and SRAM macros are counted in the unit of their instance name. A combinational cell "
        "is counted in the unit of the register, macro or output port that its output reaches through the "
        "fewest combinational cells, and a tie goes to the unit with more such shortest paths, then to the unit "
        "listed first. An output port counts for the unit named by its prefix (phy6_data for u_phy6) and "
        "otherwise for ports.")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.aliases = []
        self.types = []
        self.names = []
        self.pins = []


def expand(name, first, last, widths):
    name = name.rstrip()
    if first is not None:
        first = int(first)
        last = first if last is None else int(last)
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    if name in widths:
        high, low = widths[name]
        step = 1 if low >= high else -1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def nets_of(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression[0] == "{":
        if expression[-1] != "}":
            raise NetlistError(f"cannot read concatenation '{expression[:60]}'")
        body = expression[1:-1]
        nets = []
        position = 0
        while True:
            match = TERM.match(body, position)
            if not match or match.end() == position:
                raise NetlistError(f"cannot read '{body[position:position + 60]}' in a concatenation")
            if match.group(1):
                nets += expand(match.group(1), match.group(2), match.group(3), widths)
            position = match.end()
            if position == len(body):
                return nets
            if body[position] != ",":
                raise NetlistError(f"cannot read '{body[position:position + 60]}' in a concatenation")
            position += 1
    match = TERM.fullmatch(expression)
    if not match:
        raise NetlistError(f"cannot read connection '{expression[:60]}'")
    if match.group(1):
        return expand(match.group(1), match.group(2), match.group(3), widths)
    return []


def read_netlist(path):
    netlist = Netlist()
    state = "outside"
    resume = None
    instance = None
    number = 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if state == "comment":
                    if "*/" in text:
                        state = resume
                    continue
                if not text or text.startswith("//") or (text.startswith("(*") and text.endswith("*)")):
                    continue
                if text.startswith("/*"):
                    if "*/" not in text:
                        resume, state = state, "comment"
                    elif not text.endswith("*/"):
                        raise NetlistError("text after a comment")
                    continue

                # cell pins
                if state == "instance":
                    match = SIMPLE_PIN.match(text)
                    if match:
                        pin, net = match.groups()
                        nets = [net] if "[" in net or net not in netlist.widths else expand(net, None, None,
                                                                                         netlist.widths)
                        instance.append((pin, nets))
                        continue
                    if text == ");":
                        netlist.pins.append(instance)
                        state = "body"
                        continue
                    match = PIN.match(text)
                    if not match:
                        raise NetlistError(f"cannot read pin '{text[:60]}'")
                    instance.append((match.group(1), nets_of(match.group(2), netlist.widths)))
                    continue

                if state == "header":
                    if text.endswith(");"):
                        state = "body"
                    continue
                if state == "outside":
                    match = MODULE.match(text)
                    if not match:
                        raise NetlistError(f"expected a module, found '{text[:60]}'")
                    if netlist.module:
                        raise NetlistError(f"second module {match.group(1)}; the netlist must be flat")
                    netlist.module = match.group(1)
                    state = "body" if text.endswith(");") else "header"
                    continue

                # module body
                if text == "endmodule":
                    state = "outside"
                    continue
                match = DECLARATION.match(text)
                if match:
                    kind, high, low, names = match.groups()
                    for name in re.split(r"\s*,\s*", names):
                        name = name.rstrip()
                        if high is not None:
                            netlist.widths[name] = (int(high), int(low))
                        bits = expand(name, None, None, netlist.widths)
                        if kind == "input":
                            netlist.inputs += bits
                        elif kind == "output":
                            netlist.outputs += bits
                        elif kind == "inout":
                            raise NetlistError(f"inout port {name}")
                    continue
                match = ASSIGN.match(text)
                if match:
                    left = nets_of(match.group(1), netlist.widths)
                    right = nets_of(match.group(2), netlist.widths)
                    if right and len(left) != len(right):
                        raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                    netlist.aliases += zip(left, right)
                    continue
                match = INSTANCE.match(text)
                if match:
                    netlist.types.append(match.group(1))
                    netlist.names.append(match.group(2).rstrip().lstrip("\\"))
                    instance = []
                    state = "instance"
                    continue
                raise NetlistError(f"cannot read '{text[:60]}'")
    except NetlistError as error:
        raise NetlistError(f"{path}:{number}: {error}")
    if state != "outside" or not netlist.module:
        raise NetlistError(f"{path}:{number}: the file ends inside {netlist.module or 'nothing'}; it is cut short")
    return netlist


def read_liberty(directory, types):
    paths = set()
    for kind in types:
        match = STANDARD.search(kind)
        if match:
            threshold = THRESHOLDS[match.group(1)]
            paths.update(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{threshold}_TT_*.lib*")))
        else:
            paths.add(os.path.join(directory, f"{kind}.lib"))

    cells = {}
    for path in sorted(paths):
        if not os.path.exists(path):
            raise NetlistError(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            key, group, value = match.groups()
            if key == "cell":
                cell = None if group in cells else cells.setdefault(group, {"area": None, "pins": {},
                                                                            "sequential": False})
                pin = None
            elif cell is None:
                continue
            elif key == "area" and cell["area"] is None:
                cell["area"] = float(value)
            elif key in ("pin", "bus"):
                pin = group
            elif key == "pg_pin":
                pin = None
            elif key == "direction" and pin is not None:
                cell["pins"][pin] = value.strip()
            elif key in ("ff", "latch", "clock_gating_integrated_cell"):
                cell["sequential"] = True
    return cells, len(paths)


def unit_of(name):
    parts = name.split(".")[:-1]
    while parts and GENERATE.match(parts[0]):
        parts.pop(0)
    if not parts:
        return TOP
    if parts[0].startswith("u_rst_"):
        return RESETS
    return parts[0]


def port_unit(net, units):
    unit = "u_" + net.split("[")[0].split("_")[0]
    return unit if unit in units else PORTS


def attribute(netlist, liberty):
    count = len(netlist.types)
    classes = []
    for kind in netlist.types:
        if not STANDARD.search(kind):
            classes.append("macro")
        elif SEQUENTIAL.search(kind) or (liberty and liberty[kind]["sequential"]):
            classes.append("register")
        else:
            classes.append("logic")

    # canonical nets after assigns
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent.get(net, net)
        return root

    for left, right in netlist.aliases:
        parent[find(left)] = find(right)

    # drivers and loads
    drivers = {}
    inputs = [[] for _ in range(count)]
    for net in netlist.inputs:
        drivers[find(net)] = -1
    for index in range(count):
        kind = netlist.types[index]
        directions = liberty[kind]["pins"] if liberty else None
        for pin, nets in netlist.pins[index]:
            if directions is not None:
                if pin not in directions:
                    raise NetlistError(f"{netlist.names[index]}: {kind} has no pin {pin} in the Liberty")
                output = directions[pin] == "output"
            else:
                output = pin in OUTPUT_PINS or pin.endswith("_out")
            for net in nets:
                net = find(net) if parent else net
                if output:
                    if net in drivers:
                        raise NetlistError(f"net {net} has a second driver, {netlist.names[index]}")
                    drivers[net] = index
                else:
                    inputs[index].append(net)

    # units and their order
    labels = [None] * count
    for index in range(count):
        if classes[index] != "logic":
            labels[index] = unit_of(netlist.names[index])
    named = set(label for label in labels if label)
    extra = sorted(named - set(UNITS) - {RESETS, TOP})
    order = list(UNITS) + [RESETS] + extra + [TOP, PORTS, UNREACHED]
    rank = {unit: position for position, unit in enumerate(order)}

    # backward walk from every endpoint, one level of logic at a time
    weights = [0] * count
    frontier = defaultdict(Counter)

    def reach(net, unit, weight):
        driver = drivers.get(net, -1)
        if driver >= 0 and labels[driver] is None:
            frontier[driver][unit] += weight

    for index in range(count):
        if classes[index] != "logic":
            for net in inputs[index]:
                reach(net, labels[index], 1)
    for net in netlist.outputs:
        reach(find(net) if parent else net, port_unit(net, named | set(UNITS)), 1)
    while frontier:
        level, frontier = frontier, defaultdict(Counter)
        for index, tally in level.items():
            unit = min(tally, key=lambda name: (-tally[name], rank[name]))
            labels[index] = unit
            weights[index] = tally[unit]
        for index in level:
            for net in inputs[index]:
                reach(net, labels[index], weights[index])

    for index in range(count):
        if labels[index] is None:
            labels[index] = UNREACHED
    return classes, labels, order


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def report(path, netlist, liberty, files, classes, labels, order):
    counts = defaultdict(Counter)
    areas = Counter()
    macros = defaultdict(Counter)
    for kind, unit, cell_class in zip(netlist.types, labels, classes):
        counts[unit][cell_class] += 1
        if cell_class == "macro":
            macros[unit][kind] += 1
        elif liberty:
            if liberty[kind]["area"] is None:
                raise NetlistError(f"{kind} has no area in the Liberty")
            areas[unit] += liberty[kind]["area"]

    total = len(netlist.types)
    counted = sum(sum(tally.values()) for tally in counts.values())
    if counted != total or total != len(netlist.pins):
        raise NetlistError(f"{path}: rows add up to {counted:,} cells, the netlist holds {len(netlist.pins):,}")

    header = ["Unit", "Registers", "Logic", "Macros", "Total", "Share"] + (["Area (um2)"] if liberty else [])
    rows = []
    sums = Counter()
    for unit in order:
        tally = counts.get(unit)
        if not tally and unit not in UNITS:
            continue
        tally = tally or Counter()
        cells = sum(tally.values())
        row = [unit, f"{tally['register']:,}", f"{tally['logic']:,}", f"{tally['macro']:,}", f"{cells:,}",
               f"{100 * cells / total:.1f}%"]
        if liberty:
            row.append(f"{areas[unit]:,.1f}")
        rows.append(row)
        sums.update(tally)
    row = ["total", f"{sums['register']:,}", f"{sums['logic']:,}", f"{sums['macro']:,}", f"{total:,}", "100.0%"]
    if liberty:
        row.append(f"{sum(areas.values()):,.1f}")
    rows.append(row)

    lines = [f".. generated by scripts/unit_cells.py from {path}",
             f".. ({total:,} cells in module {netlist.module})", ""]
    lines += table(header, rows)
    lines.append("")
    footer = RULE
    if liberty:
        footer += (f" Area is the standard-cell area of the registers and logic, from the TT Liberty files "
                   f"({files} read), and leaves out the macros.")
    else:
        footer += " The Liberty files were not read, so pin directions come from pin names and area is left out."
    lines += textwrap.wrap(footer, 79)
    lines.append("")
    macro_rows = [[unit, kind, str(number)] for unit in order for kind, number in sorted(macros[unit].items())]
    macro_rows.append(["total", "", str(sums["macro"])])
    lines += table(["Unit", "Macro", "Count"], macro_rows)
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/lib/NLDM"),
                        help="folder of the ASAP7 Liberty files (default: the platform's NLDM folder)")
    parser.add_argument("--no-liberty", action="store_true",
                        help="take pin directions from pin names and leave out the area")
    parser.add_argument("--expect", type=int, help="cell count that the netlist must hold")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist)
        liberty, files = None, 0
        if not arguments.no_liberty:
            liberty, files = read_liberty(arguments.liberty, set(netlist.types))
            missing = sorted(set(netlist.types) - set(liberty))
            if missing:
                raise NetlistError(f"{len(missing)} cell types not in the Liberty, such as {missing[0]}")
        if arguments.expect is not None and arguments.expect != len(netlist.types):
            raise NetlistError(f"{arguments.netlist}: {len(netlist.types):,} cells, expected {arguments.expect:,}")
        classes, labels, order = attribute(netlist, liberty)
        report(arguments.netlist, netlist, liberty, files, classes, labels, order)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"unit_cells: {error}")


if __name__ == "__main__":
    main()
