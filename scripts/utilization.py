#!/usr/bin/env python3
# ==============================================================================
# utilization.py
# Flat utilization of the notched top and its outline
# ==============================================================================
#
# Run from the repository root:
#   python3 scripts/utilization.py [--outline FILE]

import argparse
import json
import math
import re
import sys
from pathlib import Path

TARGET_PCT    = 46.0
TOLERANCE_PCT = 0.5
NOTCH_WIDTH   = 1 / 4
NOTCH_HEIGHT  = 1 / 2
SITE_UM       = 0.46
ROW_UM        = 2.72

TOP        = "pixel_periphery"
PARTITION  = "column_group"
PARTITIONS = [f"u_group{index}" for index in range(8)]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

def read_kit(path):
    kit = {}
    for line in need(path).read_text().splitlines():
        match = re.match(r"set kit\(([^)]+)\)\s+(\S+)\s*$", line)
        if match:
            kit[match[1]] = match[2]
    return kit


def liberty_areas(path):
    areas, cell = {}, None
    for line in need(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match[1]
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match[1])
    if not areas:
        fail(f"no cell area in {path}")
    return areas


def lef_macros(path):
    """{macro: (class, width, height)} of a LEF file."""
    macros = {}
    text = need(path).read_text()
    for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        kind = re.search(r"^\s*CLASS\s+([^;]+);", block[2], re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block[2], re.M)
        if not kind or not size:
            fail(f"{path}: {block[1]} has no CLASS or SIZE")
        macros[block[1]] = (kind[1].strip(), float(size[1]), float(size[2]))
    if not macros:
        fail(f"no macro in {path}")
    return macros


# ------------------------------------------------------------------------------
# Designs
# ------------------------------------------------------------------------------

def netlist_masters(path, module):
    """Instance count by master inside one module of a Yosys netlist."""
    text = need(path).read_text()
    body = re.search(rf"^module\s+{module}\s*\(.*?^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{path} holds no module {module}")
    counts = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body[0], re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            counts[master] = counts.get(master, 0) + 1
    return counts


def def_masters(path):
    """Instance count by master, and the names of the partition instances."""
    counts, partitions = {}, []
    inside = False
    for line in need(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                counts[match[2]] = counts.get(match[2], 0) + 1
                if match[2] == PARTITION:
                    partitions.append(match[1])
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return counts, partitions


def cell_area(counts, areas, skip=()):
    total, unknown = 0.0, []
    for master, count in counts.items():
        if master in skip:
            continue
        if master not in areas:
            unknown.append(master)
            continue
        total += count * areas[master]
    return total, unknown


def check_partitions(found, source):
    if sorted(found) != PARTITIONS:
        fail(f"{source} instantiates {PARTITION} as {sorted(found) or 'nothing'}, not {PARTITIONS[0]} to {PARTITIONS[-1]}")


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

def read_outline(path):
    settings = {}
    for line in need(path).read_text().splitlines():
        match = re.match(r"\s*set\s+design\((width|height|notch|core_margin)\)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match[1]] = [float(value) for value in match[2].strip("{}").split()]
    missing = {"width", "height", "notch", "core_margin"} - settings.keys()
    if missing:
        fail(f"{path} does not set design({', '.join(sorted(missing))})")
    return {"width": settings["width"][0], "height": settings["height"][0],
            "notch": settings["notch"], "core_margin": settings["core_margin"]}


def usable_core(outline):
    """Core area less the notch. The core is inset by the margin on every edge, the notch's included."""
    margin_x, margin_y = outline["core_margin"]
    notch_x1, notch_y1, notch_x2, notch_y2 = outline["notch"]
    if notch_y1 != 0 or notch_x2 != outline["width"]:
        fail(f"the notch {outline['notch']} is not at the southeast corner")
    core = (outline["width"] - 2 * margin_x) * (outline["height"] - 2 * margin_y)
    return core - (notch_x2 - notch_x1) * notch_y2


def die_area(outline):
    notch_x1, _, notch_x2, notch_y2 = outline["notch"]
    return outline["width"] * outline["height"] - (notch_x2 - notch_x1) * notch_y2


def outline_for(content, width, margin_x, margin_y):
    """Height at which the notched core of the given width holds content at the target."""
    # With a W/4 by H/2 notch, the usable core is
    # (W - 2 mx) (H - 2 my) - (W / 4) (H / 2), which is linear in H.
    slope = (width - 2 * margin_x) - width * NOTCH_WIDTH * NOTCH_HEIGHT
    height = (content / (TARGET_PCT / 100) + 2 * margin_y * (width - 2 * margin_x)) / slope
    return width, height


def on_grid(width, height, margin):
    """Nearest outline of whole sites and rows whose notch is also whole sites and rows."""
    height = round(height / (2 * ROW_UM)) * 2 * ROW_UM
    width = round(width / (4 * SITE_UM)) * 4 * SITE_UM
    notch = [width * (1 - NOTCH_WIDTH), 0.0, width, height * NOTCH_HEIGHT]
    return {"width": round(width, 2), "height": round(height, 2),
            "notch": [round(value, 2) for value in notch], "core_margin": margin}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="utilization.py")
    parser.add_argument("--outline", type=Path, help="JSON outline (width, height, notch, core_margin) instead of the top's config.tcl")
    parser.add_argument("--kit", type=Path, default=Path("build/kit/setup.tcl"))
    options = parser.parse_args()

    kit = read_kit(options.kit)
    for key in ("lib,tt_025C_1v80", "cell_lef", "tap_cell", "endcap_cell"):
        if key not in kit:
            fail(f"{options.kit} does not set kit({key})")
    areas = liberty_areas(kit["lib,tt_025C_1v80"])
    lef = lef_macros(kit["cell_lef"])
    srams = {}
    for key, path in kit.items():
        if key.startswith("lef,"):
            srams.update(lef_macros(path))
    if not srams:
        fail(f"{options.kit} names no SRAM LEF")
    for name, (_, width, height) in srams.items():
        areas[name] = width * height

    if options.outline:
        outline = json.loads(need(options.outline).read_text())
        source = str(options.outline)
    else:
        outline = read_outline(f"flow/{TOP}/config.tcl")
        source = f"flow/{TOP}/config.tcl"
    usable = usable_core(outline)

    # Synthesized content
    top = netlist_masters(f"build/{TOP}/1_synth.v", TOP)
    group = netlist_masters(f"build/{PARTITION}/1_synth.v", PARTITION)
    if top.get(PARTITION) != len(PARTITIONS):
        fail(f"build/{TOP}/1_synth.v holds {top.get(PARTITION, 0)} {PARTITION} instances, not {len(PARTITIONS)}")
    top_area, top_unknown = cell_area(top, areas, skip=[PARTITION])
    group_area, group_unknown = cell_area(group, areas)
    if top_unknown or group_unknown:
        fail(f"no area for {', '.join(sorted(set(top_unknown + group_unknown)))}")
    sram_area = sum(count * areas[name] for counts in (top, {name: count * len(PARTITIONS) for name, count in group.items()})
                    for name, count in counts.items() if name in srams)
    sram_count = sum(count for name, count in top.items() if name in srams) + \
        len(PARTITIONS) * sum(count for name, count in group.items() if name in srams)
    synthesized = top_area + len(PARTITIONS) * group_area

    # Placed content
    skip = {kit["tap_cell"], kit["endcap_cell"], PARTITION} | {name for name, (kind, _, _) in lef.items() if kind != "CORE"}
    placed_areas = {name: width * height for name, (_, width, height) in (lef | srams).items()}
    placed, placed_note = None, "no placed database of both levels"
    top_def, group_def = Path(f"build/{TOP}/3_place.def"), Path(f"build/{PARTITION}/3_place.def")
    if top_def.is_file() and group_def.is_file():
        top_counts, found = def_masters(top_def)
        check_partitions(found, top_def)
        group_counts, _ = def_masters(group_def)
        top_placed, top_unknown = cell_area(top_counts, placed_areas, skip)
        group_placed, group_unknown = cell_area(group_counts, placed_areas, skip)
        if top_unknown or group_unknown:
            fail(f"no LEF size for {', '.join(sorted(set(top_unknown + group_unknown)))}")
        placed = top_placed + len(PARTITIONS) * group_placed
        placed_note = f"{top_def} and {group_def}, taps and end caps left out"
        older = [str(path) for path, netlist in ((top_def, f"build/{TOP}/1_synth.v"), (group_def, f"build/{PARTITION}/1_synth.v"))
                 if path.stat().st_mtime < Path(netlist).stat().st_mtime]
        for path in older:
            placed_note += f", and {path} is older than its synthesized netlist"
    elif Path(f"build/{TOP}/3_place.odb").is_file():
        fail(f"build/{TOP}/3_place.odb exists without its 3_place.def")

    # Report
    print(f"outline {source}: {outline['width']:.2f} x {outline['height']:.2f} um, notch {outline['notch']}, "
          f"notched core {usable:,.0f} um2\n")
    print(f"{'content':<44}{'um2':>14}")
    print(f"{'top standard cells':<44}{top_area - sum(top.get(name, 0) * areas[name] for name in srams):>14,.0f}")
    print(f"{'8 x ' + PARTITION + ' standard cells':<44}"
          f"{len(PARTITIONS) * (group_area - sum(group.get(name, 0) * areas[name] for name in srams)):>14,.0f}")
    print(f"{str(sram_count) + ' SRAMs (LEF outlines)':<44}{sram_area:>14,.0f}")
    print(f"{'synthesized total':<44}{synthesized:>14,.0f}")
    if placed is not None:
        print(f"{'placed total':<44}{placed:>14,.0f}")
    print()

    value = 100 * synthesized / usable
    print(f"utilization at synthesis      {value:6.2f} %")
    if placed is not None:
        print(f"utilization after placement   {100 * placed / usable:6.2f} %  ({placed_note})")
    else:
        print(f"utilization after placement   not measured ({placed_note})")

    margin_x, margin_y = outline["core_margin"]
    width, height = outline_for(synthesized, outline["width"], margin_x, margin_y)
    exact = {"width": width, "height": height, "notch": [width * (1 - NOTCH_WIDTH), 0, width, height * NOTCH_HEIGHT],
             "core_margin": outline["core_margin"]}
    grid = on_grid(width, height, outline["core_margin"])
    print(f"\noutline for {TARGET_PCT:g} % at synthesis (the partition pitch sets the width, "
          f"notch a quarter of the width by half the height)")
    print(f"{'':<16}{'width':>10}{'height':>10}{'aspect':>8}{'notch':>20}{'die_area_um2':>16}{'utilization':>13}")
    for label, candidate in (("exact", exact), ("sites and rows", grid)):
        notch = f"{candidate['notch'][2] - candidate['notch'][0]:.2f} x {candidate['notch'][3]:.2f}"
        print(f"{label:<16}{candidate['width']:10.2f}{candidate['height']:10.2f}"
              f"{candidate['width'] / candidate['height']:8.2f}{notch:>20}"
              f"{die_area(candidate):16,.0f}{100 * synthesized / usable_core(candidate):12.2f}%")
    print(f"die_area_um2 {die_area(grid):.0f}")

    ok = abs(value - TARGET_PCT) <= TOLERANCE_PCT
    print(f"\n{'PASS' if ok else 'FAIL'}  utilization {value:.2f} % at synthesis, "
          f"target {TARGET_PCT:g} +/- {TOLERANCE_PCT:g} %")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
