#!/usr/bin/env python3
# ==============================================================================
# stage_margins.py
# Stage setup margins against the routed, extracted slack
# ==============================================================================
#
# Run from the repository root:
#   python3 scripts/stage_margins.py [LEVEL] [--margins FILE] [--corner CORNER]
#       [--final-build DIR] [--out DIR]
#
# A stage's margin holds when, on each of the endpoints with the least routed
# slack, the stage's slack less the margin is no more than the routed slack.
# The required margin is therefore the largest (stage - final) difference over
# those endpoints. Endpoints far from the limit are left out, because a stage
# may misjudge them without any effect on closure.

import argparse
import math
import os
import subprocess
import sys
from pathlib import Path

STAGES   = ["synth", "place", "cts", "grt"]
INPUTS   = {
    "synth": "1_synth.v",
    "place": "3_place.odb",
    "cts":   "4_cts.odb",
    "grt":   "5_route_global.odb",
    "final": "6_final.odb",
}
SESSION  = Path("scripts/stage_slack.tcl")
ROUNDING = 0.01


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_margins(path):
    margins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3:
            fail(f"{path}:{number}: a stage, a margin and a reason are needed")
        try:
            margins[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: {fields[1]} is not a margin in ns")
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        fail(f"{path} gives no margin for {', '.join(missing)}")
    return margins


def read_slack(path):
    slack = {}
    for line in path.read_text().splitlines()[1:]:
        pin, value = line.split()
        slack[pin] = float(value)
    return slack


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

def stale(output, sources):
    if not output.is_file():
        return True
    return any(source.stat().st_mtime > output.stat().st_mtime for source in sources)


def stage_slack(level, stage, corner, threads, out, build):
    database = build / INPUTS[stage]
    if not database.is_file():
        fail(f"{stage}: {database} is missing")
    sources = [database, SESSION, *Path(f"constraints/{level}").glob("*.sdc")]
    if stage == "final":
        sources.append(build / f"6_final_{corner}.spef")
    if stage == "grt":
        sources.append(build / f"5_route_global_{corner}.spef")
    for source in sources:
        if not source.is_file():
            fail(f"{stage}: {source} is missing")

    # The route stage writes its estimate just before the database, so one
    # older than the tree's database was left by an earlier route run
    if stage == "grt" and sources[-1].stat().st_mtime < (build / INPUTS["cts"]).stat().st_mtime:
        fail(f"{stage}: {sources[-1]} is older than {build / INPUTS['cts']}")

    result = out / f"{stage}_{corner}.slack"
    if not stale(result, sources):
        return read_slack(result)

    # A top reads its partitions' views from EXTRA_LEFS and EXTRA_LIBS, as
    # make passes them to every stage
    environment = dict(os.environ, LEVEL=level, BUILD=str(build), KIT=os.environ.get("KIT", "build/kit"),
                       NUM_THREADS=str(threads), EXTRA_LEFS=os.environ.get("EXTRA_LEFS", ""),
                       EXTRA_LIBS=os.environ.get("EXTRA_LIBS", ""),
                       STAGE=stage, CORNER=corner, OUT=str(result))
    log = out / f"{stage}_{corner}.log"
    with log.open("w") as stream:
        done = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", str(SESSION)],
                              stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    if done.returncode != 0 or not result.is_file():
        tail = log.read_text().splitlines()[-5:]
        fail(f"{stage}: the timing session stopped (see {log}): " + " | ".join(tail))
    print(log.read_text().splitlines()[-1])
    return read_slack(result)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="stage_margins.py")
    parser.add_argument("level", nargs="?", default="column_group")
    parser.add_argument("--margins", type=Path)
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", 2)))
    parser.add_argument("--final-build", type=Path, help="build folder of the routed database, such as an ECO's")
    parser.add_argument("--out", type=Path, help="folder of the slack files")
    options = parser.parse_args()

    # A level may list margins of its own for this check. The kit's margins
    # stay the repair targets of its stages.
    if options.margins is None:
        own = Path("flow") / options.level / "margins.list"
        options.margins = own if own.is_file() else Path("flow/setup/margins.list")
    if not options.margins.is_file():
        fail(f"{options.margins} is missing")
    margins = read_margins(options.margins)
    out = options.out or Path("build/checks/stage_margins") / options.level
    out.mkdir(parents=True, exist_ok=True)

    # A stage rebuilt after the routed database belongs to another run
    build = Path("build") / options.level
    final_build = options.final_build or build
    order = [build / INPUTS[stage] for stage in STAGES] + [final_build / INPUTS["final"]]
    for path in order:
        if not path.is_file():
            fail(f"{path} is missing")
    for earlier, later in zip(order, order[1:]):
        if earlier.stat().st_mtime > later.stat().st_mtime:
            fail(f"{earlier} is newer than {later}, so the stages are not from one run")

    final = stage_slack(options.level, "final", options.corner, options.threads, out, final_build)
    slacks = {stage: stage_slack(options.level, stage, options.corner, options.threads, out, build)
              for stage in STAGES}

    # Registers that an ECO added on the routed database have no stage slack.
    # An endpoint that no stage times is taken as such and left out, and one
    # that only some stages miss still fails.
    added = []
    if final_build != build:
        added = sorted((pin for pin in final if not any(pin in slack for slack in slacks.values())), key=final.get)
        if added:
            print(f"\n{len(added)} endpoints only in {final_build / INPUTS['final']}, left out: "
                  + ", ".join(f"{pin} ({final[pin]:.3f} routed)" for pin in added[:12])
                  + (", ..." if len(added) > 12 else ""))
    worst = sorted((pin for pin in final if pin not in added), key=final.get)[:options.endpoints]
    if len(worst) < options.endpoints:
        fail(f"the routed level has {len(worst)} endpoints, fewer than {options.endpoints}")
    routed = "" if final_build == build else f" in {final_build}"
    print(f"\n{options.level} func {options.corner}: {options.endpoints} endpoints of least routed slack{routed}, "
          f"{final[worst[0]]:.3f} to {final[worst[-1]]:.3f} ns")
    print(f"margins from {options.margins}\n")

    # Required margins (ns), the mean being that of (stage - final)
    print(f"{'':6}{'stage':<7}{'required':>9}{'derived':>9}{'listed':>8}{'mean':>8}  worst endpoint")
    failed = 0
    for stage, slack in slacks.items():
        missing = [pin for pin in worst if pin not in slack]
        if missing:
            print(f"FAIL  {stage:<7} {len(missing)} of the endpoints are not timed at this stage, e.g. {missing[0]}")
            failed += 1
            continue
        excess = {pin: slack[pin] - final[pin] for pin in worst}
        pin = max(excess, key=excess.get)
        required = excess[pin]
        derived = max(0.0, math.ceil(round(required / ROUNDING, 6)) * ROUNDING)
        mean = sum(excess.values()) / len(excess)
        ok = margins[stage] >= required
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {stage:<7}{required:9.3f}{derived:9.2f}{margins[stage]:8.2f}{mean:8.3f}  "
              f"{pin} ({slack[pin]:.3f} at {stage}, {final[pin]:.3f} routed)")

    print(f"\nstage_margins {options.level}: {len(STAGES) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
