# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ============================================================================
#
# Run inside OpenROAD, from the repository root:
#   openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE [--settings FILE]

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

START_UTILIZATION_PCT = 46.0     # block specification, Targets
SCAN_REPAIR_PCT       = 4.0      # scan and repair add about a fifth to cell area
HALO_X_UM             = 8.0      # SRAM routing halo, east and west sides
HALO_Y_UM             = 6.0      # SRAM routing halo, north and south sides
NOTCH_GAP_UM          = 20.0     # output buffer side pins clear of the notch
CHAIN_MAX_FLOPS       = 600
SIGNAL_TOP_LAYER      = "met4"
GRID_LAYERS           = ("met4", "met5")

HISTORY_BANK  = "sky130_sram_1kbyte_1rw1r_32x256_8"
OUTPUT_BUFFER = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION     = "column_group"

TURNED   = {"R90", "R270", "MXR90", "MYR90"}
UNTURNED = {"R0", "R180", "MX", "MY"}

# Pin edges by level, first match wins
PIN_SIDES = {
    "column_group": [
        ("col_*", "north"),
        ("*", "south"),
    ],
    "pixel_periphery": [
        ("col*", "north"),
        ("axi_*", "west"),
        ("clk_*", "west"),
        ("rst_*", "west"),
        ("scan_*", "west"),
        ("test_mode", "west"),
        ("hit_*", "notch"),
    ],
}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(paths):
    """The design(...) entries of the flow's Tcl settings, later files winning."""
    settings = {}
    pattern = re.compile(r"^\s*set\s+design\((\w+)\)\s+(\{[^}]*\}|\S+)")
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if match:
                settings[match[1]] = match[2].strip("{}").split()
    return settings


def read_package(path):
    """The integer localparams of the RTL package, in order."""
    values = {}
    text = re.sub(r"//.*", "", Path(path).read_text())
    functions = {"clog2": lambda value: max(0, int(value) - 1).bit_length()}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            expression = " ".join(expression.split()).replace("$clog2", "clog2")
            values[name] = int(eval(expression, {"__builtins__": {}}, functions | values))
        except (NameError, SyntaxError, TypeError):
            continue
    return values


def plain(name):
    return name.replace("\\", "")


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"floorplan {self.level}: {self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def is_cell(master):
    return master.getType() == "CORE"


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def grown(rect, margin, margin_y=None):
    if margin_y is None:
        margin_y = margin
    return (rect[0] - margin, rect[1] - margin_y, rect[2] + margin, rect[3] + margin_y)


def content_area(block):
    """Standard-cell and macro area of a placed level, taps and fill left out."""
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_cell(master) or master.isBlock():
            total += master.getWidth() * master.getHeight()
    return total


def notch_rect(settings, block):
    if "notch" not in settings:
        return None
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in settings["notch"])
    return (x0, y0, x1, y1)


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def check_utilization(report, level, block, settings, partition_db):
    dbu2 = block.getDbUnitsPerMicron() ** 2
    core = box(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    if level == "column_group":
        halo_x = round(HALO_X_UM * block.getDbUnitsPerMicron())
        halo_y = round(HALO_Y_UM * block.getDbUnitsPerMicron())
        kept = sum(area(overlap(grown(box(inst.getBBox()), halo_x, halo_y), core)) for inst in macros)
        cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if is_cell(inst.getMaster()))
        free = area(core) - kept
        if "place_density" not in settings:
            report.item("utilization", False, "design(place_density) is not set")
            return
        limit = 100 * float(settings["place_density"][0])
        value = 100 * cells / free if free > 0 else float("inf")
        report.item("utilization", value <= limit,
                    f"{value:.1f}% of the {free / dbu2:.0f} um2 outside the SRAM halos "
                    f"(at most the placer's {limit:.0f}%), {100 * content_area(block) / area(core):.1f}% of the core")
        return

    notch = notch_rect(settings, block)
    if notch is None:
        report.item("utilization", False, "design(notch) is not set")
        return
    if partition_db is None:
        report.item("utilization", False, f"no placed {PARTITION} database to count the partitions' content")
        return
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == PARTITION:
            used += content_area(partition_db)
        elif is_cell(master) or master.isBlock():
            used += master.getWidth() * master.getHeight()
    usable = area(core) - area(overlap(notch, core))
    value = 100 * used / usable
    limit = START_UTILIZATION_PCT + SCAN_REPAIR_PCT
    report.item("utilization", value <= limit,
                f"{value:.1f}% of the notched core ({usable / dbu2 / 1e6:.2f} mm2), at most {limit:.0f}%")


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

def check_keepouts(report, level, block, settings):
    dbu = block.getDbUnitsPerMicron()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_sram_")]
    if not srams:
        report.item("keep-outs", False, "no SRAM instance in the database")
        return

    problems = []
    # The top's own SRAM is the output buffer, whose halo has a key of its own.
    key = "buffer_halo" if level == "pixel_periphery" else "macro_halo"
    sides = [float(value) for value in settings.get(key, [])]
    if len(sides) != 2 or sides[0] < HALO_X_UM or sides[1] < HALO_Y_UM:
        problems.append(f"design({key}) is {settings.get(key)}, at least {HALO_X_UM:g} um east and west "
                        f"and {HALO_Y_UM:g} um north and south")

    halo_x = round(HALO_X_UM * dbu) - 1
    halo_y = round(HALO_Y_UM * dbu) - 1
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for sram in srams:
        zone = grown(box(sram.getBBox()), halo_x, halo_y)
        inside = [inst.getName() for inst in cells if area(overlap(zone, box(inst.getBBox()))) > 0]
        if inside:
            problems.append(f"{len(inside)} cells inside the {HALO_X_UM:g} x {HALO_Y_UM:g} um halo "
                            f"of {sram.getName()}, e.g. {inside[0]}")

    notch = notch_rect(settings, block)
    if level == "pixel_periphery" and notch is None:
        problems.append("design(notch) is not set")
    elif notch is not None:
        for sram in srams:
            if sram.getMaster().getName() == OUTPUT_BUFFER:
                gap = microns(notch[0] - sram.getBBox().xMax(), block)
                if gap < NOTCH_GAP_UM - 0.005:
                    problems.append(f"{sram.getName()} is {gap:.2f} um from the notch (at least {NOTCH_GAP_UM:g})")
        intruders = [inst.getName() for inst in block.getInsts() if area(overlap(notch, box(inst.getBBox()))) > 0]
        rows = [row.getName() for row in block.getRows() if area(overlap(notch, box(row.getBBox()))) > 0]
        if intruders or rows:
            problems.append(f"{len(intruders)} instances and {len(rows)} rows reach into the notch")

    report.item("keep-outs", not problems,
                "; ".join(problems) or f"{len(srams)} SRAMs clear by {HALO_X_UM:g} um east and west and {HALO_Y_UM:g} um north and south")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_side(shape, die, notch):
    x0, y0, x1, y1 = shape
    if y1 == die[3]:
        return "north"
    if y0 == die[1]:
        return "south"
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if notch is not None and notch[0] <= x0 and x1 <= notch[2] and notch[3] in (y0, y1):
        return "notch"
    return "inside"


def check_pins(report, level, block, settings):
    die = box(block.getDieArea())
    notch = notch_rect(settings, block)
    rules = PIN_SIDES[level]
    wrong, counted = [], 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        boxes = [box(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} is not placed")
            continue
        counted += 1
        found = pin_side(boxes[0], die, notch)
        if wanted is None or found != wanted:
            wrong.append(f"{name} on {found}, wanted {wanted or 'no rule'}")
    report.item("pin sides", not wrong and counted > 0,
                f"{len(wrong)} of {counted} signal pins on the wrong edge" + (f": {', '.join(wrong[:4])}" if wrong else ""))


# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

def check_orientation(report, block):
    problems, seen = [], 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        orient = inst.getOrient()
        if name == HISTORY_BANK:
            seen += 1
            west = inst.getBBox().xMin()
            dout1 = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("dout1")]
            if orient not in TURNED:
                problems.append(f"{inst.getName()} is {orient}, not turned 90 degrees")
            elif not dout1 or any(iterm.getBBox().xMin() != west for iterm in dout1):
                problems.append(f"{inst.getName()} is {orient}, with dout1 not on its west edge")
        elif name == OUTPUT_BUFFER:
            seen += 1
            if orient not in UNTURNED:
                problems.append(f"{inst.getName()} is {orient}, but must not be turned")
    report.item("orientation", seen > 0 and not problems,
                "; ".join(problems) or (f"{seen} SRAMs as planned" if seen else "no SRAM instance in the database"))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def signal_pins(master, direction):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == direction]


def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return master.isSequential() and "CLK" in names and "GCLK" not in names


def is_scan_flop(master):
    return is_flop(master) and "SCD" in {mterm.getName() for mterm in master.getMTerms()}


def passes_through(master, pin):
    """Buffers, inverters and lockup latches that a chain may run through."""
    if is_flop(master) or master.isBlock() or len(signal_pins(master, "OUTPUT")) != 1:
        return False
    if master.isSequential():
        return pin == "D"
    return len(signal_pins(master, "INPUT")) == 1


def chain_sinks(net):
    """The scan inputs, scan outputs and block scan pins that a net reaches through buffers."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", plain(bterm.getName())))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst, master, pin = iterm.getInst(), iterm.getInst().getMaster(), iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SCD":
                found.append(("flop", inst))
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("block", iterm))
            elif passes_through(master, pin):
                nets += [out.getNet() for out in inst.getITerms() if out.getIoType() == "OUTPUT"]
    return found


def trace_chain(block, start, partition_lengths):
    """Flops of the chain from a scan_in port, and the scan_out port where it ends."""
    flops, visited, net = 0, set(), block.findBTerm(start).getNet() if block.findBTerm(start) else None
    members = []
    while True:
        sinks = [sink for sink in chain_sinks(net) if sink[0] != "port" or sink[1].startswith("scan_out")]
        if len(sinks) != 1:
            return members, flops, None, f"{len(sinks)} chain successors after {flops} flops"
        kind, target = sinks[0]
        if kind == "port":
            return members, flops, target, None
        if kind == "block":
            bit = re.search(r"\[(\d+)\]", target.getMTerm().getName())
            index = int(bit[1]) if bit else 0
            if index not in partition_lengths:
                return members, flops, None, f"no traced chain {index} for {target.getInst().getName()}"
            flops += partition_lengths[index]
            out = target.getInst().findITerm(f"scan_out[{index}]") or target.getInst().findITerm("scan_out")
            net = out.getNet() if out else None
            continue
        if target.getName() in visited:
            return members, flops, None, "the chain loops"
        visited.add(target.getName())
        members.append(target.getName())
        flops += 1
        q = target.findITerm("Q")
        net = q.getNet() if q else None


def chain_ports(block):
    names = [plain(bterm.getName()) for bterm in block.getBTerms()]
    found = sorted((int(re.search(r"\[(\d+)\]", name)[1]), name) for name in names if re.fullmatch(r"scan_in\[\d+\]", name))
    return [(index, next(bterm.getName() for bterm in block.getBTerms() if plain(bterm.getName()) == name)) for index, name in found]


def trace_all(block):
    """{chain index: (flops, scan_out, fault)} and the set of flops on chains."""
    chains, on_chain = {}, set()
    for index, port in chain_ports(block):
        members, flops, end, fault = trace_chain(block, port, {})
        on_chain.update(members)
        chains[index] = (flops, end, fault)
    return chains, on_chain


def check_chains(report, level, block, settings, package, partition_db):
    wanted = package.get("PARTITION_SCAN_CHAINS" if level == "column_group" else "SCAN_CHAINS")
    limit = min(CHAIN_MAX_FLOPS, int(settings.get("scan_chain_max", [CHAIN_MAX_FLOPS])[0]))
    partition_lengths = {}
    if level != "column_group":
        if partition_db is None:
            report.item("chains", False, f"no placed {PARTITION} database to count the partition chains")
            return
        partition_lengths = {index: flops for index, (flops, _, _) in trace_all(partition_db)[0].items()}

    problems, lengths, on_chain = [], [], set()
    for index, port in chain_ports(block):
        members, flops, end, fault = trace_chain(block, port, partition_lengths)
        on_chain.update(members)
        lengths.append(flops)
        if fault:
            problems.append(f"scan_in[{index}]: {fault}")
        elif end != f"scan_out[{index}]":
            problems.append(f"scan_in[{index}] ends at {end}")
        elif flops == 0 or flops > limit:
            problems.append(f"chain {index} holds {flops} flops (1 to {limit})")
    if len(lengths) != wanted:
        problems.append(f"{len(lengths)} chains, the package gives {wanted}")

    excluded = settings.get("scan_exclude", [])
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    off_chain = [inst.getName() for inst in flops if inst.getName() not in on_chain
                 and not any(fnmatch.fnmatchcase(plain(inst.getName()), pattern) for pattern in excluded)]
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(flops)} flops on no chain, e.g. {plain(off_chain[0])}")

    report.item("chains", not problems,
                "; ".join(problems[:4]) or f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (at most {limit})")


# ----------------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------------

def check_layers(report, level, block, settings):
    tech = block.getDb().getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text()).get("routing", {})
    problems = []

    if settings.get("max_route_layer") != [SIGNAL_TOP_LAYER]:
        problems.append(f"design(max_route_layer) is {settings.get('max_route_layer')}, not {SIGNAL_TOP_LAYER}")
    if limits.get("top_layer") != SIGNAL_TOP_LAYER or limits.get("top_supply_layer") != GRID_LAYERS[-1]:
        problems.append(f"the limits give routing {limits}")

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if not supply and layer.getRoutingLevel() > top:
                    problems.append(f"pin {plain(bterm.getName())} on {layer.getName()}")
                if supply and level == "column_group" and layer.getName() != GRID_LAYERS[-1]:
                    problems.append(f"supply pin {bterm.getName()} on {layer.getName()}, not {GRID_LAYERS[-1]}")

    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if {net.getSigType() for net in supplies} != {"POWER", "GROUND"}:
        problems.append("the database has no power and ground nets")
    for net in supplies:
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer()}
        straps = {name for name in layers if tech.findLayer(name).getType() == "ROUTING"}
        if not set(GRID_LAYERS) <= straps:
            problems.append(f"{net.getName()} has straps on {sorted(straps) or 'no layer'}, not on {' and '.join(GRID_LAYERS)}")
        above = [name for name in straps if tech.findLayer(name).getRoutingLevel() > tech.findLayer(GRID_LAYERS[-1]).getRoutingLevel()]
        if above:
            problems.append(f"{net.getName()} has straps above {GRID_LAYERS[-1]}: {above}")

    report.item("layers", not problems,
                "; ".join(problems[:4]) or f"signals up to {SIGNAL_TOP_LAYER}, grid on {' and '.join(GRID_LAYERS)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return block


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("database")
    parser.add_argument("--settings", action="append", default=[], help="more Tcl settings, read after the level's own")
    parser.add_argument("--partition", default=f"build/{PARTITION}/3_place.odb", help="placed partition, for the top")
    options = parser.parse_args()

    for path in (options.database, f"flow/{options.level}/config.tcl", "rtl/periphery_pkg.sv", *options.settings):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")

    settings = read_settings([f"flow/{options.level}/config.tcl", *options.settings])
    package = read_package("rtl/periphery_pkg.sv")
    block = load(options.database)
    partition = load(options.partition) if options.level != PARTITION and Path(options.partition).is_file() else None

    report = Report(options.level)
    check_utilization(report, options.level, block, settings, partition)
    check_keepouts(report, options.level, block, settings)
    check_pins(report, options.level, block, settings)
    check_orientation(report, block)
    check_chains(report, options.level, block, settings, package, partition)
    check_layers(report, options.level, block, settings)
    sys.exit(report.close())


main()
