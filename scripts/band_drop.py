#!/usr/bin/env python3
# ==============================================================================
# band_drop.py
# Static drop along the north band's met5 straps
# ==============================================================================

"""Usage: band_drop.py [--lef LEF] [--def DEF] [--report JSON] [--width UM] [--limit PCT]

Sign-off's drop analysis at the top joins each partition to the grid at a
single node, so the row current that runs through the partitions' met5 straps
between the west and east feeds is not seen there. This check solves that
path alone: the straps of each net as one conductor of the partitions' total
full-width met5 (from the partition's abstract), fed at both die edges, with
each partition drawing the power of its own sign-off run evenly across its
width. The met4 straps in the gaps, which share the current with the channel
and strip straps, are left out, so the figure is an upper bound.
"""

import argparse
import json
import re
import sys
from pathlib import Path

SHEET_OHMS = 0.0285  # met5, ohm per square
SUPPLY_V = 1.8
STEP_UM = 1.0


def fail(message):
    print(f"FAIL  band drop: {message}")
    sys.exit(1)


def strap_widths(lef, macro):
    text = Path(lef).read_text()
    block = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not block:
        fail(f"{lef} has no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    width = float(size.group(1))
    widths = {}
    for net in ("vccd1", "vssd1"):
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", block.group(1), re.S | re.M)
        if not pin:
            fail(f"{lef}: {macro} has no pin {net}")
        total, layer = 0.0, None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "met5":
                x1, y1, x2, y2 = map(float, words[1:5])
                if x1 == 0 and x2 == width:
                    total += y2 - y1
        if total <= 0:
            fail(f"{lef}: {net} has no full-width met5 strap")
        widths[net] = total
    return width, widths


def placements(def_file, macro):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    die_width = max(die[0::2]) - min(die[0::2])
    xs = [float(x) / units for x in re.findall(rf"^\s*- \S+ {macro} \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \)", text, re.M)]
    if not xs:
        fail(f"{def_file} places no {macro}")
    return die_width, sorted(xs)


def partition_power(report):
    data = json.loads(Path(report).read_text())
    value = data.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        fail(f"{report} gives no power_mw figure")
    return float(value) / 1000.0


# Node voltages of a conductor fed at both ends, by the tridiagonal solve
def solve(count, conductance, currents):
    # Unknowns are the inner nodes 1 .. count-1; nodes 0 and count are fed.
    size = count - 1
    diagonal = [2.0 * conductance] * size
    upper = [-conductance] * size
    right = [-currents[index + 1] for index in range(size)]
    right[0] += conductance * SUPPLY_V
    right[-1] += conductance * SUPPLY_V
    for index in range(1, size):
        factor = -conductance / diagonal[index - 1]
        diagonal[index] -= factor * upper[index - 1]
        right[index] -= factor * right[index - 1]
    volts = [0.0] * size
    volts[-1] = right[-1] / diagonal[-1]
    for index in range(size - 2, -1, -1):
        volts[index] = (right[index] - upper[index] * volts[index + 1]) / diagonal[index]
    return volts


def band_drop(lef, def_file, report, macro="column_group", width=None):
    """Worst drop in % of the supply, and a line for each net"""
    for path in (lef, def_file, report):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    macro_width, widths = strap_widths(lef, macro)
    die_width, xs = placements(def_file, macro)
    watts = partition_power(report)
    amps = watts / SUPPLY_V

    count = int(round(die_width / STEP_UM))
    lines, worst = [], (-1.0, None, 0.0)
    for net, net_width in sorted(widths.items()):
        net_width = width or net_width
        conductance = net_width / (SHEET_OHMS * STEP_UM)
        currents = [0.0] * (count + 1)
        per_node = amps * STEP_UM / macro_width
        for x in xs:
            for node in range(int(round(x / STEP_UM)), int(round((x + macro_width) / STEP_UM))):
                currents[min(node, count)] += per_node
        volts = solve(count, conductance, currents)
        low = min(range(len(volts)), key=lambda index: volts[index])
        drop = SUPPLY_V - volts[low]
        lines.append(f"{net}: {net_width:.2f} um of met5, {len(xs)} partitions of {watts * 1000:.2f} mW, "
                     f"{drop * 1000:.2f} mV at x = {(low + 1) * STEP_UM:.0f} um")
        worst = max(worst, (drop, net, (low + 1) * STEP_UM))
    drop, net, x = worst
    return 100.0 * drop / SUPPLY_V, f"{drop * 1000:.2f} mV on {net} at x = {x:.0f} um", lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/column_group/views/column_group.lef")
    parser.add_argument("--def", dest="def_file", default="build/pixel_periphery/6_final.def")
    parser.add_argument("--report", default="build/signoff/column_group/report.json")
    parser.add_argument("--macro", default="column_group")
    parser.add_argument("--width", type=float, help="met5 width per net in um, in place of the abstract's")
    parser.add_argument("--limit", type=float, default=1.5, help="the top's share of the static drop, in %%")
    args = parser.parse_args()

    percent, where, lines = band_drop(args.lef, args.def_file, args.report, args.macro, args.width)
    print("\n".join(lines))
    verdict = "PASS" if percent <= args.limit else "FAIL"
    print(f"{verdict}  band drop: {percent:.3f}% ({where}), against {args.limit:.2f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
