#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesised one.

usage: cone_patch.py ROUTED.v NEW.v LIB_DIR OUT_DIR

Both netlists are simulated on the same random values at the register outputs, macro outputs and input ports,
which pair by name. Every register data pin, macro input and output port whose function differs, and every
register that only the new netlist has, takes its fan-in cone from the new netlist. A net of the cone whose
values equal those of a routed net is taken from the layout instead, so that only new logic is added.
OUT_DIR receives patch.tcl (the edits, in odb commands, for the ECO stage) and patch.txt (what changed).
"""

import gzip
import random
import re
import sys
from pathlib import Path

PATTERNS = 8192
# a routed net is reused only where both values occur often enough for a chance match to be ruled out
BALANCE = 0.02

MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64",
          "fakeregfile_64x64"}


# libraries
def read_functions(lib_dir):
    functions = {}
    directions = {}
    for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_*")):
        if "RVT" in path.name or "SRAM" in path.name or "FAKE" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            pins = {}
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*timing\s*\(|\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}",
                                   body, re.S):
                name = pin.group(1) or pin.group(3)
                block = pin.group(2) or pin.group(4) or ""
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if direction:
                    pins[name] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if function and pins.get(name) == "output":
                    outputs[name] = function.group(1)
            directions[cell] = pins
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]", body)
            if outputs and not sequential:
                functions[cell] = outputs
    return functions, directions


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, eval("lambda " + ", ".join(names) + ": " + text if names else "lambda: " + text)


# netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],.;:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})}, ports as {bit name: direction}."""
    text = Path(path).read_text()
    stream = list(tokens(text))
    position = 0
    ports = {}
    widths = {}
    instances = {}
    assigns = []

    def bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    while position < len(stream):
        token = stream[position]
        if token in ("input", "output", "inout", "wire"):
            kind = token
            position += 1
            width = None
            if stream[position] == "[":
                width = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while stream[position] != ";":
                if stream[position] != ",":
                    name = stream[position]
                    if kind != "wire":
                        for bit in (bits(name, *width) if width else [name]):
                            ports[bit] = kind
                    if width:
                        widths[name] = width
                position += 1
            position += 1
        elif token in ("module", "endmodule"):
            position += 1
            if token == "module":
                while stream[position] != ";":
                    position += 1
                position += 1
        elif token == "assign":
            end = stream.index(";", position)
            assigns.append(stream[position + 1:end])
            position = end + 1
        else:
            cell = token
            name = stream[position + 1]
            position += 2
            assert stream[position] == "(", (cell, name, stream[position:position + 5])
            position += 1
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                assert stream[position] == ".", (name, stream[position:position + 5])
                pin = stream[position + 1]
                position += 3
                nets = []
                depth = 0
                while True:
                    item = stream[position]
                    if item == "(":
                        depth += 1
                    elif item == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    elif item not in ("{", "}", ","):
                        if position + 1 < len(stream) and stream[position + 1] == "[" and item in widths:
                            msb = int(stream[position + 2])
                            if stream[position + 3] == ":":
                                nets.extend(bits(item, msb, int(stream[position + 4])))
                                position += 5
                            else:
                                nets.append(f"{item}[{msb}]")
                                position += 3
                            position += 1
                            continue
                        if item in widths:
                            nets.extend(bits(item, *widths[item]))
                        else:
                            nets.append(item)
                    position += 1
                position += 1
                pins[pin] = nets
            position += 1
            assert stream[position] == ";", (name, stream[position])
            position += 1
            instances[name] = (cell, pins)
    if assigns:
        raise SystemExit(f"cone_patch: {path} has assign statements, which this script does not read")
    return instances, ports


def pin_bits(pin, nets):
    """Bit names of a pin connection, most significant first as written."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


class Design:
    def __init__(self, path, functions, directions):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = {}
        self.leaf = {}
        self.gates = {}
        for name, (cell, pins) in self.instances.items():
            base = cell
            known = directions.get(base, {})
            for pin, nets in pins.items():
                for bit, net in pin_bits(pin, nets):
                    if net in ("1'b0", "1'b1") or re.match(r"\d+'", net):
                        continue
                    direction = known.get(pin) or self.macro_direction(cell, pin)
                    if direction == "output":
                        self.driver[net] = (name, bit)
                        if cell in functions:
                            self.gates.setdefault(name, (cell, pins))
                        else:
                            self.leaf[net] = ("cell", name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
        for port, direction in self.ports.items():
            if direction == "input":
                self.leaf[port] = ("port", port)
        self.functions = functions
        self.directions = directions

    @staticmethod
    def macro_direction(cell, pin):
        if cell.split("_")[0] in ("fakeram", "fakeram7", "fakeregfile") or cell in MACROS:
            return "output" if pin.startswith("rd_out") else "input"
        return None

    def is_register(self, name):
        return re.match(r"(S?DFF|SDF|DLL|DHL|ICG)", self.instances[name][0]) is not None


def simulate(design, seeds, all_ones, overrides=None):
    values = dict(overrides or {})
    order = {}

    def value(net):
        if net in values:
            return values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return all_ones
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in design.leaf:
                key = design.leaf[current]
                values[current] = seeds(key)
                stack.pop()
                continue
            if current not in design.driver:
                values[current] = 0
                stack.pop()
                continue
            name, bit = design.driver[current]
            cell, pins = design.instances[name]
            outputs = design.functions[cell]
            names, function = order.setdefault((cell, bit), compile_function(outputs[bit]))
            missing = [pins[pin][0] for pin in names if pins[pin][0] not in values
                       and not re.match(r"\d+'", pins[pin][0])]
            if missing:
                stack.extend(missing)
                continue
            arguments = []
            for pin in names:
                net_name = pins[pin][0]
                arguments.append(values[net_name] if net_name in values else
                                 (all_ones if net_name == "1'b1" else 0))
            values[current] = function(*arguments) & all_ones
            stack.pop()
        return values[net]

    return value, values


def main():
    routed_path, new_path, lib_dir, out_dir = sys.argv[1:5]
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    functions, directions = read_functions(lib_dir)
    routed = Design(routed_path, functions, directions)
    new = Design(new_path, functions, directions)

    all_ones = (1 << PATTERNS) - 1
    generator = random.Random(20261220)
    cache = {}

    def seeds(key):
        # a register pairs by name whatever its pin (QN in both), a macro by instance and pin, a port by name
        if key not in cache:
            cache[key] = generator.getrandbits(PATTERNS)
        return cache[key]

    routed_value, routed_values = simulate(routed, seeds, all_ones)
    new_value, new_values = simulate(new, seeds, all_ones)

    # endpoints: register data pins, macro inputs and output ports
    def endpoints(design):
        found = {}
        for name, (cell, pins) in design.instances.items():
            if design.is_register(name):
                if "D" in pins:
                    found[("reg", name)] = pins["D"][0]
            elif cell in MACROS:
                for pin, nets in pins.items():
                    if not pin.startswith("rd_out") and pin != "clk":
                        for bit, net in pin_bits(pin, nets):
                            found[("macro", name, bit)] = net
        # the scan outputs are stitched in the layout and are left to the chain check
        for port, direction in design.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[("port", port)] = port
        return found

    routed_ends = endpoints(routed)
    new_ends = endpoints(new)
    changed = []
    added = []
    for key, net in sorted(new_ends.items()):
        if key not in routed_ends:
            if key[0] != "reg":
                raise SystemExit(f"cone_patch: {key} is new and is no register")
            added.append(key)
            continue
        if new_value(net) != routed_value(routed_ends[key]):
            changed.append(key)
    removed = sorted(key for key in routed_ends if key not in new_ends and key[0] == "reg"
                     and not key[1].startswith("scan_lockup"))

    # rectification points
    # A routed gate output that, gated with a new register, gives the new function at every changed endpoint
    # behind it takes the gate in its place: its loads move to the gated copy, and those endpoints need no cone of
    # their own. Each point is kept only if a simulation of the whole routed netlist with it changes no other
    # endpoint.
    registers_new = {key[1]: seeds(("cell", key[1], "QN")) for key in added}
    operations = {"and": lambda n, g: n & g, "and_not": lambda n, g: n & ~g & all_ones,
                  "or": lambda n, g: n | g, "or_not": lambda n, g: (n | ~g) & all_ones}

    def fan_in(net, depth):
        found = []
        seen = {net}
        front = [net]
        for level in range(depth):
            following = []
            for item in front:
                if item not in routed.driver or item in routed.leaf:
                    continue
                name, bit = routed.driver[item]
                cell, pins = routed.instances[name]
                for pin, nets in pins.items():
                    if directions[cell].get(pin) == "input" and nets[0] not in seen and not re.match(r"\d+'", nets[0]):
                        seen.add(nets[0])
                        following.append(nets[0])
                        found.append(nets[0])
            front = following
        return found

    def value_with(end, cone, point, value):
        memo = {point: value}

        def walk(net):
            if net in memo:
                return memo[net]
            if net not in cone or net in routed.leaf or net not in routed.driver:
                return routed_value(net)
            name, bit = routed.driver[net]
            cell, pins = routed.instances[name]
            names, function = compile_cached(cell, bit)
            result = function(*[walk(pins[pin][0]) for pin in names]) & all_ones
            memo[net] = result
            return result

        return walk(end)

    compiled = {}

    def compile_cached(cell, bit):
        if (cell, bit) not in compiled:
            compiled[(cell, bit)] = compile_function(functions[cell][bit])
        return compiled[(cell, bit)]

    points = []
    overrides = {}
    open_ends = [key for key in changed if key[0] == "reg"]
    given_up = set()
    while True:
        pending = [key for key in open_ends if key not in given_up]
        if not pending or not registers_new:
            break
        key = pending[0]
        end = routed_ends[key]
        target = new_value(new_ends[key])
        cone = fan_in(end, 6)
        found = None
        for point in reversed(cone):
            if point not in routed.driver or point in routed.leaf or point in routed.ports:
                continue
            base = routed_value(point)
            for register, gate in registers_new.items():
                for operation, function in operations.items():
                    value = function(base, gate)
                    if value != base and value_with(end, set(cone) | {end}, point, value) == target:
                        found = (point, register, operation, value)
                        break
                if found:
                    break
            if found:
                break
        if not found:
            given_up.add(key)
            continue
        trial = dict(overrides)
        trial[found[0]] = found[3]
        check, check_values = simulate(routed, seeds, all_ones, trial)
        broken = [other for other in routed_ends if other in new_ends and other not in changed
                  and check(routed_ends[other]) != new_value(new_ends[other])]
        fixed = [other for other in open_ends if check(routed_ends[other]) == new_value(new_ends[other])]
        if broken or key not in fixed:
            given_up.add(key)
            continue
        overrides = trial
        points.append(found)
        open_ends = [other for other in open_ends if other not in fixed]
        print(f"cone_patch: {found[0]} {found[2]} {found[1]} fixes {len(fixed)} endpoints")

    if points:
        routed_value, routed_values = simulate(routed, seeds, all_ones, overrides)
        changed = [key for key in changed if routed_value(routed_ends[key]) != new_value(new_ends[key])]

    # routed nets by their values, for reuse
    def usable(signature):
        ones = bin(signature).count("1")
        return BALANCE * PATTERNS < ones < (1 - BALANCE) * PATTERNS

    by_value = {}
    for net in list(routed.driver) + [port for port, d in routed.ports.items() if d == "input"]:
        if net in routed.loads or net in routed.driver:
            signature = routed_value(net)
            if usable(signature):
                # a driven net beats a port, which keeps its single buffer
                kind = 0 if net in routed.driver and net not in routed.leaf or \
                    (net in routed.leaf and routed.leaf[net][0] == "cell") else 1
                current = by_value.get(signature)
                if current is None or kind < current[0]:
                    by_value[signature] = (kind, net)

    # cones of the new netlist, cut at leaves and at nets that the layout already has
    new_cells = {}
    net_source = {}
    sequence = [0]

    def source(net):
        """The routed net that carries the new netlist's net, or the name of a net that the patch makes."""
        if net in net_source:
            return net_source[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"cone_patch: a constant {net} reaches a patched pin")
        if net in new.leaf:
            kind = new.leaf[net]
            if kind[0] == "port":
                result = ("routed", kind[1])
            else:
                name, bit = kind[1], kind[2]
                if ("reg", name) in added:
                    result = ("new_register", name, bit)
                elif name in routed.instances:
                    result = ("routed_pin", name, bit)
                else:
                    raise SystemExit(f"cone_patch: the leaf {name}/{bit} is not in the routed netlist")
            net_source[net] = result
            return result
        signature = new_value(net)
        if usable(signature) and signature in by_value:
            result = ("routed", by_value[signature][1])
            net_source[net] = result
            return result
        if signature == 0 or signature == all_ones:
            raise SystemExit(f"cone_patch: {net} is constant on every pattern")
        name, bit = new.driver[net]
        cell, pins = new.instances[name]
        sequence[0] += 1
        cell_name = f"eco_smpdu_{sequence[0]}"
        net_name = f"eco_smpdu_net_{sequence[0]}"
        result = ("new", net_name)
        net_source[net] = result
        connections = {}
        for pin, nets in pins.items():
            if pin == bit:
                connections[pin] = result
            elif directions[cell].get(pin) == "input":
                connections[pin] = source(nets[0])
        if len([pin for pin in pins if directions[cell].get(pin) == "output"]) > 1:
            for pin, nets in pins.items():
                if directions[cell].get(pin) == "output" and pin != bit:
                    connections[pin] = None
        new_cells[cell_name] = (cell, connections)
        return result

    edits = []
    for key in changed + added:
        if key[0] == "reg":
            net = new.instances[key[1]][1]["D"][0]
            edits.append((key, source(net)))
        elif key[0] == "macro":
            net = new_ends[key]
            edits.append((key, source(net)))
        else:
            raise SystemExit(f"cone_patch: the output port {key[1]} changed, which this patch does not handle")

    # a register whose data comes straight from a new register needs nothing else
    def tcl_source(item):
        if item[0] == "routed":
            return f"[routed_net {{{item[1]}}}]"
        if item[0] == "routed_pin":
            return f"[pin_net {{{item[1]}}} {item[2]}]"
        if item[0] == "new_register":
            return f"[pin_net {{{item[1]}}} {item[2]}]"
        return f"[new_net {item[1]}]"

    lines = ["# written by eco/cone_patch.py; the ECO stage defines routed_net, pin_net, new_net, new_cell,",
             "# new_register and connect_pin"]
    for key in added:
        cell, pins = new.instances[key[1]]
        clock = pins["CLK"][0]
        if new.ports.get(clock) != "input":
            raise SystemExit(f"cone_patch: the new register {key[1]} is clocked by {clock}, not by a clock port")
        lines.append(f"new_register {{{key[1]}}} {cell} {clock}")
    for index, (point, register, operation, value) in enumerate(points):
        gate = f"eco_smpdu_point_{index}"
        master = "AND2x2_ASAP7_75t_L" if operation.startswith("and") else "OR2x2_ASAP7_75t_L"
        lines.append(f"new_cell {gate} {master}")
        lines.append(f"connect_pin {gate} Y [new_net {gate}_out]")
        lines.append(f"move_loads [routed_net {{{point}}}] [new_net {gate}_out]")
        lines.append(f"connect_pin {gate} A [routed_net {{{point}}}]")
        if operation.endswith("not"):
            lines.append(f"new_cell {gate}_inv INVx1_ASAP7_75t_L")
            lines.append(f"connect_pin {gate}_inv A [pin_net {{{register}}} QN]")
            lines.append(f"connect_pin {gate}_inv Y [new_net {gate}_inv_out]")
            lines.append(f"connect_pin {gate} B [new_net {gate}_inv_out]")
        else:
            lines.append(f"connect_pin {gate} B [pin_net {{{register}}} QN]")
    for name, (cell, connections) in new_cells.items():
        lines.append(f"new_cell {name} {cell}")
    for name, (cell, connections) in new_cells.items():
        for pin, item in sorted(connections.items()):
            if item is not None:
                lines.append(f"connect_pin {name} {pin} {tcl_source(item)}")
    for key, item in edits:
        if key[0] == "reg":
            lines.append(f"connect_pin {{{key[1]}}} D {tcl_source(item)}")
        else:
            lines.append(f"connect_pin {{{key[1]}}} {{{key[2]}}} {tcl_source(item)}")
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")

    summary = [f"patterns {PATTERNS}",
               f"endpoints changed {len(changed)}",
               f"registers added {len(added)}",
               f"registers removed {len(removed)}",
               f"rectification points {len(points)}",
               f"cells added {len(new_cells) + len(added) + len(points) + sum(1 for p in points if p[2].endswith('not'))}",
               f"new netlist registers {sum(1 for k in new_ends if k[0] == 'reg')}"]
    summary += [f"changed {' '.join(key[1:])}" for key in changed]
    summary += [f"added {' '.join(key[1:])}" for key in added]
    summary += [f"removed {' '.join(key[1:])}" for key in removed]
    summary += [f"point {point} {operation} {register}" for point, register, operation, value in points]
    summary += [f"cell {name} {cell}" for name, (cell, connections) in new_cells.items()]
    (out / "patch.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:7]))
    if removed:
        raise SystemExit(f"cone_patch: {len(removed)} registers of the routed netlist are gone from the new one")


if __name__ == "__main__":
    main()
