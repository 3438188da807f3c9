#!/usr/bin/env python3
# ==============================================================================
# design_files.py
# Prints the synthesis file list of one level
# ==============================================================================

import json
import sys
from pathlib import Path

# Modules that belong to the top level only, left out of a partition's list
# until designs/LEVEL.json names its files.
TOP_ONLY = {"pixel_periphery.sv"}


def main(level):
    design = Path("designs") / f"{level}.json"
    if design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        rtl = sorted(Path("rtl").glob("*.sv"))
        packages = [p for p in rtl if p.name.endswith("_pkg.sv")]
        files = [str(p) for p in packages] + [str(p) for p in rtl if p not in packages and (p.name not in TOP_ONLY or p.stem == level)]
    missing = [f for f in files if not Path(f).is_file()]
    if not files or missing:
        sys.exit(f"design_files: no sources for {level}, or missing {missing}")
    print(" ".join(files))


if __name__ == "__main__":
    main(sys.argv[1])
