#!/usr/bin/env python3
# Instances a Revision B ECO adds, removes, resizes, swaps and moves against
# the Revision A DEF of a level, and added plus moved against the budget

import argparse
import math
import re
import sys

# Physical-only cells, as scripts/revb/estimate.py takes them off the base
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"^(.+_ASAP7_75t)_(R|L|SL)$")
ORIENTS = frozenset(("N", "S", "E", "W", "FN", "FS", "FE", "FW"))
SOURCES = frozenset(("NETLIST", "DIST", "USER", "TIMING"))
KINDS = ("added", "removed", "resized", "swapped", "moved")
GROUPS = ("others", "fill, decap and taps")
EXAMPLES = 10
# Most statements sit on one line in one of these forms; the rest go through parse_component
SIMPLE = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE (?:NETLIST|DIST|USER|TIMING) )?\+ (?:PLACED|FIXED|COVER) "
                    r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;\s*$")


class CountError(Exception):
    pass


def parse_component(words, where):
    """(name, master, location) of one COMPONENTS statement; location is (x, y, orient) or None if unplaced."""
    try:
        if words[0] != "-" or words[-1] != ";" or len(words) < 4:
            raise ValueError
        location = None
        index = 3
        while index < len(words) - 1:
            if words[index] != "+":
                raise ValueError
            key = words[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                    raise ValueError
                location = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key == "SOURCE" and words[index + 2] in SOURCES:
                index += 3
            elif key == "WEIGHT":
                int(words[index + 2])
                index += 3
            elif key in ("REGION", "EEQMASTER", "MASKSHIFT") and words[index + 2] not in ("+", ";"):
                index += 3
            elif key == "HALO":
                index += 3 if words[index + 2] == "SOFT" else 2
                [int(value) for value in words[index:index + 4]]
                index += 4
            elif key == "ROUTEHALO":
                int(words[index + 2])
                index += 5
            elif key == "PROPERTY":
                index += 2
                while words[index] not in ("+", ";"):
                    index += 1
            else:
                raise ValueError
        if index != len(words) - 1:
            raise ValueError
    except (ValueError, IndexError):
        raise CountError(f"{where}: cannot parse the component {' '.join(words)}")
    return words[1], words[2], location


def read_components(path):
    """Design name, distance units and {name: (master, location)} of the COMPONENTS section of a DEF."""
    design = units = declared = None
    components = {}
    masters = {}
    statement = []
    start = 0
    with open(path, encoding="utf-8", errors="surrogateescape") as file:
        for number, line in enumerate(file, start=1):
            if declared is None:
                stripped = line.lstrip()
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS "):
                    units = stripped.split()[3]
                elif stripped.startswith("COMPONENTS "):
                    words = stripped.split()
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CountError(f"{path}:{number}: cannot parse {stripped.strip()}")
                    declared = int(words[1])
                continue
            simple = None if statement else SIMPLE.match(line)
            if simple:
                name, master, x, y, orient = simple.groups()
                if name in components:
                    raise CountError(f"{path}:{number}: {name} placed a second time")
                components[name] = (masters.setdefault(master, master), (int(x), int(y), orient))
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END":
                if words != ["END", "COMPONENTS"] or statement:
                    raise CountError(f"{path}:{number}: cannot parse {line.strip()} after line {start}")
                break
            if not statement:
                start = number
            statement.extend(words)
            if words[-1] != ";":
                continue
            name, master, location = parse_component(statement, f"{path}:{start}")
            statement = []
            if name in components:
                raise CountError(f"{path}:{start}: {name} placed a second time")
            components[name] = (masters.setdefault(master, master), location)
        else:
            raise CountError(f"{path}: " + ("no COMPONENTS section" if declared is None else "no END COMPONENTS"))
    if len(components) != declared:
        raise CountError(f"{path}: {len(components)} components where COMPONENTS declares {declared}")
    return design, units, components


def count(before, after):
    """Counts and example changes by group and kind, and instances both moved and given another master."""
    counts = {group: dict.fromkeys(KINDS, 0) for group in GROUPS}
    examples = {group: {kind: [] for kind in KINDS} for group in GROUPS}
    overlap = 0

    def note(master, kind, text, other=None):
        physical = PHYSICAL_ONLY.match(master) and (other is None or PHYSICAL_ONLY.match(other))
        group = GROUPS[1 if physical else 0]
        counts[group][kind] += 1
        if len(examples[group][kind]) < EXAMPLES:
            examples[group][kind].append(text)
        return group

    for name, (master, location) in before.items():
        if name not in after:
            note(master, "removed", f"{name} {master}")
            continue
        new_master, new_location = after[name]
        changed = new_master != master
        if changed:
            old_vt, new_vt = FLAVOUR.match(master), FLAVOUR.match(new_master)
            swap = old_vt and new_vt and old_vt.group(1) == new_vt.group(1)
            note(master, "swapped" if swap else "resized", f"{name} {master} -> {new_master}", new_master)
        if new_location != location:
            group = note(master, "moved", f"{name} {master} {place(location)} -> {place(new_location)}", new_master)
            overlap += changed and group == GROUPS[0]
    for name, (master, location) in after.items():
        if name not in before:
            note(master, "added", f"{name} {master} {place(location)}")
    return counts, examples, overlap


def physical(components):
    masters = {}
    for master, _ in components.values():
        masters[master] = masters.get(master, 0) + 1
    return sum(number for master, number in masters.items() if PHYSICAL_ONLY.match(master))


def place(location):
    return "unplaced" if location is None else "({} {}) {}".format(*location)


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description="Count the instances a Revision B ECO changes in one level's DEF.")
    parser.add_argument("--level", required=True, help="level, which must be the DEFs' design")
    parser.add_argument("--before", required=True, metavar="DEF", help="Revision A DEF")
    parser.add_argument("--after", required=True, metavar="DEF", help="Revision B DEF")
    parser.add_argument("--budget-pct", type=float, default=3.0, help="added plus moved allowed, percent of others")
    parser.add_argument("--report", required=True, metavar="FILE")
    args = parser.parse_args()
    try:
        head, detail, verdict = report(args)
    except (OSError, CountError) as error:
        head, detail, verdict = [], [f"FAIL {args.level} eco count: {error}"], None
    try:
        with open(args.report, "w") as file:
            file.write("\n".join(head + detail) + "\n")
    except OSError as error:
        detail.append(f"FAIL {args.level} eco count: {error}")
        verdict = None
    print("\n".join(head + detail[-1:]))
    return 2 if verdict is None else 0 if verdict else 1


def report(args):
    designs = []
    for path in (args.before, args.after):
        design, units, components = read_components(path)
        if design != args.level:
            raise CountError(f"{path} holds design {design}, not {args.level}")
        designs.append((units, components))
    (units, before), (after_units, after) = designs
    if units != after_units:
        raise CountError(f"distance units differ: {units} in {args.before}, {after_units} in {args.after}")
    counts, examples, overlap = count(before, after)

    sizes = [[len(side) - fill, fill] for side, fill in ((before, physical(before)), (after, physical(after)))]
    others = sizes[0][0]
    budget = math.floor(others * args.budget_pct / 100.0)
    changes = counts[GROUPS[0]]
    charged = changes["added"] + changes["moved"]
    total = sum(changes.values())
    share = f"{100.0 * charged / others:.2f}%" if others else "-"
    verdict = charged <= budget
    head = [f"ECO count of {args.level}", f"Revision A {args.before}", f"Revision B {args.after}", ""]
    head += table(("instances", "Rev A", "Rev B") + KINDS,
                  [[group, sizes[0][column], sizes[1][column]] + [counts[group][kind] for kind in KINDS]
                   for column, group in enumerate(GROUPS)])
    head += [f"added+moved {charged} ({share} of others), budget {budget} ({args.budget_pct:g}% of {others} "
             f"others, floored); added+removed+resized+swapped+moved {total}, {overlap} of the moved also resized "
             "or swapped", ""]
    detail = []
    for group in GROUPS:
        for kind in KINDS:
            if examples[group][kind]:
                detail.append(f"{group}, {kind} (first {len(examples[group][kind])} of {counts[group][kind]}):")
                detail += ["  " + text for text in examples[group][kind]]
    detail.append(f"{'PASS' if verdict else 'FAIL'} {args.level} eco count: added+moved {charged} against {budget} "
                  f"({args.budget_pct:g}% of {others} others); added {changes['added']}, "
                  f"removed {changes['removed']}, resized {changes['resized']}, swapped {changes['swapped']}, "
                  f"moved {changes['moved']}, total {total}")
    return head, detail, verdict


if __name__ == "__main__":
    sys.exit(main())
