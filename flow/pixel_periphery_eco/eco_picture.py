#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py
# Top layout with the ECO's cells marked
# ==============================================================================

"""Usage: eco_picture.py RELEASE.def ECO.def OUT.png [MACRO.lef ...]

Standard cells are drawn grey and macros outlined. Cells that the ECO
database adds are marked red, and the places of cells that it removes blue.
Fill, taps and decaps are left out.
"""

import re
import struct
import sys
import zlib

NOT_DRAWN = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|lpflow_decapkapwr)")
MACRO     = re.compile(r"^(column_group|sky130_sram_)")
WIDTH     = 1600
GREY      = (175, 175, 175)
OUTLINE   = (40, 40, 40)
ADDED     = (214, 39, 40)
REMOVED   = (31, 119, 180)
MARK      = 2


def read_def(path):
    units = 1000
    die = None
    cells = {}
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and not NOT_DRAWN.match(match.group(2)):
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return units, die, cells


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main(release_path, eco_path, out, *lefs):
    sizes = macro_sizes(lefs)
    units, die, release = read_def(release_path)
    _, _, eco = read_def(eco_path)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))

    def put(x, y, colour, size=0):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= column + dx < WIDTH and 0 <= row + dy < height:
                    index = ((row + dy) * WIDTH + column + dx) * 3
                    pixels[index:index + 3] = bytes(colour)

    added = [name for name in eco if name not in release]
    removed = [name for name in release if name not in eco]
    for name, (master, x, y, orient) in eco.items():
        if not MACRO.match(master):
            put(x, y, GREY)
    for name, (master, x, y, orient) in eco.items():
        if not MACRO.match(master) or master not in sizes:
            continue
        width, depth = (size * units for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        steps = int(max(width, depth) * scale) + 1
        for step in range(steps + 1):
            along = step / steps
            for px, py in ((x + along * width, y), (x + along * width, y + depth),
                           (x, y + along * depth), (x + width, y + along * depth)):
                put(px, py, OUTLINE)
    for name in removed:
        put(release[name][1], release[name][2], REMOVED, MARK)
    for name in added:
        put(eco[name][1], eco[name][2], ADDED, MARK)
    for column in range(WIDTH):
        for row in (0, height - 1):
            index = (row * WIDTH + column) * 3
            pixels[index:index + 3] = bytes(OUTLINE)
    write_png(out, pixels, WIDTH, height)
    print(f"eco_picture: {len(added)} cells added (red), {len(removed)} removed (blue), {WIDTH} x {height} px")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
