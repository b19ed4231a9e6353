#!/usr/bin/env python3
"""Give a block abstract's pins the obstruction shapes that touch them.

The abstract writer also lists each pin's shape, and the block's wire on it,
as obstruction, so the checker takes the top's wire that ends on the pin as
too close to another net's shape (M5 end-of-line keep-out, 3,754 markers at
the bank edges)."""

import argparse
import re
import sys

# Wider and taller than this, a shape is the abstract's closure of the
# block's inside, not a wire
CLOSURE = 0.5

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--close-cuts", nargs="*", default=[],
                        help="cut layers to close over the whole block")
    args = parser.parse_args()

    with open(args.input) as handle:
        lines = handle.read().splitlines()

    # Read the signal pins' shapes and the obstruction block
    pins = {}
    pin = None
    use = None
    layer = None
    obs_start = obs_end = None
    obstructions = []
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, layer = words[1], None, None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs_start = number
        elif obs_start is not None and obs_end is None and words[0] == "END":
            obs_end = number
        elif words[0] == "LAYER":
            layer = words[1]
        else:
            match = RECT.match(line)
            if not match:
                continue
            box = tuple(float(value) for value in match.groups())
            if pin and use == "SIGNAL":
                pins.setdefault(pin, {"end": None, "shapes": []})["shapes"].append((layer, box))
            elif obs_start is not None and obs_end is None:
                obstructions.append((layer, box, number))
    if obs_start is None or obs_end is None:
        sys.exit(f"abstract_pins: {args.input} has no obstruction block")
    if not pins:
        sys.exit(f"abstract_pins: {args.input} has no signal pin shapes")

    # Find each pin's closing PORT line
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "PIN":
            pin = words[1]
        elif pin in pins and words == ["END"] and pins[pin]["end"] is None:
            pins[pin]["end"] = number

    # Move every obstruction that touches a pin shape on its layer into
    # that pin, and grow the pin with it, since the block's own wire on a
    # pin is that pin's net
    index = {}
    for name, pin_data in pins.items():
        for shape_layer, box in pin_data["shapes"]:
            index.setdefault(shape_layer, []).append((box, name))
    added = {}
    moved = set()
    changed = True
    while changed:
        changed = False
        for obs_layer, box, number in obstructions:
            if number in moved or (box[2] - box[0] > CLOSURE and box[3] - box[1] > CLOSURE):
                continue
            owners = {name for pin_box, name in index.get(obs_layer, []) if touches(box, pin_box)}
            if len(owners) == 1:
                name = owners.pop()
                if (obs_layer, box) not in pins[name]["shapes"]:
                    added.setdefault(name, []).append((obs_layer, box))
                    index[obs_layer].append((box, name))
                moved.add(number)
                changed = True
            elif len(owners) > 1:
                sys.exit(f"abstract_pins: an obstruction on {obs_layer} at {box} touches pins {sorted(owners)}")

    # Close the named cut layers over the whole block. The abstract lists no
    # cut shapes, so the top dropped vias onto the pins beside the block's
    # own (98 V4 and 24 V5 spacing markers at the bank edges); the top then
    # reaches each pin on its own layer from outside.
    size = None
    for line in lines:
        words = line.split()
        if len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            size = (float(words[1]), float(words[3].rstrip(";")))
    if args.close_cuts and size is None:
        sys.exit(f"abstract_pins: {args.input} gives no SIZE")

    # Write the abstract with the moved shapes
    output = []
    for number, line in enumerate(lines):
        if number in moved:
            continue
        if number == obs_end:
            for cut in args.close_cuts:
                output.append(f"      LAYER {cut} ;")
                output.append("        RECT  0 0 %g %g ;" % size)
        for name, pin_data in pins.items():
            if pin_data["end"] == number and name in added:
                for obs_layer, box in added[name]:
                    output.append(f"      LAYER {obs_layer} ;")
                    output.append("        RECT  %g %g %g %g ;" % box)
        output.append(line)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"abstract_pins: took {len(moved)} obstruction shapes off the pins, "
          f"{sum(len(shapes) for shapes in added.values())} of them joined to {len(added)} pins, "
          f"closed {' '.join(args.close_cuts) or 'no cut layer'}")


if __name__ == "__main__":
    main()
