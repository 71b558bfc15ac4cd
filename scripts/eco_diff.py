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
# Largest buffer tree that the rewiring tries to cut
TREE_LEAVES = 400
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

    # Rewiring: where the changed design reads a new signal in place of a released net, the loads of
    # that net that reach only changed points move onto the new signal, built once. A change to a
    # shared decode then costs its own gates, not one gate for every register behind it.
    loads = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    for name, (cell, connections) in released.instances.items():
        library = cells.get(cell)
        for pin, net in connections.items():
            if library is None or library["pins"].get(pin.split("[")[0], ("", None))[0] == "input":
                loads[net].append((name, pin))
    for net, (name, pin, function) in released_sim.driver.items():
        outputs_of[name].append(net)
    point_of_pin = {tuple(point.split("/", 1)): point for point in released_points if "/" in point}
    port_points = {port: port for port in released.outputs}
    differing_set = set(differing)

    reach_memo = {}

    def reach(net):
        """Compare points that the net reaches through gates."""
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = frozenset()
        reached = set()
        if net in port_points:
            reached.add(net)
        for name, pin in loads.get(net, []):
            if (name, pin) in point_of_pin:
                reached.add(point_of_pin[(name, pin)])
            for output in outputs_of.get(name, []):
                reached |= reach(output)
        reach_memo[net] = frozenset(reached)
        return reach_memo[net]

    def cone(simulation, netlist, start_nets):
        seen = set()
        pending = list(start_nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in simulation.driver:
                name, pin, function = simulation.driver[net]
                connections = netlist.instances[name][1]
                pending.extend(connections[input_pin] for input_pin in inputs_of(function))
        return seen

    def new_gates(net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        if net in ("<0>", "<1>") or changed_sim.value(net) in by_value or net not in changed_sim.driver:
            return memo[net]
        name, pin, function = changed_sim.driver[net]
        connections = changed.instances[name][1]
        needed = {net}
        for input_pin in inputs_of(function):
            needed |= new_gates(connections[input_pin], memo)
        memo[net] = frozenset(needed)
        return memo[net]

    small = (1 << 4096) - 1
    targets = {point: changed_sim.value(changed_points[point]) for point in differing}
    released_cone = cone(released_sim, released, [released_points[point] for point in differing])
    changed_cone = cone(changed_sim, changed, [changed_points[point] for point in differing])
    memo = {}
    offers = {}
    for net in changed_cone:
        value = changed_sim.value(net)
        if value in by_value or value in (0, MASK):
            continue
        needed = new_gates(net, memo)
        if len(needed) <= 8 and (value not in offers or len(needed) < len(offers[value][1])):
            offers[value] = (net, needed)
    offers = sorted(offers.values(), key=lambda offer: (len(offer[1]), offer[0]))

    def substituted(pins, value, mask=small):
        """Differing points mended with the pins reading the value, or None if any point that they
        reach would not take its changed value."""
        results = point_values(pins, value, mask)
        for point, result in results.items():
            if point not in differing_set or result != targets[point] & mask:
                return None
        return set(results)

    def required(pins, mask=small):
        """Pattern bits at which the pins must read 1 and 0 for every point that they reach to take
        its changed value, or None."""
        low = point_values(pins, 0, mask)
        high = point_values(pins, mask, mask)
        must_high = must_low = 0
        for point in low:
            if point not in differing_set:
                return None
            target = targets[point] & mask
            fits_low = ~(low[point] ^ target) & mask
            fits_high = ~(high[point] ^ target) & mask
            if fits_low | fits_high != mask:
                return None
            must_high |= fits_high & ~fits_low
            must_low |= fits_low & ~fits_high
        return must_high, must_low, set(low)

    def point_values(pins, value, mask):
        touched = collections.defaultdict(set)
        flipped = set()
        for name, pin, *inverted in pins:
            touched[name].add(pin)
            if inverted and inverted[0]:
                flipped.add((name, pin))
        pin_value = {False: value & mask, True: ~value & mask}
        affected = set()
        pending = list(touched)
        while pending:
            name = pending.pop()
            if name in affected or name not in outputs_of:
                continue
            affected.add(name)
            for output in outputs_of[name]:
                pending.extend(load_name for load_name, load_pin in loads.get(output, []))
        local = {}

        def net_value(net):
            if net in local:
                return local[net]
            driver = released_sim.driver.get(net)
            if driver is None or driver[0] not in affected:
                return released_sim.value(net) & mask
            name, pin, function = driver
            connections = released.instances[name][1]
            inputs = {input_pin: (pin_value[(name, input_pin) in flipped] if input_pin in touched.get(name, ())
                                  else net_value(connections[input_pin]))
                      for input_pin in inputs_of(function)}
            local[net] = evaluate(function, inputs) & mask
            return local[net]

        reached = set()
        for name, pin, *inverted in pins:
            if (name, pin) in point_of_pin:
                reached.add(point_of_pin[(name, pin)])
        for name in affected:
            for output in outputs_of[name]:
                reached |= {point for point in reach(output)}
        results = {}
        for point in reached:
            if point in touched_points(point, touched):
                results[point] = pin_value[tuple(point.split("/", 1)) in flipped]
            else:
                results[point] = net_value(released_points[point])
        return results

    def touched_points(point, touched):
        if "/" not in point:
            return ()
        name, pin = point.split("/", 1)
        return (point,) if pin in touched.get(name, ()) else ()

    # Released nets with loads that reach only changed points, against each offered signal
    trials = []
    for net in sorted(released_cone):
        pins = [(name, pin) for name, pin in loads.get(net, [])
                if ((name, pin) in point_of_pin and point_of_pin[(name, pin)] in differing_set)
                or (name in outputs_of and all(reach(output) and reach(output) <= differing_set
                                               for output in outputs_of[name]))]
        if not pins:
            continue
        current = released_sim.value(net) & small
        choices = [pins] + ([[pin] for pin in pins] if len(pins) > 1 else [])
        for offered_net, needed in offers:
            value = changed_sim.value(offered_net) & small
            if value == current:
                continue
            for choice in choices:
                mended = substituted(choice, value)
                if mended:
                    trials.append((net, offered_net, needed, tuple(choice), mended))

    # Single pins that reach several changed points, and the signal that they need: a released net,
    # its complement, or an offered signal
    known = {}
    for net in changed_cone:
        value = changed_sim.value(net)
        if value in by_value:
            known.setdefault(value & small, (("released", by_value[value][0]), frozenset()))
    for offered_net, needed in offers:
        known.setdefault(changed_sim.value(offered_net) & small, (("changed", offered_net), needed))
    known_list = list(known.items())
    pin_trials = []
    seen_pins = set()
    for net in sorted(released_cone):
        for name, pin in loads.get(net, []):
            if (name, pin) in seen_pins or name not in outputs_of:
                continue
            seen_pins.add((name, pin))
            reached = set()
            for output in outputs_of[name]:
                reached |= reach(output)
            if len(reached) < 2 or not reached <= differing_set:
                continue
            need = required([(name, pin)])
            if need is None:
                continue
            must_high, must_low, reached = need
            care = must_high | must_low
            found = False
            for value, (source, needed) in known_list:
                for inverted in (False, True):
                    term = (~value & small) if inverted else value
                    if term & care == must_high:
                        pin_trials.append((net, (source, inverted), needed | ({"inverter"} if inverted else set()),
                                           ((name, pin),), reached))
                        found = True
                        break
                if found:
                    break
            if found or len(reached) < 4:
                continue
            # Two signals joined by one gate
            for join in ("and", "or"):
                terms = []
                for value, (source, needed) in known_list:
                    for inverted in (False, True):
                        term = (~value & small) if inverted else value
                        if (join == "and" and term & must_high == must_high) or \
                                (join == "or" and term & must_low == 0):
                            terms.append((term, source, inverted, needed))
                done = False
                for first in range(min(len(terms), 200)):
                    for second in range(first + 1, min(len(terms), 200)):
                        a, b = terms[first], terms[second]
                        joined = (a[0] & b[0]) if join == "and" else (a[0] | b[0])
                        if joined & care == must_high:
                            pin_trials.append((net, (join, a[1:3], b[1:3]),
                                               a[3] | b[3] | {join} | ({"inverter a"} if a[2] else set())
                                               | ({"inverter b"} if b[2] else set()),
                                               ((name, pin),), reached))
                            done = True
                            break
                    if done:
                        break
                if done:
                    break
    # Buffer and inverter trees: the pins under a tree's root that lead only to changed points take
    # the new signal, each in the polarity of its path, cut as near the root as the tree allows
    def is_repeater(name):
        if name not in outputs_of or len(outputs_of[name]) != 1:
            return None
        function = released_sim.driver[outputs_of[name][0]][2].replace(" ", "")
        return {"(A)": False, "A": False, "(!A)": True, "!A": True}.get(function)

    def tree_leaves(net, inverted, nodes, depth=0):
        leaves = []
        for name, pin in loads.get(net, []):
            polarity = is_repeater(name)
            if polarity is not None and depth < 12:
                under = tree_leaves(outputs_of[name][0], inverted ^ polarity, nodes, depth + 1)
                nodes.append((name, pin, inverted, under))
                leaves.extend(under)
            else:
                leaves.append((name, pin, inverted))
        return leaves

    def leaf_reach(leaf):
        name, pin, inverted = leaf
        if (name, pin) in point_of_pin:
            return {point_of_pin[(name, pin)]}
        reached = set()
        for output in outputs_of.get(name, []):
            reached |= reach(output)
        return reached

    tree_trials = []
    roots = {net for net in released_cone} | {leaf for name in {released_sim.driver[net][0] for net in released_cone
                                                                if net in released_sim.driver}
                                                for leaf in released.instances[name][1].values()}
    for root in sorted(roots):
        if root in ("<0>", "<1>") or len(loads.get(root, [])) < 2:
            continue
        nodes = []
        leaves = tree_leaves(root, False, nodes)
        if len(leaves) > TREE_LEAVES:
            continue
        good = [leaf for leaf in leaves if leaf_reach(leaf) and leaf_reach(leaf) <= differing_set]
        need = None
        for attempt in range(4):
            if len(good) < 2:
                break
            need = required(good)
            if need is not None:
                break
            # Leave out the leaves behind the points that the new signal cannot serve
            low = point_values(good, 0, small)
            high = point_values(good, small, small)
            unserved = {point for point in low
                        if (~(low[point] ^ targets[point]) | ~(high[point] ^ targets[point])) & small != small}
            good = [leaf for leaf in good if not leaf_reach(leaf) & unserved]
        if need is None:
            continue
        must_high, must_low, reached = need
        care = must_high | must_low
        offer = None
        for value, (source, needed) in known_list:
            for inverted in (False, True):
                term = (~value & small) if inverted else value
                if term & care == must_high:
                    offer = ((source, inverted), needed | ({"inverter"} if inverted else set()))
                    break
            if offer:
                break
        if offer is None:
            for join in ("and", "or"):
                terms = []
                for value, (source, needed) in known_list:
                    for inverted in (False, True):
                        term = (~value & small) if inverted else value
                        if join == "and" and term & must_high == must_high:
                            terms.append((bin(term & must_low).count("1"), term, source, inverted, needed))
                        elif join == "or" and term & must_low == 0:
                            terms.append((bin(~term & must_high).count("1"), term, source, inverted, needed))
                terms = [term[1:] for term in sorted(terms, key=lambda term: term[0])[:300]]
                for first in range(len(terms)):
                    for second in range(first + 1, len(terms)):
                        a, b = terms[first], terms[second]
                        joined = (a[0] & b[0]) if join == "and" else (a[0] | b[0])
                        if joined & care == must_high:
                            offer = ((join, a[1:3], b[1:3]), a[3] | b[3] | {join})
                            break
                    if offer:
                        break
                if offer:
                    break
        if offer is None:
            continue
        # Cut at the highest repeaters whose leaves are all good
        good_set = set(good)
        cuts = []
        covered = set()
        for name, pin, inverted, under in sorted(nodes, key=lambda node: -len(node[3])):
            if set(under) <= good_set and not set(under) & covered:
                cuts.append((name, pin, inverted))
                covered |= set(under)
        cuts.extend(leaf for leaf in good if leaf not in covered)
        tree_trials.append((root, offer[0], offer[1] | {"polarity"}, tuple(cuts), reached))

    trials.extend(pin_trials)
    trials.extend(tree_trials)

    def offer_value(offer):
        if not isinstance(offer, tuple):
            return changed_sim.value(offer)
        if offer[0] in ("and", "or"):
            first, second = offer_value(offer[1]), offer_value(offer[2])
            return (first & second) if offer[0] == "and" else (first | second)
        (netlist, source), inverted = offer
        value = released_sim.value(source) if netlist == "released" else changed_sim.value(source)
        return (~value & MASK) if inverted else value

    def new_gate(cell, output, inputs, function):
        net = f"{arguments.prefix}_net_{len(added)}"
        added.append((f"{arguments.prefix}_gate_{len(added)}", cell, output, net, inputs, function))
        return net

    def offer_net(offer):
        if not isinstance(offer, tuple):
            return build(offer)
        if offer[0] in ("and", "or"):
            cell = "sky130_fd_sc_hd__and2_1" if offer[0] == "and" else "sky130_fd_sc_hd__or2_1"
            return new_gate(cell, "X", {"A": offer_net(offer[1]), "B": offer_net(offer[2])},
                            "(A&B)" if offer[0] == "and" else "(A|B)")
        (netlist, source), inverted = offer
        net = source if netlist == "released" else build(source)
        return new_gate("sky130_fd_sc_hd__inv_1", "Y", {"A": net}, "(!A)") if inverted else net

    chosen = []
    open_points = set(differing)
    used_gates = set()
    while open_points and trials:
        best = max(trials, key=lambda trial: (len(trial[4] & open_points) / (1 + len(trial[2] - used_gates)),
                                              -len(trial[3])))
        if not best[4] & open_points:
            break
        if substituted(best[3], offer_value(best[1]), MASK) != best[4]:
            trials.remove(best)
            continue
        chosen.append(best)
        open_points -= best[4]
        used_gates |= best[2]
        taken = {pin[:2] for pin in best[3]}
        trials = [trial for trial in trials if not ({pin[:2] for pin in trial[3]} & taken)
                  and not (trial[4] & best[4] - open_points - best[4])]

    rewired = []
    for net, offered_net, needed, pins, mended in chosen:
        new_net = offer_net(offered_net)
        inverse_net = None
        for name, pin, *inverted in pins:
            target = new_net
            if inverted and inverted[0]:
                if inverse_net is None:
                    inverse_net = new_gate("sky130_fd_sc_hd__inv_1", "Y", {"A": new_net}, "(!A)")
                target = inverse_net
            rewired.append((name, pin, released.instances[name][1][pin], target))
    rewired_points = set(differing) - open_points

    reconnect = list(rewired)
    for point in differing:
        if point in rewired_points:
            continue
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

    # The released netlist with every edit, simulated again: each compare point must now take the
    # changed netlist's value.
    edited = Netlist.__new__(Netlist)
    edited.inputs = released.inputs
    edited.outputs = released.outputs
    edited.instances = dict(released.instances)
    for instance, pin, old_net, new_net in reconnect:
        cell, connections = edited.instances[instance]
        if connections.get(pin) != old_net:
            fail(f"{instance}/{pin} is not on {old_net}")
        edited.instances[instance] = (cell, dict(connections, **{pin: new_net}))
    for gate, cell, output, net, inputs, function in added:
        edited.instances[gate] = (cell, dict(inputs, **{output: net}))
    edited_sim = Simulation(edited, cells, held, variables)
    edited_points = compare_points(edited, cells)
    still = [point for point in common
             if edited_sim.value(edited_points[point]) != changed_sim.value(changed_points[point])]
    if still:
        fail(f"{len(still)} compare point(s) differ after the edits, first {still[0]}")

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
        handle.write(f"points rewired {len(rewired_points)}, pins moved {len(rewired)}\n")
        handle.write(f"gates added {len(added)}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
