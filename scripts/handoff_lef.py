#!/usr/bin/env python3
# ==============================================================================
# handoff_lef.py
# Abstract obstructions cut back to the die outline
# ==============================================================================

"""Usage: handoff_lef.py ABSTRACT DEF OUT

The views stage obstructs a level's whole bounding box. Where the DEF's die
area is a notched polygon, each such obstruction is cut back to the polygon,
so that the chip can place and route in the notch.
"""

import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"handoff_lef: {message}")


def die_polygon(def_path):
    units, points = None, None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.lstrip().startswith("COMPONENTS"):
                break
    if not units or not points:
        fail(f"{def_path}: no UNITS or DIEAREA before the components")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return units, points


def cover(points):
    # Horizontal slabs between the distinct heights of the outline, each cut
    # where a vertical edge crosses its middle. Slabs with the same spans are
    # joined.
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2:
            fail("the die outline is not rectilinear")
    heights = sorted({y for _, y in points})
    rectangles = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        for left, right in spans:
            joined = False
            for index, (x1, y1, x2, y2) in enumerate(rectangles):
                if (x1, x2) == (left, right) and y2 == bottom:
                    rectangles[index] = (x1, y1, x2, top)
                    joined = True
            if not joined:
                rectangles.append((left, bottom, right, top))
    return rectangles


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    abstract, def_path, out = Path(argv[1]), Path(argv[2]), Path(argv[3])
    units, points = die_polygon(def_path)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = tuple(microns(v, units) for v in (min(xs), min(ys), max(xs), max(ys)))
    rectangles = cover(points)

    text = abstract.read_text()
    if len(rectangles) == 1:
        out.write_text(text)
        print(f"handoff_lef: {out.name}, rectangular outline, abstract unchanged")
        return

    obstructions = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not obstructions:
        fail(f"{abstract}: no OBS section")
    replaced = 0
    lines = []
    for line in obstructions.group(0).splitlines(keepends=True):
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and tuple(microns(round(float(v) * units), units) for v in match.groups()[1:]) == box:
            for x1, y1, x2, y2 in rectangles:
                corners = " ".join(microns(v, units) for v in (x1, y1, x2, y2))
                lines.append(f"{match.group(1)}RECT  {corners} ;\n")
            replaced += 1
        else:
            lines.append(line)
    if not replaced:
        fail(f"{abstract}: the outline is notched, but no obstruction covers the bounding box")
    out.write_text(text[:obstructions.start()] + "".join(lines) + text[obstructions.end():])
    print(f"handoff_lef: {out.name}, {replaced} bounding-box obstructions cut to {len(rectangles)} rectangles")


if __name__ == "__main__":
    main(sys.argv)
