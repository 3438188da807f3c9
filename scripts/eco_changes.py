#!/usr/bin/env python3
# ==============================================================================
# eco_changes.py
# Cells that the ECO added, removed, resized or moved
# ==============================================================================

"""Usage: eco_changes.py START.tsv FINAL.tsv ECO_REPORT CHANGES.txt [--frozen TOML]

START and FINAL are cell inventories (scripts/eco_inventory.tcl)
of the release top and of the ECO's final database, fill left out. The ECO
report names the cells that the sweep removed and the new registers. With
--frozen, the exceptions of the ECO's [frozen] table are written from the
change list, grouped by cause.
"""

import argparse
import re
import sys

DIODE = re.compile(r"sky130_fd_sc_hd__diode_")


def inventory(path):
    cells = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}: unreadable line: {line!r}")
            name, master, x, y, orient = fields
            cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def eco_report(path):
    swept, registers = set(), []
    with open(path) as stream:
        for line in stream:
            removed = re.match(r"removed (\S+) (\S+)$", line.strip())
            register = re.match(r"register (\S+)\s", line)
            if removed:
                swept.add(removed.group(1))
            elif register:
                registers.append(register.group(1))
    if not registers:
        sys.exit(f"{path}: no new registers listed")
    return swept, registers


def toml_string(name):
    # OpenDB keeps the escapes of a bus bit (group_mask\[0\]_reg), as the
    # frozen check prints the name: a TOML literal string keeps them too
    if "'" in name:
        sys.exit(f"cell name with a quote: {name}")
    return f"'{name}'" if "\\" in name else f'"{name}"'


def toml_list(names):
    return "\n".join(f"  {toml_string(name)}," for name in sorted(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("report")
    parser.add_argument("changes")
    parser.add_argument("--frozen")
    args = parser.parse_args()

    start = inventory(args.start)
    final = inventory(args.final)
    swept, registers = eco_report(args.report)

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(n for n in start if n in final and start[n][0] != final[n][0])
    moved = sorted(n for n in start if n in final and start[n][1:] != final[n][1:])
    missing = [name for name in registers if name not in added]
    if missing:
        sys.exit(f"new registers not in the final database: {missing}")

    # The frozen check counts no antenna diode among the changes: with the 26
    # diodes that run eco-r5 removed or moved in its except list, it failed
    # those names as matching no change. They are counted apart here and
    # left out of the exceptions.
    def diode(cells, name):
        return DIODE.match(cells[name][0]) is not None

    diodes = {
        "added": [n for n in added if diode(final, n)],
        "removed": [n for n in removed if diode(start, n)],
        "moved": [n for n in moved if diode(start, n)],
    }
    excepted_removed = [n for n in removed if not diode(start, n)]
    excepted_moved = [n for n in moved if not diode(start, n)]
    by_sweep = [name for name in excepted_removed if name in swept]
    by_rounds = [name for name in excepted_removed if name not in swept]
    moved_resized = [name for name in excepted_moved if name in resized]
    moved_beside = [name for name in excepted_moved if name not in resized]

    with open(args.changes, "w") as stream:
        stream.write(f"{'cells added':<32}{len(added):>8}\n")
        stream.write(f"{'  of which antenna diodes':<32}{len(diodes['added']):>8}\n")
        stream.write(f"{'cells removed':<32}{len(removed):>8}\n")
        stream.write(f"{'  of which antenna diodes':<32}{len(diodes['removed']):>8}\n")
        stream.write(f"{'  by the sweep, diodes aside':<32}{len(by_sweep):>8}\n")
        stream.write(f"{'  by the rounds, diodes aside':<32}{len(by_rounds):>8}\n")
        stream.write(f"{'release cells resized':<32}{len(resized):>8}\n")
        stream.write(f"{'release cells moved':<32}{len(moved):>8}\n")
        stream.write(f"{'  of which antenna diodes':<32}{len(diodes['moved']):>8}\n")
        stream.write(f"{'  resized and legalized':<32}{len(moved_resized):>8}\n")
        stream.write(f"{'  legalized beside new cells':<32}{len(moved_beside):>8}\n")
        stream.write("\n")
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                before = start.get(name)
                after = final.get(name)
                stream.write(f"{label:<8} {name} {before or ''} {after or ''}\n")

    if not args.frozen:
        return
    groups = (
        ("Removed by the sweep: the release cones that the change replaces, with their "
         "repair buffers", by_sweep),
        ("Removed by the repair rounds: buffers that a round replaced", by_rounds),
        ("Resized by the repair rounds and legalized in place", moved_resized),
        ("Legalized beside a new or resized cell (only new and resized cells are "
         "free in each round's legalization, and the tie cells, for their padding)",
         moved_beside),
        ("New sinks of the request clock gate's leaf: the mask and pending "
         "registers", registers),
    )
    with open(args.frozen, "w") as stream:
        stream.write("# " + "=" * 76 + "\n")
        stream.write(f"# {args.frozen.split('/')[-1]}\n")
        stream.write("# Exceptions of the group mask ECO's frozen table\n")
        stream.write("# " + "=" * 76 + "\n\n")
        stream.write("# Generated by scripts/eco_changes.py (make eco-frozen) from the cell\n")
        stream.write("# inventories of the release top and the ECO's final database.\n")
        stream.write("# Antenna diodes are left out: the frozen check counts none as a change.\n\n")
        stream.write("[frozen]\nexcept = [\n")
        for title, names in groups:
            stream.write(f"  # {title} ({len(names)})\n")
            if names:
                stream.write(toml_list(names) + "\n")
        stream.write("]\n")


if __name__ == "__main__":
    main()
