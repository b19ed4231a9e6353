#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import json
import os
import re
import sys

GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ANNOTATION_ROW = re.compile(r"^(vcd|saif|input|user|unannotated)\s+(\d+)$")
LEVEL_ROW = re.compile(r"^level (\S+) (standard|macro) cells (\d+) internal (\S+) switching (\S+) "
                       r"leakage (\S+) total (\S+)$")
CLOCK_ROW = re.compile(r"^clock (\S+) entry (\S+) registers (\d+) largest (\S+) mean (\S+)$")
TESTS = ("idle", "workload")

# Clock read-back tolerance, in transitions a cycle
CLOCK_RELATIVE = 0.01
CLOCK_ABSOLUTE = 1e-4


def read_power(path):
    """Return {test: section} of a power report, each with its groups, annotation, levels and clocks."""
    sections = {}
    section = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("activity "):
                activity = line.split()[1]
                test = os.path.basename(activity).split("_")[0]
                if test in sections:
                    raise ValueError(f"{path}: two {test} sections")
                section = {"activity": activity, "groups": {}, "origins": {}, "levels": {}, "clocks": {}}
                sections[test] = section
                continue
            if section is None:
                continue
            group = GROUP_ROW.match(line)
            if group:
                section["groups"][group.group(1)] = float(group.group(5))
                continue
            annotation = ANNOTATION_ROW.match(line)
            if annotation:
                section["origins"][annotation.group(1)] = int(annotation.group(2))
                continue
            level = LEVEL_ROW.match(line)
            if level:
                name, kind = level.group(1), level.group(2)
                section["levels"].setdefault(name, {})[kind] = {
                    "cells": int(level.group(3)), "internal": float(level.group(4)),
                    "switching": float(level.group(5)), "leakage": float(level.group(6)),
                    "total": float(level.group(7))}
                continue
            clock = CLOCK_ROW.match(line)
            if clock:
                section["clocks"][clock.group(1)] = {
                    "entry": float(clock.group(2)), "registers": int(clock.group(3)),
                    "largest": float(clock.group(4)), "mean": float(clock.group(5))}
    for test in TESTS:
        if test not in sections:
            raise ValueError(f"{path}: no {test} section")
        section = sections[test]
        if "Total" not in section["groups"] or "Macro" not in section["groups"]:
            raise ValueError(f"{path}: no power table under {section['activity']}")
        if "top" not in section["levels"]:
            raise ValueError(f"{path}: no level table under {section['activity']}")
        for name, kinds in section["levels"].items():
            if "standard" not in kinds or name not in section["clocks"]:
                raise ValueError(f"{path}: level {name} incomplete under {section['activity']}")
    return sections


def check_section(test, section, summary):
    """Return the problems of one test: activity missing from the trace, clocks read back, cells counted."""
    problems = []
    traced = {level["level"]: level for level in summary["levels"]}
    for name in section["levels"]:
        level = traced.get(name)
        if level is None:
            problems.append(f"{name} has no {test} activity: it was not mapped onto the trace")
            continue
        if level["problems"]:
            problems.append(f"{name} has no {test} activity: " + "; ".join(level["problems"]))
            continue

        # Compare the clock that the timer used with the traced one
        clock = section["clocks"][name]
        simulated = level["clock_activity"]
        allowed = CLOCK_RELATIVE * simulated + CLOCK_ABSOLUTE
        if abs(clock["entry"] - simulated) > allowed:
            problems.append(f"{name} clock entry reads {clock['entry']:.4f} transitions a cycle in {test}, "
                            f"the trace has {simulated:.4f}")
        if clock["registers"] == 0:
            problems.append(f"{name} has no register clock pins")
        elif clock["largest"] > clock["entry"] * (1 + CLOCK_RELATIVE) + CLOCK_ABSOLUTE:
            problems.append(f"{name} register clock pins read up to {clock['largest']:.4f} transitions a cycle "
                            f"in {test}, above the entry's {clock['entry']:.4f}")

    # Check that the levels hold every standard cell of the group table
    groups = section["groups"]
    grouped = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
    summed = sum(kinds["standard"]["total"] for kinds in section["levels"].values())
    if abs(summed - grouped) > 1e-3 * abs(grouped) + 1e-9:
        problems.append(f"levels sum to {1e3 * summed:.3f} mW of standard cells in {test}, "
                        f"the group table to {1e3 * grouped:.3f} mW")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Judge idle standard-cell power against full load, level by level.")
    parser.add_argument("--power", required=True, help="power report with idle_* and workload_* sections")
    parser.add_argument("--activity", nargs=2, required=True, metavar="TEST=SUMMARY",
                        help="level summaries of the idle and workload traces")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"limit_pct {args.limit_pct:.1f}"]
    failed = []
    try:
        sections = read_power(args.power)
        summaries = {}
        for item in args.activity:
            test, _, path = item.partition("=")
            with open(path) as summary:
                summaries[test] = json.load(summary)
        for test in TESTS:
            if test not in summaries:
                raise ValueError(f"no {test} level summary")
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL idle power: {error}")
        with open(args.report, "w") as report:
            report.write("\n".join(lines + [f"unread {error}", "verdict FAIL"]) + "\n")
        return 1

    for test in TESTS:
        for problem in check_section(test, sections[test], summaries[test]):
            print(f"FAIL {problem}")
            lines.append(f"problem {test} {problem}")
            failed.append(problem)

    # Tabulate each level against the slice's full load
    idle_levels = sections["idle"]["levels"]
    full_levels = sections["workload"]["levels"]
    names = ["top"] + sorted(name for name in idle_levels if name != "top")
    idle_total = sum(idle_levels[name]["standard"]["total"] for name in names)
    full_total = sum(full_levels[name]["standard"]["total"] for name in full_levels)
    if set(full_levels) != set(idle_levels):
        failed.append("levels differ")
        print("FAIL the idle and workload sessions hold different levels")
    if full_total <= 0.0:
        failed.append("no full load")
        print("FAIL no full-load power")
        full_total = float("nan")
    print(f"{'level':10s} {'idle mW':>9s} {'leak mW':>9s} {'full mW':>9s} {'own %':>7s} {'slice %':>8s} "
          f"{'clock idle':>10s} {'clock full':>10s}")
    for name in names:
        idle = idle_levels[name]["standard"]
        full = full_levels.get(name, {}).get("standard", {"total": float("nan")})
        own = 100.0 * idle["total"] / full["total"] if full["total"] else float("nan")
        share = 100.0 * idle["total"] / full_total
        idle_clock = sections["idle"]["clocks"][name]["entry"]
        full_clock = sections["workload"]["clocks"].get(name, {}).get("entry", float("nan"))
        print(f"{name:10s} {1e3 * idle['total']:9.3f} {1e3 * idle['leakage']:9.3f} {1e3 * full['total']:9.3f} "
              f"{own:7.2f} {share:8.2f} {idle_clock:10.4f} {full_clock:10.4f}")
        lines.append(f"{name} idle_mw {1e3 * idle['total']:.3f} idle_leakage_mw {1e3 * idle['leakage']:.3f} "
                     f"workload_mw {1e3 * full['total']:.3f} own_pct {own:.2f} slice_pct {share:.2f} "
                     f"clock_idle {idle_clock:.4f} clock_workload {full_clock:.4f}")

    share = 100.0 * idle_total / full_total
    ok = share <= args.limit_pct and not failed
    verdict = "PASS" if ok else "FAIL"
    annotated = {test: sum(count for origin, count in sections[test]["origins"].items() if origin != "unannotated")
                 for test in TESTS}
    print(f"{verdict} llc_slice idle standard-cell power: {1e3 * idle_total:.3f} mW against "
          f"{1e3 * full_total:.3f} mW at full load, {share:.2f}% (limit {args.limit_pct:.0f}%), "
          f"{annotated['idle']} and {annotated['workload']} pins annotated from the traces")
    lines += [f"llc_slice_idle_mw {1e3 * idle_total:.3f}", f"llc_slice_workload_mw {1e3 * full_total:.3f}",
              f"llc_slice_idle_pct {share:.2f}", f"verdict {verdict}"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"idle power: {verdict} ({args.report})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
