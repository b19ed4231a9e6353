#!/usr/bin/env python3
# Revision B repair estimate of a routed level

import argparse
import glob
import gzip
import math
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REMOVABLE = re.compile(r"^(FILLER|DECAP)")
STRONG_DRIVER = re.compile(r"^(BUFx(12f|16f|24)|INVx(11|13))_ASAP7")
SUMMARY_KEYS = ("level", "corners", "mode", "instances", "reva_worst_hold_ps", "revb_worst_hold_ps",
                "revb_worst_setup_ps", "hold_near_ps", "hold_endpoints_listed", "hold_endpoints_missing",
                "slew_pins_over", "data_slew_limit_ps", "slew_margin_limit_ps")
NEAR_BINS = [(0.0, 2.0), (2.0, 5.0), (5.0, 10.0)]
REPAIR_KEYS = ("added", "resized", "removed", "moved", "fillers_removed", "hold_margin_ps",
               "hold_endpoints_missing_after", "slew_violations_after")
HOLD_BINS = [(-1.0, 0.0), (-2.0, -1.0), (-5.0, -2.0), (-10.0, -5.0), (-20.0, -10.0), (-math.inf, -20.0)]


class EstimateError(Exception):
    pass


def read_summary(path, keys):
    values = {}
    repair_lines = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "repair:":
                repair_lines.append(line.rstrip())
            elif words[0] == "hold_uncertainty_ps":
                values.setdefault("hold_uncertainty_ps", []).append(words[1:])
            else:
                values[words[0]] = " ".join(words[1:])
    missing = [key for key in keys if key not in values]
    if missing:
        raise EstimateError(f"{path}: no {', '.join(missing)}")
    values["repair_lines"] = repair_lines
    return values


def read_table(path, columns):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != list(columns):
            raise EstimateError(f"{path}: header {header} is not {list(columns)}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise EstimateError(f"{path}:{number}: {len(fields)} fields for {len(header)} columns")
            rows.append(dict(zip(header, fields)))
    return rows


def read_violators(path, limit):
    """Pins over the given limit in a violator report, leaving out those under other limits."""
    pins = []
    with open(path) as file:
        for line in file:
            match = re.match(r"^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)", line)
            if match is None:
                if "VIOLATED" in line:
                    raise EstimateError(f"{path}: unread line {line.strip()}")
                continue
            if abs(float(match.group(2)) - limit) < 0.01:
                pins.append(match.group(1))
    return pins


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise EstimateError(f"{where}: {text!r} is no number")


def liberty_delay(lib_dir, corner, cell, slew_ps, load_ff):
    """Smaller of the rise and fall delays of a cell's arc, interpolated at one slew and load."""
    paths = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_INVBUF_*_{corner}_nldm_*.lib*"))
    for path in sorted(paths):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        delays = []
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                              r"\s*values\s*\(([^;]+)\);", body)
            if match is None:
                raise EstimateError(f"{path}: no {kind} table for {cell}")
            slews = [float(value) for value in match.group(1).split(",")]
            loads = [float(value) for value in match.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
            delays.append(interpolate(slews, loads, rows, slew_ps, load_ff))
        return min(delays), path
    raise EstimateError(f"no {corner} library in {lib_dir} holds {cell}")


def interpolate(xs, ys, table, x, y):
    def bracket(points, value):
        for index in range(len(points) - 1):
            if value <= points[index + 1]:
                return index
        return len(points) - 2
    i = bracket(xs, x)
    j = bracket(ys, y)
    tx = (x - xs[i]) / (xs[i + 1] - xs[i])
    ty = (y - ys[j]) / (ys[j + 1] - ys[j])
    low = table[i][j] + (table[i][j + 1] - table[i][j]) * ty
    high = table[i + 1][j] + (table[i + 1][j + 1] - table[i + 1][j]) * ty
    return low + (high - low) * tx


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "block": False}
                elif name and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    masters[name]["block"] = True
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(path, sections):
    """Yield (section, words) for each statement of the named DEF sections."""
    section = None
    words = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                head = stripped.split(" ", 1)[0]
                if head in sections:
                    section = head
                elif head in ("UNITS", "ROW"):
                    yield head, stripped.rstrip(";").split()
                continue
            if stripped.startswith("END " + section):
                section = None
                words = []
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                if words and words[0] == "-":
                    yield section, words
                words = []


def read_layout(path, masters, wanted_nets):
    layout = {"dbu": 1000.0, "rows": [], "cells": [], "macros": [], "hard_blockages": [],
              "total": 0, "physical": 0, "removable": 0, "unknown": set(), "routes": {}}
    for section, words in def_statements(path, ("COMPONENTS", "BLOCKAGES", "NETS")):
        if section == "UNITS":
            layout["dbu"] = float(words[3])
        elif section == "ROW":
            dbu = layout["dbu"]
            x, y, count, step = float(words[3]) / dbu, float(words[4]) / dbu, int(words[7]), float(words[11]) / dbu
            layout["rows"].append((x, y, x + count * step))
        elif section == "COMPONENTS":
            layout["total"] += 1
            master = words[2]
            if PHYSICAL_ONLY.match(master):
                layout["physical"] += 1
            if master not in masters:
                layout["unknown"].add(master)
                continue
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = float(words[at + 2]) / layout["dbu"], float(words[at + 3]) / layout["dbu"]
                orient = words[at + 5]
                width, height = masters[master]["width"], masters[master]["height"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
                if masters[master]["block"]:
                    layout["macros"].append((words[1], master, box))
                elif REMOVABLE.match(master):
                    layout["removable"] += 1
                    layout["cells"].append((box, REMOVABLE.match(master).group(1)))
                else:
                    layout["cells"].append((box, None))
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
                at = words.index("RECT")
                values = [float(value) / layout["dbu"] for value in words[at + 2:at + 8] if value not in "()"]
                layout["hard_blockages"].append(tuple(values[:4]))
        elif section == "NETS":
            name = words[1].replace("\\", "")
            if name in wanted_nets:
                layout["routes"][name] = route_segments(words, layout["dbu"])
    return layout


def route_segments(words, dbu):
    segments = []
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index = words.index(")", index) + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            x, y = words[index + 2:index + 4]
            last = (last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu)
            index = close + 1
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / dbu
            y = last[1] if values[1] == "*" else float(values[1]) / dbu
            if last is not None:
                segments.append((layer, last, (x, y)))
            last = (x, y)
            index = close + 1
            continue
        if word in ("+", ";") and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        index += 1
    return segments


def over_boxes(segment, boxes):
    (x0, y0), (x1, y1) = segment
    total = 0.0
    for box in boxes:
        if x0 == x1 and box[0] < x0 < box[2]:
            total += max(0.0, min(max(y0, y1), box[3]) - max(min(y0, y1), box[1]))
        elif y0 == y1 and box[1] < y0 < box[3]:
            total += max(0.0, min(max(x0, x1), box[2]) - max(min(x0, x1), box[0]))
    return total


def read_spef_nets(path, names):
    """Total capacitance (fF) and summed resistance (ohm) of the named nets."""
    found = {}
    if not names:
        return found
    codes = {}
    c_scale = 1.0
    r_scale = 1.0
    current = None
    in_res = False
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = float(line.split()[1]), line.split()[2].upper()
                c_scale = value * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = float(line.split()[1]), line.split()[2].upper()
                r_scale = value * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*") and not line.startswith("*D_NET") and current is None and " " in line:
                code, _, name = line.rstrip("\n").partition(" ")
                name = name.replace("\\", "")
                if name in names and code[1:].isdigit():
                    codes[code] = name
            if line.startswith("*D_NET"):
                words = line.split()
                name = codes.get(words[1], words[1].replace("\\", ""))
                current = name if name in names else None
                if current:
                    found[current] = [float(words[2]) * c_scale, 0.0]
                in_res = False
            elif current and line.startswith("*RES"):
                in_res = True
            elif current and line.startswith("*END"):
                current = None
                in_res = False
            elif current and in_res and line.strip():
                found[current][1] += float(line.split()[3]) * r_scale
    return found


def free_area(layout, windows, site_height, free_kinds):
    """Row area (um2) inside the union of windows that is empty or holds cells of the free kinds."""
    total = 0.0
    for row_x0, row_y, row_x1 in layout["rows"]:
        spans = []
        for wx0, wy0, wx1, wy1 in windows:
            if row_y < wy1 and row_y + site_height > wy0:
                spans.append((max(wx0, row_x0), min(wx1, row_x1)))
        spans = merge([span for span in spans if span[1] > span[0]])
        if not spans:
            continue
        taken = []
        for (x0, y0, x1, y1), kind in layout["row_cells"].get(round(row_y, 3), []):
            if kind not in free_kinds:
                taken.append((x0, x1))
        for x0, y0, x1, y1 in layout["hard_blockages"]:
            if y0 < row_y + site_height and y1 > row_y:
                taken.append((x0, x1))
        taken = merge(taken)
        for s0, s1 in spans:
            length = s1 - s0
            for t0, t1 in taken:
                length -= max(0.0, min(s1, t1) - max(s0, t0))
            total += max(0.0, length) * site_height
    return total


def merge(spans):
    result = []
    for start, end in sorted(spans):
        if result and start <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


def clusters_of(points, reach):
    parent = list(range(len(points)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index
    order = sorted(range(len(points)), key=lambda index: points[index][0])
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if points[second][0] - points[first][0] > 2 * reach:
                break
            if abs(points[second][1] - points[first][1]) <= 2 * reach:
                parent[find(first)] = find(second)
    groups = {}
    for index in range(len(points)):
        groups.setdefault(find(index), []).append(index)
    return list(groups.values())


def table(lines, header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)] if rows else \
        [len(name) for name in header]
    lines.append("  ".join(str(name).ljust(width) for name, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    if not rows:
        lines.append("(none)")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Estimate the Revision B repair of one routed level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--spef", required=True, help="final SPEF of the level, for the worst nets' RC")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's")
    parser.add_argument("--timing", nargs="+", required=True, metavar="DIR", help="folders of the timing sessions")
    parser.add_argument("--repair", nargs="+", required=True, metavar="LABEL=DIR",
                        help="folders of the repair trials, each under a label")
    parser.add_argument("--hold-add-ps", type=float, default=10.0, help="hold uncertainty added to the SDC's")
    parser.add_argument("--hold-cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--cell-slew-ps", type=float, default=20.0)
    parser.add_argument("--cell-load-ff", type=float, default=1.44)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--budget-pct", type=float, default=3.0)
    parser.add_argument("--reach-um", type=float, default=10.0)
    parser.add_argument("--worst-nets", type=int, default=10)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + args.lef
    inputs = [args.def_file, args.spef] + [item.partition("=")[2] for item in args.repair] + args.timing + args.lef
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"FAIL {args.level} revb estimate: missing {', '.join(missing)}")
        return 1
    try:
        lines, verdict = estimate(args, platform, lefs)
    except (OSError, EstimateError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {args.level} revb estimate: {error}")
        return 1
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict else 1


def estimate(args, platform, lefs):
    lines = [f"Revision B estimate of {args.level}", ""]

    # Read the timing sessions
    sessions = []
    for folder in args.timing:
        summary = read_summary(os.path.join(folder, "summary.txt"), SUMMARY_KEYS)
        if summary["level"] != args.level:
            raise EstimateError(f"{folder} times {summary['level']}, not {args.level}")
        hold = read_table(os.path.join(folder, "hold_endpoints.tsv"),
                          ("endpoint", "end_kind", "end_master", "startpoint", "start_kind", "slack_ps", "x_um", "y_um"))
        slew = read_table(os.path.join(folder, "slew_pins.tsv"),
                          ("pin", "direction", "limit_ps", "slew_ps", "net", "clock_net", "driver", "driver_master",
                           "fanout", "x_um", "y_um", "driver_x_um", "driver_y_um"))
        for row in hold:
            row["slack"] = number(row["slack_ps"], folder)
        for row in slew:
            row["limit"] = number(row["limit_ps"], folder)
            row["slew"] = number(row["slew_ps"], folder)
        near = [row for row in hold if row["slack"] >= 0.0]
        hold = [row for row in hold if row["slack"] < 0.0]
        if len(hold) + len(near) != int(summary["hold_endpoints_listed"]) or \
                len(hold) != int(summary["hold_endpoints_missing"]) or len(slew) != int(summary["slew_pins_over"]):
            raise EstimateError(f"{folder}: the tables do not hold the counts of summary.txt")
        summary["near"] = near
        summary["margin_pins"] = read_violators(os.path.join(folder, "slew_margin.rpt"),
                                                number(summary["slew_margin_limit_ps"], folder))
        sessions.append((summary, hold, slew))
    print(f"read {len(sessions)} timing sessions", flush=True)
    corners = sorted({summary["corners"] for summary, _, _ in sessions})
    data_limit = number(sessions[0][0]["data_slew_limit_ps"], "summary")
    for summary, _, _ in sessions:
        for clock, before, after in summary["hold_uncertainty_ps"]:
            if abs(number(after, "summary") - number(before, "summary") - args.hold_add_ps) > 1e-6:
                raise EstimateError(f"{summary['corners']} {summary['mode']}: hold uncertainty of {clock} "
                                    f"went from {before} to {after}, not {args.hold_add_ps:g} ps more")
        summary["hold_before"] = min(number(before, "summary") for _, before, _ in summary["hold_uncertainty_ps"])

    # Delay of one hold cell at each corner
    lib_dir = os.path.join(platform, "lib", "NLDM")
    cell_delay = {}
    for corner in corners:
        delay, path = liberty_delay(lib_dir, corner, args.hold_cell, args.cell_slew_ps, args.cell_load_ff)
        cell_delay[corner] = delay * args.early_derate
        print(f"{args.hold_cell} at {corner}: {delay:.2f} ps from {os.path.basename(path)}", flush=True)

    # Read the layout
    masters = read_lefs(lefs)
    data_nets = {row["net"] for _, _, slew in sessions for row in slew if row["limit"] >= data_limit}
    print(f"reading {args.def_file}", flush=True)
    layout = read_layout(args.def_file, masters, data_nets)
    if layout["unknown"]:
        raise EstimateError(f"{args.def_file}: no LEF for {', '.join(sorted(layout['unknown'])[:5])}")
    site_height = 0.27
    layout["row_cells"] = {}
    for box, kind in layout["cells"]:
        for step in range(max(1, round((box[3] - box[1]) / site_height))):
            layout["row_cells"].setdefault(round(box[1] + step * site_height, 3), []).append((box, kind))
    logic = layout["total"] - layout["physical"]
    budget = math.floor(logic * args.budget_pct / 100.0)
    macro_boxes = [box for _, _, box in layout["macros"]]

    lines.append("Instances in the final DEF")
    table(lines, ("all", "fill, decap and taps", "others", f"{args.budget_pct:g}% of all",
                  f"{args.budget_pct:g}% of others"),
          [(layout["total"], layout["physical"], logic, math.floor(layout["total"] * args.budget_pct / 100.0), budget)])

    # Hold by session
    lines.append(f"Hold endpoints that miss, by corner and mode (hold uncertainty {args.hold_add_ps:g} ps over the "
                 "SDC's, and as if it were that much in all)")
    rows = []
    for summary, hold, _ in sessions:
        kinds = {}
        for row in hold:
            kind = classify(row)
            kinds[kind] = kinds.get(kind, 0) + 1
        worst = min((row["slack"] for row in hold), default=0.0)
        total = sum(min(row["slack"], 0.0) for row in hold)
        rows.append((summary["corners"], summary["mode"], summary["reva_worst_hold_ps"], len(hold),
                     f"{worst:.2f}", f"{total:.1f}", sum(1 for row in hold if row["slack"] < -summary["hold_before"]),
                     kinds.get("sram", 0), kinds.get("block", 0), kinds.get("port", 0),
                     kinds.get("register", 0), kinds.get("other", 0)))
    table(lines, ("corner", "mode", "Rev A worst", "missing", "worst", "TNS", f"missing at {args.hold_add_ps:g} in all",
                  "SRAM inputs", "bank inputs", "from ports", "reg to reg", "other"), rows)

    lines.append("Slack histogram (ps), every mode, one count an endpoint and corner")
    rows = []
    for corner in corners:
        worst = {}
        for summary, hold, _ in sessions:
            if summary["corners"] == corner:
                for row in hold:
                    worst[row["endpoint"]] = min(worst.get(row["endpoint"], 0.0), row["slack"])
        counts = [sum(1 for slack in worst.values() if low <= slack < high) for low, high in HOLD_BINS]
        rows.append([corner] + counts)
    table(lines, ["corner"] + [f"{low:g} to {high:g}" if low > -math.inf else f"under {high:g}"
                               for low, high in HOLD_BINS], rows)

    near_limit = number(sessions[0][0]["hold_near_ps"], "summary")
    lines.append(f"Hold endpoints that meet by less than {near_limit:g} ps, by corner and mode")
    rows = []
    for summary, _, _ in sessions:
        kinds = {}
        for row in summary["near"]:
            kinds[classify(row)] = kinds.get(classify(row), 0) + 1
        rows.append([summary["corners"], summary["mode"]]
                    + [sum(1 for row in summary["near"] if low <= row["slack"] < high) for low, high in NEAR_BINS]
                    + [kinds.get(kind, 0) for kind in ("sram", "block", "port", "register", "other")])
    table(lines, ["corner", "mode"] + [f"{low:g} to {high:g}" for low, high in NEAR_BINS]
          + ["SRAM inputs", "bank inputs", "from ports", "reg to reg", "other"], rows)

    lines.append("Hold endpoints that miss, by unit, every corner and mode")
    units = {}
    for _, hold, _ in sessions:
        for row in hold:
            units.setdefault(unit_of(row["endpoint"]), set()).add(row["endpoint"])
    table(lines, ("unit", "endpoints"), sorted(((unit, len(names)) for unit, names in units.items()),
                                                key=lambda item: -item[1]))

    # Hold cells by deficit, the worst corner binding each endpoint
    needed = {}
    ends = {}
    for summary, hold, _ in sessions:
        corner = summary["corners"]
        for row in hold:
            count = math.ceil(-row["slack"] / cell_delay[corner])
            needed[row["endpoint"]] = max(needed.get(row["endpoint"], 0), count)
            ends[row["endpoint"]] = row
    hold_cells = sum(needed.values())
    lines.append(f"Hold cells: {len(needed)} endpoints, {hold_cells} cells of {args.hold_cell} "
                 + ", ".join(f"({cell_delay[corner]:.2f} ps at {corner} with the early derate)" for corner in corners))
    lines.append("")

    # Slew by session
    lines.append(f"Pins over the transition limits (data {data_limit:g} ps, clock as the SDC sets)")
    rows = []
    for summary, _, slew in sessions:
        data = [row for row in slew if row["limit"] >= data_limit]
        clock = [row for row in slew if row["limit"] < data_limit]
        rows.append((summary["corners"], summary["mode"], len(data), len({row["net"] for row in data}),
                     f"{max((row['slew'] for row in data), default=0.0):.1f}",
                     sum(1 for row in data if row["slew"] > 120.0), len(clock),
                     f"{max((row['slew'] for row in clock), default=0.0):.1f}"))
    table(lines, ("corner", "mode", "data pins", "data nets", "worst data", "over 120", "clock pins", "worst clock"), rows)
    lines.append("Data pins over the limit less 10%, for an extraction that reads 10% higher")
    table(lines, ("corner", "mode", "limit", "data pins"),
          [(summary["corners"], summary["mode"], summary["slew_margin_limit_ps"], len(summary["margin_pins"]))
           for summary, _, _ in sessions])

    # One resize or one repeater for each data net, judged at its worst corner
    # A net that runs over a macro for more than the reach can take no
    # repeater along that stretch, so only its driver can change there.
    worst_pin = {}
    for _, _, slew in sessions:
        for row in slew:
            if row["limit"] >= data_limit and row["slew"] > worst_pin.get(row["net"], {"slew": -1.0})["slew"]:
                worst_pin[row["net"]] = row
    repeaters = resizes = crossing = crossing_strong = 0
    net_rows = []
    for net, row in sorted(worst_pin.items(), key=lambda item: -item[1]["slew"]):
        segments = layout["routes"].get(net, [])
        if not segments:
            raise EstimateError(f"{args.def_file}: no route for {net}")
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in segments)
        over = sum(over_boxes((a, b), macro_boxes) for _, a, b in segments)
        by_layer = {}
        for layer, a, b in segments:
            by_layer[layer] = by_layer.get(layer, 0.0) + abs(a[0] - b[0]) + abs(a[1] - b[1])
        row["length"] = length
        row["over"] = over
        row["layers"] = " ".join(f"{layer} {value:.0f}" for layer, value in
                                 sorted(by_layer.items(), key=lambda item: -item[1])[:3])
        strong = STRONG_DRIVER.match(row["driver_master"]) or row["driver_master"] == "port"
        if over > args.reach_um:
            crossing += 1
            crossing_strong += 1 if strong else 0
        if strong:
            repeaters += 1
        else:
            resizes += 1
        net_rows.append(row)
    crossing_pins = {row["pin"] for _, _, slew in sessions for row in slew
                     if row["limit"] >= data_limit and worst_pin[row["net"]].get("over", 0.0) > args.reach_um}
    lines.append(f"Slew repair: {len(worst_pin)} data nets, {resizes} driver resizes and {repeaters} repeaters "
                 f"behind drivers that are already the strongest or ports. {crossing} nets run over a macro for "
                 f"more than {args.reach_um:g} um ({len(crossing_pins)} pins), and {crossing_strong} of them already "
                 "have the strongest driver.")
    lines.append("")

    worst = net_rows[:args.worst_nets]
    rc = read_spef_nets(args.spef, {row["net"] for row in worst})
    lines.append(f"Worst data nets (route from the DEF, R and C from the SPEF)")
    rows = []
    for row in worst:
        capacitance, resistance = rc.get(row["net"], (None, None))
        rows.append((row["net"], f"{row['slew']:.1f}", row["driver_master"], row["fanout"], f"{row['length']:.0f}",
                     f"{row['over']:.0f}", row["layers"] or "-",
                     "-" if capacitance is None else f"{capacitance:.1f}",
                     "-" if resistance is None else f"{resistance:.0f}"))
    table(lines, ("net", "slew", "driver", "fanout", "length um", "over macros um", "layers um", "C fF", "R ohm"), rows)

    # Room beside the macros for the hold cells at their inputs, first for
    # those that miss, then as if every input that comes near took a cell too
    cell_area = masters[args.hold_cell]["width"] * masters[args.hold_cell]["height"]
    near_cells = dict(needed)
    for summary, _, _ in sessions:
        for row in summary["near"]:
            if classify(row) in ("sram", "block"):
                near_cells.setdefault(row["endpoint"], 1)
                ends.setdefault(row["endpoint"], row)
    tight = 0
    group_count = 0
    for title, cells in ((f"Room for hold cells within {args.reach_um:g} um of the macro inputs that miss", needed),
                         (f"Room as if every macro input within {near_limit:g} ps took a cell too", near_cells)):
        lines.append(f"{title} ({cell_area:.4f} um2 a cell)")
        names = [name for name in cells if classify(ends[name]) in ("sram", "block")]
        points = [(number(ends[name]["x_um"], name), number(ends[name]["y_um"], name)) for name in names]
        rows = []
        for group in clusters_of(points, args.reach_um):
            windows = [(points[i][0] - args.reach_um, points[i][1] - args.reach_um,
                        points[i][0] + args.reach_um, points[i][1] + args.reach_um) for i in group]
            count = sum(cells[names[i]] for i in group)
            demand = count * cell_area
            fill = free_area(layout, windows, site_height, ("FILLER",))
            room = free_area(layout, windows, site_height, ("FILLER", "DECAP"))
            instances = sorted({names[i].rsplit("/", 1)[0] for i in group})
            state = "no room" if demand > room else ("tight" if demand > 0.5 * fill else "room")
            if cells is needed:
                group_count += 1
                tight += state != "room"
            rows.append((", ".join(instances[:2]) + (f" and {len(instances) - 2} more" if len(instances) > 2 else ""),
                         len(group), count, f"{demand:.2f}", f"{fill:.1f}", f"{room:.1f}", state))
        table(lines, ("macros", "inputs", "cells", "needed um2", "fill um2", "fill and decap um2", "verdict"), rows)

    # Repair trials in the router
    analytic = hold_cells + repeaters + resizes
    figures = [("estimate: hold cells, resizes, repeaters", analytic)]
    for item in args.repair:
        label, _, folder = item.partition("=")
        repair = read_summary(os.path.join(folder, "summary.txt"), REPAIR_KEYS)
        lines.append(f"Repair trial {label} (both corners, scan enable free, hold margin {repair['hold_margin_ps']} ps)")
        lines.extend("  " + line for line in repair["repair_lines"])
        still = []
        with open(os.path.join(folder, "slew_after.rpt")) as file:
            for line in file:
                match = re.match(r"^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)", line)
                if match is None:
                    if "VIOLATED" in line:
                        raise EstimateError(f"{folder}/slew_after.rpt: unread line {line.strip()}")
                    continue
                if float(match.group(2)) >= data_limit:
                    still.append(match.group(1))
        lines.append(f"  added {repair['added']}, resized {repair['resized']}, moved {repair['moved']}, "
                     f"taken out {repair['removed']}; hold endpoints still missing "
                     f"{repair['hold_endpoints_missing_after']}; data pins still over {len(still)}, "
                     f"{sum(1 for pin in still if pin in crossing_pins)} of them on nets over a macro")
        lines.append("")
        figures.append((f"trial {label}: added, resized, moved, taken out",
                        sum(int(repair[key]) for key in ("added", "resized", "moved", "removed"))))

    lines.append("Instances added or changed against the budget")
    verdicts = []
    rows = []
    for label, count in figures:
        ok = count <= budget
        verdicts.append(ok)
        rows.append((label, count, f"{100.0 * count / logic:.2f}%", budget, "within" if ok else "over"))
    table(lines, ("figure", "instances", "share of others", "budget", "verdict"), rows)
    lines.append(f"groups of missing macro inputs that are tight or without room: {tight} of {group_count}")
    verdict = all(verdicts)
    lines.append(f"{'PASS' if verdict else 'FAIL'} {args.level} revb estimate: "
                 + ", ".join(f"{count} ({label.split(':')[0]})" for label, count in figures)
                 + f" against {budget} ({args.budget_pct:g}% of {logic})")
    return lines, verdict


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return head if head != name else "(ports)"


def classify(row):
    if row["end_kind"] == "sram":
        return "sram"
    if row["end_kind"] == "block":
        return "block"
    if row["start_kind"] == "port":
        return "port"
    if row["end_kind"] == "register" and row["start_kind"] == "register":
        return "register"
    return "other"


if __name__ == "__main__":
    sys.exit(main())
