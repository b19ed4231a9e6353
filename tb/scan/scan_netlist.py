#!/usr/bin/env python3
# Scan chains of a gate netlist

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")


def module_bounds(text, module):
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if start is None:
        sys.exit(f"scan_netlist: no module {module}")
    return start.start(), text.find("endmodule", start.end())


def read_module(path, module):
    with open(path) as netlist:
        text = netlist.read()
    return (text, *module_bounds(text, module))


def read_instances(body):
    for match in INSTANCE.finditer(body):
        cell, name, pins_text = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(pins_text)}
        yield cell, name.lstrip("\\"), pins


def scan_graph(body):
    # Map each net to the scan flops and pass cells that read it
    flops = {}
    readers = {}
    for cell, name, pins in read_instances(body):
        if cell.startswith("SDF"):
            flops[name] = pins
            readers.setdefault(pins.get("SI"), []).append(("flop", name, pins.get("QN"), False))
        elif PASS_CELLS.match(cell) and "A" in pins and "Y" in pins:
            inverting = cell.startswith(("INV", "CKINV"))
            readers.setdefault(pins["A"], []).append(("pass", name, pins["Y"], inverting))
    for target, source in ASSIGN.findall(body):
        readers.setdefault(source, []).append(("pass", "assign", target, False))
    return flops, readers


def next_stage(readers, net, port):
    # Follow buffers and inverters from a net to the scan inputs and the port that they reach
    ends = []
    todo = [(net, False)]
    visited = set()
    while todo:
        current, inverted = todo.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == port and current != net:
            ends.append((None, current, inverted))
            continue
        for kind, name, output, inverting in readers.get(current, []):
            if kind == "flop":
                ends.append((name, output, inverted))
            elif output is not None:
                todo.append((output, inverted != inverting))
    return ends


def trace(body, chains):
    flops, readers = scan_graph(body)
    result = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        stages = []
        inverted = False
        seen = set()
        while net != f"scan_out[{chain}]":
            if net in seen:
                sys.exit(f"scan_netlist: chain {chain} loops at {net}")
            seen.add(net)
            ends = next_stage(readers, net, f"scan_out[{chain}]")
            if len(ends) != 1:
                sys.exit(f"scan_netlist: chain {chain} has {len(ends)} ways on from {net} after {len(stages)} stages")
            name, output, through_inverted = ends[0]
            inverted = inverted != through_inverted
            if name is None:
                net = output
                continue
            stages.append((name, int(inverted)))
            inverted = not inverted
            net = output
        if inverted:
            sys.exit(f"scan_netlist: chain {chain} reaches scan_out[{chain}] inverted")
        result.append(stages)
    return result


def command_trace(args):
    text, start, end = read_module(args.netlist, args.module)
    chains = trace(text[start:end], args.chains)
    with open(args.output, "w") as table:
        table.write("chain\tposition\tinverted\tregister\n")
        for chain, stages in enumerate(chains):
            for position, (name, inverted) in enumerate(stages):
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                table.write(f"{chain}\t{position}\t{inverted}\t{escaped}\n")
    print(f"scan_netlist: {args.output}: chains of {', '.join(str(len(s)) for s in chains)} stages")


def set_flop_input(text, start, end, name, pin, net):
    # Escaped names end in a space in the netlist
    escaped = "\\" + name + " " if re.search(r"[^\w$]", name) else name
    header = re.compile(rf"^\s*SDF\w+\s+{re.escape(escaped)}\s*\(", re.M)
    match = header.search(text, start, end)
    if match is None:
        sys.exit(f"scan_netlist: no scan flop {name}")
    close = text.index(");", match.end())
    pins = text[match.end():close]
    new_pins, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", pins)
    if count != 1:
        sys.exit(f"scan_netlist: {name} has {count} {pin} pins")
    return text[:match.end()] + new_pins + text[close:]


def command_unreset(args):
    # Find the flop behind the port through buffers and inverters
    text, start, end = read_module(args.netlist, args.module)
    body = text[start:end]
    drivers = {}
    flops = {}
    for cell, name, pins in read_instances(body):
        if cell.startswith("SDF") and "QN" in pins:
            drivers[pins["QN"]] = ("flop", name)
            flops[name] = pins
        elif PASS_CELLS.match(cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = ("pass", pins["A"])
    for target, source in ASSIGN.findall(body):
        drivers[target] = ("pass", source)
    net = args.port
    for _ in range(100000):
        kind, value = drivers.get(net, (None, None))
        if kind != "pass":
            break
        net = value
    if kind != "flop":
        sys.exit(f"scan_netlist: {args.port} is not driven by a flop through buffers")

    # Feed the flop its own output, so it toggles from its start state and never takes the reset
    text = set_flop_input(text, start, end, value, "D", flops[value]["QN"])
    print(f"scan_netlist: {value}, which drives {args.port}, now reads its own output instead of its reset logic")
    with open(args.output, "w") as netlist:
        netlist.write(text)


def command_break(args):
    text, start, end = read_module(args.netlist, args.module)
    body = text[start:end]
    flops, _ = scan_graph(body)
    chains = trace(body, args.chains)
    stages = chains[args.chain]
    position = len(stages) // 2 if args.position < 0 else args.position
    if position + 2 >= len(stages):
        sys.exit(f"scan_netlist: chain {args.chain} has only {len(stages)} stages")
    first, second, after = (stages[position + k][0] for k in range(3))

    # Cut: the stage reads a constant instead of its neighbour
    if args.kind == "cut":
        text = set_flop_input(text, start, end, first, "SI", "1'b0")
        print(f"scan_netlist: chain {args.chain} cut before stage {position} ({first})")

    # Swap: the two stages trade places and the chain keeps its length
    else:
        into_first = flops[first]["SI"]
        into_second = flops[second]["SI"]
        into_after = flops[after]["SI"]
        for name, net in ((second, into_first), (first, into_after), (after, into_second)):
            text = set_flop_input(text, start, end, name, "SI", net)
            start, end = module_bounds(text, args.module)
        print(f"scan_netlist: chain {args.chain} stages {position} ({first}) and {position + 1} ({second}) swapped")

    with open(args.output, "w") as netlist:
        netlist.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["trace", "break", "unreset"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--output", required=True)
    parser.add_argument("--kind", choices=["cut", "swap"], default="cut")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=-1)
    parser.add_argument("--port")
    args = parser.parse_args()
    if args.command == "trace":
        command_trace(args)
    elif args.command == "break":
        command_break(args)
    else:
        command_unreset(args)


if __name__ == "__main__":
    main()
