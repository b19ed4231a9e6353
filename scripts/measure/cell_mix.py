#!/usr/bin/env python3
# Threshold mix, hold buffers and utilization of a final layout

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import read_def, read_lefs  # noqa: E402

# Physical-only cells, counted neither as cells nor as cell area
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Instance names that the clock tree and hold repair give their cells
CLOCK_TREE_NAME = re.compile(r"^clk(buf|inv|load)")
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
HOLD_LOG = re.compile(r"Inserted (\d+) hold buffers")
# Least share of a layout's cells that its base layout must hold; an ECO
# adds or moves a few percent at most.
BASE_KEPT_PCT = 90.0


class Tally:
    def __init__(self):
        self.cells = 0
        self.slvt = 0
        self.cell_area = 0.0
        self.hold_cells = 0
        self.hold_area = 0.0
        self.hold_other = 0
        self.added_cells = 0
        self.added_buffers = 0
        self.added_area = 0.0
        self.kept_cells = 0
        self.macro_area = 0.0
        self.die_area = 0.0
        self.excluded = 0
        self.areas = {}

    def add(self, other):
        for name in ("cells", "slvt", "cell_area", "hold_cells", "hold_area", "hold_other", "added_cells",
                     "added_buffers", "added_area", "kept_cells", "macro_area", "excluded"):
            setattr(self, name, getattr(self, name) + getattr(other, name))


def tally_layout(def_path, masters, hold_prefix, blocks, base=None):
    """Return the tally of the layout with its blocks' cells and that of its own cells alone.

    With base, the instance names of the layout that this one was changed
    from, every standard cell not named for hold repair that base lacks is
    counted as added.
    """
    print(f"reading {def_path}", flush=True)
    design = read_def(def_path)
    if design.die is None or not design.components:
        raise ValueError(f"{def_path}: no die area or no components")
    own = Tally()
    own.die_area = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    inside = Tally()
    unknown = set()
    for name, component in design.components.items():
        master_name = component["master"]
        if master_name in blocks:
            inside.add(blocks[master_name])
            own.macro_area += masters[master_name].width * masters[master_name].height
            continue
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            own.macro_area += area
            continue
        if master.kind in ("CORE WELLTAP", "CORE SPACER") or PHYSICAL_ONLY.match(master_name):
            own.excluded += 1
            continue
        vt = CELL_NAME.search(master_name)
        if vt is None:
            raise ValueError(f"{def_path}: {name} has a master of no known threshold, {master_name}")
        own.cells += 1
        own.cell_area += area
        own.areas[name] = area
        if vt.group(1) == "SL":
            own.slvt += 1
        if base is not None and name in base:
            own.kept_cells += 1
        if name.startswith(hold_prefix):
            if HOLD_MASTER.match(master_name):
                own.hold_cells += 1
                own.hold_area += area
            else:
                own.hold_other += 1
        elif base is not None and name not in base:
            own.added_cells += 1
            own.added_area += area
            if HOLD_MASTER.match(master_name):
                own.added_buffers += 1
    if unknown:
        raise ValueError(f"{def_path}: no LEF for {', '.join(sorted(unknown)[:5])}")
    total = Tally()
    total.add(own)
    total.add(inside)
    total.die_area = own.die_area
    total.macro_area = own.macro_area
    print(f"{len(design.components)} instances: {own.cells} standard cells of its own, "
          f"{own.excluded} taps, fill and decap left out", flush=True)

    # Reject a base that is not an earlier revision of this layout
    if base is not None:
        kept = 100.0 * own.kept_cells / own.cells if own.cells else 0.0
        print(f"  {own.kept_cells} of its cells are in the base layout ({kept:.2f}%), {own.added_cells} added "
              f"and not named {hold_prefix}*", flush=True)
        if kept < BASE_KEPT_PCT:
            raise ValueError(f"{def_path}: only {kept:.2f}% of its cells are in the base layout, "
                             f"which cannot be the layout that it was changed from")
    return total, own


def instance_names(def_path):
    print(f"reading {def_path} as the base layout", flush=True)
    design = read_def(def_path)
    if not design.components:
        raise ValueError(f"{def_path}: no components")
    return set(design.components)


def hold_buffers_in_logs(paths):
    total = 0
    for path in paths:
        with open(path) as log:
            total += sum(int(match.group(1)) for match in HOLD_LOG.finditer(log.read()))
    return total


def later_stages(stages, masters, hold_prefix, label, first, free):
    """Return a row for each stage, with the figure and the area that it added over the stage before."""
    rows = [(label, first.cells, first.cell_area, None)]
    previous = first
    for item in stages:
        name, _, path = item.partition("=")
        tally = tally_layout(path, masters, hold_prefix, {})[1]
        stage_free = tally.die_area - tally.macro_area
        if abs(stage_free - free) > 0.01:
            raise ValueError(f"{path} has {stage_free:.1f} um2 outside its macros, the judged layout {free:.1f}")
        added = {"clock": 0.0, "hold": 0.0, "other": 0.0}
        for cell, area in tally.areas.items():
            if cell in previous.areas:
                continue
            kind = "clock" if CLOCK_TREE_NAME.match(cell) else "hold" if cell.startswith(hold_prefix) else "other"
            added[kind] += area
        added["resized"] = sum(area - previous.areas[cell] for cell, area in tally.areas.items()
                               if cell in previous.areas)
        added["removed"] = -sum(area for cell, area in previous.areas.items() if cell not in tally.areas)
        rows.append((name, tally.cells, tally.cell_area, added))
        previous = tally
    return rows


def main():
    parser = argparse.ArgumentParser(description="Measure the threshold mix, hold buffers or utilization of a layout.")
    parser.add_argument("measure", choices=["slvt", "hold-buffers", "utilization"])
    parser.add_argument("--name", required=True, help="level, such as llc_bank")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that is judged, the final one but for utilization")
    parser.add_argument("--label", default="final", help="stage of the judged DEF")
    parser.add_argument("--stage", nargs="*", default=[], metavar="NAME=DEF",
                        help="later stages whose utilization is reported in order, not judged")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="hardened block whose own cells count once for each instance")
    parser.add_argument("--hold-prefix", default="hold", help="instance name prefix of hold repair")
    parser.add_argument("--base", help="DEF of the layout that this one was changed from; for hold-buffers, every "
                        "standard cell added since then counts, whatever its name")
    parser.add_argument("--block-base", action="append", default=[], metavar="MASTER=DEF",
                        help="DEF that a hardened block was changed from, as --base")
    parser.add_argument("--flow-logs", nargs="*", default=[], help="logs whose hold buffer counts are printed beside")
    parser.add_argument("--limit", type=float, required=True, help="percent: the most for slvt and hold-buffers, "
                        "the target for utilization")
    parser.add_argument("--tolerance", type=float, default=0.0, help="percentage points either side of the target")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    tech = [lef for lef in lefs if "tech" in os.path.basename(lef)]
    lefs = tech + [lef for lef in lefs if lef not in tech] + args.lef
    inputs = [args.def_file] + lefs + [item.partition("=")[2] for item in args.block + args.block_base + args.stage] \
        + args.flow_logs + ([args.base] if args.base else [])
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing or len(lefs) == len(args.lef):
        print(f"FAIL {args.name} {args.measure}: missing {missing or 'platform LEFs'}")
        return 1

    try:
        print(f"reading {len(lefs)} LEF files", flush=True)
        masters, _ = read_lefs(lefs)
        block_bases = {}
        for item in args.block_base:
            master, _, path = item.partition("=")
            if master not in [block.partition("=")[0] for block in args.block]:
                raise ValueError(f"--block-base {master} names no --block")
            block_bases[master] = instance_names(path)
        blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            blocks[master] = tally_layout(path, masters, args.hold_prefix, {}, block_bases.get(master))[0]
        base = instance_names(args.base) if args.base else None
        tally, own = tally_layout(args.def_file, masters, args.hold_prefix, blocks, base)
        logged = hold_buffers_in_logs(args.flow_logs) if args.flow_logs else None
        stages = later_stages(args.stage, masters, args.hold_prefix, args.label, own,
                              tally.die_area - tally.macro_area) if args.stage else []
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.name} {args.measure}: {error}")
        return 1
    if tally.cells == 0 or tally.cell_area <= 0.0:
        print(f"FAIL {args.name} {args.measure}: no standard cells")
        return 1

    lines = [f"name {args.name}", f"measure {args.measure}", f"cells {tally.cells}",
             f"cell_area_um2 {tally.cell_area:.1f}", f"excluded_physical_cells {tally.excluded}"]
    if args.measure == "slvt":
        figure = 100.0 * tally.slvt / tally.cells
        ok = figure <= args.limit
        detail = f"{tally.slvt} of {tally.cells} standard cells end in _SL"
        lines += [f"slvt_cells {tally.slvt}", f"slvt_pct {figure:.2f}"]
        if blocks:
            own_figure = 100.0 * own.slvt / own.cells if own.cells else 0.0
            print(f"  {own.slvt} of {own.cells} cells of the level alone, {own_figure:.2f}%")
            lines.append(f"own_slvt_pct {own_figure:.2f} of {own.cells} cells")
    elif args.measure == "hold-buffers":
        compared = args.base or args.block_base
        counted = tally.hold_area + tally.added_area
        figure = 100.0 * counted / tally.cell_area
        ok = figure <= args.limit and tally.hold_other == 0
        if compared:
            detail = (f"{tally.hold_cells} cells named {args.hold_prefix}* and {tally.added_cells} added since the base, "
                      f"{counted:.1f} of {tally.cell_area:.1f} um2")
        else:
            detail = f"{tally.hold_cells} cells named {args.hold_prefix}*, {tally.hold_area:.1f} of {tally.cell_area:.1f} um2"
        if tally.hold_other:
            detail += f", and {tally.hold_other} named so that are no buffer or delay cell"
        lines += [f"hold_cells {tally.hold_cells}", f"hold_area_um2 {tally.hold_area:.1f}", f"hold_area_pct {figure:.2f}"]

        # Count the cells that the ECO added
        # The ECO's repair names a buffer for the step that made it, and its
        # slew repair places delay cells too, so no name or master tells its
        # hold buffers apart and every added cell counts.
        if compared:
            print(f"  {tally.added_cells} cells added since the base ({tally.added_buffers} buffers or delay cells), "
                  f"{tally.added_area:.1f} um2, counted with the {tally.hold_cells} named {args.hold_prefix}* "
                  f"({tally.hold_area:.1f} um2)")
            lines += [f"added_cells {tally.added_cells}", f"added_buffers {tally.added_buffers}",
                      f"added_area_um2 {tally.added_area:.1f}"]
        if blocks:
            own_counted = own.hold_area + own.added_area
            own_figure = 100.0 * own_counted / own.cell_area if own.cell_area else 0.0
            counted_alone = f"{own.hold_cells} named and {own.added_cells} added" if compared else f"{own.hold_cells}"
            print(f"  {counted_alone} of them in the level alone, {own_counted:.1f} of {own.cell_area:.1f} um2, "
                  f"{own_figure:.2f}%")
            lines.append(f"own_hold_area_pct {own_figure:.2f} {own.hold_cells} cells")
        if logged is not None:
            print(f"  the level's flow logs report {logged} hold buffers inserted, {own.hold_cells} remain")
            lines.append(f"hold_buffers_logged {logged}")
    else:
        free = tally.die_area - tally.macro_area
        figure = 100.0 * tally.cell_area / free
        ok = abs(figure - args.limit) <= args.tolerance
        detail = f"{tally.cell_area:.1f} um2 of cells in {free:.1f} um2 of core outside macros"
        lines += [f"core_area_um2 {tally.die_area:.1f}", f"macro_area_um2 {tally.macro_area:.1f}",
                  f"utilization_pct {figure:.2f}", f"tolerance_pct {args.tolerance:.1f}"]

        # Show what each later stage added, by the names that the steps give
        if stages:
            columns = ["stage", "cells", "area_um2", "pct", "change", "clock_tree", "hold", "other_new", "resized",
                       "removed"]
            print(f"  {args.label} is judged, the later stages are reported; areas in um2, change in points")
            print("  " + "".join(f"{column:>13}" for column in columns))
            lines.append("stages " + " ".join(columns))
            previous = None
            for name, cells, area, added in stages:
                pct = 100.0 * area / free
                fields = [name, str(cells), f"{area:.1f}", f"{pct:.2f}"]
                if added is None:
                    fields += ["-"] * 6
                else:
                    fields += [f"{pct - previous:+.2f}"] + [f"{added[key]:+.1f}" for key in
                                                           ("clock", "hold", "other", "resized", "removed")]
                previous = pct
                print("  " + "".join(f"{field:>13}" for field in fields))
                lines.append("stage " + " ".join(fields))
    bound = f"target {args.limit:.0f}% +/- {args.tolerance:.0f}" if args.measure == "utilization" \
        else f"limit {args.limit:.0f}%"
    verdict = "PASS" if ok else "FAIL"
    lines.append(f"verdict {verdict}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    stage = f" {args.label}" if args.measure == "utilization" else ""
    print(f"{verdict} {args.name} {args.measure}{stage}: {figure:.2f}% ({detail}), {bound}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
