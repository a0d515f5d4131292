#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced and compared with the flow's chain reports."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\[\d+:\d+\]|[(){},.;=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse(path, modules):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            module = None
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            width = None
            names = tokens[1:]
            if names and names[0].startswith("["):
                width = tuple(int(value) for value in names[0][1:-1].split(":"))
                names = names[1:]
            for name in names:
                if name != ",":
                    module.ports[name] = (head, width)
        elif head in ("wire", "reg"):
            continue
        elif head == "assign":
            equal = tokens.index("=")
            module.aliases.append((tokens[1:equal], tokens[equal + 1:]))
        else:
            module.instances.append(parse_instance(tokens))


def parse_instance(tokens):
    cell, name = tokens[0], tokens[1]
    pins = {}
    position = 2
    while position < len(tokens):
        if tokens[position] == "." and position + 1 < len(tokens):
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(token)
                position += 1
            pins[pin] = nets
        position += 1
    return cell, name, pins


class Graph:
    """Loads of each net, with assign statements folded into one net name."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = defaultdict(list)
        self.drivers = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for net in nets:
                    self.loads[self.find(net)].append((cell, name, pin, nets))
        self.pins = {name: pins for cell, name, pins in module.instances}
        self.cells = {name: cell for cell, name, pins in module.instances}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def bus_bit(module, port, nets, net):
    """The port bit that NET takes in a connection written MSB first."""
    direction, width = module.ports[port]
    names = bits(port, width)
    return names[nets.index(net)]


def trace(modules, graphs, module_name, start, target):
    """Follow one chain inside a module from net START to the output port bit TARGET."""
    graph = graphs[module_name]
    flops = []
    parity = 0
    net = graph.find(start)
    visited = set()
    while True:
        frontier = [(net, 0)]
        found = []
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == graph.find(target):
                found.append(("port", None, None, inverted))
            for cell, name, pin, nets in graph.loads[current]:
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, None, inverted))
                elif cell in modules and pin == "scan_in":
                    found.append(("block", name, bus_bit(modules[cell], pin, nets, current), inverted))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    frontier.append((graph.find(graph.pins[name]["Y"][0]), inverted))
                elif cell.startswith("INV") and pin == "A":
                    frontier.append((graph.find(graph.pins[name]["Y"][0]), inverted ^ 1))
        if len(found) != 1:
            where = "nothing" if not found else ", ".join(str(item[1] or "scan_out") for item in found)
            raise ValueError(f"{module_name}: chain to {target} reaches {where} from net {net}")
        kind, name, port_bit, inverted = found[0]
        parity ^= inverted
        if kind == "port":
            return flops, parity
        if name in visited:
            raise ValueError(f"{module_name}: chain to {target} loops at {name}")
        visited.add(name)
        if kind == "flop":
            flops.append(name)
            parity ^= 1
            net = graph.find(graph.pins[name]["QN"][0])
        else:
            cell = graph.cells[name]
            inner_out = port_bit.replace("scan_in", "scan_out")
            inner, inner_parity = trace(modules, graphs, cell, port_bit, inner_out)
            flops.extend(f"{name}/{flop}" for flop in inner)
            parity ^= inner_parity
            out_nets = graph.pins[name]["scan_out"]
            out_bits = bits("scan_out", modules[cell].ports["scan_out"][1])
            net = graph.find(out_nets[out_bits.index(inner_out)])


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain scan_in\[(\d+)\] -> scan_out\[(\d+)\] (\d+) flops", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"count": int(match.group(3)), "flops": []}
            elif line.startswith("  ") and current is not None:
                chains[current]["flops"].append(line.strip())
    return chains


def plain(name):
    return name.replace("\\", "").split("/")[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--out", required=True, help="length and parity of each chain, for the bench")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        parse(path, modules)
    if args.level not in modules:
        sys.exit(f"scan_chains: module {args.level} is not in the netlists")
    graphs = {name: Graph(module) for name, module in modules.items()}
    reports = {}
    for item in args.report:
        level, path = item.split("=", 1)
        reports[level] = read_report(path)

    top = modules[args.level]
    chain_count = len(bits("scan_in", top.ports["scan_in"][1]))
    errors = []
    lines = []
    print(f"{'chain':>5} {'flops':>6} {'parity':>6} {'report':>7}  source")
    for chain in range(chain_count):
        try:
            flops, parity = trace(modules, graphs, args.level, f"scan_in[{chain}]", f"scan_out[{chain}]")
        except ValueError as error:
            errors.append(str(error))
            lines.append("fffff")
            continue

        # The chain report of the level that owns the flops
        owner = args.level
        local = chain
        if flops and "/" in flops[0]:
            instance = flops[0].split("/")[0]
            owner = graphs[args.level].cells[instance]
            local = chain % 8
        report = reports.get(owner, {}).get(local)
        if report is None:
            errors.append(f"chain {chain}: no entry for scan_in[{local}] in the chain report of {owner}")
            expected = "-"
        else:
            expected = report["count"]
            if report["count"] != len(flops) or len(report["flops"]) != len(flops):
                errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {report['count']} in the report of {owner}")
            else:
                for position, (found, listed) in enumerate(zip(flops, report["flops"])):
                    if plain(found) != plain(listed):
                        errors.append(f"chain {chain}: flop {position} is {plain(found)} in the netlist, {plain(listed)} in the report")
                        break
        print(f"{chain:>5} {len(flops):>6} {parity:>6} {expected:>7}  {owner}")
        lines.append(f"{len(flops):04x}{parity:x}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
