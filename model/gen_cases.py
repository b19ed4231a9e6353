#!/usr/bin/env python3
"""Victim case generator"""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from llc_model import LlcModel, RANK_MAX, WAYS, line_of  # noqa: E402

READ_STEP = 0
WRITE_STEP = 1
EXPECT_WRITEBACK = 4
WAIT = 5
END = 15

# Ranks written in B4 reach the register file read in B1 four operations later
REGISTER_FILE_DISTANCE = 4
FULL_BYPASS = 3
ONE_DEEP_BYPASS = 1

# Each read is (way, gap, beat), gap being the idle cycles ahead of it
CASES = [
    # Hit the oldest way, then another way two cycles later
    dict(bank=1, set_index=9, classes=(2, 5), reads=[(0, 4, 0), (3, 1, 1)], new_class=5),

    # Hit the oldest way, then the next oldest three cycles later
    dict(bank=2, set_index=17, classes=(1, 3, 7), reads=[(0, 4, 1), (1, 2, 0)], new_class=1),

    # Spacings 1 and 4 only, which a one-deep bypass also gets right
    dict(bank=3, set_index=33, classes=(4, 9), reads=[(0, 4, 0), (1, 0, 0), (2, 3, 1), (3, 0, 1), (4, 3, 0)],
         new_class=9, control=True),

    # Oldest way hit back to back with way 1, then again at spacing 2, so way 1's update is the one at risk
    dict(bank=4, set_index=2, classes=(6, 0), reads=[(0, 4, 0), (1, 0, 1), (0, 1, 0)], new_class=0),

    # Ways 0 to 7 at spacings 5, 1, 2, 3, 4, 5, 2, 3
    dict(bank=5, set_index=40, classes=(3, 8, 12), reads=[(0, 4, 0), (1, 0, 1), (2, 1, 0), (3, 2, 1), (4, 3, 0),
                                                         (5, 4, 1), (6, 1, 0), (7, 2, 1)], new_class=8),

    # Pairs at spacings 2 and 3, the second of each pair to an older way
    dict(bank=6, set_index=55, classes=(10, 11), reads=[(2, 4, 0), (0, 1, 1), (4, 4, 0), (1, 2, 1), (6, 4, 0),
                                                       (3, 1, 1)], new_class=11),

    # All 16 ways, newest first, at spacings 1 to 4 in turn
    dict(bank=7, set_index=63, classes=(13, 14, 15),
         reads=[(way, gap, way & 1) for way, gap in zip(range(15, -1, -1), [4, 0, 1, 2, 3] * 4)], new_class=14),

    # Third read matches rows in B4 and B5, and only the youngest (B4) carries both earlier hits
    dict(bank=0, set_index=21, classes=(2, 7), reads=[(0, 4, 0), (1, 0, 1), (2, 1, 0), (9, 4, 1)],
         new_class=2),
]

# Leave way 0 at rank 17 and way 1 at 16, then send the write right behind the last hit, so that
# its victim comes from a bypass row in which a set rank bit 2 of way 1 would turn the choice
BYPASS_CASES = [
    dict(bank=bank, set_index=10 + gap, classes=(bank, 15 - bank), reads=[(5, 4, 0), (6, 0, 1)],
         new_class=bank, write_gap=gap, check_bypass=False)
    for bank in range(8) for gap in ((0, 1, 2, 3) if bank == 5 else (1, 2))
]

# Hit every way but one, so that the oldest way moves through every position of the 4-way groups
OLDEST_WAYS = [13, 6, 9, 10, 3, 14, 7, 11]
GROUP_CASES = [
    dict(bank=bank, set_index=50, classes=(3, 12),
         reads=[(way, gap, way & 1) for way, gap in zip([w for w in range(16) if w != oldest], [4, 0, 1, 2, 3] * 3)],
         new_class=12, check_bypass=False)
    for bank, oldest in enumerate(OLDEST_WAYS)
]


def address(bank, set_index, tag, beat=0):
    return (tag << 15) | (set_index << 9) | (bank << 6) | (beat << 5)


def step(kind, line_class, gap, byte_address):
    return (kind << 76) | (line_class << 72) | (gap << 64) | byte_address


def touched(row, way):
    return [0 if other == way else min(rank + 1, RANK_MAX) for other, rank in enumerate(row)]


def pipelined_row(start_row, reads, bypass_depth, youngest=True):
    # Replay the reads through B1 and B2 with the given bypass depth and priority
    rows = []
    cycles = []
    cycle = 0
    for way, gap, _ in reads:
        cycle += gap + 1
        base = start_row
        for earlier in range(len(rows)):
            if cycle - cycles[earlier] >= REGISTER_FILE_DISTANCE:
                base = rows[earlier]
        matches = [earlier for earlier in range(len(rows)) if cycle - cycles[earlier] <= bypass_depth]
        if matches:
            base = rows[matches[-1] if youngest else matches[0]]
        rows.append(touched(base, way))
        cycles.append(cycle)
    return rows[-1] if rows else start_row


def victim_of(row):
    best = 0
    for way in range(1, WAYS):
        if row[way] > row[best]:
            best = way
    return best


def build_case(model, number, case):
    bank = case["bank"]
    set_index = case["set_index"]
    classes = case["classes"]
    base_tag = (number + 1) << 8
    steps = []

    # Fill the set with Modified lines
    way_class = []
    for way in range(WAYS):
        line_class = classes[way % len(classes)]
        target = address(bank, set_index, base_tag + way)
        result = model.write(target, bytes(64), line_class)
        assert result.installs[0].way == way and not result.writebacks
        way_class.append(line_class)
        steps.append(step(WRITE_STEP, line_class, 0, target))
    steps.append(step(WAIT, 0, 0, 0))
    start_row = list(model.ranks[bank][set_index])

    # Hit the set without waiting for responses
    for way, gap, beat in case["reads"]:
        target = address(bank, set_index, base_tag + way, beat)
        result = model.read(target, way_class[way])
        assert not result.misses
        steps.append(step(READ_STEP, way_class[way], gap, target))
    steps.append(step(WAIT, 0, 0, 0))

    # Check the replay against the model, then find what a one-deep bypass would evict
    assert pipelined_row(start_row, case["reads"], FULL_BYPASS) == model.ranks[bank][set_index]
    faulty_victim = victim_of(pipelined_row(start_row, case["reads"], ONE_DEEP_BYPASS))
    oldest_first_victim = victim_of(pipelined_row(start_row, case["reads"], FULL_BYPASS, youngest=False))

    # Write a new line, whose victim must show on the writeback port
    target = address(bank, set_index, base_tag + 0x80)
    result = model.write(target, bytes(64), case["new_class"])
    install = result.installs[0]
    writeback = result.writebacks[0]
    assert install.reason == "rank" and writeback.line == line_of(address(bank, set_index, base_tag + install.way))
    steps.append(step(WRITE_STEP, case["new_class"], case.get("write_gap", 0), target))
    steps.append(step(EXPECT_WRITEBACK, writeback.line_class, 0, writeback.line << 6))
    steps.append(step(WAIT, 0, 0, 0))

    control = case.get("control", False)
    if case.get("check_bypass", True) and control != (faulty_victim == install.way):
        raise SystemExit("case %d: one-deep bypass picks way %d, model way %d" % (number, faulty_victim, install.way))
    note = "// case %d: bank %d set %d, %d reads, victim way %d" % (number, bank, set_index, len(case["reads"]),
                                                                    install.way)
    if control:
        note += ", same with a one-deep bypass"
    else:
        note += ", way %d with a one-deep bypass" % faulty_victim
    if oldest_first_victim != install.way:
        note += ", way %d if the oldest bypass row wins" % oldest_first_victim
    return note, steps


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases", "victim_cases.hex")
    model = LlcModel()
    lines = [
        "// Generated by model/gen_cases.py. Do not edit.",
        "// One step per line for $readmemh into logic [79:0] step [0:N-1]:",
        "//   [79:76] kind: 0 read, 1 write, 2 flush, 4 expect the next mem_wb line, 5 wait for all responses, 15 end",
        "//   [75:72] class (for kind 4, the class expected on mem_wb_addr)",
        "//   [71:64] idle cycles before the step is issued, 0 to 4",
        "//   [63:56] zero",
        "//   [55:0] byte address (for kind 4, the line address with bits [5:0] zero)",
        "// The cases expect a slice fresh from reset, so every set is empty and every factor is 64.",
    ]
    total = 0
    for number, case in enumerate(CASES + BYPASS_CASES + GROUP_CASES, start=1):
        note, steps = build_case(model, number, case)
        print(note[3:])
        lines.append(note)
        lines += ["%020x" % item for item in steps]
        total += len(steps)
    lines.append("%020x" % step(END, 0, 0, 0))
    total += 1

    # Write the case file
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d steps in %d cases to %s" % (total, number, output))


if __name__ == "__main__":
    main()
