#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


# the gating patch split into files and hunks
def sections(text):
    files = re.split(r"(?m)^(?=diff )", text)
    result = []
    for chunk in files:
        if not chunk.strip():
            continue
        head, *hunks = re.split(r"(?m)^(?=@@ )", chunk)
        result.append((head, hunks))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="copy of the gated sources, changed in place")
    parser.add_argument("--gating", required=True, help="the patch that added release 1.3's gates")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    # The port repairs changed the write enable of the window's bitmap instance, inside a hunk of the gating patch.
    # That hunk is left out of the reversal, and its one gated line, the instance's test enable, is taken out here.
    kept, dropped = [], 0
    for head, hunks in sections(Path(arguments.gating).read_text()):
        if "b/rtl/txagg_window.sv" in head:
            before = len(hunks)
            hunks = [hunk for hunk in hunks if "txagg_window_bitmap u_bitmap (" not in hunk]
            dropped += before - len(hunks)
        kept.append(head + "".join(hunks))
    if dropped != 1:
        print(f"reference: expected one hunk of the bitmap instance, found {dropped}", file=sys.stderr)
        return 1
    reverse = folder / "ungate.patch"
    reverse.write_text("".join(kept))
    subprocess.run(["patch", "-s", "-t", "-R", "-p1", "-d", str(folder), "-i", reverse.name], check=True)

    window = folder / "rtl" / "txagg_window.sv"
    text = window.read_text()
    instance = re.search(r"txagg_window_bitmap u_bitmap \((.*?)\);", text, flags=re.S)
    if not instance:
        print("reference: bitmap instance not found", file=sys.stderr)
        return 1
    body = instance.group(1)
    cleaned = re.sub(r"\n\s*\.test_enable\s*\(test_enable\),", "", body)
    if cleaned == body or "test_enable" in cleaned:
        print("reference: the bitmap instance's test enable was not found once", file=sys.stderr)
        return 1
    text = text[:instance.start(1)] + cleaned + text[instance.end(1):]
    if re.search(r"\btest_enable\b", text):
        print("reference: the window still names a test enable", file=sys.stderr)
        return 1
    window.write_text(text)
    print(f"reference: release 1.3's gates taken out of {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
