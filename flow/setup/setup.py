#!/usr/bin/env python3
# ==============================================================================
# setup.py
# Builds the sky130hd kit set-up under build/kit
# ==============================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PREFIX = "sky130_fd_sc_hd__"
CORNERS = {
    "ss_100C_1v60": ("slow", "max"),
    "tt_025C_1v80": ("typical", "nom"),
    "ff_n40C_1v95": ("fast", "min"),
}
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]
DERATE_CELLS = ["dfxtp_1", "dfrtp_1", "inv_1", "nand2_1", "buf_2", "clkbuf_4"]


def fail(message):
    sys.exit(f"setup: {message}")


# ------------------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------------------

def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    root = Path(pdk) / "sky130A"
    cells = root / "libs.ref" / "sky130_fd_sc_hd"
    srams = root / "libs.ref" / "sky130_sram_macros"
    paths = {
        "tech_lef": cells / "techlef" / "sky130_fd_sc_hd__nom.tlef",
        "cell_lef": cells / "lef" / "sky130_fd_sc_hd.lef",
        "cell_gds": cells / "gds" / "sky130_fd_sc_hd.gds",
        "rcx": {c: root / "libs.tech" / "openlane" / f"rules.openrcx.sky130A.{r}.calibre"
                for c, (_, r) in CORNERS.items()},
        "lib": {c: cells / "lib" / f"sky130_fd_sc_hd__{c}.lib" for c in CORNERS},
        "sram_lef": {s: srams / "lef" / f"{s}.lef" for s in SRAMS},
        "sram_lib": {s: srams / "lib" / f"{s}_TT_1p8V_25C.lib" for s in SRAMS},
        "sram_gds": {s: srams / "gds" / f"{s}.gds" for s in SRAMS},
        "klayout_tech": root / "libs.tech" / "klayout" / "tech",
        "tracks": root / "libs.tech" / "openlane" / "sky130_fd_sc_hd" / "tracks.info",
    }
    for key, value in paths.items():
        for path in value.values() if isinstance(value, dict) else [value]:
            if not path.exists():
                fail(f"missing kit file {path}")
    return paths


def liberty_cells(text):
    return re.findall(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)


def lef_macros(text):
    return re.findall(r"^MACRO\s+(\S+)", text, re.M)


# ------------------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------------------

def read_list(name, known, pairs=False):
    entries = []
    for number, line in enumerate((HERE / "cells" / name).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        count = 2 if pairs else 1
        cells, reason = fields[:count], " ".join(fields[count:])
        if not reason:
            fail(f"{name}:{number}: entry without a reason")
        for pattern in cells:
            if not fnmatch.filter(known, pattern):
                fail(f"{name}:{number}: {pattern} matches no cell of the kit")
        entries.append(cells if pairs else cells[0])
    return entries


def expand(patterns, known):
    found = []
    for pattern in patterns:
        found += [c for c in sorted(known) if fnmatch.fnmatch(c, pattern) and c not in found]
    return found


# ------------------------------------------------------------------------------
# SRAM run-time copies
# ------------------------------------------------------------------------------

def copy_sram_lef(source, target):
    # Every input pin gets a gate area, so that the antenna checker and repair
    # see the nets that end on the macro.
    out, pins = [], 0
    for line in source.read_text().splitlines():
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            out.append("      ANTENNAGATEAREA 0.06 ;")
            pins += 1
    if pins == 0:
        fail(f"{source.name}: no input pin found")
    target.write_text("\n".join(out) + "\n")
    return pins


def copy_sram_lib(source, target, corner):
    # The 0.04 ns pin limit is below what any driver meets at the slow corner
    # and stops repair_design. The SDC's max_transition takes its place. Each
    # corner gets its own library name, because OpenSTA loads a name only once.
    text = source.read_text()
    text, removed = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if removed == 0:
        fail(f"{source.name}: no 0.04 ns max_transition found")
    text, named = re.subn(r"^library\s*\(\s*(\w+)\s*\)", rf"library (\1_{corner})", text, count=1, flags=re.M)
    if named != 1:
        fail(f"{source.name}: no library name found")
    target.write_text(text)
    return removed


# ------------------------------------------------------------------------------
# Pre-route RC
# ------------------------------------------------------------------------------

def tech_lef_layers(text):
    layers = {}
    for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        layer = {}
        for key, pattern in [("pitch", r"\bPITCH\s+([\d.]+)"), ("width", r"^\s*WIDTH\s+([\d.]+)\s*;"),
                             ("spacing", r"^\s*SPACING\s+([\d.]+)\s*;"), ("cut_res", r"^\s*RESISTANCE\s+([\d.]+)\s*;")]:
            match = re.search(pattern, body, re.M)
            if match:
                layer[key] = float(match.group(1))
        layers[name] = layer
    return layers


def rcx_over_substrate(path):
    # Table "Metal N OVER 0": spacing, coupling per neighbour, ground, resistance.
    tables, text = {}, path.read_text()
    for match in re.finditer(r"Metal (\d+) OVER 0\nDIST count \d+ width ([\d.]+)\n(.*?)END DIST", text, re.S):
        rows = [tuple(float(v) for v in line.split()) for line in match.group(3).strip().splitlines()]
        tables[int(match.group(1))] = rows
    if len(tables) != len(ROUTING_LAYERS):
        fail(f"{path.name}: expected {len(ROUTING_LAYERS)} OVER 0 tables, found {len(tables)}")
    return tables


def read_calibration():
    # Factors by routing layer (capacitance, resistance) and by cut layer
    # (resistance, with "-" for capacitance). LAYER@CORNER holds for that
    # corner alone and wins over the plain entry.
    entries = []
    for number, line in enumerate((HERE / "rc_calibration.list").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"rc_calibration.list:{number}: a layer and two factors are needed")
        name, _, corner = fields[0].partition("@")
        try:
            factors = (None if fields[1] == "-" else float(fields[1]), float(fields[2]))
        except ValueError:
            fail(f"rc_calibration.list:{number}: unparsed factor")
        wire = name in ROUTING_LAYERS and factors[0] is not None
        cut = name in CUT_LAYERS and factors[0] is None and not corner
        if not (wire or cut) or (corner and corner not in CORNERS):
            fail(f"rc_calibration.list:{number}: {fields[0]} is not a routing layer, a cut or a corner of the kit")
        entries.append((corner, name, factors))
    wires = {corner: {} for corner in CORNERS}
    cuts = {}
    for corner, name, factors in sorted(entries, key=lambda entry: bool(entry[0])):
        if name in CUT_LAYERS:
            cuts[name] = factors[1]
            continue
        for target in [corner] if corner else CORNERS:
            wires[target][name] = factors
    return wires, cuts


def layer_rc(paths, layers):
    # First estimate: a minimum-width wire over substrate with a neighbour at
    # about one pitch on each side, and the tech LEF's via resistance. The
    # calibration against OpenRCX then scales each layer.
    wires, cuts = read_calibration()
    result = {}
    for corner in CORNERS:
        tables = rcx_over_substrate(paths["rcx"][corner])
        entry = {}
        for index, name in enumerate(ROUTING_LAYERS, 1):
            pitch = layers[name]["pitch"]
            row = min(tables[index], key=lambda r: abs(r[0] - pitch))
            capacitance, resistance = wires[corner].get(name, (1.0, 1.0))
            entry[name] = ((2 * row[1] + row[2]) * capacitance, row[3] * resistance)
        result[corner] = entry
    vias = {name: layers[name]["cut_res"] / 1000.0 * cuts.get(name, 1.0) for name in CUT_LAYERS}
    return result, vias


# ------------------------------------------------------------------------------
# SRAM derates
# ------------------------------------------------------------------------------

def middle_delay(text, cell, related):
    block = re.search(r'cell\s*\(\s*"%s%s"\s*\)(.*?)\n\s*cell\s*\(' % (PREFIX, cell), text, re.S)
    if not block:
        fail(f"{PREFIX}{cell} not found")
    values = []
    for timing in re.finditer(r'related_pin\s*:\s*"%s"(.*?)cell_rise\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}' % related,
                              block.group(1), re.S):
        rows = re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\)\s*;", timing.group(2), re.S).group(1))
        table = [[float(v) for v in row.split(",")] for row in rows]
        values.append(table[len(table) // 2][len(table[0]) // 2])
    if not values:
        fail(f"no {related} arc in {PREFIX}{cell}")
    return max(values)


def derate_ratios(paths):
    texts = {c: paths["lib"][c].read_text() for c in CORNERS}
    ratios = {"slow": [], "fast": []}
    for cell in DERATE_CELLS:
        related = "CLK" if cell.startswith(("df", "clk")) else "A"
        if cell.startswith("clk"):
            related = "A"
        typical = middle_delay(texts["tt_025C_1v80"], cell, related)
        ratios["slow"].append(middle_delay(texts["ss_100C_1v60"], cell, related) / typical)
        ratios["fast"].append(middle_delay(texts["ff_n40C_1v95"], cell, related) / typical)
    return {k: round(sum(v) / len(v), 3) for k, v in ratios.items()}


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def read_tracks(path):
    tracks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4:
            tracks.setdefault(fields[0], {})[fields[1]] = (fields[2], fields[3])
    return [f"{layer} {d['X'][0]} {d['X'][1]} {d['Y'][0]} {d['Y'][1]}" for layer, d in tracks.items()]


def tcl_list(items):
    words = [f"{{{i}}}" if " " in str(i) else str(i) for i in items]
    return "[list \\\n    " + " \\\n    ".join(words) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    out = args.out.resolve()
    (out / "lef").mkdir(parents=True, exist_ok=True)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    paths = kit_paths()

    liberty_names = set(liberty_cells(paths["lib"]["tt_025C_1v80"].read_text()))
    known = liberty_names | set(lef_macros(paths["cell_lef"].read_text()))

    dont_use = expand(read_list("dont_use.list", known), liberty_names)
    synth_dont_use = expand(read_list("synth_dont_use.list", known), liberty_names)
    clock = expand(read_list("clock.list", known), known)
    hold_fix = expand(read_list("hold_fix.list", known), known)
    tie = read_list("tie.list", known)
    tap = read_list("tap.list", known)
    fill = read_list("fill.list", known)
    scan = read_list("scan.list", known, pairs=True)
    for cell in clock + hold_fix + tie + [p for pair in scan for p in pair]:
        if cell in dont_use:
            fail(f"{cell} is both in a working list and in dont_use.list")

    margins = {}
    for line in (HERE / "margins.list").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            stage, value, *reason = line.split()
            if not reason:
                fail(f"margins.list: {stage} without a reason")
            margins[stage] = float(value)

    sram_lef, sram_lib = {}, {}
    for sram in SRAMS:
        sram_lef[sram] = out / "lef" / f"{sram}.lef"
        copy_sram_lef(paths["sram_lef"][sram], sram_lef[sram])
        for corner in CORNERS:
            sram_lib[sram, corner] = out / "lib" / f"{sram}_TT_1p8V_25C_{corner}.lib"
            copy_sram_lib(paths["sram_lib"][sram], sram_lib[sram, corner], corner)

    layers = tech_lef_layers(paths["tech_lef"].read_text())
    rc, vias = layer_rc(paths, layers)
    ratios = derate_ratios(paths)

    lines = [
        "# " + "=" * 78,
        "# setup.tcl",
        "# Generated by flow/setup/setup.py from the installed kit",
        "# " + "=" * 78,
        "",
        "# Kit files",
        f"set kit(tech_lef)      {paths['tech_lef']}",
        f"set kit(cell_lef)      {paths['cell_lef']}",
        f"set kit(cell_gds)      {paths['cell_gds']}",
        f"set kit(klayout_tech)  {paths['klayout_tech']}",
        f"set kit(site)          unithd",
        f"set kit(corners)       {{{' '.join(CORNERS)}}}",
        f"set kit(tracks) {tcl_list(read_tracks(paths['tracks']))}",
    ]
    for corner, (role, _) in CORNERS.items():
        lines.append(f"set kit(lib,{corner})  {paths['lib'][corner]}")
        lines.append(f"set kit(role,{corner}) {role}")
    lines += ["", "# Macros (run-time copies)", f"set kit(macros) {{{' '.join(SRAMS)}}}"]
    for sram in SRAMS:
        lines.append(f"set kit(lef,{sram}) {sram_lef[sram]}")
        for corner in CORNERS:
            lines.append(f"set kit(lib,{sram},{corner}) {sram_lib[sram, corner]}")
        lines.append(f"set kit(gds,{sram}) {paths['sram_gds'][sram]}")
    lines += [
        "",
        "# Cell lists",
        f"set kit(dont_use) {tcl_list(dont_use)}",
        f"set kit(synth_dont_use) {tcl_list(synth_dont_use)}",
        f"set kit(clock_cells) {tcl_list(clock)}",
        f"set kit(hold_cells) {tcl_list(hold_fix)}",
        f"set kit(tie_cell)      {tie[0]}",
        f"set kit(tap_cell)      {tap[0]}",
        f"set kit(endcap_cell)   {tap[1]}",
        f"set kit(fill_cells)    {{{' '.join(fill)}}}",
        f"set kit(scan_map) {tcl_list([f'{a} {b}' for a, b in scan])}",
        "",
        "# SRAM derates: late by the ss/tt delay ratio, early by the ff/tt ratio",
        f"set kit(sram_late)     {ratios['slow']}",
        f"set kit(sram_early)    {ratios['fast']}",
        "",
        "# Setup margins by stage (ns)",
    ]
    for stage, value in margins.items():
        lines.append(f"set kit(margin,{stage}) {value:<6}")
    lines += ["", "# Extraction rules by corner"]
    for corner in CORNERS:
        lines.append(f"set kit(rcx,{corner}) {paths['rcx'][corner]}")
    lines += ["", "# Pre-route RC by corner, calibrated to OpenRCX (pF/um, kohm/um)"]
    for corner, entry in rc.items():
        for name, (cap, res) in entry.items():
            lines.append(f"set kit(rc,{corner},{name}) {{{cap:.5e} {res:.5e}}}")
    for name, res in vias.items():
        lines.append(f"set kit(via_res,{name}) {res:.5e}")
    (out / "setup.tcl").write_text("\n".join(lines) + "\n")

    synth = [
        "# " + "=" * 78,
        "# synth.tcl",
        "# Generated by flow/setup/setup.py for Yosys",
        "# " + "=" * 78,
        "",
        f"set kit(lib_map)       {paths['lib']['ss_100C_1v60']}",
        f"set kit(macro_libs)    {{{' '.join(str(sram_lib[s, 'ss_100C_1v60']) for s in SRAMS)}}}",
        f"set kit(tie_cell)      {tie[0]}",
        f"set kit(buffer_cell)   {PREFIX}buf_4",
        f"set kit(dont_use)      {{{' '.join(dont_use + synth_dont_use)}}}",
    ]
    (out / "synth.tcl").write_text("\n".join(synth) + "\n")

    digest = hashlib.sha256((out / "setup.tcl").read_bytes() + (out / "synth.tcl").read_bytes())
    print(f"setup: {len(dont_use)} dont-use, {len(clock)} clock, {len(hold_fix)} hold-fix cells; "
          f"SRAM derates late {ratios['slow']} early {ratios['fast']}; {digest.hexdigest()[:12]}")


if __name__ == "__main__":
    main()
