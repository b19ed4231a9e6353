#!/usr/bin/env python3
# Netlist copy without some output ports

import re
import sys


def drop_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top} in the netlist")

    # Take the ports out of the header
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n  ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + "\n  " + kept + "\n" + text[header.end(1):]

    # Turn their declarations into wires, so that their drivers stay connected
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py TOP IN.v OUT.v PORT...")
    top, source, target, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, names))
    print(f"drop_ports: {target} without {' '.join(names)}")


if __name__ == "__main__":
    main()
