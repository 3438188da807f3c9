#!/usr/bin/env python3
# ==============================================================================
# stamp.py
# Content-hash stamp for one flow stage
# ==============================================================================

"""Usage: stamp.py STAMP [NAME=VALUE ...] -- FILE ...

Writes STAMP only when the hash of the named values and the files' contents
differs from the one it holds, so make sees a new date only on a real change.
"""

import hashlib
import sys
from pathlib import Path


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    stamp, values, files = Path(argv[1]), argv[2:split], argv[split + 1:]
    digest = hashlib.sha256()
    for value in values:
        digest.update(value.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
