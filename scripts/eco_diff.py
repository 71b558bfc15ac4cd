#!/usr/bin/env python3
"""Gates that a functional change adds to a released gate-level netlist.

    eco_diff.py --released FINAL.v --changed SYNTH.v --liberty CELLS.lib [--liberty ...]
                [--hold PORT=0 ...] --edits EDITS.tsv --report REPORT.txt
"""
import argparse
import collections
import fnmatch
import random
import re
import sys

PATTERN_BITS = 1 << 16
SEED = 1


def fail(text):
    print(f"eco_diff: {text}")
    sys.exit(1)


# Liberty: pin directions, output functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            depth = 0
            end = match.end() - 1
            for position in range(end, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        end = position
                        break
            body = text[match.end():end]
            state = re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)",
                                   body, re.M | re.S):
                pins[bus.group(1)] = (bus.group(3), None)
            cells.setdefault(name, {"pins": pins, "state": bool(state)})
    return cells


# Structural Verilog: ports, instances and their connections, one bit per key
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)|(\[\d+:\d+\])|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, range_, symbol = match.groups()
        if escaped is not None:
            yield ("net", escaped)
        elif word is not None:
            yield ("net", word)
        elif constant is not None:
            yield ("const", constant)
        elif range_ is not None:
            yield ("range", range_)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base = 2 if value[0] == "b" else 16
    number = int(value[1:], base)
    return [(number >> bit) & 1 for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)

    def read(self, path):
        try:
            stream = list(tokens(open(path).read()))
        except OSError as error:
            fail(str(error))
        position = 0
        length = len(stream)
        while position < length:
            kind, value = stream[position]
            if kind == "net" and value in ("input", "output", "wire", "inout"):
                declared = value
                position += 1
                width = None
                if stream[position][0] == "range":
                    high, low = map(int, stream[position][1][1:-1].split(":"))
                    width = (high, low)
                    position += 1
                while stream[position] != ("sym", ";"):
                    if stream[position][0] == "net" and declared in ("input", "output"):
                        names = [stream[position][1]]
                        if width:
                            step = 1 if width[0] >= width[1] else -1
                            names = [f"{stream[position][1]}[{bit}]"
                                     for bit in range(width[1], width[0] + step, step)]
                        (self.inputs if declared == "input" else self.outputs).extend(names)
                    position += 1
            elif kind == "net" and value in ("module", "endmodule", "assign"):
                if value == "assign":
                    fail(f"{path}: assign statements are not read")
                while value != "endmodule" and stream[position] != ("sym", ";"):
                    position += 1
            elif kind == "net" and position + 2 < length and stream[position + 1][0] == "net" \
                    and stream[position + 2] == ("sym", "("):
                cell, name = value, stream[position + 1][1]
                position += 3
                connections = {}
                while stream[position] != ("sym", ")"):
                    if stream[position] == ("sym", "."):
                        pin = stream[position + 1][1]
                        position += 3
                        bits = []
                        while stream[position] != ("sym", ")"):
                            token_kind, token = stream[position]
                            if token_kind == "net":
                                bits.append(token)
                            elif token_kind == "const":
                                bits.extend(f"<{bit}>" for bit in constant_bits(token))
                            position += 1
                        if len(bits) == 1:
                            connections[pin] = bits[0]
                        else:
                            for index, net in enumerate(bits):
                                connections[f"{pin}[{len(bits) - 1 - index}]"] = net
                    position += 1
                self.instances[name] = (cell, connections)
            position += 1


# Random patterns through both netlists, with register and macro outputs as shared inputs
class Simulation:
    def __init__(self, netlist, cells, held, variables):
        self.netlist = netlist
        self.cells = cells
        self.values = {"<0>": 0, "<1>": MASK}
        self.driver = {}
        self.black_boxes = set()
        for name, value in held.items():
            self.values[name] = MASK if value else 0
        for port in netlist.inputs:
            if port not in self.values:
                self.values[port] = variables(port)
        for name, (cell, connections) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                self.black_boxes.add(name)
                continue
            for pin, net in connections.items():
                direction, function = library["pins"].get(pin.split("[")[0], ("", None))
                if direction != "output":
                    continue
                if library["state"] or function is None:
                    negated = function is not None and function.strip("() ") == "IQ_N"
                    key = f"{name}/{'Q' if negated else pin}"
                    value = variables(key)
                    self.values[net] = (~value & MASK) if negated else value
                else:
                    self.driver[net] = (name, pin, function)
        driven = set(self.values) | set(self.driver)
        for name in self.black_boxes:
            for pin, net in netlist.instances[name][1].items():
                if net not in driven:
                    self.values[net] = variables(f"{name}/{pin}")
                    driven.add(net)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            if current not in self.driver:
                fail(f"net {current} has no driver")
            name, pin, function = self.driver[current]
            connections = self.netlist.instances[name][1]
            missing = [connections[input_pin] for input_pin in inputs_of(function)
                       if connections[input_pin] not in self.values]
            if missing:
                pending.extend(missing)
                continue
            self.values[current] = evaluate(function, {input_pin: self.values[connections[input_pin]]
                                                       for input_pin in inputs_of(function)})
            pending.pop()
        return self.values[net]


MASK = (1 << PATTERN_BITS) - 1


FUNCTIONS = {}


def compiled(function):
    if function not in FUNCTIONS:
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
        expression = re.sub(r"[A-Za-z_]\w*", lambda match: match.group(0) if match.group(0) == "MASK"
                            else f"values['{match.group(0)}']", expression)
        code = eval(f"lambda values: ({expression}) & MASK", {"MASK": MASK})
        FUNCTIONS[function] = (names, code)
    return FUNCTIONS[function]


def inputs_of(function):
    return compiled(function)[0]


def evaluate(function, values):
    return compiled(function)[1](values)


# Compare points: data pins of registers, clock gates and macros, and the outputs
def compare_points(netlist, cells):
    points = {}
    for name, (cell, connections) in netlist.instances.items():
        library = cells.get(cell)
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if library is None:
                points[f"{name}/{pin}"] = net
            elif library["state"] and library["pins"].get(base, ("", None))[0] == "input" \
                    and base not in ("CLK", "GATE_N", "SCD", "SCE") and not base.startswith("CLK"):
                points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    generator = random.Random(SEED)
    drawn = {}

    def variables(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(PATTERN_BITS)
        return drawn[key]

    released = Netlist(arguments.released)
    changed = Netlist(arguments.changed)
    if not released.instances or not changed.instances:
        fail("a netlist has no instances")
    released_sim = Simulation(released, cells, held, variables)
    changed_sim = Simulation(changed, cells, held, variables)

    # Points whose function changed
    released_points = compare_points(released, cells)
    changed_points = compare_points(changed, cells)
    common = sorted(point for point in set(released_points) & set(changed_points)
                    if not any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore))
    if len(common) < 0.9 * len(changed_points):
        fail(f"only {len(common)} of {len(changed_points)} compare points match by name")
    differing = [point for point in common
                 if released_sim.value(released_points[point]) != changed_sim.value(changed_points[point])]
    if not differing:
        fail("no compare point differs: the change has no effect on the netlist")

    # Released nets by their values, so that the new cone stops where the released netlist has the net
    by_value = collections.defaultdict(list)
    for net in sorted(set(released_sim.values) | set(released_sim.driver)):
        if net.startswith("<"):
            continue
        by_value[released_sim.value(net)].append(net)
    for value in (0, MASK):
        by_value.pop(value, None)

    added = []
    nets = {}

    def build(net):
        if net in nets:
            return nets[net]
        if net in ("<0>", "<1>"):
            return net
        value = changed_sim.value(net)
        if value in by_value:
            nets[net] = by_value[value][0]
            return nets[net]
        if net not in changed_sim.driver:
            fail(f"changed net {net} is not a gate output and has no released equal")
        name, pin, function = changed_sim.driver[net]
        cell, connections = changed.instances[name]
        inputs = {input_pin: build(connections[input_pin]) for input_pin in inputs_of(function)}
        new_net = f"{arguments.prefix}_net_{len(added)}"
        added.append((f"{arguments.prefix}_gate_{len(added)}", cell, pin, new_net, inputs, function))
        nets[net] = new_net
        return new_net

    # Named nets first, so that a patch reads the signals that the RTL names
    def preference(net):
        generated = re.match(r"(net\d+|_\d+_)$", net) is not None
        return (generated, len(net), net)

    candidates = sorted((net for nets_of_value in by_value.values() for net in nets_of_value), key=preference)

    def one_gate_patch(point, old_net, old, new):
        """The changed value as the released one joined to one or two released nets by one gate."""
        if old & ~new & MASK == 0:
            join, need, allow = "or", new & ~old & MASK, new
        elif new & ~old & MASK == 0:
            join, need, allow = "and", old & ~new & MASK, MASK & ~new
        else:
            return None
        # A term for OR covers every added 1 and no 0 of the new value. For AND the term is the
        # complement of the gate's input, and it covers every removed 1 and no 1 of the new value.
        covering = []
        for net in candidates:
            value = released_sim.values.get(net)
            if value is None:
                value = released_sim.value(net)
            for inverted in (False, True):
                term = (~value & MASK) if inverted else value
                if join == "and":
                    term = ~term & MASK
                if term & need == need:
                    covering.append((net, inverted, term))
            if len(covering) > 64:
                break
        for net, inverted, term in covering:
            if term & ~allow & MASK == 0:
                return [(join, [(net, inverted)])]
        for first in range(len(covering)):
            for second in range(first + 1, len(covering)):
                term = covering[first][2] & covering[second][2]
                if term & need == need and term & ~allow & MASK == 0:
                    return [(join, [covering[first][:2], covering[second][:2]])]
        return None

    # Cells of the one-gate patches: X = (A1 & A2) | B1, X = (A1 | A2) & B1, and their one-input forms
    patch_cells = {
        ("or", 1): ("sky130_fd_sc_hd__or2_1", ["A"], "B", "X"),
        ("or", 2): ("sky130_fd_sc_hd__a21o_1", ["A1", "A2"], "B1", "X"),
        ("and", 1): ("sky130_fd_sc_hd__and2_1", ["A"], "B", "X"),
        ("and", 2): ("sky130_fd_sc_hd__o21a_1", ["A1", "A2"], "B1", "X"),
    }

    reconnect = []
    for point in differing:
        if "/" not in point:
            fail(f"output port {point} changed: port changes are not made by this ECO")
        instance, pin = point.split("/", 1)
        old_net = released_points[point]
        patch = one_gate_patch(point, old_net, released_sim.value(old_net),
                               changed_sim.value(changed_points[point]))
        if patch is None:
            reconnect.append((instance, pin, old_net, build(changed_points[point])))
            continue
        join, terms = patch[0]
        cell, term_pins, old_pin, output = patch_cells[(join, len(terms))]
        inputs = {}
        for term_pin, (net, inverted) in zip(term_pins, terms):
            if inverted:
                inverter_net = f"{arguments.prefix}_net_{len(added)}"
                added.append((f"{arguments.prefix}_gate_{len(added)}", "sky130_fd_sc_hd__inv_1", "Y",
                              inverter_net, {"A": net}, "(!A)"))
                net = inverter_net
            inputs[term_pin] = net
        inputs[old_pin] = old_net
        new_net = f"{arguments.prefix}_net_{len(added)}"
        added.append((f"{arguments.prefix}_gate_{len(added)}", cell, output, new_net, inputs,
                      f"{join} of the released value and {len(terms)} released net(s)"))
        reconnect.append((instance, pin, old_net, new_net))

    with open(arguments.edits, "w") as handle:
        handle.write("# Written by scripts/eco_diff.py: operation, then its objects\n")
        for gate, cell, output, net, inputs, function in added:
            handle.write(f"net\t{net}\n")
            handle.write(f"gate\t{gate}\t{cell}\n")
            handle.write(f"pin\t{gate}\t{output}\t{net}\n")
            for input_pin, input_net in inputs.items():
                handle.write(f"pin\t{gate}\t{input_pin}\t{input_net}\n")
        for instance, pin, old_net, new_net in reconnect:
            handle.write(f"move\t{instance}\t{pin}\t{old_net}\t{new_net}\n")
        # Released nets that carry the same value as a gate input (buffered copies), for a
        # placement step that takes the copy nearest its gate
        inputs_used = sorted({net for gate in added for net in gate[4].values() if not net.startswith("<")
                              and (net in released_sim.values or net in released_sim.driver)})
        for net in inputs_used:
            copies = by_value.get(released_sim.value(net), [])
            if len(copies) > 1:
                handle.write("alias\t" + "\t".join([net] + [copy for copy in copies if copy != net]) + "\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"released {arguments.released}: {len(released.instances)} instances\n")
        handle.write(f"changed {arguments.changed}: {len(changed.instances)} instances\n")
        handle.write(f"compare points {len(common)}, differing {len(differing)}\n")
        for point in differing:
            handle.write(f"differs {point}\n")
        for gate, cell, output, net, inputs, function in added:
            joined = " ".join(f"{pin}={net_name}" for pin, net_name in inputs.items())
            handle.write(f"adds {gate} {cell} {output}={net} ({function}) {joined}\n")
        for instance, pin, old_net, new_net in reconnect:
            handle.write(f"moves {instance}/{pin} from {old_net} to {new_net}\n")
        handle.write(f"gates added {len(added)}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
