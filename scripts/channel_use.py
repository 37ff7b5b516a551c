#!/usr/bin/env python3
"""Count the routed wires that cross each SRAM channel mouth and each gap.

Usage: channel_use.py ROUTED.def [CUT_Y_UM]

A channel is the space between the two banks of a face-to-face pair. Its
wires are the horizontal segments that cross a vertical line just outside
either end of the pair. A gap is a span between macros (or between a macro
and the die edge) on a horizontal line at CUT_Y_UM, by default 20 um below
the top of the highest macro under the notch's bottom edge, and its wires are
the vertical segments that cross that line.
"""

import re
import sys
from collections import defaultdict

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
MACRO = re.compile(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO_SIZE_UM = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
}


def fail(message):
    print(f"channel use: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    macros = []
    segments = []
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = MACRO.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    macros.append((name, master, int(x), int(y), orient))
            elif section == "nets":
                parse_route(line, segments)
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not macros:
        fail(f"{path} places no SRAM")
    if not segments:
        fail(f"{path} has no routed signal wires")
    return units, die, macros, segments


ROUTE_START = re.compile(r"(?:\+\s+ROUTED|NEW)\s+(\S+)(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_route(line, segments):
    match = ROUTE_START.search(line)
    if not match:
        return
    layer, rest = match.groups()
    if layer not in PITCH:
        return
    previous = None
    for x_text, y_text in POINT.findall(rest):
        if previous is None:
            if "*" in (x_text, y_text):
                fail(f"unparsed route: {line.strip()}")
            point = (int(x_text), int(y_text))
        else:
            point = (previous[0] if x_text == "*" else int(x_text),
                     previous[1] if y_text == "*" else int(y_text))
            if point != previous:
                segments.append((layer, previous, point))
        previous = point


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: channel_use.py ROUTED.def [CUT_Y_UM]")
    units, die, macros, segments = read_def(sys.argv[1])
    um = float(units)

    boxes = []
    for name, master, x, y, orient in macros:
        width, height = MACRO_SIZE_UM.get(master, (None, None))
        if width is None:
            fail(f"unknown macro {master}")
        boxes.append((name, x, y, x + round(width * units), y + round(height * units), orient))

    # pairs: same x, one bank mirrored below the other
    pairs = []
    for lower in boxes:
        if lower[5] != "FS":
            continue
        uppers = [box for box in boxes if box[5] == "N" and box[1] == lower[1] and box[2] > lower[4]]
        if not uppers:
            fail(f"{lower[0]} has no partner above it")
        upper = min(uppers, key=lambda box: box[2])
        pairs.append((lower, upper))

    half_height = (die[3] - die[1]) / 2
    if len(sys.argv) == 3:
        cut_y = round(float(sys.argv[2]) * units)
    else:
        below = [box[4] for box in boxes if box[4] < half_height]
        cut_y = max(below) - 20 * units

    # channel mouths
    crossing = defaultdict(int)
    print("channel use: pair, end, wires on Metal3 / Metal5, tracks, use")
    for lower, upper in sorted(pairs, key=lambda pair: (pair[0][1], pair[0][2])):
        low, high = lower[4], upper[2]
        for end, x_cut in (("west", lower[1] - units), ("east", lower[3] + units)):
            counts = {layer: 0 for layer in HORIZONTAL}
            for layer, start, stop in segments:
                if layer not in HORIZONTAL or start[1] != stop[1]:
                    continue
                if low <= start[1] <= high and min(start[0], stop[0]) < x_cut < max(start[0], stop[0]):
                    counts[layer] += 1
            tracks = sum((high - low) / um / PITCH[layer] for layer in HORIZONTAL)
            wires = sum(counts.values())
            print(f"channel {lower[0]:<40} {end:<4} {counts['Metal3']:5d} / {counts['Metal5']:5d}"
                  f"  {tracks:7.0f}  {100 * wires / tracks:5.1f}%  height {(high - low) / um:.1f} um")

    # gaps on the cut line
    spans = sorted((box[1], box[3]) for box in boxes if box[2] <= cut_y <= box[4])
    edges = [die[0]] + [value for span in spans for value in span] + [die[2]]
    print(f"channel use: gaps at y {cut_y / um:.1f} um, wires on Metal2 / Metal4, tracks, use")
    for left, right in zip(edges[0::2], edges[1::2]):
        if right - left < units:
            continue
        counts = {layer: 0 for layer in VERTICAL}
        for layer, start, stop in segments:
            if layer not in VERTICAL or start[0] != stop[0]:
                continue
            if left <= start[0] <= right and min(start[1], stop[1]) < cut_y < max(start[1], stop[1]):
                counts[layer] += 1
        tracks = sum((right - left) / um / PITCH[layer] for layer in VERTICAL)
        wires = sum(counts.values())
        print(f"gap {left / um:8.1f} to {right / um:8.1f} um  width {(right - left) / um:6.1f}"
              f"  {counts['Metal2']:5d} / {counts['Metal4']:5d}  {tracks:7.0f}  {100 * wires / tracks:5.1f}%")


if __name__ == "__main__":
    main()
