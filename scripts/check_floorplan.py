#!/usr/bin/env python3
# Floorplan and scan checks of a placed level

import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0
MAX_CHANNEL_UM = 12.0
PIN_HALO_UM = 0.5
SOFT_STRIP_UM = 1.0
WEST_END_SHARE = 0.1

LEVELS = {
    "llc_bank": {
        "max_layer": "M6",
        "async_ports": [],
        "chains": 2,
        "top_chains": 2,
    },
    "llc_slice": {
        "max_layer": "M7",
        "async_ports": ["rst_n", "reg_rst_n"],
        "chains": 4,
        "top_chains": 2,
    },
}

SLICE_WEST = re.compile(r"^(reg_\w+|clk|reg_clk|rst_n|reg_rst_n|scan_\w+)(\[\d+\])?$")
BANK_WEST_END = re.compile(r"^(clk|rst_n|scan_\w+)(\[\d+\])?$")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.pin_boxes = []


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    master.pins[pin] = words[1]
                elif words[0] == "RECT" and pin is not None and master.pins.get(pin) not in ("POWER", "GROUND"):
                    master.pin_boxes.append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters, layers


class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = Design()
    section = None
    buffer = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design.die = [value / design.dbu for value in numbers[:4]]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    site_height = 0.27 * design.dbu
                    design.rows.append([x / design.dbu, y / design.dbu,
                                        (x + count * step) / design.dbu, (y + site_height) / design.dbu])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(buffer)
            buffer = []
            parse_statement(design, section, statement)
    return design


def parse_statement(design, section, statement):
    dbu = design.dbu
    if section == "COMPONENTS":
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        design.components[name] = {
            "master": master,
            "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / dbu for value in halo.groups()[1:]] if halo else None,
        }
    elif section == "PINS":
        words = statement.split()
        name = words[1]
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design.pins[name] = {
            "net": net.group(1) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "layers": layers,
            "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
        }
    elif section == "BLOCKAGES":
        if "PLACEMENT" not in statement:
            return
        points = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
        numbers = [int(value) / dbu for point in points for value in point]
        design.blockages.append({"soft": "SOFT" in statement, "box": numbers[:4]})
    elif section == "NETS":
        words = statement.split()
        name = words[1]
        design.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    elif section == "SPECIALNETS":
        design.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def component_box(design, masters, name):
    component = design.components[name]
    master = masters[component["master"]]
    x, y = component["location"]
    width, height = master.width, master.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def pin_edge(master):
    # Return the master-frame edge that holds the signal pins: W, E, S or N
    if not master.pin_boxes:
        return None
    xs = [box[0] for box in master.pin_boxes] + [box[2] for box in master.pin_boxes]
    ys = [box[1] for box in master.pin_boxes] + [box[3] for box in master.pin_boxes]
    spans = {
        "W": max(xs), "E": master.width - min(xs),
        "S": max(ys), "N": master.height - min(ys),
    }
    return min(spans, key=spans.get)


def placed_edge(edge, orient):
    # Map a master-frame edge to the die frame for the orientations in use
    flips = {
        "N": {},
        "FN": {"W": "E", "E": "W"},
        "FS": {"S": "N", "N": "S"},
        "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
    }
    if orient not in flips:
        return None
    return flips[orient].get(edge, edge)


def placed_halo(halo, orient):
    # Return the halo as west, south, east, north in the die frame
    left, bottom, right, top = halo
    if orient == "FN":
        return [right, bottom, left, top]
    if orient == "FS":
        return [left, top, right, bottom]
    if orient == "S":
        return [right, top, left, bottom]
    return [left, bottom, right, top]


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, message):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {message}", flush=True)
        if not ok:
            self.failed += 1


def check_layers(checks, design, masters, settings, level, tech_layers):
    expected = LEVELS[level]["max_layer"]
    setting = settings.get("MAX_ROUTING_LAYER")
    checks.report("routing layers", setting == expected,
                  f"MAX_ROUTING_LAYER is {setting}, expected {expected}")
    order = [layer for layer in tech_layers if re.match(r"^M\d+$", layer)]
    limit = order.index(expected) if expected in order else -1
    above = sorted({layer for pin in design.pins.values() for layer in pin["layers"]
                    if layer in order and order.index(layer) > limit})
    above += sorted({layer for layer in design.special_layers if layer in order and order.index(layer) > limit})
    checks.report("pin and grid layers", not above and limit >= 0,
                  f"nothing above {expected}" if not above else f"shapes on {', '.join(above)}")


def check_utilization(checks, design, masters):
    die = design.die
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = masters[component["master"]]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif master.kind.startswith("CORE") and master.kind not in ("CORE WELLTAP", "CORE SPACER") \
                and not re.match(r"^(TAPCELL|FILLER|DECAP)", master.name):
            cell_area += area
    utilization = 100.0 * cell_area / (core_area - macro_area)
    ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    checks.report("utilization", ok,
                  f"{utilization:.1f}% of the core outside macros ({cell_area:.0f} um2 of cells), "
                  f"target {UTILIZATION_TARGET:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")


def check_keepouts(checks, design, masters, level, legal):
    macros = [name for name, component in design.components.items()
              if masters[component["master"]].kind.startswith("BLOCK")]
    missing = []
    thin = []
    rows = []
    cells = []
    strips = []
    keepouts = []
    for name in macros:
        component = design.components[name]
        master = masters[component["master"]]
        box = component_box(design, masters, name)
        if component["halo"] is None:
            missing.append(name)
            continue
        west, south, east, north = placed_halo(component["halo"], component["orient"])
        keepout = [box[0] - west, box[1] - south, box[2] + east, box[3] + north]
        keepouts.append(keepout)
        edge = placed_edge(pin_edge(master), component["orient"])
        halo_at_pins = {"W": west, "E": east, "S": south, "N": north}.get(edge, 0.0)
        if halo_at_pins < PIN_HALO_UM - 1e-6:
            thin.append(f"{name} ({halo_at_pins:.2f} um at its {edge} pins)")
        if any(overlap(row, keepout) for row in design.rows):
            rows.append(name)
        if level == "llc_bank":
            if edge == "W":
                strip = [keepout[0] - SOFT_STRIP_UM, box[1], keepout[0], box[3]]
            elif edge == "E":
                strip = [keepout[2], box[1], keepout[2] + SOFT_STRIP_UM, box[3]]
            else:
                strip = None
            covered = strip is not None and any(
                blockage["soft"] and blockage["box"][0] <= strip[0] + 1e-6 and blockage["box"][2] >= strip[2] - 1e-6
                and blockage["box"][1] <= strip[1] + 1e-6 and blockage["box"][3] >= strip[3] - 1e-6
                for blockage in design.blockages)
            if not covered:
                strips.append(name)
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK") or component["location"] is None:
            continue
        box = component_box(design, masters, name)
        if any(overlap(box, keepout) for keepout in keepouts):
            cells.append(name)
    checks.report("macro halos", not missing and not thin,
                  f"{len(macros)} macros, each with at least {PIN_HALO_UM} um at its pins"
                  if not missing and not thin else f"no halo: {missing[:4]}; thin: {thin[:4]}")
    checks.report("rows clear of halos", not rows,
                  "no row enters a macro or its halo" if not rows else f"rows under {rows[:4]}")
    if legal:
        checks.report("cells clear of halos", not cells,
                      "no cell in a macro or its halo" if not cells else f"{len(cells)} cells, such as {cells[:3]}")
    else:
        print(f"note cells clear of halos: not judged before legalization ({len(cells)} cells overlap a halo now)")
    if level == "llc_bank":
        checks.report("soft strips at SRAM pins", not strips,
                      f"a soft blockage of {SOFT_STRIP_UM} um or more beside every pin edge"
                      if not strips else f"none beside {strips[:4]}")


def pin_side(design, location):
    x, y = location
    die = design.die
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(checks, design, level):
    wrong = []
    count = 0
    width = design.die[2] - design.die[0]
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(design, pin["location"])
        if level == "llc_bank":
            if BANK_WEST_END.match(name):
                ok = side == "west" or (side == "south" and pin["location"][0] - design.die[0] <= WEST_END_SHARE * width)
            else:
                ok = side == "south"
        else:
            if name.startswith("core_"):
                ok = side == "north"
            elif name.startswith("mem_"):
                ok = side == "south"
            elif SLICE_WEST.match(name):
                ok = side == "west"
            else:
                ok = side != "east"
        if not ok:
            wrong.append(f"{name} on the {side}")
    checks.report("pin sides", not wrong and count > 0,
                  f"{count} signal pins where planned" if not wrong else f"{len(wrong)} misplaced, such as {wrong[:4]}")


def check_bank_macros(checks, design, masters):
    data = [name for name, component in design.components.items() if component["master"] == "fakeram_256x128"]
    others = [name for name, component in design.components.items()
              if component["master"] in ("fakeram7_64x256", "fakeregfile_64x64")]
    boxes = {name: component_box(design, masters, name) for name in data + others}
    unpaired = []
    for name in data:
        orient = design.components[name]["orient"]
        box = boxes[name]
        edge = placed_edge(pin_edge(masters["fakeram_256x128"]), orient)
        if edge not in ("W", "E"):
            unpaired.append(f"{name} {orient}")
            continue
        # An SRAM with its pins west needs a partner west of it with its
        # pins east, across a channel of at most the allowed width.
        partner = []
        for other in data:
            other_edge = placed_edge(pin_edge(masters["fakeram_256x128"]), design.components[other]["orient"])
            if other == name or other_edge != ("E" if edge == "W" else "W"):
                continue
            if min(box[3], boxes[other][3]) - max(box[1], boxes[other][1]) <= 1.0:
                continue
            gap = box[0] - boxes[other][2] if edge == "W" else boxes[other][0] - box[2]
            if 0 < gap <= MAX_CHANNEL_UM:
                partner.append(other)
        if not partner:
            unpaired.append(name)
    checks.report("data SRAM pairs", len(data) == 16 and not unpaired,
                  f"{len(data)} data SRAMs, every pin edge facing a mirrored partner"
                  if len(data) == 16 and not unpaired else f"{len(data)} found, unpaired {unpaired[:4]}")
    blocked = []
    for name in others:
        component = design.components[name]
        edge = placed_edge(pin_edge(masters[component["master"]]), component["orient"])
        box = boxes[name]
        reach = PIN_HALO_UM + SOFT_STRIP_UM
        front = {"W": [box[0] - reach, box[1], box[0], box[3]], "E": [box[2], box[1], box[2] + reach, box[3]]}.get(edge)
        if front is None or any(overlap(front, boxes[other]) for other in boxes if other != name):
            blocked.append(f"{name} {component['orient']}")
    checks.report("tag and rank SRAMs", len(others) == 5 and not blocked,
                  f"{len(others)} with free room at their pin edges"
                  if len(others) == 5 and not blocked else f"{len(others)} found, blocked {blocked[:4]}")


def check_slice_macros(checks, design, masters):
    banks = [name for name, component in design.components.items() if component["master"] == "llc_bank"]
    middle = (design.die[1] + design.die[3]) / 2
    wrong = []
    rows = {"north": [], "south": []}
    for name in banks:
        box = component_box(design, masters, name)
        row = "north" if (box[1] + box[3]) / 2 > middle else "south"
        rows[row].append(box)
        expected = "N" if row == "north" else "FS"
        if design.components[name]["orient"] != expected:
            wrong.append(f"{name} {design.components[name]['orient']} in the {row} row")
    gaps = []
    for row, boxes in rows.items():
        boxes.sort()
        gaps += [later[0] - earlier[2] for earlier, later in zip(boxes, boxes[1:])]
    ok = len(banks) == 8 and len(rows["north"]) == 4 and not wrong and all(0 <= gap <= MAX_CHANNEL_UM for gap in gaps)
    checks.report("bank rows", ok,
                  f"8 banks, north R0 and south MX, channels {min(gaps):.1f} to {max(gaps):.1f} um"
                  if ok else f"{len(banks)} banks, {wrong[:4]}, channels {[round(gap, 1) for gap in gaps]}")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.pin_nets = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pin_nets[(component, pin)] = net
                direction = self.direction(component, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.masters[self.design.components[component]["master"]]

    def direction(self, component, pin):
        return self.master(component).pins.get(pin, "")

    def kind(self, component):
        name = self.master(component).name
        if name.startswith("SDF"):
            return "flop"
        if self.master(component).kind.startswith("BLOCK"):
            return "block"
        if name.startswith("ICG"):
            return "gate"
        if re.match(r"^(BUF|HB|INV|CKINV)", name):
            return "buffer"
        return "logic"

    def clock_root(self, component, pin):
        net = self.pin_nets.get((component, pin))
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            kind = self.kind(source)
            if kind == "gate":
                net = self.pin_nets.get((source, "CLK"))
            elif kind == "buffer":
                net = self.pin_nets.get((source, "A"))
            else:
                return None
        return None

    def first_stage(self, flop, domain, async_ports):
        todo = [self.pin_nets.get((flop, "D"))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen or net not in self.driver:
                continue
            seen.add(net)
            source, pin = self.driver[net]
            if source == "PIN":
                if pin in async_ports:
                    return True
                continue
            kind = self.kind(source)
            if kind == "flop":
                if self.clock_root(source, "CLK") != domain:
                    return True
                continue
            if kind == "block":
                for clock_pin in self.master(source).pins:
                    if "clk" in clock_pin.lower() and (source, clock_pin) in self.pin_nets \
                            and self.clock_root(source, clock_pin) != domain:
                        return True
                continue
            for input_pin, direction in self.master(source).pins.items():
                if direction == "INPUT" and (source, input_pin) in self.pin_nets:
                    todo.append(self.pin_nets[(source, input_pin)])
        return False

    def next_scan(self, net):
        # Follow a scan net through buffers and inverters to the next SI,
        # a hardened block's scan input or a scan output port
        todo = [net]
        found = []
        while todo:
            current = todo.pop()
            for component, pin in self.loads.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                kind = self.kind(component)
                if kind == "flop" and pin == "SI":
                    found.append((component, pin))
                elif kind == "block" and pin.startswith("scan_in"):
                    found.append((component, pin))
                elif kind == "buffer" and pin == "A":
                    output = self.pin_nets.get((component, "Y"))
                    if output:
                        todo.append(output)
        return found


def check_chains(checks, design, masters, level):
    netlist = Netlist(design, masters)
    async_ports = LEVELS[level]["async_ports"]
    flops = {name for name in design.components if netlist.kind(name) == "flop"}
    chained = set()
    for chain in range(LEVELS[level]["chains"]):
        port = f"scan_in[{chain}]"
        net = design.pins.get(port, {}).get("net")
        members = []
        domains = set()
        end = None
        problem = None
        for _ in range(len(flops) + 100):
            found = netlist.next_scan(net) if net else []
            if len(found) != 1:
                problem = f"scan path splits or stops after {len(members)} registers"
                break
            component, pin = found[0]
            if component == "PIN":
                end = pin
                break
            if netlist.kind(component) == "block":
                net = netlist.pin_nets.get((component, pin.replace("scan_in", "scan_out")))
                members.append(component)
                continue
            if component in chained or component in members:
                problem = f"{component} is stitched twice"
                break
            members.append(component)
            domains.add(netlist.clock_root(component, "CLK"))
            net = netlist.pin_nets.get((component, "QN"))
        registers = [member for member in members if member in flops]
        chained.update(registers)
        expected_end = f"scan_out[{chain}]"
        if problem is None and end != expected_end:
            problem = f"ends at {end}, expected {expected_end}"
        if problem is None and chain < LEVELS[level]["top_chains"]:
            if len(domains) != 1 or None in domains:
                problem = f"clocks {sorted(str(domain) for domain in domains)}"
            elif not registers:
                problem = "no registers"
            elif netlist.first_stage(registers[-1], next(iter(domains)), async_ports):
                problem = f"ends on the first stage {registers[-1]}"
        blocks = len(members) - len(registers)
        detail = f"{len(registers)} registers on {', '.join(sorted(str(domain) for domain in domains))}" \
            if registers else f"{blocks} hardened blocks"
        checks.report(f"scan chain {chain}", problem is None,
                      f"{port} to {expected_end} through {detail}" if problem is None else problem)
    left = flops - chained
    checks.report("scan coverage", not left,
                  f"all {len(flops)} scan registers on a chain" if not left else
                  f"{len(left)} of {len(flops)} registers on no chain, such as {sorted(left)[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's")
    parser.add_argument("--legal", action="store_true", help="the DEF is legalized, so cells must also clear the halos")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    tech = [lef for lef in lefs if "tech" in os.path.basename(lef)]
    lefs = tech + [lef for lef in lefs if lef not in tech] + args.lef
    for path in [args.def_file, args.config] + lefs:
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} is missing")
            print("floorplan check: FAIL")
            return 1

    print(f"reading {len(lefs)} LEF files", flush=True)
    masters, tech_layers = read_lefs(lefs)
    print(f"reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    unknown = sorted({component["master"] for component in design.components.values()} - set(masters))
    if design.die is None or unknown:
        print(f"FAIL inputs: {'no die area' if design.die is None else 'no LEF for ' + ', '.join(unknown[:5])}")
        print("floorplan check: FAIL")
        return 1
    settings = read_config(args.config)
    print(f"{len(design.components)} instances, {len(design.pins)} pins, {len(design.nets)} nets", flush=True)

    checks = Checks()
    check_layers(checks, design, masters, settings, args.level, tech_layers)
    if args.level == "llc_bank":
        check_utilization(checks, design, masters)
    check_keepouts(checks, design, masters, args.level, args.legal)
    check_pins(checks, design, args.level)
    if args.level == "llc_bank":
        check_bank_macros(checks, design, masters)
    else:
        check_slice_macros(checks, design, masters)
    check_chains(checks, design, masters, args.level)

    print(f"floorplan check: {'PASS' if checks.failed == 0 else 'FAIL'}")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
