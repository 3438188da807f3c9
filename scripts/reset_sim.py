#!/usr/bin/env python3
# ============================================================================
# reset_sim.py
# Four-state reset simulation of the top in Icarus
# ============================================================================
#
# Run from the repository root:
#   python3 scripts/reset_sim.py rtl|elaborated|netlist [--case FILE]
#       [--design FILE] [--netlist TOP PARTITION] [--out DIR] [--group-mask] [--chains N]
#       [--no-scan-out]

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/reset/reset_tb.sv"
OUT   = ROOT / "build/reset_sim"

COMPILE_SECONDS = 900
RUN_SECONDS     = 1800

TOP_NETLIST       = ROOT / "build/pixel_periphery/1_synth.v"
PARTITION_NETLIST = ROOT / "build/column_group/1_synth.v"


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL  setup  PDK_ROOT is not set")
    folder = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]
    for path in models:
        if not path.is_file():
            sys.exit(f"FAIL  setup  {path} is missing")
    return models


def sram_models():
    return sorted((ROOT / "tb/models").glob("*.v"))


def design_files(path):
    design = json.loads((ROOT / path).read_text())
    return [ROOT / name for name in design["files"]]


def run(command, log, seconds):
    """Runs a tool into its log; a time-out or a non-zero exit is a failure."""
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=seconds)
    except subprocess.TimeoutExpired:
        return f"timed out after {seconds} s"
    if result.returncode != 0:
        return f"exit status {result.returncode}"
    return None


def tool_failure(step, reason, log):
    lines = [line for line in Path(log).read_text(errors="replace").splitlines()
             if "sorry: constant selects" not in line]
    for line in lines[-12:]:
        print(f"  {line}")
    print(f"FAIL  {step}  {reason} (log {log.relative_to(ROOT)})")
    print("reset_sim: 0 passed, 1 failed")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Broken copies for the must-fail case
# ----------------------------------------------------------------------------

def apply_case(case_path, files, work):
    """Copies the case's file under build/ with its text removed, once."""
    case = tomllib.loads(Path(case_path).read_text())
    target = (ROOT / case["file"]).resolve()

    # A patched copy of the RTL keeps the released file's path below its own
    # folder, so the case names the same file in both
    if target not in files:
        matches = [path for path in files if path.as_posix().endswith("/" + case["file"])]
        if len(matches) != 1:
            sys.exit(f"FAIL  case  {case['file']} is not in the file list")
        target = matches[0]
    text = target.read_text()
    if text.count(case["remove"]) != 1:
        sys.exit(f"FAIL  case  the text to remove is not found exactly once in {case['file']}")
    copy = work / target.name
    copy.write_text(text.replace(case["remove"], "", 1))
    print(f"case: {case_path}, {target.relative_to(ROOT)} copied to {copy.relative_to(ROOT)} with the text removed")
    return [copy if path == target else path for path in files]


# ----------------------------------------------------------------------------
# Sources by mode
# ----------------------------------------------------------------------------

def elaborate(files, work):
    """RTL as Yosys elaborates it, since Icarus cannot read all of it."""
    netlist = work / "elaborated.v"
    kit_blackbox = kit_models()[1].with_name("sky130_fd_sc_hd__blackbox.v")
    script = "; ".join([
        "read_verilog -lib " + " ".join(str(path) for path in sram_models()),
        f"read_verilog -lib {kit_blackbox}",
        "read_slang --ignore-assertions --keep-hierarchy --top pixel_periphery "
        + " ".join(str(path) for path in files),
        "hierarchy -top pixel_periphery",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ])
    log = work / "yosys.log"
    failure = run(["yosys", "-q", "-p", script], log, COMPILE_SECONDS)
    if failure:
        tool_failure("elaborate", failure, log)
    return [netlist]


def sources(mode, case, work, design, netlists):
    if mode == "netlist":
        if case:
            sys.exit("FAIL  case  cases apply to rtl and elaborated runs only")
        netlists = [ROOT / path for path in netlists]
        for path in netlists:
            if not path.is_file():
                print(f"FAIL  netlist  {path.relative_to(ROOT)} is missing")
                print("reset_sim: 0 passed, 1 failed")
                sys.exit(1)
        return netlists
    files = design_files(design)
    if case:
        files = apply_case(case, files, work)
    if mode == "elaborated":
        return elaborate(files, work)
    return files


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["rtl", "elaborated", "netlist"])
    parser.add_argument("--case", help="TOML file naming a reset term to remove")
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--netlist", nargs=2, metavar=("TOP", "PARTITION"),
                        default=[TOP_NETLIST.relative_to(ROOT), PARTITION_NETLIST.relative_to(ROOT)],
                        help="netlists of the top and the partition for the netlist run")
    parser.add_argument("--out", type=Path, default=OUT, help="folder of the runs")
    parser.add_argument("--group-mask", action="store_true", help="read GROUP_MASK after reset, expecting 0")
    parser.add_argument("--chains", type=int, help="scan_out bits watched, instead of the bench's own count")
    parser.add_argument("--no-scan-out", action="store_true", help="leave scan_out unwatched")
    args = parser.parse_args()

    name = args.mode + ("-" + Path(args.case).stem if args.case else "")
    work = (ROOT / args.out) / name
    work.mkdir(parents=True, exist_ok=True)

    design = sources(args.mode, args.case, work, args.design, args.netlist)

    # The kit's clock gate is the only cell model the RTL needs. Flops in the
    # netlists get a 1 ns clock-to-Q and gates none, so gated clocks never race
    # the data they capture.
    image = work / "reset_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
               "-s", "reset_tb", "-o", str(image)]
    if args.group_mask:
        command.append("-DGROUP_MASK")
    if args.chains:
        command.append(f"-Preset_tb.CHAINS={args.chains}")

    # A stitched netlist drives scan_out from the last flop of each chain,
    # which may have no reset, so scan_out is watched before stitching only
    if args.no_scan_out:
        command.append("-Preset_tb.WATCH_SCAN_OUT=0")
    command += [str(path) for path in kit_models() + sram_models() + design + [BENCH]]
    log = work / "compile.log"
    failure = run(command, log, COMPILE_SECONDS)
    if failure:
        tool_failure("compile", failure, log)

    log = work / "sim.log"
    failure = run(["vvp", "-n", str(image)], log, RUN_SECONDS)
    if failure:
        tool_failure("simulate", failure, log)

    text = log.read_text(errors="replace")
    if "RESET_TB DONE" not in text:
        tool_failure("simulate", "the bench did not finish", log)

    results = [line for line in text.splitlines() if re.match(r"^(PASS|FAIL)  ", line)]
    for line in results:
        print(line)
    failed = sum(line.startswith("FAIL") for line in results)
    print(f"reset_sim {args.mode}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
