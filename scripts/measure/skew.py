#!/usr/bin/env python3
# Core clock skew of a level

import argparse
import statistics
import sys

SRAM_PLANNED_EARLY_PS = 30.0


def read_arrivals(path):
    registers = []
    srams = []
    blocks = []
    slews = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "kind", "master", "early_ps", "late_ps", "slew_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            pin, kind, master, early, late, slew = fields
            if kind == "unclocked":
                raise ValueError(f"{path}:{number}: {pin} has no clock arrival")
            # Take the middle of early and late, which cancels the 5% derates
            arrival = (float(early) + float(late)) / 2.0
            if kind == "register":
                registers.append((arrival, pin))
            elif kind == "sram":
                srams.append((arrival, pin))
            elif kind == "block":
                blocks.append((arrival, pin))
                continue
            else:
                raise ValueError(f"{path}:{number}: unknown kind {kind}")
            slews.append((float(slew), pin))
    if not registers:
        raise ValueError(f"{path}: no register clock pins")
    return registers, srams, blocks, slews


def main():
    parser = argparse.ArgumentParser(description="Judge the core clock skew from clock arrival tables.")
    parser.add_argument("--name", required=True, help="level or view, such as llc_bank")
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--limit-ps", type=float, default=100.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"name {args.name}", f"limit_ps {args.limit_ps:.1f}"]
    failed = []
    for item in args.arrivals:
        corner, _, path = item.partition("=")
        print(f"reading {corner} arrivals from {path}", flush=True)
        try:
            registers, srams, blocks, slews = read_arrivals(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {args.name} {corner}: {error}")
            return 1
        times = [arrival for arrival, _ in registers]
        mean = statistics.fmean(times)
        earliest = min(registers)
        latest = max(registers)
        spread = latest[0] - earliest[0]
        verdict = "PASS" if spread <= args.limit_ps else "FAIL"
        if verdict == "FAIL":
            failed.append(corner)
        slew = max(slews)
        print(f"{verdict} {args.name} skew at {corner}: {spread:.1f} ps over {len(registers)} registers "
              f"(mean {mean:.1f}, least {earliest[0]:.1f} at {earliest[1]}, largest {latest[0]:.1f} at {latest[1]}), "
              f"limit {args.limit_ps:.0f} ps")
        lines += [
            f"{corner}_registers {len(registers)}",
            f"{corner}_mean_ps {mean:.1f}",
            f"{corner}_least_ps {earliest[0]:.1f} {earliest[1]}",
            f"{corner}_largest_ps {latest[0]:.1f} {latest[1]}",
            f"{corner}_skew_ps {spread:.1f} {verdict}",
            f"{corner}_clock_pin_slew_ps {slew[0]:.1f} {slew[1]}",
        ]
        if srams:
            offsets = [arrival - mean for arrival, _ in srams]
            print(f"  {len(srams)} SRAM clock pins from {min(offsets):+.1f} to {max(offsets):+.1f} ps against the "
                  f"register mean (mean {statistics.fmean(offsets):+.1f}, planned {-SRAM_PLANNED_EARLY_PS:+.0f})")
            lines += [
                f"{corner}_sram_pins {len(srams)}",
                f"{corner}_sram_offset_ps mean {statistics.fmean(offsets):+.1f} least {min(offsets):+.1f} "
                f"largest {max(offsets):+.1f} planned {-SRAM_PLANNED_EARLY_PS:+.0f}",
            ]
        if blocks:
            # A block's clock pin lies ahead of its own tree, so it is shown, not counted
            print(f"  {len(blocks)} block clock pins from {min(blocks)[0]:.1f} to {max(blocks)[0]:.1f} ps, "
                  f"ahead of each block's own tree")
            lines.append(f"{corner}_block_clock_pins_ps least {min(blocks)[0]:.1f} largest {max(blocks)[0]:.1f}")
        print(f"  largest clock pin slew {slew[0]:.1f} ps at {slew[1]}")

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"verdict {verdict}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"{args.name} skew: {verdict}" + (f" at {', '.join(failed)}" if failed else "") + f" ({args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
