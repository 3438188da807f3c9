#!/usr/bin/env python3
# ==============================================================================
# ir_share.py
# Summed static drop of both levels against the block's share
# ==============================================================================

"""Usage: ir_share.py [--share PCT] [--reports PARTITION.json TOP.json] [--def DEF] [--lef LEF]

The partition's drop and the top's add along the supply path, so their sum
must stay within the share of the specification's 3% that the block keeps
(integration notes, section 3). The partition's figure is the worst rail of
its sign-off run. The top's is the larger of its sign-off run's and the
north band's drop (band_drop.py), which sign-off's analysis does not see.
"""

import argparse
import json
import sys
from pathlib import Path

from band_drop import band_drop

SHARE_PCT = 1.5
REPORTS = ["build/signoff/column_group/report.json", "build/signoff/pixel_periphery/report.json"]


def fail(message):
    print(f"FAIL  ir share: {message}")
    sys.exit(1)


def drop_pct(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    data = json.loads(Path(path).read_text())
    check = data.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} gives no ir_drop_pct figure")
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--share", type=float, default=SHARE_PCT)
    parser.add_argument("--reports", nargs=2, default=REPORTS)
    parser.add_argument("--lef", default="build/column_group/views/column_group.lef")
    parser.add_argument("--def", dest="def_file", default="build/pixel_periphery/6_final.def")
    args = parser.parse_args()

    partition, top = (drop_pct(path) for path in args.reports)
    band, where, _ = band_drop(args.lef, args.def_file, args.reports[0])
    level = max(top, band)
    total = partition + level
    verdict = "PASS" if total <= args.share else "FAIL"
    print(f"{verdict}  ir share: partition {partition:.3f}% + top {level:.3f}%"
          f" (sign-off {top:.3f}%, north band {band:.3f}%) = {total:.3f}% against {args.share:.2f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
