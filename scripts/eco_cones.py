#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the endpoints whose logic differs.

The base and new synthesized netlists and the base's final database are read
as dumps (eco_dump.tcl). Every net gets a value vector: registers, latches,
macros and input ports take the same random words in all three, by name, and
each logic cell computes its Liberty function. An endpoint (an input pin of a
register, latch, clock gate or macro, or an output port) is changed when its
vector in the new netlist differs from the base's. Synthesis of a changed
module orders the inputs of unchanged logic differently, so structure alone
would flag thousands of endpoints; their functions stay equal.

Each changed endpoint gets a copy of its cone from the new netlist, down to
registers, macros and ports, or to a database net with the same vector and
the same leaves. A vector with fewer than four of either value is never
matched. The equivalence check of sign-off then proves the patched netlist
equal to the new one.
"""
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
CLOCK_PINS = ("CLK", "clk")
WORDS = 2048
MASK = (1 << WORDS) - 1
MATCH_LEAST = 4


def leaf_vector(key):
    """Random bits for a leaf, the same in every netlist: a quarter of them
    balanced, the rest in runs that are mostly ones or mostly zeros."""
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    for part in range(8):
        block = [int.from_bytes(hashlib.sha256(seed + bytes([part, k])).digest(), "big") for k in range(3)]
        if part < 2:
            words.append(block[0])
        elif part < 5:
            words.append(block[0] | block[1] | block[2])
        else:
            words.append(block[0] & block[1] & block[2])
    value = 0
    for word in words:
        value = (value << 256) | word
    return value


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
                    if expression.strip() in ("0", "1"):
                        value = MASK if expression.strip() == "1" else 0
                        functions[(cell, pin)] = ((), lambda v=value: v)
                    else:
                        code = compile(expression, f"{cell}/{pin}", "eval")
                        functions[(cell, pin)] = (tuple(names), code)
    return functions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.insts = {}
        self.pins = {}
        self.driver = {}
        self.nets = set()
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "port" and len(fields) == 4:
                    name, direction, net = fields[1:]
                    self.ports[name] = (direction, net)
                    if net != "-":
                        self.nets.add(net)
                        if direction == "INPUT":
                            self.driver[net] = ("port", name, None)
                elif fields[0] == "inst" and len(fields) == 4:
                    name, master, kind = fields[1:]
                    if kind == "block":
                        kind = "macro"
                    elif SEQUENTIAL.match(master):
                        kind = "sequential"
                    else:
                        kind = "logic"
                    self.insts[name] = (master, kind)
                    self.pins[name] = []
                elif fields[0] == "pin" and len(fields) == 5:
                    inst, pin, direction, net = fields[1:]
                    self.pins[inst].append((pin, direction, net))
                    if net != "-":
                        self.nets.add(net)
                        if direction == "OUTPUT":
                            if net in self.driver:
                                sys.exit(f"{path}:{number}: net {net} has two drivers")
                            self.driver[net] = ("inst", inst, pin)
                else:
                    sys.exit(f"{path}:{number}: unread line: {line.strip()}")
        if not self.insts:
            sys.exit(f"{path}: no instances")
        self.values = {}

    def endpoints(self):
        for name, (master, kind) in self.insts.items():
            if kind in ("sequential", "macro"):
                for pin, direction, net in self.pins[name]:
                    if direction == "INPUT":
                        yield (name, pin), net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                yield ("port", name), net

    def depth(self, net):
        """Logic cells on the longest path from a register, macro or port."""
        if not hasattr(self, "depths"):
            self.depths = {}
        depths = self.depths
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            source = self.driver.get(current)
            if current == "-" or source is None or source[0] == "port" or self.insts[source[1]][1] != "logic":
                depths[current] = 0
                stack.pop()
                continue
            inputs = [n for p, d, n in self.pins[source[1]] if d == "INPUT"]
            waiting = [n for n in inputs if n not in depths]
            if waiting:
                stack.extend(waiting)
                continue
            depths[current] = 1 + max((depths[n] for n in inputs), default=0)
            stack.pop()
        return depths[net]

    def value(self, net, functions):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if current == "-" or source is None:
                values[current] = leaf_vector("undriven " + current)
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port":
                values[current] = leaf_vector("port " + name)
                stack.pop()
                continue
            master, cell_kind = self.insts[name]
            if cell_kind != "logic":
                values[current] = leaf_vector(f"state {name} {pin}")
                stack.pop()
                continue
            inputs = {p: n for p, d, n in self.pins[name] if d == "INPUT"}
            waiting = [n for n in inputs.values() if n not in values and n != "-"]
            if waiting:
                if len(stack) > 1000000:
                    sys.exit(f"{self.path}: combinational loop through {current}")
                stack.extend(waiting)
                continue
            if (master, pin) not in functions:
                sys.exit(f"{self.path}: no Liberty function for {master}/{pin}")
            names, code = functions[(master, pin)]
            if not names:
                values[current] = code()
            else:
                scope = {p: values.get(inputs.get(p, "-"), 0) for p in names}
                values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return values[net]


def balanced(vector):
    ones = bin(vector).count("1")
    return MATCH_LEAST <= ones <= WORDS - MATCH_LEAST


def support(netlist, net, limit=5000):
    """The leaves of a net's cone, or None past the limit."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        source = netlist.driver.get(current)
        if current == "-" or source is None:
            leaves.add("undriven " + current)
            continue
        kind, name, pin = source
        if kind == "port":
            leaves.add("port " + name)
            continue
        master, cell_kind = netlist.insts[name]
        if cell_kind != "logic":
            leaves.add(f"state {name} {pin}")
            continue
        stack.extend(n for p, d, n in netlist.pins[name] if d == "INPUT")
    return frozenset(leaves)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="dump of the base's synthesized netlist")
    parser.add_argument("--new", required=True, help="dump of the new synthesized netlist")
    parser.add_argument("--database", required=True, help="dump of the base's final database")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files with the cells' functions")
    parser.add_argument("--rewired-ports", nargs="*", default=[], help="output ports that the layout rewires, such as scan outputs")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    base = Netlist(args.base)
    new = Netlist(args.new)
    database = Netlist(args.database)

    base_endpoints = dict(base.endpoints())
    new_endpoints = dict(new.endpoints())
    if set(new_endpoints) - set(base_endpoints):
        extra = sorted(set(new_endpoints) - set(base_endpoints))
        sys.exit(f"{len(extra)} endpoints such as {'/'.join(extra[0])} are not in the base: the ECO adds no register, macro or port")
    if set(base_endpoints) - set(new_endpoints):
        gone = sorted(set(base_endpoints) - set(new_endpoints))
        sys.exit(f"{len(gone)} endpoints of the base such as {'/'.join(gone[0])} are not in the new netlist")
    changed = []
    for endpoint in sorted(new_endpoints):
        if new.value(new_endpoints[endpoint], functions) != base.value(base_endpoints[endpoint], functions):
            changed.append((endpoint, new_endpoints[endpoint]))
    if not changed:
        sys.exit("no endpoint differs: the new netlist has the base's logic")

    # The database must compute the base's functions at every data endpoint that
    # it shares with it. Clock pins are fed by the tree, whose copied clock gates
    # are leaves of their own, and the ports that the layout rewires (scan) differ.
    differing = []
    database_endpoints = dict(database.endpoints())
    for endpoint, net in base_endpoints.items():
        inst, pin = endpoint
        if pin in CLOCK_PINS or (inst == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.rewired_ports)):
            continue
        if endpoint in database_endpoints and \
                database.value(database_endpoints[endpoint], functions) != base.value(net, functions):
            differing.append("/".join(endpoint))
    if differing:
        sys.exit(f"{len(differing)} endpoints of the database differ from the base's netlist, such as {differing[0]}")

    # Database nets by vector. Of equal nets the one fewest logic levels from the
    # registers is taken, so that a copied cone joins the logic where its value
    # is first there, and a net driven by a buffer comes after one driven by logic.
    by_vector = {}
    for net in sorted(database.nets):
        source = database.driver.get(net)
        if source is None:
            continue
        vector = database.value(net, functions)
        if not balanced(vector):
            continue
        kind, name, pin = source
        buffered = kind == "inst" and re.match(r"^(BUF|HB)", database.insts[name][0]) is not None
        by_vector.setdefault(vector, []).append((database.depth(net), buffered, net))

    def database_match(net, vector):
        candidates = sorted(by_vector.get(vector, []))
        if not candidates:
            return None
        leaves = support(new, net)
        if leaves is None:
            return None
        for depth, buffered, candidate in candidates:
            if support(database, candidate) == leaves:
                return candidate
        return None

    copied = {}
    new_nets = {}
    reused = {}
    lines = []

    def reference(net):
        vector = new.value(net, functions)
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"net {net} of the new netlist has no driver")
        kind, name, pin = source
        if kind == "port":
            if name not in database.ports:
                sys.exit(f"port {name} is not in the database")
            return f"port {{{name}}}"
        master, cell_kind = new.insts[name]
        if cell_kind != "logic":
            if name not in database.insts or pin not in [p for p, d, n in database.pins[name]]:
                sys.exit(f"{name}/{pin} is not in the database")
            return f"pin {{{name}}} {pin}"
        match = database_match(net, vector)
        if match is not None:
            reused[net] = match
            return f"db {{{match}}}"
        if name not in copied:
            copied[name] = f"eco_cell_{len(copied)}"
            for input_pin, direction, input_net in new.pins[name]:
                if direction == "INPUT":
                    lines.append(("connect", copied[name], input_pin, reference(input_net)))
            lines.append(("cell", copied[name], master, name))
        if net not in new_nets:
            new_nets[net] = f"eco_net_{len(new_nets)}"
            lines.append(("output", copied[name], pin, new_nets[net]))
        return f"new {new_nets[net]}"

    endpoint_lines = []
    for endpoint, net in changed:
        inst, pin = endpoint
        if inst != "port" and inst not in database.insts:
            sys.exit(f"endpoint instance {inst} is not in the database")
        endpoint_lines.append((inst, pin, reference(net)))

    with open(args.patch, "w") as patch:
        patch.write("# generated by scripts/eco_cones.py from the base and new netlists\n")
        patch.write("set eco_cells {\n")
        for line in lines:
            if line[0] == "cell":
                patch.write(f"  {{{line[1]} {line[2]} {{{line[3]}}}}}\n")
        patch.write("}\nset eco_outputs {\n")
        for line in lines:
            if line[0] == "output":
                patch.write(f"  {{{line[1]} {line[2]} {line[3]}}}\n")
        patch.write("}\nset eco_inputs {\n")
        for line in lines:
            if line[0] == "connect":
                patch.write(f"  {{{line[1]} {line[2]} {line[3]}}}\n")
        patch.write("}\nset eco_endpoints {\n")
        for inst, pin, ref in endpoint_lines:
            patch.write(f"  {{{{{inst}}} {pin} {ref}}}\n")
        patch.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints compared: {len(base_endpoints)}, by {WORDS} random patterns\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        for (inst, pin), net in changed:
            report.write(f"  {inst}/{pin}\n")
        report.write(f"cells copied from the new netlist: {len(copied)}\n")
        for name, copy in sorted(copied.items(), key=lambda item: int(item[1].rsplit('_', 1)[1])):
            report.write(f"  {copy} {new.insts[name][0]} (new netlist {name})\n")
        report.write(f"nets of the new netlist taken from the database: {len(reused)}\n")
        for net, match in sorted(reused.items()):
            report.write(f"  {net} as {match}\n")
    print(f"{len(changed)} endpoints changed, {len(copied)} cells copied, {len(reused)} database nets reused")


if __name__ == "__main__":
    main()
