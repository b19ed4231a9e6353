#!/usr/bin/env python3
# Flat timing summary across modes and corners

import argparse
import re
import sys

FIGURES = {
    "setup_slack_ps": re.compile(r"^worst slack max (\S+)$"),
    "hold_slack_ps": re.compile(r"^worst slack min (\S+)$"),
    "setup_tns_ps": re.compile(r"^tns max (\S+)$"),
    "hold_tns_ps": re.compile(r"^tns min (\S+)$"),
    "unannotated_drivers": re.compile(r"^Found (\d+) unannotated drivers\.$"),
}
# A clean read of routed parasitics leaves only constant nets without them.
UNANNOTATED_LIMIT = 1000
PATH_TYPE = re.compile(r"^Path Type: (min|max)$")
UNCERTAINTY = re.compile(r"^(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty$")


def read_report(path):
    figures = {"hold_uncertainties_ps": []}
    setup_lines = []
    path_type = None
    with open(path) as report:
        lines = report.read().splitlines()
    for line in lines:
        for key, pattern in FIGURES.items():
            match = pattern.match(line.strip())
            if match and key not in figures:
                figures[key] = float(match.group(1))
        if line.startswith(("corner ", "mode ")):
            key, _, value = line.partition(" ")
            figures.setdefault(key, value)

        # Keep the clock uncertainty of each hold path
        match = PATH_TYPE.match(line.strip())
        if match:
            path_type = match.group(1)
        match = UNCERTAINTY.match(line.strip())
        if match and path_type == "min":
            figures["hold_uncertainties_ps"].append(float(match.group(1)))
    missing = [key for key in list(FIGURES) + ["corner", "mode"] if key not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for line in lines:
        if line.rstrip().endswith("(VIOLATED)"):
            setup_lines.append(line.strip())
    return figures, setup_lines


def main():
    parser = argparse.ArgumentParser(description="Summarize and judge flat timing reports.")
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold-uncertainty-ps", type=float,
                        help="clock uncertainty that every reported hold path must carry")
    args = parser.parse_args()

    rows = []
    failed = []
    for path in args.reports:
        try:
            figures, violated = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            return 1
        problems = []
        if figures["setup_slack_ps"] < 0:
            problems.append("setup")
        if figures["hold_slack_ps"] < 0:
            problems.append("hold")
        if figures["unannotated_drivers"] > UNANNOTATED_LIMIT:
            problems.append(f"{figures['unannotated_drivers']:.0f} drivers without parasitics")

        # Check that the constraints gave the hold uncertainty asked for
        # A session on the wrong constraints would pass with a smaller one.
        uncertainties = sorted(set(figures["hold_uncertainties_ps"]))
        if args.hold_uncertainty_ps is not None:
            if not uncertainties:
                problems.append("no hold path with a clock uncertainty")
            elif any(abs(value - args.hold_uncertainty_ps) > 0.05 for value in uncertainties):
                problems.append(f"hold uncertainty {', '.join(f'{value:g}' for value in uncertainties)} ps, "
                                f"expected {args.hold_uncertainty_ps:g}")
        name = f"{figures['mode']} {figures['corner']}"
        verdict = "FAIL" if problems else "PASS"
        if problems:
            failed.append(f"{name} ({', '.join(problems)})")
        print(f"{verdict} flat {name}: setup {figures['setup_slack_ps']:.1f} ps (TNS {figures['setup_tns_ps']:.1f}), "
              f"hold {figures['hold_slack_ps']:.1f} ps (TNS {figures['hold_tns_ps']:.1f}), "
              f"{figures['unannotated_drivers']:.0f} drivers without parasitics")
        if args.hold_uncertainty_ps is not None and uncertainties:
            print(f"  hold uncertainty {', '.join(f'{value:g}' for value in uncertainties)} ps in "
                  f"{len(figures['hold_uncertainties_ps'])} hold paths")
        for line in violated[:3]:
            print(f"  {line}")
        rows.append((figures, verdict, path))

    with open(args.report, "w") as report:
        report.write("mode corner setup_slack_ps setup_tns_ps hold_slack_ps hold_tns_ps unannotated_drivers verdict report\n")
        for figures, verdict, path in rows:
            report.write(f"{figures['mode']} {figures['corner']} {figures['setup_slack_ps']:.2f} "
                         f"{figures['setup_tns_ps']:.2f} {figures['hold_slack_ps']:.2f} {figures['hold_tns_ps']:.2f} "
                         f"{figures['unannotated_drivers']:.0f} {verdict} {path}\n")
        report.write(f"verdict {'FAIL' if failed else 'PASS'}\n")
    print(f"flat timing: {'FAIL in ' + '; '.join(failed) if failed else 'PASS'} ({args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
