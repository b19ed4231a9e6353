#!/usr/bin/env python3
# Clock routes of Revision B against Revision A
#
# Revision B freezes the clock network of Revision A, its wires included.
# Each level's Revision A and Revision B DEF are read, and every net that
# either marks USE CLOCK is compared whole: its connections and its routed
# wires, segment by segment and via by via. The check fails on any clock net
# that differs, is missing or is new, and on a file in which no clock net or
# no NETS section is found.

import argparse
import sys

LISTED = 40


class Unreadable(Exception):
    pass


def clock_nets(path):
    """Net name -> whitespace-normalized DEF statement, for USE CLOCK nets."""
    nets = {}
    in_nets = False
    ended = False
    name = None
    words = []
    try:
        with open(path) as def_file:
            for line in def_file:
                if not in_nets:
                    if line.startswith("NETS "):
                        in_nets = True
                    continue
                if line.startswith("END NETS"):
                    ended = True
                    break
                text = line.strip()
                if name is None:
                    if not text:
                        continue
                    if not text.startswith("- "):
                        raise Unreadable(f"{path}: unparsed line in NETS: {text[:80]}")
                    name = text.split()[1]
                    words = []
                words.extend(text.split())
                if text.endswith(";"):
                    statement = " ".join(words)
                    if "+ USE CLOCK" in statement:
                        nets[name] = statement
                    name = None
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not in_nets or not ended:
        raise Unreadable(f"{path}: no complete NETS section")
    if name is not None:
        raise Unreadable(f"{path}: net {name} not closed")
    if not nets:
        raise Unreadable(f"{path}: no net marked USE CLOCK")
    return nets


def compare(level, before_path, after_path):
    before = clock_nets(before_path)
    after = clock_nets(after_path)
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    missing = sorted(name for name in before if name not in after)
    new = sorted(name for name in after if name not in before)
    lines = [f"{level}: clock nets {len(before)} in Revision A, {len(after)} in Revision B; "
             f"changed {len(changed)}, missing {len(missing)}, new {len(new)}"]
    for kind, names in (("changed", changed), ("missing", missing), ("new", new)):
        for name in names[:LISTED]:
            lines.append(f"  {kind} {name}")
        if len(names) > LISTED:
            lines.append(f"  {kind}: {len(names) - LISTED} more not listed")
    return not (changed or missing or new), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REVA.def,REVB.def",
                        help="a level and its Revision A and Revision B DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = ["Clock routes of Revision B against Revision A (USE CLOCK nets of each DEF, compared whole)"]
    failed = []
    for entry in args.level:
        level, _, paths = entry.partition("=")
        before_path, _, after_path = paths.partition(",")
        if not level or not before_path or not after_path:
            report.append(f"{entry}: not NAME=REVA.def,REVB.def")
            failed.append(entry)
            continue
        try:
            same, lines = compare(level, before_path, after_path)
        except Unreadable as error:
            same, lines = False, [f"{level}: cannot be compared: {error}"]
        report.extend(lines)
        if not same:
            failed.append(level)
    verdict = "FAIL" if failed else "PASS"
    report.append(f"clock routes: {verdict}" + (f" ({', '.join(failed)})" if failed else ""))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"clock routes: {verdict} ({args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
