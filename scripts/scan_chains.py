#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)
PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)


class ChainError(Exception):
    pass


def name(text):
    return text[1:] if text.startswith("\\") else text


def statements(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not start:
        raise ChainError(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    text = text[text.index(";", start.end()) + 1:end]

    # split on ';' outside escaped identifiers, which end at white space
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1


def read_netlist(path, top):
    cells = {}
    loads = defaultdict(list)
    ports = {}
    for statement in statements(path, top):
        if not statement or statement.startswith("wire"):
            continue
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, base = port.groups()
            base = name(base)
            if msb is None:
                ports[base] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{base}[{bit}]"] = direction
            continue
        assign = ASSIGN.match(statement)
        if assign:
            target, source = (name(part) for part in assign.groups())
            instance = f"assign {target}"
            cells[instance] = ("assign", {"A": source, "Y": target})
            loads[source].append((instance, "A"))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ChainError(f"unparsed statement: {statement[:120]}")
        master, instance, body = match.groups()
        instance = name(instance)
        pins = {pin: name(net) for pin, net in CONNECTION.findall(body) if net}
        cells[instance] = (name(master), pins)
        for pin, net in pins.items():
            loads[net].append((instance, pin))
    return cells, loads, ports


# scan inputs and scan_out ports reached from a net through buffers and inverters
def follow(net, cells, loads):
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            reached.append((net, None, inversions))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append((instance, master, inversions))
            elif pin != "A" or "Y" not in pins:
                continue
            elif master == "assign" or BUFFER.match(master):
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(master):
                pending.append((pins["Y"], inversions + 1))
    return reached


# one path of scan flops from scan_in to scan_out, with only buffers and inverters
# between them
def trace(chain, cells, loads, ports):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if ports.get(start) != "input" or ports.get(end) != "output":
        raise ChainError(f"chain {chain}: no port {start} or {end}")
    flops = []
    inversions = 0
    net = start
    while True:
        reached = follow(net, cells, loads)
        if len(reached) != 1:
            where = flops[-1] if flops else start
            targets = ", ".join(item[0] for item in reached) or "nothing"
            raise ChainError(f"chain {chain}: after {where} ({len(flops)} flops) the path reaches {targets}")
        target, master, hops = reached[0]
        inversions += hops
        if master is None:
            if target != end:
                raise ChainError(f"chain {chain}: ends on {target}")
            return flops, inversions % 2
        if target in flops:
            raise ChainError(f"chain {chain}: loops back to {target}")
        flops.append(target)
        pins = cells[target][1]
        if "QN" in pins:
            inversions += 1
            net = pins["QN"]
        elif "Q" in pins:
            net = pins["Q"]
        else:
            raise ChainError(f"chain {chain}: {target} has no output connected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ecb")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--include", help="SystemVerilog include with lengths and inversions")
    arguments = parser.parse_args()

    try:
        cells, loads, ports = read_netlist(arguments.netlist, arguments.top)
        scan_flops = {instance for instance, (master, _) in cells.items() if SCAN_FLOP.match(master)}
        lengths = []
        inverted = []
        owner = {}
        for chain in range(arguments.chains):
            flops, inversion = trace(chain, cells, loads, ports)
            for flop in flops:
                if flop in owner:
                    raise ChainError(f"{flop} is on chains {owner[flop]} and {chain}")
                owner[flop] = chain
            lengths.append(len(flops))
            inverted.append(inversion)
            print(f"chain {chain}: {len(flops)} flops, {'inverting' if inversion else 'not inverting'}")
        missing = sorted(scan_flops - set(owner))
        if missing:
            raise ChainError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    except (ChainError, OSError) as error:
        print(f"scan chains: {error}")
        print("SCAN TRACE FAIL")
        return 1

    print(f"scan chains: {len(owner)} of {len(scan_flops)} scan flops on {arguments.chains} chains")
    if arguments.include:
        with open(arguments.include, "w") as handle:
            handle.write("// written by scripts/scan_chains.py from " + arguments.netlist + "\n")
            handle.write("localparam int CHAIN_COUNT = %d;\n" % arguments.chains)
            handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" % ", ".join(map(str, lengths)))
            handle.write("localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{%s};\n"
                         % ", ".join(f"1'b{bit}" for bit in inverted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
