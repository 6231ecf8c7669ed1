#!/usr/bin/env python3
"""Prints each macro clock pin's share of active cycles on the workload, read from the activity that sign-off's
power check recorded (activity/activity.tcl of its run): the share of time for which the pin's enable is high (the
chip enable of a single-port macro, the write or read enable of a two-clock one), with the toggle rate of the
clock pin. Lines other than the activity rows are passed over. Exits 1 when a macro lacks a pin or an activity
row cannot be read."""

import re
import sys
from collections import defaultdict

PINS = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
ROW = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')

if len(sys.argv) != 2:
    sys.exit("usage: macro_activity.py activity.tcl")
activity = {}
with open(sys.argv[1]) as handle:
    for line in handle:
        if not line.startswith('set "::so::activity('):
            continue
        match = ROW.match(line.strip())
        if not match:
            sys.exit(f"macro_activity: cannot read '{line.strip()[:80]}'")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))

macros = defaultdict(dict)
for name in activity:
    head, _, pin = name.rpartition(".")
    if pin in PINS:
        macros[head][pin] = name
rows = []
for macro, pins in sorted(macros.items()):
    for clock, enable in PINS.items():
        if clock not in pins:
            continue
        enable_name = f"{macro}.{enable}"
        if enable_name not in activity:
            sys.exit(f"macro_activity: {macro} has {clock} but no {enable}")
        toggles, _ = activity[pins[clock]]
        _, share = activity[enable_name]
        rows.append((macro, clock, toggles / 2e6, 100 * share))
if not rows:
    sys.exit("macro_activity: no macro clock pin found")
print(f"{'macro':<48} {'pin':<5} {'clock MHz':>9} {'active %':>9}")
for macro, clock, rate, share in rows:
    print(f"{macro:<48} {clock:<5} {rate:9.1f} {share:9.2f}")
