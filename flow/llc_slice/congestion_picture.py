#!/usr/bin/env python3
# Slice congestion picture

import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser(description="Draw the slice's global route congestion and merge registers")
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
parser.add_argument("--lef", required=True, help="bank abstract")
parser.add_argument("--congestion", required=True, help="congestion report of the global route")
parser.add_argument("--output", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=520, help="picture width in pixels")
args = parser.parse_args()

# Read the die, the banks and the merge registers from the DEF
with open(args.def_file) as handle:
    text = handle.read()
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_width = die[2] / units
die_height = die[3] / units
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
banks = []
registers = {"response": [], "writeback": []}
bank_pattern = re.compile(r"- (\S+) llc_bank .*?\( (-?\d+) (-?\d+) \)")
for match in bank_pattern.finditer(components):
    banks.append((int(match.group(2)) / units, int(match.group(3)) / units))
merge_pattern = re.compile(r"- (u_response_merge\S*|u_memory_merge\S*wb_\S*) \S+ .*?\( (-?\d+) (-?\d+) \)")
for match in merge_pattern.finditer(components):
    kind = "response" if match.group(1).startswith("u_response_merge") else "writeback"
    registers[kind].append((int(match.group(2)) / units, int(match.group(3)) / units))
print(f"picture: {len(banks)} banks, {len(registers['response'])} response and "
      f"{len(registers['writeback'])} writeback merge cells")

# Read the bank size from its abstract
with open(args.lef) as handle:
    bank_width, bank_height = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups()]

# Sum the overflow of each congested gcell into pixels
scale = args.width / die_width
height = int(die_height * scale) + 1
horizontal = [[0.0] * args.width for _ in range(height)]
vertical = [[0.0] * args.width for _ in range(height)]
entries = 0
with open(args.congestion) as handle:
    kind = None
    overflow = 0
    for line in handle:
        if line.startswith("violation type:"):
            kind = horizontal if "Horizontal" in line else vertical
        elif "congestion:" in line:
            overflow = int(re.search(r"congestion:(\d+)", line).group(1))
        elif line.strip().startswith("bbox"):
            x0, y0, x1, y1 = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)[:4]]
            column = min(int((x0 + x1) / 2 * scale), args.width - 1)
            row = min(int((die_height - (y0 + y1) / 2) * scale), height - 1)
            kind[row][column] += overflow
            entries += 1
print(f"picture: {entries} congested gcells")

# Draw banks grey, horizontal overflow red, vertical blue, merge cells green and yellow.
# Colour saturates at a fixed overflow a pixel, so that pictures of different runs compare.
peak = 120.0
pixels = [[(255, 255, 255)] * args.width for _ in range(height)]
for x, y in banks:
    for row in range(int((die_height - y - bank_height) * scale), int((die_height - y) * scale)):
        for column in range(int(x * scale), min(int((x + bank_width) * scale), args.width)):
            pixels[row][column] = (205, 205, 205)
for kind, colour in (("writeback", (200, 170, 0)), ("response", (0, 150, 0))):
    for x, y in registers[kind]:
        row = min(int((die_height - y) * scale), height - 1)
        column = min(int(x * scale), args.width - 1)
        pixels[row][column] = colour
for row in range(height):
    for column in range(args.width):
        red = min(1.0, horizontal[row][column] / peak)
        blue = min(1.0, vertical[row][column] / peak)
        if red > 0 or blue > 0:
            pixels[row][column] = (int(255 * red), 0, int(255 * blue)) if red > 0 and blue > 0 else \
                (255, int(200 * (1 - red)), int(200 * (1 - red))) if red > 0 else \
                (int(200 * (1 - blue)), int(200 * (1 - blue)), 255)

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(args.output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture: wrote {args.output}")
