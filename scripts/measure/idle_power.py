#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import os
import re
import sys

GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ANNOTATION_ROW = re.compile(r"^(vcd|saif|input|user|unannotated)\s+(\d+)$")


def read_power(path):
    """Return [(activity file, {group: total W}, {origin: pins})] for each section of a power report."""
    sections = []
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("activity "):
                sections.append((line.split()[1], {}, {}))
                continue
            if not sections:
                continue
            group = GROUP_ROW.match(line)
            if group:
                sections[-1][1][group.group(1)] = float(group.group(5))
                continue
            annotation = ANNOTATION_ROW.match(line)
            if annotation:
                sections[-1][2][annotation.group(1)] = int(annotation.group(2))
    for activity, groups, _ in sections:
        if "Total" not in groups or "Macro" not in groups:
            raise ValueError(f"{path}: no power table under {activity}")
    if not sections:
        raise ValueError(f"{path}: no power sections")
    return sections


def standard_cell_power(sections, test):
    """Sum total less macro power over every section whose activity file is named after the test."""
    power = 0.0
    annotated = 0
    pins = 0
    count = 0
    by_group = {}
    for activity, groups, origins in sections:
        if not os.path.basename(activity).startswith(f"{test}_"):
            continue
        power += groups["Total"] - groups["Macro"]
        for group in ("Sequential", "Combinational", "Clock"):
            by_group[group] = by_group.get(group, 0.0) + groups.get(group, 0.0)
        annotated += sum(value for key, value in origins.items() if key != "unannotated")
        pins += sum(origins.values())
        count += 1
    if count == 0:
        raise ValueError(f"no {test} section")
    return power, count, annotated, pins, by_group


def main():
    parser = argparse.ArgumentParser(description="Judge idle standard-cell power against full load.")
    parser.add_argument("--power", nargs="+", required=True, metavar="NAME=REPORT",
                        help="power reports with idle_* and workload_* sections; the first is judged")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"limit_pct {args.limit_pct:.1f}"]
    failed = []
    for position, item in enumerate(args.power):
        name, _, path = item.partition("=")
        try:
            sections = read_power(path)
            idle, idle_count, annotated, pins, idle_groups = standard_cell_power(sections, "idle")
            full, full_count, _, _, full_groups = standard_cell_power(sections, "workload")
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failed.append(name)
            lines.append(f"{name} unread")
            continue
        if full <= 0.0:
            print(f"FAIL {name}: no full-load power")
            failed.append(name)
            continue
        share = 100.0 * idle / full
        judged = position == 0
        ok = share <= args.limit_pct
        verdict = ("PASS" if ok else "FAIL") if judged else "note"
        if judged and not ok:
            failed.append(name)
        print(f"{verdict} {name} idle standard-cell power: {1e3 * idle:.3f} mW against {1e3 * full:.3f} mW "
              f"at full load, {share:.2f}% (limit {args.limit_pct:.0f}%), over {idle_count} and {full_count} sessions; "
              f"{annotated} of {pins} pins annotated directly")
        for group in idle_groups:
            print(f"  {group:13s} {1e3 * idle_groups[group]:9.3f} mW idle {1e3 * full_groups[group]:9.3f} mW full load")
            lines.append(f"{name}_{group.lower()}_mw idle {1e3 * idle_groups[group]:.3f} "
                         f"workload {1e3 * full_groups[group]:.3f}")
        lines += [f"{name}_idle_mw {1e3 * idle:.3f}", f"{name}_workload_mw {1e3 * full:.3f}",
                  f"{name}_idle_pct {share:.2f} {verdict}", f"{name}_annotated_pins {annotated} of {pins}"]

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"verdict {verdict}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"idle power: {verdict} ({args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
