#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys

FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
BUS = re.compile(r"^\s*(input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(.+)$", re.S)


def log(message):
    print(f"scan_chains: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def expand(expression, buses):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(expand(part, buses))
        return bits
    if expression in buses:
        high, low = buses[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def read_netlist(text):
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    buses = {}
    instances = {}
    for statement in body.split(";"):
        declaration = BUS.match(statement)
        if declaration:
            for name in declaration.group(4).split(","):
                buses[name.strip()] = (int(declaration.group(2)), int(declaration.group(3)))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, expression in PIN.findall(pins):
            if not expression:
                continue
            bits = expand(expression, buses)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net
        instances[name] = (cell, connections)
    return instances


def index_loads(instances):
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, cell, pin))
    return loads


def next_stages(net, instances, loads, scan_out, macro_cell):
    # Follow buffers and inverters to the next scan input or the chain's output
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("port", current, inversions))
        for name, cell, pin in loads.get(current, []):
            if FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif macro_cell and cell == macro_cell and pin.startswith("scan_in["):
                found.append(("macro", (name, pin), inversions))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((instances[name][1]["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((instances[name][1]["Y"], inversions + 1))
    return found


def trace(chain, instances, loads, macro_cell, macro_chains):
    scan_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    flops = []
    macros = []
    last = "scan_in"
    while True:
        stages = next_stages(net, instances, loads, scan_out, macro_cell)
        if not stages:
            fail(f"chain {chain} is open after {length} flops at net {net}")
        if len(stages) > 1:
            fail(f"chain {chain} forks at net {net}")
        kind, target, inverted = stages[0]
        inversions += inverted
        if kind == "port":
            return length, inversions % 2, flops, macros, last
        if kind == "flop":
            length += 1
            inversions += 1
            flops.append(target)
            net = instances[target][1].get("QN")
            last = target
        else:
            name, pin = target
            bit = int(pin[len("scan_in["):-1])
            if bit not in macro_chains:
                fail(f"chain {chain} enters {name} at scan_in[{bit}], which the macro table does not list")
            inner_length, inner_polarity = macro_chains[bit]
            length += inner_length
            inversions += inner_polarity
            macros.append(f"{name}.{bit}")
            net = instances[name][1].get(f"scan_out[{bit}]")
            last = f"{name} scan_out[{bit}]"
        if net is None:
            fail(f"chain {chain} stops at an open output after {length} flops")


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                table[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return table


def cut_copy(text, flop, path):
    # Tie the flop's scan input low in a copy of the netlist
    start = text.index(f" {flop} ")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail(f"no scan input found on {flop}")
    with open(path, "w") as handle:
        handle.write(text[:start] + statement + text[end:])


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--macro-cell", help="hard macro whose chains are listed in --macro-table")
parser.add_argument("--macro-table")
parser.add_argument("--output", required=True)
parser.add_argument("--cut-chain", type=int, help="chain whose middle flop loses its scan input")
parser.add_argument("--cut-output", help="netlist copy with that chain cut")
arguments = parser.parse_args()

log(f"reading {arguments.netlist}")
with open(arguments.netlist) as handle:
    netlist_text = handle.read()
instances = read_netlist(netlist_text)
loads = index_loads(instances)
flop_total = sum(1 for cell, _ in instances.values() if FLOP.match(cell))
log(f"{len(instances)} instances, {flop_total} scan flops")
macro_chains = read_table(arguments.macro_table) if arguments.macro_table else {}

# Trace every chain from its scan input
rows = []
chain_flops = {}
traced = 0
for chain in range(arguments.chains):
    length, polarity, flops, macros, last = trace(chain, instances, loads, arguments.macro_cell, macro_chains)
    traced += len(flops)
    chain_flops[chain] = flops
    through = f" through {', '.join(macros)}" if macros else ""
    log(f"chain {chain}: {length} flops, {'inverting' if polarity else 'non-inverting'}{through}, last {last}")
    rows.append((chain, length, polarity))

if traced != flop_total:
    fail(f"traced {traced} of {flop_total} scan flops of this level")

with open(arguments.output, "w") as handle:
    handle.write("# chain length polarity\n")
    for row in rows:
        handle.write("%d %d %d\n" % row)
longest = max(row[1] for row in rows)
log(f"{arguments.chains} chains, longest {longest}, shift {longest * 5.0 / 1000.0:.3f} us at 200 MHz")

# Write the cut copy for the self-test
if arguments.cut_output:
    flops = chain_flops[arguments.cut_chain]
    if not flops:
        fail(f"chain {arguments.cut_chain} has no flop of this level to cut")
    middle = flops[len(flops) // 2]
    cut_copy(netlist_text, middle, arguments.cut_output)
    log(f"cut chain {arguments.cut_chain} at {middle}, scan input tied low, in {arguments.cut_output}")
