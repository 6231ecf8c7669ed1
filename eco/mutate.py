#!/usr/bin/env python3
"""Plants one named bug in the new logic of the patched RTL (build/smpdu/src/rtl) for the ECO's fault checks.

usage: eco/mutate.py NAME [SOURCE_DIR]
Each bug replaces one exact text; a text that is not found exactly once is an error, so a bug is never left out.
"""

import sys
from pathlib import Path

MUTANTS = {
    "any_count": [("txagg_frame_context.sv", "single <= smpdu && header_fields[31:24] == 8'd1;", "single <= smpdu;")],
    "count_two": [("txagg_frame_context.sv", "header_fields[31:24] == 8'd1;", "header_fields[31:24] == 8'd2;")],
    "reset_set": [("txagg_regs_core.sv", "smpdu_q <= 1'b0;", "smpdu_q <= 1'b1;")],
    "read_zero": [("txagg_regs_core.sv", "{30'd0, smpdu_q, enable_q}", "{31'd0, enable_q}")],
    "crc_without_eof": [("txagg_frame_crc8.sv", "total[13:12], 1'b0, eof};", "total[13:12], 1'b0, 1'b0};"),
                        ("txagg_frame_crc8.sv", "assign delimiter = {SIGNATURE, crc, header};",
                         "assign delimiter = {SIGNATURE, crc, header[15:1], header[0] | eof};")],
    "radio_zero": [("txagg_frame.sv", "s0_eof <= |(grant & {plan_eof[2], plan_eof[1], plan_eof[0]});",
                    "s0_eof <= plan_eof[0];")],
    "cut_lost": [("txagg_phy_port.sv", "cut_q <= ~phy_core_rst_n | (cut_q & word_valid_q & ~take & ~abort_beat_q);",
                  "cut_q <= 1'b0;")],
    "word_kept": [("txagg_phy_port.sv", "assign fifo_ready = ~cut & (~word_valid_q | word_done) & ~abort_beat_q;",
                   "assign fifo_ready = phy_core_rst_n & (~word_valid_q | word_done) & ~abort_beat_q;")],
}


def main():
    name = sys.argv[1]
    source = Path(sys.argv[2] if len(sys.argv) > 2 else "build/smpdu/src/rtl")
    if name not in MUTANTS:
        sys.exit(f"mutate: no mutant {name}; known: {', '.join(MUTANTS)}")
    for file_name, old, new in MUTANTS[name]:
        path = source / file_name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutate: {path} holds '{old}' {text.count(old)} times, not once")
        path.write_text(text.replace(old, new))
        print(f"mutate: {name} planted in {path}")


if __name__ == "__main__":
    main()
