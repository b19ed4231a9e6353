#!/usr/bin/env python3
"""Bank supply feed points where the slice's M7 straps cross the bank's M6 pins."""

import argparse
import re
import sys


def read_def(path):
    units = None
    components = {}
    stripes = []
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and net:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    stripes.append((net, layer, int(width), x1, y1, x2, y2))
    if units is None:
        sys.exit(f"bank_power_sources: {path} has no UNITS line")
    return units, components, stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--instance", default="u_bank0")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    bank_units, _, bank_stripes = read_def(args.bank_def)
    slice_units, components, slice_stripes = read_def(args.slice_def)
    if args.instance not in components:
        sys.exit(f"bank_power_sources: {args.instance} is not placed in {args.slice_def}")
    bank_x, bank_y, orient = components[args.instance]
    if orient not in ("N", "FS"):
        sys.exit(f"bank_power_sources: orientation {orient} of {args.instance} is not handled")

    # Bank pins: horizontal M6 stripes, in bank coordinates
    pins = {}
    for net, layer, _, x1, y1, x2, y2 in bank_stripes:
        if layer == "M6" and y1 == y2:
            pins.setdefault(net, []).append((min(x1, x2) / bank_units, max(x1, x2) / bank_units, y1 / bank_units))

    # Slice straps: vertical M7 stripes, moved into bank coordinates
    straps = {}
    for net, layer, _, x1, y1, x2, y2 in slice_stripes:
        if layer == "M7" and x1 == x2:
            straps.setdefault(net, []).append((x1 - bank_x) / slice_units)

    lines = ["# Bank supply feed points, written by scripts/bank_power_sources.py",
             f"# from the routed bank and the slice floorplan, for {args.instance}:",
             "# each is where a slice M7 strap crosses a bank M6 strap of its net.",
             "[power]"]
    for net in ("VDD", "VSS"):
        points = []
        for xmin, xmax, y in sorted(pins.get(net, []), key=lambda pin: pin[2]):
            for x in sorted(straps.get(net, [])):
                if xmin <= x <= xmax:
                    points.append(f'["M6", {x:.3f}, {y:.3f}]')
        if not points:
            sys.exit(f"bank_power_sources: no crossing found for {net}")
        print(f"bank_power_sources: {net}: {len(points)} feed points")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
