#!/usr/bin/env python3
"""Derive a metal-only change from the changed RTL's synthesis.

The functional input cone of each named register is taken from the released netlist and from the synthesis
of the changed RTL, and both are evaluated over the registers and ports that they read. Where they differ,
every single move of an input pin of a gate in the released cone onto an existing net is tried, and the moves
that give the changed function are written as one 'move' statement of the change file, the nearest net first.
A difference that no single move makes is reported, and the script fails: the change then needs spare cells.
"""

import argparse
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "IQ", "IQN"}
REGISTER_DATA_PIN = "D"


def read_liberty(paths, wanted):
    """Function of each output pin and the sequential cells, for the cells in wanted."""
    functions = {}
    sequential = set()
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in functions or name in sequential:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\n\s*(ff|latch)\s*\(", body):
                sequential.add(name)
                continue
            pins = {}
            names = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "input":
                    names.append(pin.group(1))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
            inputs[name] = names
    return functions, sequential, inputs


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_placement(path):
    """Origin of each placed instance of a DEF, in microns."""
    places = {}
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


class Expression:
    """Liberty function over pin names: !, ', *, &, space, +, |, ^, parentheses, 0 and 1."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", [self.parse_not()])
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r}")
        return ("pin", token)

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind, argument = node
        if kind == "pin":
            return values[argument]
        if kind == "const":
            return mask if argument else 0
        results = [self.evaluate(values, mask, child) for child in argument]
        if kind == "not":
            return ~results[0] & mask
        value = results[0]
        for result in results[1:]:
            value = value & result if kind == "and" else value | result if kind == "or" else value ^ result
        return value


class Netlist:
    def __init__(self, instances, functions, sequential):
        self.instances = instances
        self.sequential = sequential
        self.expressions = {cell: {pin: Expression(text) for pin, text in pins.items()}
                            for cell, pins in functions.items()}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if cell in self.expressions and pin in self.expressions[cell] or cell in sequential and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        """Instance of the register of RTL name, as synthesis names its flop."""
        found = [instance for instance in self.instances
                 if self.instances[instance][0] in self.sequential and re.sub(r"\$_\w+$", "", instance) == name]
        if len(found) != 1:
            sys.exit(f"eco_patch: register {name} matches {len(found)} flops")
        return found[0]

    def leaf(self, net):
        """A register output, a port, a constant or a macro output: the key of its variable and its polarity."""
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if cell in self.sequential:
            return ("reg", re.sub(r"\$_\w+$", "", name), pin)
        if cell not in self.expressions:
            return ("macro", name, pin)
        return None

    def cone(self, net, gates, leaves):
        """Gates and leaves of the combinational cone behind net."""
        if self.leaf(net) is not None:
            leaves.add(net)
            return
        name = self.driver[net][0]
        if name in gates:
            return
        gates.add(name)
        cell, pins = self.instances[name]
        for pin, source in pins.items():
            if pin not in self.expressions[cell]:
                self.cone(source, gates, leaves)

    def variable(self, net):
        leaf = self.leaf(net)
        if leaf[0] == "reg":
            return ("reg", leaf[1]), leaf[2] in ("QN", "IQN")
        if leaf[0] == "const":
            return None, leaf[1]
        return (leaf[0],) + tuple(leaf[1:]), False

    def evaluate(self, net, patterns, mask, override=None, memo=None):
        """Truth table of net; override maps (instance, pin) to the net that the pin reads instead."""
        memo = {} if memo is None else memo
        if net in memo:
            return memo[net]
        if self.leaf(net) is not None:
            key, inverted = self.variable(net)
            if key is None:
                value = mask if inverted else 0
            else:
                value = patterns[key] ^ (mask if inverted else 0)
        else:
            name, out_pin = self.driver[net]
            cell, pins = self.instances[name]
            values = {}
            for pin, source in pins.items():
                if pin in self.expressions[cell]:
                    continue
                if override and (name, pin) in override:
                    source = override[(name, pin)]
                values[pin] = self.evaluate(source, patterns, mask, override, memo)
            value = self.expressions[cell][out_pin].evaluate(values, mask)
        memo[net] = value
        return value

    def fanout_registers(self, name, seen=None):
        """Registers and other ends that a gate's output reaches through combinational gates."""
        seen = set() if seen is None else seen
        ends = set()
        cell, pins = self.instances[name]
        for pin, net in pins.items():
            if pin not in self.expressions.get(cell, {}):
                continue
            for load, load_pin in self.loads.get(net, []):
                load_cell = self.instances[load][0]
                if load_cell in self.expressions and load not in seen:
                    seen.add(load)
                    ends |= self.fanout_registers(load, seen)
                elif load_cell not in self.expressions:
                    ends.add((load, load_pin))
        return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released block")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released block")
    parser.add_argument("--changed", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--register", action="append", required=True, help="RTL name of a changed register")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", action="append", default=[], help="a line for the file's header")
    arguments = parser.parse_args()

    released_instances = read_netlist(arguments.released)
    changed_instances = read_netlist(arguments.changed)
    cells = {cell for cell, _ in released_instances.values()} | {cell for cell, _ in changed_instances.values()}
    functions, sequential, _ = read_liberty(arguments.liberty, cells)
    known = set(functions) | sequential
    boxes = sorted(cells - known)
    if boxes:
        # fill, taps and macros: a net that one of them drives reads as an input of the cone
        print(f"eco_patch: no function for {len(boxes)} cells ({', '.join(boxes)}), taken as boxes")
    released = Netlist({n: v for n, v in released_instances.items() if v[0] in known}, functions, sequential)
    changed = Netlist({n: v for n, v in changed_instances.items() if v[0] in known}, functions, sequential)
    places = read_placement(arguments.def_file)

    lines = [f"# {line}" for line in arguments.header]
    moves = 0
    for register in arguments.register:
        old_flop = released.register(register)
        new_flop = changed.register(register)
        old_root = released.instances[old_flop][1][REGISTER_DATA_PIN]
        new_root = changed.instances[new_flop][1][REGISTER_DATA_PIN]
        old_gates, old_leaves = set(), set()
        released.cone(old_root, old_gates, old_leaves)
        new_gates, new_leaves = set(), set()
        changed.cone(new_root, new_gates, new_leaves)

        # candidates: nets of the released cone, and the outputs of every register or port that either cone reads
        keys = {released.variable(net)[0] for net in old_leaves} | {changed.variable(net)[0] for net in new_leaves}
        keys.discard(None)
        candidates = set(old_leaves)
        for gate in old_gates:
            candidates |= {net for pin, net in released.instances[gate][1].items()
                           if pin in released.expressions[released.instances[gate][0]]}
        for net in released.driver:
            if released.leaf(net) is not None and released.variable(net)[0] in keys:
                candidates.add(net)
        for key in keys:
            if key[0] == "port" and key[1] in released.loads:
                candidates.add(key[1])
        missing = [key for key in keys if key[0] == "reg" and
                   not any(released.leaf(net) is not None and released.variable(net)[0] == key for net in candidates)]
        if missing:
            sys.exit(f"eco_patch: {register} reads {missing}, which the released block has no net for")

        order = sorted(keys)
        count = len(order)
        if count > 20:
            sys.exit(f"eco_patch: {register} reads {count} signals, too many to tabulate")
        size = 1 << count
        mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(order):
            patterns[key] = sum(1 << row for row in range(size) if row >> index & 1)
        target = changed.evaluate(new_root, patterns, mask)
        present = released.evaluate(old_root, patterns, mask)
        lines.append(f"# {register}: released cone of {len(old_gates)} gates, changed cone of {len(new_gates)} gates, "
                     f"over {count} signals")
        if target == present:
            lines.append(f"# {register}: the released cone already has the changed function")
            continue

        # every single move of a gate input in the released cone onto a candidate net
        solutions = []
        for gate in sorted(old_gates):
            ends = released.fanout_registers(gate)
            if ends != {(old_flop, REGISTER_DATA_PIN)}:
                continue
            cell, pins = released.instances[gate]
            for pin, net in sorted(pins.items()):
                if pin in released.expressions[cell]:
                    continue
                for candidate in sorted(candidates):
                    if candidate == net or candidate in (old_root,):
                        continue
                    driver = released.driver.get(candidate)
                    if driver and driver[0] in old_gates:
                        upstream_gates, _ = set(), set()
                        released.cone(candidate, upstream_gates, set())
                        if gate in upstream_gates:
                            continue
                    value = released.evaluate(old_root, patterns, mask, {(gate, pin): candidate})
                    if value != target:
                        continue
                    origin = places.get(gate)
                    ends_of_net = [n for n, _ in released.loads.get(candidate, [])] + \
                                  ([driver[0]] if driver else [])
                    points = [places[n] for n in ends_of_net if n in places]
                    distance = min((abs(p[0] - origin[0]) + abs(p[1] - origin[1]) for p in points), default=1e9) \
                        if origin else 1e9
                    solutions.append((distance, gate, pin, net, candidate))
        if not solutions:
            sys.exit(f"eco_patch: no single pin move gives {register} its changed function; spare cells are needed")
        solutions.sort()
        by_pin = {}
        for distance, gate, pin, net, candidate in solutions:
            by_pin.setdefault((gate, pin, net), []).append((distance, candidate))
        (gate, pin, net), choices = min(by_pin.items(), key=lambda item: item[1][0][0])
        for distance, candidate in choices:
            leaf = released.leaf(candidate)
            what = f"{leaf[2]} of {leaf[1]}" if leaf and leaf[0] == "reg" else "a gate output"
            lines.append(f"# {register}: {gate}/{pin} from {net} to {candidate} ({what}), "
                         f"{distance:.1f} um from the nearest pin of that net")
        lines.append(f"move {gate}/{pin} to {' '.join(candidate for _, candidate in choices)}")
        moves += 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_patch: {moves} pin moves for {len(arguments.register)} registers, written to {arguments.out}")


if __name__ == "__main__":
    main()
