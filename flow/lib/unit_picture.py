# ==============================================================================
# unit_picture.py
# Placed standard cells coloured by design unit
# ==============================================================================

# Run as: klayout -zz -r flow/lib/unit_picture.py -rd kit=KIT -rd def=DEF
#   -rd out=PNG [-rd lefs="LEF ..."]

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import pya

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Instance prefixes as the flattened netlist keeps them
UNITS = [
    ("merge",                       "#4e79a7", ["u_merge."]),
    ("hit queues",                  "#f28e2b", ["g_queue["]),
    ("arbiter",                     "#e15759", ["u_arbiter."]),
    ("formatter and output buffer", "#59a14f", ["u_formatter.", "u_output_buffer."]),
    ("register port",               "#b07aa1", ["u_axi_slave.", "u_bridge.", "u_registers."]),
    ("time base",                   "#edc948", ["u_time_base."]),
    ("clock, reset and scan trees", "#9a9a9a", ["u_core_reset.", "u_reg_reset.", "u_partition_reset."]),
]
NEUTRAL = len(UNITS) - 1

NOT_DRAWN = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode|lpflow_decapkapwr)")

# Nets above this size (resets, scan enables, constants) say little about
# where a cell belongs, so labels do not spread across them.
SPREAD_PINS = 24

# The scan chain is stitched in placement order and crosses units freely
SCAN_PINS = {"SCD", "SCE"}

PICTURE_WIDTH = 1600
OUTLINE       = "#202020"
TEXT          = "#000000"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# KLayout drops the message of sys.exit("...") and ends with status 0, so the
# message is printed and the status given as a number.
def fail(message):
    print(f"unit_picture: {message}", flush=True)
    sys.exit(1)


def kit_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set kit\(([^)]+)\)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "outputs": set(), "block": False}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = None
    units_per_micron = 1000
    die = []
    components = {}
    nets = []
    pins = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    design = words[1]
                elif head == "UNITS":
                    units_per_micron = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                    signal = False
                continue
            if head == "END" and words[1] == section:
                section = None
                net = None
                continue

            if section == "COMPONENTS" and head == "-":
                if "(" in words:
                    at = words.index("(")
                    components[plain(words[1])] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
            elif section == "PINS":
                if head == "-":
                    signal = True
                if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    signal = False
                for status in ("FIXED", "PLACED"):
                    if status in words and signal:
                        at = words.index(status)
                        pins.append((int(words[at + 2]), int(words[at + 3])))
            elif section == "NETS":
                if head == "-":
                    net = {"name": plain(words[1]), "pins": [], "clock": False, "open": True}
                    nets.append(net)
                    words = words[2:]
                if net is None:
                    continue
                if net["open"]:
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            net["open"] = False
                            break
                        if word == "(" and words[index + 1] != "PIN":
                            net["pins"].append((plain(words[index + 1]), words[index + 2]))
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    net["clock"] = True
    if not components:
        fail(f"no components in {path}")
    return design, units_per_micron, die, components, pins, nets


# ------------------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------------------

def unit_by_name(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def unit_in_text(text):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(prefix in text for prefix in prefixes):
            return index
    return None


def assign_units(cells, components, masters, nets):
    unit = {name: unit_by_name(name) for name in cells}
    sources = Counter("instance name" for name in cells if unit[name] is not None)

    # Drivers of unit-internal nets
    driver = {}
    for net in nets:
        for instance, pin in net["pins"]:
            if instance in cells and pin in masters[components[instance][0]]["outputs"]:
                driver[net["name"]] = instance
                owner = unit_by_name(net["name"])
                if unit[instance] is None and owner is not None:
                    unit[instance] = owner
                    sources["driven net name"] += 1

    # Clock tree: cells that drive a clock net, and dummy clock loads
    for net in nets:
        name = driver.get(net["name"])
        if net["clock"] and name and unit[name] is None:
            unit[name] = NEUTRAL
            sources["clock tree"] += 1
    for name in cells:
        if unit[name] is None and name.startswith("clkload"):
            unit[name] = NEUTRAL
            sources["clock tree"] += 1

    # Registers on a unit's gated clock
    for net in nets:
        owner = unit_in_text(net["name"])
        if not net["clock"] or owner is None:
            continue
        for instance, _ in net["pins"]:
            if instance in cells and unit[instance] is None:
                unit[instance] = owner
                sources["clock net name"] += 1

    # Spread the labels over signal nets, nearest labelled cells first
    neighbours = defaultdict(list)
    for net in nets:
        members = [instance for instance, pin in net["pins"] if instance in cells and pin not in SCAN_PINS]
        if net["clock"] or len(members) > SPREAD_PINS:
            continue
        for instance in members:
            neighbours[instance].extend(other for other in members if other != instance)
    pending = {name for name in cells if unit[name] is None}
    while pending:
        found = {}
        for name in pending:
            votes = Counter(unit[other] for other in neighbours[name]
                            if unit[other] is not None and unit[other] != NEUTRAL)
            if votes:
                found[name] = min(votes, key=lambda index: (-votes[index], index))
        if not found:
            break
        unit.update(found)
        pending -= found.keys()
        sources["signal neighbours"] += len(found)
    for name in pending:
        unit[name] = NEUTRAL
    sources["none found"] = len(pending)
    for source, count in sources.items():
        print(f"unit_picture: unit from {source:<20} {count:>7}")
    return unit


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def placed_box(master, x, y, orient, units_per_micron):
    width, height = (round(value * units_per_micron) for value in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


def add_text(layout, cell, layer, text, x, y, height, units_per_micron):
    generator = pya.TextGenerator.default_generator()
    magnification = height / (generator.dheight() * units_per_micron)
    glyphs = generator.text(text, layout.dbu, magnification)
    cell.shapes(layer).insert(glyphs.moved(x, y))


def layer_style(view, layout, layer, color, filled, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    kit = kit_settings(Path(globals()["kit"]) / "setup.tcl")
    source, out = Path(globals()["def"]), Path(globals()["out"])
    extra = globals().get("lefs", "").split()
    macros = [key for key in kit if key.startswith("lef,")]
    lefs = [kit["cell_lef"]] + [kit[key] for key in macros] + extra
    missing = [path for path in [str(source)] + lefs if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    out.parent.mkdir(parents=True, exist_ok=True)

    masters = read_masters(lefs)
    design, units_per_micron, die, components, pins, nets = read_def(source)
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        fail(f"no LEF for {' '.join(unknown)}")
    blocks = {name: value for name, value in components.items() if masters[value[0]]["block"]}
    cells = {name for name, value in components.items()
             if name not in blocks and not NOT_DRAWN.match(value[0])}
    unit = assign_units(cells, components, masters, nets)
    counts = Counter(unit.values())
    print(f"unit_picture: {design}, {len(cells)} cells drawn, {len(blocks)} blocks")
    for index, (label, _, _) in enumerate(UNITS):
        print(f"unit_picture: {label:<30} {counts[index]:>7}")

    # Layout
    layout = pya.Layout()
    layout.dbu = 1.0 / units_per_micron
    top = layout.create_cell(design)
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    outline_layer = layout.layer(20, 0)
    die_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)

    regions = [pya.Region() for _ in UNITS]
    for name in cells:
        master, x, y, orient = components[name]
        regions[unit[name]].insert(placed_box(masters[master], x, y, orient, units_per_micron))
    for region, layer in zip(regions, unit_layers):
        top.shapes(layer).insert(region.merged())

    die_polygon = pya.Polygon([pya.Point(x, y) for x, y in die])
    if len(die) == 2:
        die_polygon = pya.Polygon(pya.Box(*die[0], *die[1]))
    top.shapes(die_layer).insert(die_polygon)
    die_box = die_polygon.bbox()

    # Partitions and macros, labelled inside their outline
    label_height = die_box.height() // 40
    for name, (master, x, y, orient) in sorted(blocks.items()):
        box = placed_box(masters[master], x, y, orient, units_per_micron)
        top.shapes(outline_layer).insert(pya.Polygon(box))
        label = name if master == "column_group" else f"{name.split('.')[0]} SRAM"
        add_text(layout, top, text_layer, label, box.left + label_height // 2,
                 box.top - 3 * label_height // 2, label_height, units_per_micron)
        add_text(layout, top, text_layer, master, box.left + label_height // 2,
                 box.top - 3 * label_height, label_height * 2 // 3, units_per_micron)

    # Signal pins
    pin_layer = layout.layer(23, 0)
    mark = die_box.width() // 500
    for x, y in pins:
        top.shapes(pin_layer).insert(pya.Box(x - mark, y - mark, x + mark, y + mark))

    # Legend below the die
    row = die_box.height() // 14
    swatch = row * 3 // 5
    x = die_box.left
    y = die_box.bottom - row * 3 // 2
    add_text(layout, top, text_layer, f"{design} final placement, {len(cells):,} standard cells by unit",
             x, y + row // 2, swatch * 2 // 3, units_per_micron)
    add_text(layout, top, text_layer, "Cells without a unit in their name take the unit of the cells they connect to."
             " Fill, tap, decap and antenna cells are not drawn.", x, y, swatch // 2, units_per_micron)
    entries = [(f"{label}  {counts[index]:,}", unit_layers[index]) for index, (label, _, _) in enumerate(UNITS)]
    entries.append((f"partition and SRAM outline  ({len(blocks)})", outline_layer))
    entries.append((f"signal pin  ({len(pins)})", pin_layer))
    column = die_box.width() // 3
    for index, (text, layer) in enumerate(entries):
        left = die_box.left + (index % 3) * column
        bottom = y - (index // 3 + 1) * row
        if layer == pin_layer:
            center = pya.Point(left + swatch, bottom + swatch // 2)
            top.shapes(layer).insert(pya.Box(center, center).enlarged(mark, mark))
        else:
            top.shapes(layer).insert(pya.Box(left, bottom, left + swatch * 2, bottom + swatch))
        add_text(layout, top, text_layer, text, left + swatch * 5 // 2, bottom + swatch // 6,
                 swatch * 2 // 3, units_per_micron)

    # View
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for (_, color, _), layer in zip(UNITS, unit_layers):
        layer_style(view, layout, layer, color, True)
    layer_style(view, layout, die_layer, "#606060", False, 1)
    layer_style(view, layout, outline_layer, OUTLINE, False, 2)
    layer_style(view, layout, pin_layer, TEXT, True)
    layer_style(view, layout, text_layer, TEXT, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    scene = top.bbox().enlarged(die_box.width() // 100, die_box.width() // 100)
    height = round(PICTURE_WIDTH * scene.height() / scene.width())
    view.save_image_with_options(str(out), PICTURE_WIDTH, height, 0, 2, 0,
                                 scene.to_dtype(layout.dbu), False)
    print(f"unit_picture: wrote {out} ({PICTURE_WIDTH} x {height})")


main()
