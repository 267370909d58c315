#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist from scan_in to scan_out."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
PARITY_WORD = {False: "true", True: "invert"}
MAX_LENGTH = 1000000


class TraceError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.widths = {}
        self.outputs = set()
        self.instances = []
        self.loads = defaultdict(list)
        self.assigns = defaultdict(list)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(netlist, tokens, position):
    """Returns the bits of one expression, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(netlist, tokens, position)
            bits.extend(part)
        return bits, position + 1
    if re.match(r"^\d+'", token):
        width = int(token.split("'")[0])
        return ["constant"] * width, position + 1
    if re.match(r"^\d+$", token):
        return ["constant"], position + 1
    name = identifier(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        select = tokens[position + 1:close]
        if ":" in select:
            raise TraceError(f"part select of {name} is not handled")
        return [f"{name}[{''.join(select)}]"], close + 1
    return netlist.bits(name), position


def parse_declaration(netlist, statement):
    kind = statement[0]
    position = 1
    width = None
    while position < len(statement) and statement[position] in DECLARATIONS | {"signed"}:
        position += 1
    if position < len(statement) and statement[position] == "[":
        close = statement.index("]", position)
        msb, lsb = "".join(statement[position + 1:close]).split(":")
        width = (int(msb), int(lsb))
        position = close + 1
    for token in statement[position:]:
        if token == ",":
            continue
        name = identifier(token)
        if width:
            netlist.widths[name] = width
        if kind == "output":
            netlist.outputs.update(netlist.bits(name))


def parse_instance(netlist, statement):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            position += 1
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        position += 1
    instance = Instance(cell, identifier(statement[position]))
    position += 1
    if statement[position] != "(":
        raise TraceError(f"instance {instance.name}: no pin list")
    position += 1
    while statement[position] != ")":
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise TraceError(f"instance {instance.name}: pins must be connected by name")
        pin = identifier(statement[position + 1])
        if statement[position + 2] != "(":
            raise TraceError(f"instance {instance.name}: pin {pin} is not parsed")
        position += 3
        bits = []
        if statement[position] != ")":
            bits, position = parse_expression(netlist, statement, position)
        if statement[position] != ")":
            raise TraceError(f"instance {instance.name}: pin {pin} is not parsed")
        position += 1
        instance.pins[pin] = bits
        for index, net in enumerate(bits):
            netlist.loads[net].append((instance, pin, len(bits) - 1 - index))
    netlist.instances.append(instance)


def read_netlist(path, top):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    netlist = Netlist()
    inside = False
    found = False
    for statement in split_statements(tokens):
        if statement and statement[0] == "endmodule":
            if inside:
                break
            statement = statement[1:]
        if not statement:
            continue
        if statement[0] == "module":
            inside = identifier(statement[1]) == top
            found = found or inside
            continue
        if not inside:
            continue
        if statement[0] in DECLARATIONS:
            parse_declaration(netlist, statement)
        elif statement[0] == "assign":
            equal = statement.index("=")
            left, _ = parse_expression(netlist, statement, 1)
            right, _ = parse_expression(netlist, statement, equal + 1)
            if len(left) != len(right):
                raise TraceError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.assigns[source].append(target)
        else:
            parse_instance(netlist, statement)
    if not found:
        raise TraceError(f"module {top} not found in {path}")
    return netlist


def read_chain_table(path):
    """Chain, length and parity by chain from a table with a header line."""
    table = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "chain":
        raise TraceError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[2] not in PARITY_WORD.values():
            raise TraceError(f"{path}:{number}: line not parsed: {line}")
        table[int(fields[0])] = {
            "length": int(fields[1]),
            "invert": fields[2] == "invert",
            "first": fields[3].replace("\\", ""),
            "last": fields[4].replace("\\", ""),
        }
    if not table:
        raise TraceError(f"{path}: no chains")
    return table


def next_stops(netlist, blocks, net, invert, seen):
    """Scan inputs reached from a net through buffers, inverters and assigns."""
    if net in seen:
        return []
    seen.add(net)
    stops = []
    if net in netlist.outputs and re.match(r"^scan_out\[\d+\]$", net):
        stops.append(("port", net, None, invert))
    for instance, pin, bit in netlist.loads[net]:
        cell = instance.cell
        if SCAN_FLOP.match(cell) and pin == "SI":
            stops.append(("flop", instance, None, invert))
        elif LATCH.match(cell) and pin == "D":
            stops.append(("latch", instance, None, invert))
        elif cell in blocks and pin == "scan_in":
            stops.append(("block", instance, bit, invert))
        elif BUFFER.match(cell) and pin == "A":
            for output in instance.pins.get("Y", []):
                stops += next_stops(netlist, blocks, output, invert, seen)
        elif INVERTER.match(cell) and pin == "A":
            for output in instance.pins.get("Y", []):
                stops += next_stops(netlist, blocks, output, not invert, seen)
    for target in netlist.assigns.get(net, []):
        stops += next_stops(netlist, blocks, target, invert, seen)
    return stops


def describe(stop):
    kind, item, bit, _ = stop
    if kind == "port":
        return item
    name = item.name
    return f"{name}.scan_in[{bit}]" if kind == "block" else f"{name} ({item.cell})"


def output_of(instance, pin):
    nets = instance.pins.get(pin, [])
    if len(nets) != 1 or nets[0] == "constant":
        raise TraceError(f"{instance.name}: pin {pin} is not connected to one net")
    return nets[0]


def trace_chain(netlist, blocks, chain, on_chain):
    net = f"scan_in[{chain}]"
    if net not in netlist.loads and net not in netlist.assigns:
        raise TraceError(f"chain {chain}: port {net} drives nothing")
    invert = False
    length = 0
    own = 0
    elements = []
    segments = []
    while True:
        stops = next_stops(netlist, blocks, net, invert, set())
        if len(stops) != 1:
            ways = ", ".join(describe(stop) for stop in stops) or "none"
            raise TraceError(f"chain {chain}: {len(stops)} ways on after {length} flops "
                             f"from net {net} ({ways})")
        kind, item, bit, invert = stops[0]
        if kind == "port":
            if item != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {item}")
            break
        if kind == "flop":
            if item.name in on_chain:
                raise TraceError(f"chain {chain}: {item.name} is on chain {on_chain[item.name]} already")
            on_chain[item.name] = chain
            length += 1
            own += 1
            invert = not invert
            elements.append(("flop", item.name, length))
            if segments and segments[-1][0] == "own":
                segments[-1][1] += 1
            else:
                segments.append(["own", 1])
            net = output_of(item, "QN")
        elif kind == "latch":
            elements.append(("latch", item.name, length))
            segments.append([item.name, 0])
            net = output_of(item, "Q")
        else:
            table = blocks[item.cell]
            if bit != chain:
                raise TraceError(f"chain {chain} enters {item.name} at scan_in[{bit}]")
            if bit not in table:
                raise TraceError(f"{item.cell} has no chain {bit} in its table")
            length += table[bit]["length"]
            invert = invert != table[bit]["invert"]
            elements.append(("block", item.name, length))
            segments.append([item.name, table[bit]["length"]])
            outputs = item.pins.get("scan_out", [])
            if bit >= len(outputs) or outputs[len(outputs) - 1 - bit] == "constant":
                raise TraceError(f"{item.name}: scan_out[{bit}] is not connected")
            net = outputs[len(outputs) - 1 - bit]
        if length > MAX_LENGTH:
            raise TraceError(f"chain {chain} does not end")
    if not elements:
        raise TraceError(f"chain {chain} holds no flop")
    path = " ".join(name if count == 0 else f"{name}:{count}" for name, count in segments)
    return {
        "chain": chain,
        "length": length,
        "invert": invert,
        "own": own,
        "first": elements[0][1],
        "last": elements[-1][1],
        "path": path,
        "elements": elements,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=TABLE",
                        help="a partition passed through with the chains of its own table")
    parser.add_argument("--output", required=True, help="chain table")
    parser.add_argument("--elements", help="every element of every chain, in shift order")
    parser.add_argument("--compare", help="a chain table that must agree with the trace")
    parser.add_argument("--spare", help="pattern of spare flops that stay off every chain, with D, SI and SE "
                        "tied low")
    args = parser.parse_args()

    try:
        blocks = {}
        for item in args.block:
            cell, _, table = item.partition("=")
            if not table:
                raise TraceError(f"--block {item}: expected CELL=TABLE")
            blocks[cell] = read_chain_table(table)
        netlist = read_netlist(args.netlist, args.top)

        on_chain = {}
        results = [trace_chain(netlist, blocks, chain, on_chain) for chain in range(args.chains)]

        flops = [instance.name for instance in netlist.instances if SCAN_FLOP.match(instance.cell)]
        missing = [name for name in flops if name not in on_chain]
        spares = [name for name in missing if args.spare and fnmatch.fnmatchcase(name, args.spare)]
        if spares:
            tied = {bit for instance in netlist.instances if instance.cell.startswith("TIELO")
                    for bit in instance.pins.get("L", [])}
            by_name = {instance.name: instance for instance in netlist.instances}
            for name in spares:
                for pin in ("D", "SI", "SE"):
                    bits = by_name[name].pins.get(pin, [])
                    if len(bits) != 1 or bits[0] not in tied:
                        raise TraceError(f"spare flop {name} is off every chain, but its {pin} is not tied low")
            print(f"scan_chains: {len(spares)} spare flops off every chain, tied low", file=sys.stderr)
            missing = [name for name in missing if name not in spares]
        for name in missing[:10]:
            print(f"scan flop on no chain: {name}", file=sys.stderr)
        if missing:
            raise TraceError(f"{len(missing)} of {len(flops)} scan flops are on no chain")
        passes = defaultdict(int)
        for result in results:
            for kind, name, _ in result["elements"]:
                if kind == "block":
                    passes[name] += 1
        for instance in netlist.instances:
            if instance.cell in blocks and passes[instance.name] != args.chains:
                raise TraceError(f"{passes[instance.name]} of {args.chains} chains pass "
                                 f"through {instance.name}")
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"{'chain':<6} {'length':>7} {'parity':>7} {'own':>5}  "
                     f"{'first':<50} {'last':<50} path\n")
        for result in results:
            handle.write(f"{result['chain']:<6} {result['length']:>7} "
                         f"{PARITY_WORD[result['invert']]:>7} {result['own']:>5}  "
                         f"{result['first']:<50} {result['last']:<50} {result['path']}\n")
    if args.elements:
        with open(args.elements, "w") as handle:
            handle.write("chain kind length name\n")
            for result in results:
                for kind, name, length in result["elements"]:
                    handle.write(f"{result['chain']} {kind} {length} {name}\n")

    total = sum(result["own"] for result in results)
    print(f"scan_chains: {args.top}: {total} of {len(flops)} scan flops on {args.chains} chains, "
          f"each exactly once")
    for result in results:
        print(f"  chain {result['chain']}: length {result['length']}, "
              f"{PARITY_WORD[result['invert']]}, {result['path']}")

    if args.compare:
        try:
            reference = read_chain_table(args.compare)
        except (TraceError, OSError) as error:
            print(f"scan_chains: {error}", file=sys.stderr)
            return 1
        differences = []
        if sorted(reference) != list(range(args.chains)):
            differences.append(f"{args.compare} lists chains {sorted(reference)}")
        for result in results:
            expected = reference.get(result["chain"])
            if expected is None:
                continue
            for key in ("length", "invert", "first", "last"):
                if expected[key] != result[key]:
                    differences.append(f"chain {result['chain']}: {key} is {result[key]} in the "
                                       f"netlist and {expected[key]} in {args.compare}")
        for line in differences:
            print(f"scan_chains: {line}", file=sys.stderr)
        if differences:
            return 1
        print(f"scan_chains: the trace agrees with {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
