#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py
# Manifest of one level's hand-off views
# ==============================================================================

"""Usage: handoff_manifest.py LEVEL --source DIR --out DIR --kit DIR
          --corners "..." --modes "..." [--run NAME] [--report FILE]

Writes OUT/manifest.txt and stops when a file differs from the one that the
sign-off report names.
"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

STAMPS = ["synth", "floorplan", "place", "cts", "route", "repair", "final", "gds", "views"]
ECO_STAMPS = ["synth", "start", "repair", "final"]


def fail(message):
    sys.exit(f"handoff_manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


# ------------------------------------------------------------------------------
# Run table
# ------------------------------------------------------------------------------

def run_commit(run):
    table = Path("runs/README.rst").read_text().splitlines()
    header = next((line for line in table if line.startswith("Run ") and "Commit" in line), None)
    if header is None:
        fail("runs/README.rst has no run table")
    column = header.index("Commit")
    for line in table:
        if line.split()[:1] == [run]:
            return line[column:].split()[0]
    fail(f"run {run} is not in the run table of runs/README.rst")


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def kit_rules(kit):
    rules = {}
    for line in (Path(kit) / "setup.tcl").read_text().splitlines():
        match = re.match(r"set kit\(rcx,(\S+)\)\s+(\S+)", line)
        if match:
            rules[match.group(1)] = Path(match.group(2)).name
    return rules


def abstract_size(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    per_layer = obstructions.group(1).split("LAYER")[1].count("RECT") if obstructions else 0
    return size.group(1), size.group(2), per_layer


def expected_views(level, corners, modes, rules, out):
    width, height, rectangles = abstract_size(out / f"{level}.lef")
    outline = "the outline" if rectangles < 2 else f"the notched outline ({rectangles} rectangles)"
    views = [
        (f"{level}.gds", "layout, with the kit's cells, the SRAMs and any hardened partition merged in"),
        (f"{level}.lef", f"abstract, {width} x {height} um, obstructed over {outline} on every layer"),
    ]
    for corner in corners:
        views.append((f"{level}_{corner}.lib", f"timing model at {corner}"))
    views += [
        (f"{level}.v", "netlist without supply pins, fill, taps and end caps"),
        (f"{level}_pg.v", "netlist with vccd1 and vssd1 on every instance, fill, taps and end caps included"),
    ]
    for corner in corners:
        views.append((f"{level}_{corner}.spef", f"parasitics at {corner}, OpenRCX with {rules.get(corner, 'unknown rules')}"))
    for mode in modes:
        views.append((f"{level}_{mode}.sdc", f"{mode} mode, constraints/{level}/{mode}.sdc read on the final database"))
    return views


# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------

# A report input names a build file by its path in the checkout that ran
# sign-off, which may be a saved copy of the build. Each one that this
# hand-off delivers or was made from is compared: the level's database and
# layout, the constraints of its modes, and the views and layout of any other
# level in the hand-off folder.
def handed_off(name, level, source, out, modes):
    handoff = out.parent
    path = Path(name)
    if name in [f"constraints/{level}/{mode}.sdc" for mode in modes]:
        return path
    if path.name == "6_final.odb":
        return source / "6_final.odb"
    if path.name == "6_final.gds":
        other = path.parent.name
        if other != level and (handoff / other).is_dir():
            return handoff / other / f"{other}.gds"
        return out / f"{level}.gds"
    if path.parent.name == "views" and path.suffix in (".lef", ".lib"):
        found = sorted(handoff.glob(f"*/{path.name}"))
        return found[0] if found else handoff / path.parent.parent.name / path.name
    return None


def compare_report(report, level, source, out, modes):
    data = json.loads(Path(report).read_text())
    lines, differ, absent = [], [], []
    for name, digest in sorted(data.get("inputs", {}).items()):
        path = handed_off(name, level, source, out, modes)
        if path is None:
            continue
        if not path.is_file():
            absent.append(name)
            continue
        same = sha256(path) == digest
        lines.append(f"  {'same' if same else 'DIFFERS':8} {name}")
        if not same:
            differ.append(name)
    for name in absent:
        lines.append(f"  {'absent':8} {name} (not in this hand-off)")
    if not lines:
        fail(f"{report} names no file of this hand-off")
    return data.get("verdict", "unknown"), lines, differ


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--source", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--report", default="")
    parser.add_argument("--eco-of", type=Path, help="release level folder that an ECO source was made on")
    args = parser.parse_args()
    level, source, out = args.level, args.source, args.out
    corners, modes = args.corners.split(), args.modes.split()

    views = expected_views(level, corners, modes, kit_rules(args.kit), out)
    for name, _ in views:
        if not (out / name).is_file() or (out / name).stat().st_size == 0:
            fail(f"{out / name} is missing or empty")

    stamps = []
    stages = [(args.eco_of, stage, stage) for stage in STAMPS] if args.eco_of else [(source, stage, stage) for stage in STAMPS]
    if args.eco_of:
        stages += [(source, stage, f"eco {stage}") for stage in ECO_STAMPS]
    for folder, stage, label in stages:
        path = folder / "stamps" / stage
        if not path.is_file():
            fail(f"{path} is missing, so the database cannot be named")
        stamps.append((label, path.read_text().strip()))

    if args.run:
        run = f"{args.run}, flow of commit {run_commit(args.run)} (run table)"
    else:
        run = "not named, a build of this checkout"

    lines = [
        f"{level} hand-off",
        "=" * len(f"{level} hand-off"),
        "",
        "Written by scripts/handoff_manifest.py (make handoff). Nothing here is committed.",
        "",
        f"{'checkout':16}{git('describe', '--always', '--dirty')} ({git('rev-parse', 'HEAD')})",
        f"{'run':16}{run}",
        f"{'source':16}{source}" + (f", the group mask ECO on {args.eco_of}" if args.eco_of else ""),
        f"{'database':16}6_final.odb, sha256 {sha256(source / '6_final.odb')}",
        "",
        "Stage stamps of the source (hash of each stage's inputs):",
    ]
    lines += [f"  {stage:12}{stamp}" for stage, stamp in stamps]

    differ = []
    lines.append("")
    if args.report and Path(args.report).is_file():
        verdict, compared, differ = compare_report(args.report, level, source, out, modes)
        lines.append(f"Sign-off report {args.report}: SIGNOFF {verdict}. Inputs against this hand-off:")
        lines += compared
    else:
        lines.append(f"Sign-off report: none at {args.report or '(not given)'}, so no sign-off run is tied to these files.")

    lines += ["", "Files:", ""]
    lines.append(f"  {'file':34} {'bytes':>11}  {'sha256 (first 16)':18} content")
    for name, content in views:
        path = out / name
        lines.append(f"  {name:34} {path.stat().st_size:>11}  {sha256(path)[:16]:18} {content}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {out / 'manifest.txt'}, {len(views)} files")

    if differ:
        fail(f"{len(differ)} files differ from the sign-off run's inputs: {', '.join(differ)}")


if __name__ == "__main__":
    main()
