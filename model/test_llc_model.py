#!/usr/bin/env python3
"""LLC model self-test"""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from llc_model import (  # noqa: E402
    EXCLUSIVE, FACTOR_BASE, INVALID, LlcModel, MODIFIED, OCCUPANCY_BASE, TARGET_BASE,
    line_of, line_pattern,
)

# Run with --wrong-ties to break victim ties toward the highest way instead; the test must then fail
WRONG_TIES = "--wrong-ties" in sys.argv[1:]

failures = []
checks = 0


class WrongTieModel(LlcModel):
    def highest(self, scaled):
        best = 0
        for way in range(1, len(scaled)):
            if scaled[way] >= scaled[best]:
                best = way
        return best


def new_model(fill_mode="atomic"):
    model_class = WrongTieModel if WRONG_TIES else LlcModel
    return model_class(fill_mode=fill_mode)


def address(bank, set_index, tag, beat=0):
    return (tag << 15) | (set_index << 9) | (bank << 6) | (beat << 5)


def line_data(seed):
    return bytes((seed * 7 + index) & 0xFF for index in range(64))


def check(name, actual, expected):
    global checks
    checks += 1
    if actual == expected:
        print("  ok    %s" % name)
    else:
        print("  FAIL  %s: got %r, expected %r" % (name, actual, expected))
        failures.append(name)


def fill_set(model, bank, set_index, classes, first_tag=1):
    for way, line_class in enumerate(classes):
        tag = first_tag + way
        model.write(address(bank, set_index, tag), line_data(tag), line_class)


def test_invalid_way():
    print("victim: lowest Invalid way")
    model = new_model()
    ways = [model.write(address(0, 1, tag), line_data(tag)).installs[0].way for tag in range(1, 5)]
    check("first installs take ways 0 to 3", ways, [0, 1, 2, 3])

    model.flush(address(0, 1, 2))
    check("ranks after flush", model.ranks[0][1][:5], [3, 2, 1, 0, 4])
    install = model.write(address(0, 1, 9), line_data(9)).installs[0]
    check("install takes flushed way 1", (install.way, install.reason), (1, "invalid"))


def test_ties():
    print("victim: equal ranks go to the lowest way")
    model = new_model()
    fill_set(model, 1, 2, [0] * 16)
    for _ in range(300):
        model.read(address(1, 2, 1))
    check("ways 1 to 15 saturate at 255", model.ranks[1][2][1:], [255] * 15)
    result = model.write(address(1, 2, 100), line_data(100))
    check("victim is way 1", result.installs[0].way, 1)
    check("way 1 line written back", [item.line for item in result.writebacks], [line_of(address(1, 2, 2))])


def test_scaled_ranks():
    print("victim: scaled ranks with different factors")
    model = new_model()
    model.reg_write(0x000, 0)
    fill_set(model, 2, 3, [2] * 10 + [1] * 6)
    model.reg_write(TARGET_BASE + 4 * 1, 0)
    model.reg_write(TARGET_BASE + 4 * 2, 8191)

    # Shorten the epoch to one install, so each install below ends an epoch
    model.reg_write(0x000, 1)
    for tag in range(4):
        model.write(address(3, 0, 50 + tag), line_data(tag), 3)
    factors = [model.reg_read(FACTOR_BASE + 4 * line_class) for line_class in (1, 2, 3, 4)]
    check("factors after four epochs", factors, [96, 32, 32, 32])
    occupancy = [model.reg_read(OCCUPANCY_BASE + 4 * line_class) for line_class in (1, 2, 3)]
    check("occupancy of classes 1 to 3", occupancy, [6, 10, 4])

    # Way 0 (rank 15 x 32) ties way 10 (rank 5 x 96) at 480
    result = model.write(address(2, 3, 200), line_data(200), 1)
    check("tie of 480 goes to way 0", result.installs[0].way, 0)
    factors = [model.reg_read(FACTOR_BASE + 4 * line_class) for line_class in (1, 2)]
    check("factors step after the install that ends the epoch", factors, [104, 24])

    # Way 10 (rank 6 x 104) now beats way 1 (rank 15 x 24)
    result = model.write(address(2, 3, 201), line_data(201), 2)
    check("victim is way 10", result.installs[0].way, 10)
    check("way 10 written back with class 1", [(item.line, item.line_class) for item in result.writebacks],
          [(line_of(address(2, 3, 11)), 1)])


def test_epoch_step():
    print("feedback: factor step at an epoch end")
    model = new_model()
    model.reg_write(0x000, 2)
    model.reg_write(TARGET_BASE + 4 * 5, 0)
    model.write(address(4, 0, 1), line_data(1), 5)
    check("no step after the first install", model.reg_read(FACTOR_BASE + 4 * 5), 64)
    model.write(address(4, 1, 1), line_data(2), 0)
    factors = [model.reg_read(FACTOR_BASE + 4 * line_class) for line_class in (0, 5, 9)]
    check("step after the second install", factors, [56, 72, 56])

    model.reg_write(0x000, 0)
    for tag in range(3):
        model.write(address(4, 2, tag + 1), line_data(tag), 0)
    check("length 0 means 65536", model.reg_read(FACTOR_BASE + 4 * 5), 72)

    model.reg_write(0x000, 1)
    for tag in range(30):
        model.write(address(4, 3 + tag, 1), line_data(tag), 0)
    factors = [model.reg_read(FACTOR_BASE + 4 * line_class) for line_class in (5, 9)]
    check("factors clamp at 255 and 1", factors, [255, 1])


def test_occupancy_bounds():
    print("feedback: occupancy saturation")
    model = new_model()
    line = address(5, 4, 1)
    model.write(line, line_data(1), 0)

    # Flip class bit 0 of the stored entry, so it reads class 1 with bad parity
    model.flip_bit(5, 4, 0, 43)
    result = model.read(line, 0)
    check("read of the corrupt line reports an error", result.responses[0].error, True)
    check("read returns the memory's data", b"".join(beat.data for beat in result.responses[0].beats),
          line_pattern(line_of(line)))
    check("corrupt way removed without writeback", (result.installs[0].reason, result.writebacks),
          ("parity", []))
    check("eviction event carries the stored class", ("evict", 1) in result.events, True)
    occupancy = [model.reg_read(OCCUPANCY_BASE + 4 * line_class) for line_class in (0, 1)]
    check("class 1 stays at 0, class 0 counts both installs", occupancy, [2, 0])
    check("PARITY_ERRORS", model.reg_read(0x004), 1)

    model = new_model()
    model.reg_write(0x000, 0)
    for bank in range(8):
        for set_index in range(64):
            fill_set(model, bank, set_index, [0] * 16)
    check("class 0 counts all 8192 lines", model.reg_read(OCCUPANCY_BASE), 8192)
    model.write(address(0, 0, 17), line_data(17), 1)
    occupancy = [model.reg_read(OCCUPANCY_BASE + 4 * line_class) for line_class in (0, 1)]
    check("a class 1 install evicts one line of class 0", occupancy, [8191, 1])
    model.flush(address(0, 0, 2))
    check("flush counts down from 8191", model.reg_read(OCCUPANCY_BASE), 8190)


def test_parity_first():
    print("victim: parity error way first")
    model = new_model()
    fill_set(model, 6, 5, [3] * 16)
    model.reg_write(0x008, 1 | (6 << 1))
    check("PARITY_INJECT reads armed", model.reg_read(0x008), 13)
    model.write(address(6, 5, 8), line_data(80), 3)
    check("arm clears after the write hit", model.reg_read(0x008), 12)
    entry = model.entry(6, 5, 7)
    check("stored entry fails parity", bin(entry).count("1") & 1, 1)
    check("other ways stay clean", bin(model.entry(6, 5, 6)).count("1") & 1, 0)

    result = model.read(address(6, 5, 8), 4)
    check("read of the Modified error line reports an error", result.responses[0].error, True)
    check("read sends a miss request", [item.line for item in result.misses], [line_of(address(6, 5, 8))])
    check("fill takes way 7 ahead of the oldest way", (result.installs[0].way, result.installs[0].reason),
          (7, "parity"))
    check("no writeback of the error line", result.writebacks, [])
    check("PARITY_ERRORS counts once", model.reg_read(0x004), 1)
    check("refilled line is Exclusive", model.ways[6][5][7].state, EXCLUSIVE)
    result = model.read(address(6, 5, 8), 4)
    check("next read hits without error", (result.misses, result.responses[0].error), ([], False))

    # An Exclusive way with bad parity cannot have held dirty data
    model = new_model()
    model.reg_write(0x008, 1 | (2 << 1))
    model.read(address(2, 0, 1), 1)
    result = model.read(address(2, 0, 2), 1)
    check("miss beside a bad Exclusive way has no error", result.responses[0].error, False)
    check("and removes it", (result.installs[0].way, result.installs[0].reason), (0, "parity"))


def test_write_miss():
    print("write miss installs Modified")
    model = new_model()
    target = address(7, 9, 3)
    result = model.write(target, line_data(3), 6)
    check("no miss request", result.misses, [])
    check("memory not read", line_of(target) in model.memory, False)
    check("installed Modified with class 6", (model.ways[7][9][0].state, model.ways[7][9][0].line_class),
          (MODIFIED, 6))
    check("entry state bits read 10", (model.entry(7, 9, 0) >> 41) & 3, 2)
    beat = result.responses[0].beats
    check("one zero completion beat", [(item.data, item.last, item.error) for item in beat],
          [(bytes(32), True, False)])
    result = model.read(target | 0x20, 0)
    response = result.responses[0]
    check("read hit returns beat 1 first", [item.beat for item in response.beats], [1, 0])
    check("read hit returns the written line", response.beats[1].data + response.beats[0].data, line_data(3))


def test_flush():
    print("flush")
    model = new_model()
    target = address(1, 7, 4)
    model.write(target, line_data(4), 2)
    result = model.flush(target)
    check("flush writes the Modified line back", [(item.line, item.line_class, item.data)
                                                  for item in result.writebacks],
          [(line_of(target), 2, line_data(4))])
    check("line invalidated", model.ways[1][7][0].state, INVALID)
    check("eviction event", result.events, [("evict", 2)])
    check("occupancy back to 0", model.reg_read(OCCUPANCY_BASE + 8), 0)
    result = model.read(target, 2)
    check("read after flush gets the written data from memory",
          (len(result.misses), b"".join(beat.data for beat in result.responses[0].beats)), (1, line_data(4)))
    result = model.flush(target)
    check("flush of an Exclusive line sends no writeback", (result.writebacks, result.events), ([], [("evict", 2)]))
    result = model.flush(target)
    check("flush miss changes nothing", (result.writebacks, result.events, result.responses[0].error),
          ([], [], False))


def test_split_fills():
    print("split mode: fills in a chosen order")
    model = new_model("split")
    first = address(3, 12, 1)
    second = address(3, 12, 2)
    model.read(first, 1, ident=10)
    model.read(second, 2, ident=11)
    held = model.write(first, line_data(9), 1, ident=12)
    check("two misses outstanding", sorted(item.line for item in model.misses()),
          sorted([line_of(first), line_of(second)]))
    check("write to the missing line is held", held.responses, [])

    result = model.fill(line_of(second))
    check("second line fills way 0", (result.installs[0].way, result.responses[0].ident), (0, 11))
    result = model.fill(line_of(first))
    check("first line fills way 1", result.installs[0].way, 1)
    check("read then held write answer in order", [item.ident for item in result.responses], [10, 12])
    check("read returns the memory's data", b"".join(beat.data for beat in result.responses[0].beats),
          line_pattern(line_of(first)))
    check("held write hits", (model.ways[3][12][1].state, model.ways[3][12][1].data), (MODIFIED, line_data(9)))


def test_reserved_and_registers():
    print("reserved opcodes and registers")
    model = new_model()
    result = model.request(7, address(0, 0, 1), 0, ident=5)
    check("reserved opcode gets an error completion",
          [(item.last, item.error, item.data) for item in result.responses[0].beats], [(True, True, bytes(32))])
    check("reserved opcode changes nothing", (result.memory, result.installs, result.events), ([], [], []))
    check("reset values", [model.reg_read(offset) for offset in (0x000, 0x004, 0x008, 0x040, 0x080, 0x0C0)],
          [1024, 0, 0, 512, 64, 0])
    model.reg_write(0x004, 7)
    model.reg_write(0x080, 9)
    model.reg_write(0x044, 0xFFFFF)
    check("read-only writes ignored, TARGET keeps 14 bits",
          [model.reg_read(offset) for offset in (0x004, 0x080, 0x044)], [0, 64, 0x3FFF])
    check("other addresses read 0", [model.reg_read(offset) for offset in (0x00C, 0x100, 0x042)], [0, 0, 0])


def main():
    if WRONG_TIES:
        print("victim ties go to the highest way for this run")
    for test in (test_invalid_way, test_ties, test_scaled_ranks, test_epoch_step, test_occupancy_bounds,
                 test_parity_first, test_write_miss, test_flush, test_split_fills, test_reserved_and_registers):
        try:
            test()
        except Exception as error:
            print("  FAIL  %s raised %s: %s" % (test.__name__, type(error).__name__, error))
            failures.append(test.__name__)

    if failures:
        print("FAIL: %d of %d checks failed" % (len(failures), checks))
        return 1
    print("PASS: %d checks" % checks)
    return 0


if __name__ == "__main__":
    sys.exit(main())
