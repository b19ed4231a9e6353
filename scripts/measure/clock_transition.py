#!/usr/bin/env python3
# Clock network transition

import argparse
import re
import sys
from collections import defaultdict

BINDING = re.compile(r"^\s*set_max_transition\s+-clock_path\s+([\d.]+)\s+\[get_clocks\s+(\w+)\]")
VIOLATOR_PIN = re.compile(r"^Pin (\S+) [\^v]$")
VIOLATOR_VALUE = re.compile(r"^(max slew|slew)\s+(-?[\d.]+)$")
COLUMNS = ["clock", "level", "pin", "direction", "kind", "instance", "master", "net", "slew_ps"]
SESSION_KEYS = ["corner", "traced_nets", "timer_clock_nets", "pins", "load_seconds", "trace_seconds"]
LISTED_OVER = 40


class Unreadable(Exception):
    pass


def read_session(path):
    session = {"problem": []}
    try:
        with open(path) as notes:
            for line in notes:
                key, _, value = line.rstrip("\n").partition(" ")
                if key == "problem":
                    session["problem"].append(value)
                else:
                    session[key] = value
    except OSError as error:
        raise Unreadable(f"no session notes ({error})")
    missing = [key for key in SESSION_KEYS if key not in session]
    if missing:
        raise Unreadable(f"session notes {path} lack {', '.join(missing)}")
    return session


def read_pins(path):
    pins = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise Unreadable(f"{path} has the columns {header}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    raise Unreadable(f"{path} line {number} has {len(fields)} fields")
                row = dict(zip(COLUMNS, fields))
                try:
                    row["level"] = int(row["level"])
                    row["slew_ps"] = float(row["slew_ps"])
                except ValueError:
                    raise Unreadable(f"{path} line {number} has no level or slew: {line.strip()}")
                pins.append(row)
    except OSError as error:
        raise Unreadable(f"no pin table ({error})")
    if not pins:
        raise Unreadable(f"{path} lists no pins")
    return pins


def read_violators(path):
    # Return pin: (limit, slew) from the timer's verbose max slew report
    violators = {}
    pin = None
    values = {}
    try:
        with open(path) as report:
            for line in report:
                line = line.strip()
                match = VIOLATOR_PIN.match(line)
                if match:
                    pin, values = match.group(1), {}
                    continue
                match = VIOLATOR_VALUE.match(line)
                if match and pin is not None:
                    values[match.group(1)] = float(match.group(2))
                    if len(values) == 2:
                        violators[pin] = (values["max slew"], values["slew"])
                        pin = None
    except OSError as error:
        raise Unreadable(f"no timer slew report ({error})")
    return violators


def describe(row):
    cell = "port" if row["instance"] == "-" else f"{row['kind']} {row['master']}"
    return f"{row['slew_ps']:6.1f} ps  {row['pin']} ({cell}) on {row['net']}"


def judge_network(name, path, limit, worst_count, judged, lines):
    """Print and report one session's figures; return True when it passes or is only noted."""
    mark = "" if judged else "noted "
    try:
        session = read_session(path + ".session")
        pins = read_pins(path)
        violators = read_violators(path + ".violators")
    except Unreadable as error:
        print(f"FAIL {name}: cannot read the clock network ({error})")
        lines.append(f"{name} unread: {error}")
        return False

    # Count the pins and the worst of each level of each clock
    levels = defaultdict(list)
    kinds = defaultdict(list)
    for row in pins:
        levels[(row["clock"], row["level"])].append(row)
        kinds[row["kind"]].append(row)
    over = sorted((row for row in pins if row["slew_ps"] > limit), key=lambda row: -row["slew_ps"])
    worst = max(pins, key=lambda row: row["slew_ps"])
    clocks = sorted({row["clock"] for row in pins})
    seconds = float(session["load_seconds"]) + float(session["trace_seconds"])
    wall = f", {session['wall_seconds']} s wall" if "wall_seconds" in session else ""
    print(f"{name}: {len(pins)} pins on {session['traced_nets']} nets of {', '.join(clocks)}, "
          f"corner {session['corner']}, session {seconds:.1f} s{wall} "
          f"(load {session['load_seconds']} s, trace {session['trace_seconds']} s)")
    lines.append(f"{name} corner {session['corner']} pins {len(pins)} nets {session['traced_nets']} "
                 f"timer_clock_nets {session['timer_clock_nets']} session_s {seconds:.1f}{wall}")
    lines.append(f"{name} clock level pins over_limit, then the worst pins")
    for clock, level in sorted(levels):
        rows = sorted(levels[(clock, level)], key=lambda row: -row["slew_ps"])
        count = sum(1 for row in rows if row["slew_ps"] > limit)
        print(f"  {clock} level {level:2d}: {len(rows):6d} pins, {count:3d} over, worst {describe(rows[0])}")
        lines.append(f"{name} {clock} {level} {len(rows)} {count}")
        for row in rows[:worst_count]:
            lines.append(f"    {describe(row)}")
    for kind in sorted(kinds):
        rows = kinds[kind]
        top = max(rows, key=lambda row: row["slew_ps"])
        count = sum(1 for row in rows if row["slew_ps"] > limit)
        print(f"  {kind:>8} pins: {len(rows):6d}, {count:3d} over, worst {top['slew_ps']:.1f} ps at {top['pin']}")
        lines.append(f"{name} kind {kind} pins {len(rows)} over {count} worst_ps {top['slew_ps']:.1f} {top['pin']}")

    # Hold the walk to the timer's own clock nets and slew checks
    problems = list(session["problem"])
    if session["traced_nets"] != session["timer_clock_nets"]:
        problems.append(f"the walk found {session['traced_nets']} clock nets, the timer "
                        f"{session['timer_clock_nets']}")
    network = {row["pin"] for row in pins}
    flagged = {pin: value for pin, value in violators.items() if pin in network}
    unflagged = [row["pin"] for row in over if row["pin"] not in flagged]
    if unflagged:
        problems.append(f"{len(unflagged)} pins over {limit:g} ps that the timer does not flag, "
                        f"such as {unflagged[:3]}")
    timer_limits = sorted({value[0] for value in flagged.values()})
    print(f"  the timer flags {len(flagged)} of these pins against its limits "
          f"{', '.join(f'{value:g}' for value in timer_limits) or '(none)'} ps")
    lines.append(f"{name} timer_flagged {len(flagged)} limits {' '.join(f'{value:g}' for value in timer_limits)}")
    for problem in problems:
        print(f"  problem: {problem}")
        lines.append(f"{name} problem {problem}")

    # List the pins over the limit
    for number, row in enumerate(over):
        if number < LISTED_OVER:
            print(f"  over {describe(row)}")
        lines.append(f"{name} over {describe(row)}")
    if len(over) > LISTED_OVER:
        print(f"  and {len(over) - LISTED_OVER} more over the limit")
    ok = not over and not problems
    verdict = ("PASS" if ok else "FAIL") if judged else "NOTE"
    print(f"{verdict} {name} clock network transition at {session['corner']}: worst {worst['slew_ps']:.1f} ps at "
          f"{worst['pin']}, {len(over)} of {len(pins)} pins over {limit:g} ps")
    lines.append(f"{name} {mark}worst_ps {worst['slew_ps']:.1f} {worst['pin']} over {len(over)} {verdict}")
    return ok or not judged


def main():
    parser = argparse.ArgumentParser(description="Judge the transition at every pin of the clock network.")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--networks", nargs="+", required=True, metavar="NAME=FILE",
                        help="pin tables of clock_network.tcl that are judged")
    parser.add_argument("--noted", nargs="*", default=[], metavar="NAME=FILE",
                        help="pin tables that are reported but not judged, such as the fast corner")
    parser.add_argument("--limit-ps", type=float, default=70.0)
    parser.add_argument("--worst", type=int, default=3, help="pins listed for each level")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"limit_ps {args.limit_ps:.1f}"]
    failed = []

    # Find the clock path limit in each constraint file
    for path in args.sdc:
        try:
            with open(path) as sdc:
                limits = {match.group(2): float(match.group(1)) for match in map(BINDING.match, sdc) if match}
        except OSError as error:
            print(f"FAIL {path}: {error}")
            return 1
        bound = limits.get("clk")
        ok = bool(limits) and all(value <= args.limit_ps for value in limits.values()) and bound is not None
        if not ok:
            failed.append(path)
        print(f"{'PASS' if ok else 'FAIL'} {path}: clock path limits {limits or 'none'}")
        lines.append(f"sdc {path} " + " ".join(f"{clock}={value:g}" for clock, value in limits.items()))

    # Judge each session's pin table
    for item, judged in [(item, True) for item in args.networks] + [(item, False) for item in args.noted]:
        name, _, path = item.partition("=")
        print(f"reading {path}", flush=True)
        if not judge_network(name, path, args.limit_ps, args.worst, judged, lines):
            failed.append(name)

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"verdict {verdict}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"clock transition: {verdict}{' (' + ', '.join(failed) + ')' if failed else ''} ({args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
