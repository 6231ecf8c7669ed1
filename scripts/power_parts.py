#!/usr/bin/env python3
"""Sums sign-off's power/instances.tsv by unit, by kind of cell and by macro.

Registers, macros and other named cells keep the unit of their instance name (u_sched, u_fetch and so on).
Synthesis leaves its gates unnamed (_123_), and the flow names its own cells by their purpose, so those are
counted by kind instead: the clock trees and gates, hold and repair buffers, spare sets, scan lockups, and the
unnamed logic. The stated power of the macros (power.macro_mw of the limits) is not in the file and is added by
sign-off on top of these sums. Exits 1 when the file cannot be read."""

import argparse
import re
import sys
from collections import defaultdict

MACROS = ("fakeram", "fakeregfile")
KINDS = [
    ("clock tree", r"^(clkbuf_|clk_core_centre|clk_[a-z0-9]+_delay)"),
    ("hold buffers", r"^(hold|eco_hold)"),
    ("repair buffers", r"^(rebuffer|remap|load_slew|input|output|split|wire)"),
    ("spare sets", r"^spare_"),
    ("scan lockups", r"^scan_lockup_"),
    ("unnamed logic", r"^_"),
    ("fill and taps", r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)"),
]


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_parts: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_parts: {path}:{number}: cannot read '{line.strip()}'")
            try:
                rows.append((fields[0], fields[1], *(float(value) * 1e3 for value in fields[2:])))
            except ValueError:
                sys.exit(f"power_parts: {path}:{number}: cannot read '{line.strip()}'")
    if not rows:
        sys.exit(f"power_parts: {path} holds no instance")
    return rows


def kind_of(instance, cell):
    if cell.startswith(MACROS):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    for kind, pattern in KINDS:
        if re.match(pattern, instance):
            return kind
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "named logic"


def unit_of(instance):
    match = re.match(r"^(u_[a-z]+|g_[a-z_]+)", instance)
    return match.group(1) if match else None


def table(title, sums, total):
    print(f"\n{title:<28} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
    for name, values in sorted(sums.items(), key=lambda item: -item[1][3]):
        print(f"{name:<28} {values[0]:9.2f} {values[1]:9.2f} {values[2]:8.2f} {values[3]:9.2f} {100 * values[3] / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    arguments = parser.parse_args()
    rows = read(arguments.instances)
    total = [sum(row[index] for row in rows) for index in range(2, 6)]
    print(f"instances {len(rows)}: internal {total[0]:.2f} mW, switching {total[1]:.2f} mW, "
          f"leakage {total[2]:.2f} mW, total {total[3]:.2f} mW (Liberty; the stated macro power comes on top)")

    by_kind = defaultdict(lambda: [0.0] * 4)
    by_unit = defaultdict(lambda: [0.0] * 4)
    by_macro = defaultdict(lambda: [0.0] * 4)
    for instance, cell, *values in rows:
        kind = kind_of(instance, cell)
        unit = unit_of(instance) if kind in ("registers", "macros", "clock gates", "named logic") else None
        for index, value in enumerate(values):
            by_kind[kind][index] += value
            by_unit[unit or f"({kind})"][index] += value
            if kind == "macros":
                by_macro[f"{instance} {cell}"][index] += value
    table("kind", by_kind, total[3])
    table("unit", by_unit, total[3])
    table("macro", by_macro, total[3])


if __name__ == "__main__":
    main()
