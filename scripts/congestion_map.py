#!/usr/bin/env python3
# Routing usage map of a routed DEF

import argparse
import re
import struct
import sys
import zlib

import numpy


def fail(message):
    print(f"congestion_map: error: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Draw the routed wires' share of each tile's tracks")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layers", default="M2,M3,M4,M5")
parser.add_argument("--tile", type=float, default=2.16, help="tile edge in um")
parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
parser.add_argument("--png", required=True)
parser.add_argument("--summary", required=True)
arguments = parser.parse_args()
layers = arguments.layers.split(",")

# Read the header, tracks and routed nets
print(f"congestion_map: reading {arguments.def_file}")
units = None
die = None
steps = {}
directions = {}
segments = {layer: [] for layer in layers}
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
in_nets = False
statement = []
with open(arguments.def_file) as stream:
    for line in stream:
        text = line.strip()
        if not in_nets:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith("TRACKS"):
                fields = text.split()
                layer = fields[fields.index("LAYER") + 1]
                # TRACKS X gives vertical tracks, TRACKS Y horizontal ones. A
                # layer can have several interleaved sets (M2 has seven a row).
                density = steps.setdefault(layer, {})
                density[fields[1]] = density.get(fields[1], 0.0) + 1.0 / int(fields[fields.index("STEP") + 1])
            elif text.startswith("NETS "):
                in_nets = True
            continue
        if text.startswith("END NETS"):
            break
        statement.append(text)
        if not text.endswith(";"):
            continue
        body = " ".join(statement)
        statement = []
        for part in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
            fields = part.split()
            layer = fields[0]
            if layer not in segments:
                continue
            previous = None
            for match in point.finditer(part):
                x, y = match.groups()
                if previous is None:
                    if x == "*" or y == "*":
                        fail(f"route starts with '*': {part[:80]}")
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if current != previous:
                        segments[layer].append((previous, current))
                previous = current
if units is None or die is None:
    fail("no UNITS or DIEAREA line")
if not in_nets:
    fail("no NETS section")
for layer in layers:
    if layer not in steps:
        fail(f"no TRACKS for {layer}")

# Sum wire length per tile and direction
tile = int(round(arguments.tile * units))
columns = (die[2] - die[0] + tile - 1) // tile
rows = (die[3] - die[1] + tile - 1) // tile
usage = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
capacity = {"H": 0.0, "V": 0.0}
for layer in layers:
    horizontal = sum(1 for a, b in segments[layer] if a[1] == b[1])
    direction = "H" if horizontal * 2 >= len(segments[layer]) else "V"
    directions[layer] = direction
    density = steps[layer]["Y" if direction == "H" else "X"]
    capacity[direction] += density * tile * tile
    for a, b in segments[layer]:
        if (a[1] == b[1]) != (direction == "H"):
            continue
        if direction == "H":
            row = (a[1] - die[1]) // tile
            low, high = sorted((a[0], b[0]))
            start, end = (low - die[0]) // tile, (high - die[0]) // tile
            for column in range(max(start, 0), min(end, columns - 1) + 1):
                left = die[0] + column * tile
                usage["H"][row, column] += min(high, left + tile) - max(low, left)
        else:
            column = (a[0] - die[0]) // tile
            low, high = sorted((a[1], b[1]))
            start, end = (low - die[1]) // tile, (high - die[1]) // tile
            for row in range(max(start, 0), min(end, rows - 1) + 1):
                bottom = die[1] + row * tile
                usage["V"][row, column] += min(high, bottom + tile) - max(low, bottom)
    print(f"congestion_map: {layer} {direction}, {len(segments[layer])} segments, track pitch {1.0 / density:.1f}")
share = numpy.maximum(usage["H"] / capacity["H"], usage["V"] / capacity["V"])

# Write the summary
with open(arguments.summary, "w") as stream:
    stream.write(f"tile {arguments.tile} um, {columns} x {rows} tiles, layers {arguments.layers}\n")
    for direction in ("H", "V"):
        ratio = usage[direction] / capacity[direction]
        stream.write(f"{direction}: mean {ratio.mean():.3f}, 95th percentile {numpy.percentile(ratio, 95):.3f}, "
                     f"max {ratio.max():.3f}, tiles over 0.8 {int((ratio > 0.8).sum())}\n")
print(open(arguments.summary).read(), end="")

# Draw blue (empty) through green and yellow to red (all tracks used)
level = numpy.clip(share, 0.0, 1.0)
red = numpy.clip(2.0 * level, 0.0, 1.0)
green = numpy.clip(2.0 - 2.0 * level, 0.0, 1.0) * numpy.clip(4.0 * level, 0.0, 1.0)
blue = numpy.clip(1.0 - 4.0 * level, 0.0, 1.0)
image = (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)
image = image[::-1].repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.png, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"congestion_map: wrote {arguments.png} ({width} x {height})")
