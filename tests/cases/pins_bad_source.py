# python3 tests/cases/pins_bad_source.py FLOORPLAN.def OUT_DIR
# Bad inputs for the pin copy of flow/floorplan.tcl (PIN_SOURCE), each made from a good floorplan DEF: one with a
# signal pin left out, and one with a pin placed in another orientation. The floorplan must stop on both.
import os
import re
import sys

source, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)

header = []
pins = []
with open(source) as handle:
    for line in handle:
        if line.startswith("PINS "):
            break
        header.append(line)
    text = ""
    for line in handle:
        if line.startswith("END PINS"):
            break
        text += line
pins = [entry + ";\n" for entry in text.split(";\n") if entry.strip()]
signal = [index for index, entry in enumerate(pins) if "+ SPECIAL" not in entry]
if len(signal) < 2:
    sys.exit(f"pins_bad_source: {source} has no signal pins")


def write(name, entries):
    with open(os.path.join(out_dir, name), "w") as target:
        target.writelines(header)
        target.write(f"PINS {len(entries)} ;\n")
        target.writelines(entries)
        target.write("END PINS\nEND DESIGN\n")
    print(f"pins_bad_source: wrote {name}")


# one signal pin missing
dropped = signal[len(signal) // 2]
write("pin_missing.def", [entry for index, entry in enumerate(pins) if index != dropped])

# one signal pin turned
turned = list(pins)
turned[signal[0]] = re.sub(r"\) N ;", ") S ;", turned[signal[0]])
write("pin_turned.def", turned)
