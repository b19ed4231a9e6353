#!/usr/bin/env python3
# Register and port activity from an RTL trace, as timer commands

import argparse
import json
import os
import pickle
import re
import sys

REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
INSTANCE_HEAD = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(")
PORT_DECLARATION = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
SAIF_TOKEN = re.compile(r"\(|\)|[^\s()]+")


def unescape(name):
    return name.replace("\\", "")


def read_saif(path):
    """Return the duration in ps and {dotted path: (T0, T1, TC)} of every net bit."""
    with open(path) as saif:
        tokens = SAIF_TOKEN.findall(saif.read())
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    timescale = 1.0
    duration = None
    nets = {}
    scopes = []
    stack = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "TIMESCALE":
                match = re.match(r"(\d+)(\w+)", tokens[index + 2])
                timescale = float(match.group(1)) * scale[match.group(2)]
            elif keyword == "DURATION":
                duration = float(tokens[index + 2])
            elif keyword == "INSTANCE":
                scopes.append(unescape(tokens[index + 2]))
                stack.append("INSTANCE")
                index += 3
                continue
            elif stack and stack[-1] == "NET":
                # One net: (name (T0 n) (T1 n) ... (TC n))
                name = unescape(keyword)
                values = {}
                depth = 1
                cursor = index + 2
                while depth:
                    if tokens[cursor] == "(":
                        values[tokens[cursor + 1]] = float(tokens[cursor + 2])
                        cursor += 4
                    elif tokens[cursor] == ")":
                        depth -= 1
                        cursor += 1
                    else:
                        cursor += 1
                nets[".".join(scopes + [name])] = (values.get("T0", 0.0), values.get("T1", 0.0), values.get("TC", 0.0))
                index = cursor
                continue
            stack.append(keyword)
            index += 2
            continue
        if token == ")":
            if stack and stack.pop() == "INSTANCE":
                scopes.pop()
        index += 1
    if duration is None:
        raise ValueError(f"{path}: no DURATION")
    return duration * timescale, {name: tuple(value * timescale if position < 2 else value
                                              for position, value in enumerate(values))
                                  for name, values in nets.items()}


def read_saif_cached(path):
    # Keep the parsed trace beside it for later runs. The cache holds the
    # trace's size and modification time, so a trace copied back over a
    # newer cache is parsed again.
    cache = path + ".pickle"
    source = os.stat(path)
    stamp = (source.st_size, source.st_mtime_ns)
    if os.path.exists(cache):
        with open(cache, "rb") as stored:
            cached = pickle.load(stored)
        if isinstance(cached, dict) and cached.get("stamp") == stamp:
            return cached["parsed"]
    parsed = read_saif(path)
    with open(cache, "wb") as stored:
        pickle.dump({"stamp": stamp, "parsed": parsed}, stored)
    return parsed


def read_netlist(path):
    """Return the registers {instance: output pin}, the clock gates and the input port bits of the netlist's module."""
    registers = {}
    gates = []
    inputs = []
    statement = []
    with open(path) as netlist:
        for line in netlist:
            declaration = PORT_DECLARATION.match(line)
            if declaration:
                name = unescape(declaration.group(3))
                if declaration.group(1) is None:
                    inputs.append(name)
                else:
                    high, low = int(declaration.group(1)), int(declaration.group(2))
                    inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                continue
            if not statement and not INSTANCE_HEAD.match(line):
                continue
            statement.append(line)
            if not line.rstrip().endswith(");"):
                continue
            text = " ".join(statement)
            statement = []
            head = INSTANCE_HEAD.match(text)
            cell, instance = head.group(1), head.group(2)
            if CLOCK_GATE_CELL.match(cell):
                gates.append(unescape(instance))
                continue
            if not REGISTER_CELL.match(cell):
                continue
            pins = PIN.findall(text)
            output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
            if output:
                registers[unescape(instance)] = output
    return registers, gates, inputs


def tcl_pattern(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Write set_power_activity commands from a SAIF trace.")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--start-ns", type=float, required=True, help="time at which the trace began")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period")
    parser.add_argument("--clock", required=True, help="traced clock net, dotted, checked against the period")
    parser.add_argument("--map", action="append", required=True, metavar="NETLIST,SCOPE,PREFIX",
                        help="registers of NETLIST take the activity of the RTL under SCOPE, under instance PREFIX")
    parser.add_argument("--ports", metavar="NETLIST,SCOPE", help="input ports of NETLIST take the activity under SCOPE")
    parser.add_argument("--clock-port", default="clk",
                        help="clock port of every mapped netlist, whose traced net gives the level's clock activity")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", help="JSON file of what each --map found in the trace")
    parser.add_argument("--least-mapped-pct", type=float, default=90.0,
                        help="share of registers that must find their RTL bit")
    args = parser.parse_args()

    print(f"reading {args.saif}", flush=True)
    try:
        end_ps, nets = read_saif_cached(args.saif)
    except (OSError, ValueError, IndexError, pickle.UnpicklingError) as error:
        print(f"FAIL activity: cannot read the trace ({error})")
        return 1

    # The trace counts toggles from its start but time from zero, so the
    # window is taken from the start given here and checked on the clock.
    window_ps = end_ps - args.start_ns * 1000.0
    cycles = window_ps / (args.period_ns * 1000.0)
    clock = nets.get(args.clock)
    if window_ps <= 0 or clock is None or abs(clock[2] - 2 * cycles) > 0.01 * 2 * cycles + 2:
        print(f"FAIL activity: clock {args.clock} toggled "
              f"{clock[2] if clock else 'never'} times in a window of {cycles:.1f} cycles")
        return 1
    print(f"window {window_ps / 1000.0:.0f} ns, {cycles:.0f} cycles, {len(nets)} traced bits", flush=True)

    commands = []
    failed = False
    levels = []
    for item in args.map:
        netlist, scope, prefix = (item.split(",") + [""])[:3]
        try:
            registers, gates, _ = read_netlist(netlist)
        except OSError as error:
            print(f"FAIL activity: {error}")
            return 1
        level = prefix.rstrip("/") or "top"
        traced = sum(1 for name in nets if name.startswith(scope + "."))
        clock_net = nets.get(f"{scope}.{args.clock_port}")

        # Take each register's output from its RTL bit
        mapped = 0
        for instance, output in sorted(registers.items()):
            name = REGISTER_SUFFIX.sub("", instance)
            values = nets.get(f"{scope}.{name}")
            if values is None:
                continue
            mapped += 1
            duty = min(max(values[1] / window_ps, 0.0), 1.0)
            if output == "QN":
                duty = 1.0 - duty
            activity = values[2] / cycles
            pin = tcl_pattern(f"{prefix}{instance}/{output}")
            commands.append(f"set_power_activity -pins [get_pins {{{pin}}}] -activity {activity:.6f} -duty {duty:.6f}")

        # Take each instantiated clock gate's output from the trace
        # The timer would otherwise derive a gated clock from the enable's
        # duty, which is an estimate; the trace has the real toggle count.
        gated = 0
        for instance in sorted(gates):
            values = nets.get(f"{scope}.{instance}.GCLK")
            if values is None:
                continue
            gated += 1
            duty = min(max(values[1] / window_ps, 0.0), 1.0)
            pin = tcl_pattern(f"{prefix}{instance}/GCLK")
            commands.append(f"set_power_activity -pins [get_pins {{{pin}}}] -activity {values[2] / cycles:.6f} "
                            f"-duty {duty:.6f}")

        share = 100.0 * mapped / len(registers) if registers else 0.0
        problems = []
        if traced == 0:
            problems.append(f"no net under {scope} in the trace")
        if clock_net is None:
            problems.append(f"no {args.clock_port} net under {scope} in the trace")
        if mapped == 0:
            problems.append("no register annotated")
        if share < args.least_mapped_pct:
            problems.append(f"{share:.1f}% of registers found their RTL bit, "
                            f"at least {args.least_mapped_pct:.0f}% needed")
        failed |= bool(problems)
        clock_activity = clock_net[2] / cycles if clock_net else None
        clock_text = f"{clock_activity:.4f}" if clock_net else "untraced"
        print(f"{'FAIL' if problems else 'PASS'} {level} ({netlist} under {scope}): {mapped} of {len(registers)} "
              f"registers ({share:.1f}%) and {gated} of {len(gates)} clock gates annotated, {traced} traced nets, "
              f"clock {clock_text} transitions a cycle" + "".join(f"; {problem}" for problem in problems), flush=True)
        levels.append({"level": level, "scope": scope, "registers": len(registers), "mapped": mapped,
                       "gates": len(gates), "gates_traced": gated, "traced_nets": traced,
                       "clock_activity": clock_activity, "problems": problems})

    if args.ports:
        netlist, scope = args.ports.split(",")
        _, _, inputs = read_netlist(netlist)
        found = 0
        for port in inputs:
            values = nets.get(f"{scope}.{port}")
            if values is None or port == args.clock.split(".")[-1]:
                continue
            found += 1
            commands.append(f"set_power_activity -input_ports [get_ports {{{tcl_pattern(port)}}}] "
                            f"-activity {values[2] / cycles:.6f} -duty {min(values[1] / window_ps, 1.0):.6f}")
        print(f"{found} of {len(inputs)} input port bits traced", flush=True)

    with open(args.output, "w") as output:
        output.write("\n".join(commands) + "\n")
    print(f"{len(commands)} activities in {args.output}")
    if args.summary:
        with open(args.summary, "w") as summary:
            json.dump({"saif": args.saif, "cycles": cycles, "levels": levels}, summary, indent=1)
        print(f"level summary in {args.summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
