#!/usr/bin/env python3
# ==============================================================================
# design_files.py
# Prints the synthesis file list of one level
# ==============================================================================

import json
import sys
from pathlib import Path

# The top's design file sits at the root, each partition's under designs/
DESIGN_FILES = {"pixel_periphery": Path("design.json")}


def main(level):
    design = DESIGN_FILES.get(level, Path("designs") / f"{level}.json")
    if not design.exists():
        sys.exit(f"design_files: {design} is missing")
    files = json.loads(design.read_text())["files"]
    missing = [f for f in files if not Path(f).is_file()]
    if not files or missing:
        sys.exit(f"design_files: no sources for {level}, or missing {missing}")
    print(" ".join(files))


if __name__ == "__main__":
    main(sys.argv[1])
