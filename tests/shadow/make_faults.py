#!/usr/bin/env python3
import difflib
import re
import sys
from pathlib import Path

SOURCE = Path("build/lp/src/rtl")

GATE_WITHOUT_RESET = """\
Deliberate test bug, not a fix: the clock gate of each window session leaves the core reset out of its
enable. A session that holds active or pending when rst_core_n comes alone keeps both bits through the
reset, since its flops see no clock edge while the reset is low, so a block-ack result after the reset
still finds its session open against the core reset's specification.
"""

RING_GATED = """\
Deliberate test bug, not a fix: the scheduler's summary ring gets a clock gate of its own, open only
while the scheduler is away from IDLE, while its head counter head_group_q keeps counting every cycle.
In the idle cycles the ring stands still and the counter runs on, so the ring no longer lines up with
the group the counter names and the scheduler reads other stations' entries.
"""


def patch_text(name, old, new, header):
    lines = difflib.unified_diff(old.splitlines(keepends=True), new.splitlines(keepends=True),
                                 fromfile=f"a/{SOURCE}/{name}", tofile=f"b/{SOURCE}/{name}")
    body = "".join(lines)
    if not body:
        raise SystemExit(f"{name}: the change did not apply to the current sources")
    return header + "\n" + f"diff -u a/{SOURCE}/{name} b/{SOURCE}/{name}\n" + body


def gate_without_reset():
    name = "txagg_window_sessions.sv"
    old = (SOURCE / name).read_text()
    new, count = re.subn(r"(assign\s+load\s*=\s*)~rst_n\s*\n\s*\|\s*", r"\1", old)
    if count != 1:
        raise SystemExit(f"{name}: no session gate enable that starts with ~rst_n")
    return patch_text(name, old, new, GATE_WITHOUT_RESET)


def ring_gated():
    name = "txagg_sched.sv"
    old = (SOURCE / name).read_text()
    ring = re.search(r"  always_ff @\(posedge clk\) begin\n(    for \(int position = 0;[^\n]*\n"
                     r"      ring_q\[position\] <= ~ring_q\[position\+1\];)", old)
    if not ring:
        raise SystemExit(f"{name}: the ring's shift was not found")
    gate = ("  logic ring_clk;\n\n"
            "  txagg_clock_gate u_ring_gate (\n"
            "    .clk         (clk),\n"
            "    .enable      (state_q != IDLE),\n"
            "    .test_enable (test_enable),\n"
            "    .gated_clk   (ring_clk)\n"
            "  );\n\n"
            "  always_ff @(posedge ring_clk) begin\n")
    new = old[:ring.start()] + gate + old[ring.start(1):]
    return patch_text(name, old, new, RING_GATED)


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "tests/cases")
    out.mkdir(parents=True, exist_ok=True)
    (out / "fault_gate_without_reset.patch").write_text(gate_without_reset())
    (out / "fault_ring_gated.patch").write_text(ring_gated())
    print(f"faults written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
