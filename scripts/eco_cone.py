#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cone.py : changed fan-in cones between two synthesized netlists
# ---------------------------------------------------------------------------
"""Find the endpoints whose logic differs between the base netlist and the
patched one, and write the patched cones that feed them.

Both netlists are flattened with instance paths joined by '/', as the
database names them. Registers, clock gates, macros and ports are the
leaves and the endpoints. Every net gets a signature from a bit-parallel
simulation of random leaf values, named by the leaf, so an endpoint whose
signature differs has changed logic, and one that is missing from the base
is new. A cone is copied from the patched netlist back to the leaves, or
to a named net of the base with the same signature, which the database
still holds. Buffers in the cone are left out, since the layout buffers
its nets by its own rules.

The signatures decide which cones are copied; sign-off's equivalence check
proves the result.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 512
MASK = (1 << WIDTH) - 1
MACRO_OUTPUT = re.compile(r"DOUT")


# =============================================================================
# Liberty
# =============================================================================
def read_liberty(paths):
    """Cells with their pin directions, output functions and kind."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            functions = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r'function\s*:\s*"([^"]*)"', rest.split("pin (")[0])
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# =============================================================================
# Verilog netlist
# =============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def parse_netlist(path):
    tokens = tokens_of(open(path).read())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"eco_cone: {path}: expected {value!r}, found {tokens[position]!r}")
        position += 1

    def range_of():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        expect_index = position + 2
        if tokens[expect_index] != ":":
            raise SystemExit(f"eco_cone: {path}: unexpected range")
        lsb = int(tokens[position + 3])
        position += 5
        return (msb, lsb)

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                parts.append(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return ("cat", parts)
        position += 1
        constant = re.fullmatch(r"(\d+)'([bhdoBHDO])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"), base)
            return ("const", width, value)
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                return ("slice", token, high, low)
            position += 3
            return ("bit", token, high)
        return ("name", token)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(tokens[position])
        position += 1
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bits = range_of()
                while True:
                    name = tokens[position]
                    position += 1
                    module.ranges[name] = bits
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.instances.append(("$assign", None, {"Y": left, "A": right}))
            else:
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    raise SystemExit(f"eco_cone: {path}: parameters on {cell} are not read")
                name = tokens[position]
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    if tokens[position] == ")":
                        pins[pin] = None
                    else:
                        pins[pin] = expression()
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


class Flat:
    """One flattened netlist: cells, and nets as union-find classes."""

    def __init__(self):
        self.parent = []
        self.names = []
        self.index = {}
        self.cells = {}
        self.top_ports = {}

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.parent)
            self.parent.append(len(self.parent))
            self.names.append(name)
        return self.index[name]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def bits_of(module, path, expr, flat):
    """Net ids of an expression, most significant bit first."""
    kind = expr[0]
    prefix = f"{path}/" if path else ""
    if kind == "const":
        width, value = expr[1], expr[2]
        return [flat.net(f"$const{(value >> bit) & 1}") for bit in range(width - 1, -1, -1)]
    if kind == "cat":
        result = []
        for part in expr[1]:
            result.extend(bits_of(module, path, part, flat))
        return result
    name = expr[1]
    bits = module.ranges.get(name)
    if kind == "bit":
        return [flat.net(f"{prefix}{name}[{expr[2]}]")]
    if kind == "slice":
        high, low = expr[2], expr[3]
        step = -1 if high >= low else 1
        return [flat.net(f"{prefix}{name}[{bit}]") for bit in range(high, low + step, step)]
    if bits is None:
        return [flat.net(f"{prefix}{name}")]
    high, low = bits
    step = -1 if high >= low else 1
    return [flat.net(f"{prefix}{name}[{bit}]") for bit in range(high, low + step, step)]


def flatten(modules, top, library):
    flat = Flat()
    flat.net("$const0")
    flat.net("$const1")

    def port_bits(module, name, path):
        return bits_of(module, path, ("name", name), flat)

    def walk(module, path):
        for cell, name, pins in module.instances:
            if cell == "$assign":
                left = bits_of(module, path, pins["Y"], flat)
                right = bits_of(module, path, pins["A"], flat)
                for first, second in zip(left, right):
                    flat.union(first, second)
                continue
            full = f"{path}/{name}" if path else name
            if cell in modules:
                child = modules[cell]
                for pin, expr in pins.items():
                    if expr is None:
                        continue
                    outer = bits_of(module, path, expr, flat)
                    inner = port_bits(child, pin, full)
                    if len(outer) != len(inner):
                        raise SystemExit(f"eco_cone: width of {full}.{pin}: {len(outer)} against {len(inner)}")
                    for first, second in zip(outer, inner):
                        flat.union(first, second)
                walk(child, full)
                continue
            connections = {}
            for pin, expr in pins.items():
                if expr is None:
                    continue
                bits = bits_of(module, path, expr, flat)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{offset}]"] = bit
            flat.cells[full] = (cell, connections)

    top_module = modules[top]
    for name in top_module.ports:
        for bit in port_bits(top_module, name, ""):
            flat.top_ports[flat.names[bit]] = (top_module.directions[name], bit)
    walk(top_module, "")
    return flat


# =============================================================================
# Signatures
# =============================================================================
def random_word(name):
    digest = hashlib.blake2b(name.encode(), digest_size=WIDTH // 8).digest()
    return int.from_bytes(digest, "little")


class Design:
    def __init__(self, path, top, library):
        self.flat = flatten(parse_netlist(path), top, library)
        self.library = library
        flat = self.flat
        self.driver = {}
        self.leaf = {}
        self.endpoints = {}
        self.aliases = defaultdict(list)
        for net, name in enumerate(flat.names):
            self.aliases[flat.find(net)].append(name)
        self.leaf[flat.find(flat.index["$const0"])] = ("const", "0")
        self.leaf[flat.find(flat.index["$const1"])] = ("const", "1")
        for name, (direction, bit) in flat.top_ports.items():
            root = flat.find(bit)
            if direction == "input":
                self.leaf[root] = ("port", name)
            else:
                self.endpoints[f"port:{name}"] = root
        for full, (cell, connections) in flat.cells.items():
            info = library.get(cell)
            if info is None:
                if not cell.startswith("RM_IHPSG13"):
                    raise SystemExit(f"eco_cone: no Liberty cell {cell} for {full}")
                for pin, bit in connections.items():
                    root = flat.find(bit)
                    if MACRO_OUTPUT.search(pin):
                        self.leaf[root] = ("pin", f"{full}/{pin}")
                    else:
                        self.endpoints[f"{full}/{pin}"] = root
                continue
            for pin, bit in connections.items():
                root = flat.find(bit)
                direction = info["pins"].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cone: {cell} has no pin {pin}")
                if direction == "output":
                    if info["sequential"]:
                        self.leaf[root] = ("pin", f"{full}/{pin}")
                    else:
                        if root in self.driver:
                            raise SystemExit(f"eco_cone: net {flat.names[root]} has two drivers")
                        self.driver[root] = (full, pin)
                elif info["sequential"]:
                    self.endpoints[f"{full}/{pin}"] = root
        self.values = {}
        self.compiled = {}

    def value(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in self.leaf:
                kind, name = self.leaf[net]
                if kind == "const":
                    self.values[net] = MASK if name == "1" else 0
                else:
                    self.values[net] = random_word(name)
                stack.pop()
                continue
            if net not in self.driver:
                self.values[net] = 0
                stack.pop()
                continue
            full, pin = self.driver[net]
            cell, connections = self.flat.cells[full]
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.library[cell]["functions"][pin])
            names, code = self.compiled[key]
            inputs = [self.flat.find(connections[name]) for name in names]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": MASK}
            scope.update({name: self.values[item] for name, item in zip(names, inputs)})
            self.values[net] = eval(code, {}, scope)
            stack.pop()
        return self.values[root]


# =============================================================================
# Cones
# =============================================================================
def named(alias):
    leaf = alias.rsplit("/", 1)[-1]
    return not re.match(r"_\d+_", leaf) and not alias.startswith("$")


def main():
    parser = argparse.ArgumentParser(description="Changed fan-in cones of a patched netlist")
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--top", default="crake_dth")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    base = Design(arguments.base, arguments.top, library)
    patched = Design(arguments.patched, arguments.top, library)

    base_instances = set(base.flat.cells)
    patched_instances = set(patched.flat.cells)
    changed = []
    added = []
    for key in sorted(patched.endpoints):
        instance = key.rsplit("/", 1)[0] if not key.startswith("port:") else None
        if instance is not None and instance not in base_instances:
            added.append(key)
            continue
        if key not in base.endpoints:
            raise SystemExit(f"eco_cone: endpoint {key} of the patched netlist is missing from the base")
        if base.value(base.endpoints[key]) != patched.value(patched.endpoints[key]):
            changed.append(key)
    removed = sorted(key for key in base.endpoints if key not in patched.endpoints)

    # Named nets of the base by signature, for reuse
    base_named = {}
    for root, aliases in base.aliases.items():
        for alias in aliases:
            if named(alias):
                base_named[alias] = root

    cells = []
    new_nets = {}
    reused = set()
    copied = {}

    def reference(root):
        if root in patched.leaf:
            kind, name = patched.leaf[root]
            return f"{kind}:{name}"
        if root in new_nets:
            return new_nets[root]
        signature = patched.value(root)
        candidates = sorted((alias for alias in patched.aliases[root] if named(alias) and alias in base_named),
                            key=lambda alias: (alias.count("/"), alias))
        for alias in candidates:
            if base.value(base_named[alias]) == signature:
                reused.add(alias)
                new_nets[root] = f"net:{alias}"
                return new_nets[root]
        if root not in patched.driver:
            raise SystemExit(f"eco_cone: net {patched.flat.names[root]} has no driver")
        full, pin = patched.driver[root]
        cell, connections = patched.flat.cells[full]
        if re.fullmatch(r"sg13g2_buf_\d+", cell):
            new_nets[root] = reference(patched.flat.find(connections["A"]))
            return new_nets[root]
        name = f"{arguments.prefix}_{len(cells)}"
        new_nets[root] = f"new:{name}_{pin}"
        pins = []
        for other, bit in sorted(connections.items()):
            if library[cell]["pins"][other] == "output":
                pins.append((other, new_nets[root] if other == pin else "open:"))
            else:
                pins.append((other, None, bit))
        record = [name, cell, full, []]
        cells.append(record)
        for item in pins:
            if item[1] is None:
                record[3].append((item[0], reference(patched.flat.find(item[2]))))
            else:
                record[3].append((item[0], item[1]))
        copied[full] = name
        return new_nets[root]

    registers = []
    for key in added:
        instance, pin = key.rsplit("/", 1)
        if any(entry[0] == instance for entry in registers):
            continue
        cell, connections = patched.flat.cells[instance]
        pins = []
        for other, bit in sorted(connections.items()):
            root = patched.flat.find(bit)
            if library[cell]["pins"][other] == "output":
                pins.append((other, f"q:{instance}/{other}"))
            elif other == "CLK":
                if patched.leaf.get(root, ("", ""))[0] != "port":
                    raise SystemExit(f"eco_cone: clock of {instance} is not a clock port")
                pins.append((other, f"clock:{patched.leaf[root][1]}"))
            else:
                pins.append((other, reference(root)))
        registers.append((instance, cell, pins))
    endpoints = []
    for key in changed:
        endpoints.append((key, reference(patched.endpoints[key])))
    unreached = [name for name, _, _ in registers if name in ()]
    del unreached

    # Tcl for the ECO stage
    def tcl_item(text):
        return "{" + text + "}"

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cone.py from {arguments.patched}. Do not edit.\n")
        handle.write("set eco_registers {\n")
        for instance, cell, pins in registers:
            pairs = " ".join(f"{pin} {tcl_item(ref)}" for pin, ref in pins)
            handle.write(f"    {{{tcl_item(instance)} {cell} {{{pairs}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name, cell, source, pins in cells:
            pairs = " ".join(f"{pin} {tcl_item(ref)}" for pin, ref in pins)
            handle.write(f"    {{{name} {cell} {tcl_item(source)} {{{pairs}}}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for key, ref in endpoints:
            handle.write(f"    {{{tcl_item(key)} {tcl_item(ref)}}}\n")
        handle.write("}\n")

    kinds = defaultdict(int)
    for _, cell, _, _ in cells:
        kinds[cell] += 1
    for _, cell, _ in registers:
        kinds[cell] += 1
    with open(arguments.report, "w") as handle:
        def line(text):
            handle.write(text + "\n")
            print(text)
        line(f"base endpoints      {len(base.endpoints)}")
        line(f"patched endpoints   {len(patched.endpoints)}")
        line(f"changed endpoints   {len(changed)}")
        line(f"new endpoints       {len(added)}")
        line(f"removed endpoints   {len(removed)}")
        line(f"new registers       {len(registers)}")
        line(f"cone cells          {len(cells)}")
        line(f"reused base nets    {len(reused)}")
        for cell in sorted(kinds):
            line(f"  cell {cell:<22} {kinds[cell]}")
        for name in sorted(reused):
            line(f"  reused net {name}")
        for instance, _, _ in registers:
            line(f"  new register {instance}")
        for key in changed:
            line(f"  changed {key}")
        for key in removed:
            line(f"  removed {key}")
    if removed:
        print("eco_cone: the patch removes endpoints; their cones are not swept by this script", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
