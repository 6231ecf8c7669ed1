#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

GATE = "txagg_clock_gate"
CLOCKS = ["clk_core", "clk_noc", "clk_phy6", "clk_phy5", "clk_phy2", "clk_apb"]
RESETS = ["rst_core_n", "rst_noc_n", "rst_phy6_n", "rst_phy5_n", "rst_phy2_n", "rst_apb_n"]
REPORT_LIMIT = 20


# source reading
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def design_files(design_json, root):
    design = json.loads(Path(design_json).read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        files.append(path if path.is_absolute() else Path(root) / path)
    return files


def module_texts(files):
    modules = {}
    for path in files:
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def header_and_body(text):
    position = 0
    match = re.match(r"\s*#\s*\(", text)
    parameters = ""
    if match:
        open_index = text.index("(", match.start())
        close_index = balanced(text, open_index)
        parameters = text[open_index + 1:close_index]
        position = close_index + 1
    open_index = text.index("(", position)
    close_index = balanced(text, open_index)
    body = text[text.index(";", close_index) + 1:]
    return parameters, text[open_index + 1:close_index], body


DIMENSIONS = r"((?:\[[^\]]*\]\s*)*)"


def port_list(ports_text):
    ports = []
    direction = None
    for entry in split_top(ports_text):
        match = re.match(r"(?:(input|output|inout)\s+)?(?:(?:logic|reg|wire|bit)\s+)?(?:signed\s+)?" + DIMENSIONS
                         + r"(\w+)\s*" + DIMENSIONS + r"$", entry, flags=re.S)
        if not match:
            raise ValueError(f"port not understood: {entry}")
        direction = match.group(1) or direction
        ports.append({"direction": direction, "packed": match.group(2).strip(), "name": match.group(3),
                      "unpacked": match.group(4).strip()})
    return ports


def depth_at(body, position):
    text = body[:position]
    opened = len(re.findall(r"\b(?:begin|case|casez|casex|function|task|fork)\b", text))
    closed = len(re.findall(r"\b(?:end|endcase|endfunction|endtask|join|join_any|join_none)\b", text))
    return opened - closed


# registers: the *_q signals and every target of a nonblocking assignment, declared at module level, and the
# outputs, which carry the macros' read data
def registers(text):
    _, ports_text, body = header_and_body(text)
    declared = {}
    for port in port_list(ports_text):
        if port["direction"] == "output":
            declared[port["name"]] = port["unpacked"]
    local = set()
    for match in re.finditer(r"(?m)^\s*(?:logic|reg|bit)\b\s*(?:signed\s+)?" + DIMENSIONS + r"([^;]*);", body):
        names = {}
        for item in split_top(match.group(2)):
            item_match = re.match(r"(\w+)\s*" + DIMENSIONS, item)
            if item_match:
                names[item_match.group(1)] = item_match.group(2).strip()
        if depth_at(body, match.start()) == 0:
            declared.update(names)
        else:
            local.update(names)
    assigned = set(re.findall(r"(?:^|[;]|\bbegin\b|\belse\b|\)|:)\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", body, flags=re.M))
    outputs = {port["name"] for port in port_list(ports_text) if port["direction"] == "output"}
    chosen = {name: unpacked for name, unpacked in declared.items()
              if name.endswith("_q") or name in assigned or name in outputs}
    hidden = sorted(name for name in local - set(declared) if name.endswith("_q") or name in assigned)
    return chosen, hidden


def gated_modules(modules):
    return sorted(name for name, text in modules.items()
                  if name != GATE and re.search(r"\b" + GATE + r"\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, flags=re.S))


# renamed copies of a source tree
def write_copy(files, modules, prefix, folder, inject=()):
    folder.mkdir(parents=True, exist_ok=True)
    names = sorted((name for name in modules if name.startswith("txagg")), key=len, reverse=True)
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
    written = []
    for path in files:
        text = path.read_text()
        if inject:
            text = re.sub(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", lambda m: scope_note(m, inject), text, flags=re.S)
        text = pattern.sub(lambda m: prefix + m.group(1), text)
        target = folder / path.name
        target.write_text(text)
        written.append(str(target.resolve()))
    return written


def scope_note(match, inject):
    if match.group(1) not in inject:
        return match.group(0)
    note = f'  initial $display("SHADOW SCOPE {match.group(1)} %m");\n\n'
    return match.group(0)[:-len("endmodule")] + note + "endmodule"


# the wrapper: both copies on the same inputs, the gated copy drives the ports
def wrapper(top_text, checks, hidden, missing):
    parameters, ports_text, _ = header_and_body(top_text)
    ports = port_list(ports_text)
    parameter_names = re.findall(r"parameter\s+(?:\w+\s+)?(\w+)\s*=", parameters)
    outputs = [port for port in ports if port["direction"] == "output"]
    clocks = [name for name in CLOCKS if any(port["name"] == name for port in ports)]
    resets = [name for name in RESETS if any(port["name"] == name for port in ports)]
    lines = ["`timescale 1ns/1fs", "", "module txagg #("]
    lines.append(",\n".join(f"  {item.strip()}" for item in split_top(parameters)))
    lines.append(") (")
    lines.append(",\n".join(f"  {port['direction']} logic {port['packed']} {port['name']} {port['unpacked']}".rstrip()
                            for port in ports))
    lines += [");", ""]

    lines.append("  // reference outputs")
    for port in outputs:
        lines.append(f"  logic {port['packed']} reference_{port['name']} {port['unpacked']};".replace("  ;", ";"))
    lines.append("")

    lines.append("  // resets of both copies, with a pulse of our own on top")
    lines.append(f"  logic [{len(resets) - 1}:0] forced = '0;")
    for index, name in enumerate(resets):
        lines.append(f"  logic design_{name};")
        lines.append(f"  assign design_{name} = {name} & ~forced[{index}];")
    lines.append("")

    overrides = ", ".join(f".{name}({name})" for name in parameter_names)
    for prefix, instance in (("lp_", "u_lp"), ("ref_", "u_ref")):
        lines.append(f"  {prefix}txagg #({overrides}) {instance} (")
        connections = []
        for port in ports:
            name = port["name"]
            if name in resets:
                signal = f"design_{name}"
            elif port["direction"] == "output" and instance == "u_ref":
                signal = f"reference_{name}"
            else:
                signal = name
            connections.append(f"    .{name} ({signal})")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    lines += [
        "  int mismatches = 0;",
        "  longint samples = 0;",
        "",
        "  bit reported[string];",
        "",
        "  // each signal is shown once, at its first mismatch",
        "  function automatic void mismatch(input string signal, input string gated, input string reference);",
        "    mismatches++;",
        f"    if (!reported.exists(signal) && reported.num() < {REPORT_LIMIT})",
        '      $display("SHADOW MISMATCH %0.3f ns %s gated %s reference %s", $realtime, signal, gated, reference);',
        "    reported[signal] = 1;",
        "  endfunction",
        "",
    ]

    lines.append("  function automatic void compare_outputs();")
    for port in outputs:
        name = port["name"]
        lines.append(f"    if ({name} !== reference_{name})")
        lines.append(f'      mismatch("{name}", $sformatf("%h", {name}), $sformatf("%h", reference_{name}));')
    lines += ["  endfunction", ""]

    lines.append("  function automatic void compare_registers();")
    for path, name, unpacked in checks:
        gated, reference = f"u_lp.{path}.{name}", f"u_ref.{path}.{name}"
        label = f"{path}.{name}"
        if unpacked.count("[") == 1:
            lines.append(f"    if ({gated} !== {reference})")
            lines.append(f"      for (int i = 0; i < $size({gated}); i++)")
            lines.append(f"        if ({gated}[i] !== {reference}[i])")
            lines.append(f'          mismatch($sformatf("{label}[%0d]", i), $sformatf("%h", {gated}[i]), '
                         f'$sformatf("%h", {reference}[i]));')
        elif unpacked:
            lines.append(f"    if ({gated} !== {reference})")
            lines.append(f'      mismatch("{label}", "(array)", "(array)");')
        else:
            lines.append(f"    if ({gated} !== {reference})")
            lines.append(f'      mismatch("{label}", $sformatf("%h", {gated}), $sformatf("%h", {reference}));')
    lines += ["  endfunction", ""]

    lines.append("  // a register counts as loaded when it holds a known one bit")
    lines.append("  function automatic int loaded_registers();")
    lines.append("    int count = 0;")
    for path, name, unpacked in checks:
        gated = f"u_lp.{path}.{name}"
        if unpacked.count("[") == 1:
            lines.append("    begin")
            lines.append("      bit found = 0;")
            lines.append(f"      for (int i = 0; i < $size({gated}); i++)")
            lines.append(f"        found |= (|{gated}[i]) === 1'b1;")
            lines.append("      count += found;")
            lines.append("    end")
        elif not unpacked:
            lines.append(f"    count += (|{gated}) === 1'b1;")
    lines += ["    return count;", "  endfunction", ""]

    lines.append("  // compared half a picosecond after every clock edge, when the edge has settled and nothing else moves")
    sensitivity = " or ".join(f"posedge {name}" for name in clocks)
    lines += [
        f"  always @({sensitivity}) begin",
        "    #0.0005;",
        "    samples++;",
        "    compare_outputs();",
        "    compare_registers();",
        "  end",
        "",
    ]

    lines.append("  // resets as the design sees them")
    all_high = " & ".join(f"design_{name}" for name in resets)
    for index, name in enumerate(resets):
        others = " & ".join(f"design_{other}" for other in resets if other != name) or "1'b1"
        lines += [
            f"  always @(negedge design_{name})",
            f"    if (design_{name} === 1'b0 && $realtime > 200.0)",
            f'      $display("SHADOW RESET %s asserted at %0.3f ns%s%s: %0d of {len(checks)} gated registers loaded", '
            f'"{name}", $realtime, ({others}) === 1\'b1 ? " alone" : " with others", '
            f'forced[{index}] ? " (forced)" : "", loaded_registers());',
            f"  always @(posedge design_{name})",
            f"    if ($realtime > 200.0)",
            f'      $display("SHADOW RESET %s released at %0.3f ns: %0d of {len(checks)} gated registers loaded", '
            f'"{name}", $realtime, loaded_registers());',
        ]
    lines.append("")

    lines.append("  // a reset of our own: +shadow_reset=NAME +shadow_reset_at=NS +shadow_reset_ns=NS")
    lines += [
        "  initial begin",
        "    string name;",
        "    real at;",
        "    real length;",
        "    int index;",
        "    $timeformat(-12, 0, \"\", 0);",
        '    if ($value$plusargs("shadow_reset=%s", name)) begin',
        "      index = -1;",
    ]
    for index, reset in enumerate(resets):
        short = reset[len("rst_"):-len("_n")]
        lines.append(f'      if (name == "{short}") index = {index};')
    lines += [
        "      if (index < 0) begin",
        '        $display("SHADOW MISMATCH unknown reset %s", name);',
        "        mismatches++;",
        "      end else begin",
        '        if (!$value$plusargs("shadow_reset_at=%f", at))',
        "          at = 20000.0;",
        '        if (!$value$plusargs("shadow_reset_ns=%f", length))',
        "          length = 100.0;",
        "",
        "        // off the picosecond grid, so that no clock edge meets the reset's edges",
        "        #(at + 0.0003);",
        "        forced[index] = 1'b1;",
        "        #(length);",
        "        forced[index] = 1'b0;",
        "      end",
        "    end",
        "  end",
        "",
    ]

    lines += [
        "  final begin",
        "    if (mismatches == 0 && samples > 0)",
        f'      $display("SHADOW PASS (%0d samples, {len(outputs)} outputs, {len(checks)} gated registers)", samples);',
        "    else",
        '      $display("SHADOW FAIL (%0d mismatches in %0d samples)", mismatches, samples);',
        "  end",
        "",
        "endmodule",
    ]
    notes = [f"// gated register {item} is not compared: declared inside a block" for item in hidden]
    notes += [f"// gated register {item} is not compared: the reference lacks it" for item in missing]
    return "\n".join(notes + ([""] if notes else []) + lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["copies", "wrapper"])
    parser.add_argument("--gated", required=True, help="design file of the gated sources")
    parser.add_argument("--reference", required=True, help="folder of the reference sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scopes", help="log of the scope run")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    gated_files = design_files(arguments.gated, ".")
    reference_files = design_files(Path(arguments.reference) / "design.json", arguments.reference)
    gated = module_texts(gated_files)
    reference = module_texts(reference_files)
    chosen = gated_modules(gated)

    if arguments.stage == "copies":
        lists = {
            "gated": write_copy(gated_files, gated, "lp_", out / "gated"),
            "reference": write_copy(reference_files, reference, "ref_", out / "reference"),
            "scopes": write_copy(gated_files, gated, "lp_", out / "scopes", inject=set(chosen)),
        }
        for name, files in lists.items():
            (out / f"{name}.files").write_text("\n".join(files) + "\n")
        (out / "scopes_top.sv").write_text("module shadow_scopes;\n\n  lp_txagg u_design ();\n\nendmodule\n")
        print(f"shadow: {len(chosen)} modules hold a clock gate: {' '.join(chosen) or 'none'}")
        return 0

    instances = {}
    for line in Path(arguments.scopes).read_text().splitlines():
        match = re.match(r"SHADOW SCOPE lp_(\w+) shadow_scopes\.u_design\.(\S+)", line)
        if match:
            instances.setdefault(match.group(1), []).append(match.group(2))
    checks, hidden, missing = [], [], []
    for module in chosen:
        mine, inside = registers(gated[module])
        theirs, _ = registers(reference[module]) if module in reference else ({}, [])
        hidden += [f"{module}.{name}" for name in inside]
        for name, unpacked in sorted(mine.items()):
            if name not in theirs:
                missing.append(f"{module}.{name}")
                continue
            for path in sorted(instances.get(module, [])):
                checks.append((path, name, unpacked))
    (out / "shadow_txagg.sv").write_text(wrapper(gated["txagg"], checks, hidden, missing))
    with open(out / "registers.txt", "w") as listing:
        for path, name, unpacked in checks:
            listing.write(f"{path}.{name}{unpacked}\n")
    paths = sum(len(instances.get(module, [])) for module in chosen)
    print(f"shadow: {len(checks)} registers compared in {paths} gated instances"
          + (f", {len(missing)} only in the gated copy" if missing else "")
          + (f", {len(hidden)} inside blocks not compared" if hidden else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
