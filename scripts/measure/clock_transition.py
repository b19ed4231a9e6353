#!/usr/bin/env python3
# Clock pin transition at the slow corner

import argparse
import re
import sys

BINDING = re.compile(r"^\s*set_max_transition\s+-clock_path\s+([\d.]+)\s+\[get_clocks\s+(\w+)\]")


def main():
    parser = argparse.ArgumentParser(description="Report the largest clock pin transition and the SDC limit on it.")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="NAME=FILE",
                        help="slow-corner arrival tables from clock_arrivals.tcl")
    parser.add_argument("--limit-ps", type=float, default=70.0)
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
        ok = bound is not None and bound <= args.limit_ps
        if not ok:
            failed.append(path)
        print(f"{'PASS' if ok else 'FAIL'} {path}: clock path limits {limits or 'none'}"
              + ("; the electrical check of sign-off judges clk against it" if ok else ""))
        lines.append(f"sdc {path} " + " ".join(f"{clock}={value:g}" for clock, value in limits.items()))

    # Take the largest slew over every clock pin of each table
    for item in args.arrivals:
        name, _, path = item.partition("=")
        worst = None
        count = 0
        try:
            with open(path) as table:
                header = table.readline().rstrip("\n").split("\t")
                column = header.index("slew_ps")
                for number, line in enumerate(table, start=2):
                    fields = line.rstrip("\n").split("\t")
                    slew = float(fields[column])
                    count += 1
                    if worst is None or slew > worst[0]:
                        worst = (slew, fields[0])
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL {name}: cannot read {path} ({error})")
            failed.append(name)
            lines.append(f"{name} unread")
            continue
        if worst is None:
            print(f"FAIL {name}: no clock pins in {path}")
            failed.append(name)
            continue
        ok = worst[0] <= args.limit_ps
        if not ok:
            failed.append(name)
        print(f"{'PASS' if ok else 'FAIL'} {name} clock pin slew at SS: {worst[0]:.1f} ps at {worst[1]} "
              f"over {count} pins, limit {args.limit_ps:.0f} ps")
        lines.append(f"{name}_clock_pin_slew_ps {worst[0]:.1f} {worst[1]} {'PASS' if ok else 'FAIL'}")

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"verdict {verdict}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"clock transition: {verdict} ({args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
