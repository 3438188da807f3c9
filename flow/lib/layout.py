# ==============================================================================
# layout.py
# GDS stream-out and layout pictures with KLayout
# ==============================================================================

# Run as: klayout -zz -r flow/lib/layout.py -rd kit=KIT -rd def=DEF -rd out=FILE
#   [-rd lefs="LEF ..."] [-rd gds="GDS ..."]
# A .gds output streams the layout with the kit's cell and macro GDS, a .png
# output draws the DEF over LEF abstracts. The optional lists add a level's
# hardened blocks.

import re
import sys
from pathlib import Path

import pya


# KLayout ends a script that raises SystemExit with a message with status 0,
# so a failure prints its message and exits with status 1 itself
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def kit_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set kit\(([^)]+)\)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load_options(kit, with_gds):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(Path(kit["klayout_tech"]) / "sky130A.map")
    config.read_lef_with_def = False
    macros = kit_macros(kit)
    config.lef_files = [kit["tech_lef"], kit["cell_lef"]] + [kit[f"lef,{m}"] for m in macros] + extra_files("lefs")
    if with_gds:
        # Cells and macros come from their GDS, not from the LEF abstracts
        config.macro_resolution_mode = 2
        config.macro_layout_files = [kit["cell_gds"]] + [kit[f"gds,{m}"] for m in macros] + extra_files("gds")
    return options


def extra_files(name):
    files = globals().get(name, "").split()
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        fail(f"layout: missing {' '.join(missing)}")
    return [str(Path(path).resolve()) for path in files]


def kit_macros(kit):
    return [key.split(",", 1)[1] for key in kit if key.startswith("lef,")]


def main():
    kit = kit_settings(Path(globals()["kit"]) / "setup.tcl")
    source, out = Path(globals()["def"]), Path(globals()["out"])
    if not source.is_file():
        fail(f"layout: missing {source}")
    out.parent.mkdir(parents=True, exist_ok=True)

    if out.suffix == ".gds":
        layout = pya.Layout()
        layout.read(str(source), load_options(kit, True))
        empty = [c.name for c in layout.each_cell() if c.is_empty() and c.name != layout.top_cell().name]
        if empty:
            fail(f"layout: cells without layout: {' '.join(sorted(empty)[:10])}")
        layout.write(str(out))
        print(f"layout: wrote {out} ({layout.top_cell().name})")
        return

    view = pya.LayoutView()
    view.load_layout(str(source), load_options(kit, True), True)
    view.load_layer_props(str(Path(kit["klayout_tech"]) / "sky130A.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.save_image(str(out), 1600, 1900)
    print(f"layout: wrote {out}")


main()
