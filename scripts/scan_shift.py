#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a level
# ============================================================================
#
# Run from the repository root:
#   python3 scripts/scan_shift.py column_group|pixel_periphery [--netlist FILE] [--case FILE]
#       [--reference FILE] [--out DIR]

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
OUT   = ROOT / "build/scan_shift"

PARTITION = "column_group"
TOP       = "pixel_periphery"

COMPILE_SECONDS = 900
RUN_SECONDS     = 1800

# Latest database first
STAGES = ["6_final", "5_route", "4_cts", "3_place"]

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s[e]?df\w*_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf)\w*_\d+$")
BUFFER    = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|bufbuf)_\d+$")
INVERTER  = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")


class CheckFailed(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

class Module:
    def __init__(self, name):
        self.name      = name
        self.ranges    = {}
        self.ports     = {}
        self.instances = []
        self.aliases   = []


def read_netlist(path):
    """Modules of a structural netlist, as written by OpenROAD or Yosys."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.DOTALL):
        module = Module(match[1])
        for statement in match[3].split(";"):
            read_statement(module, statement.strip())
        modules[module.name] = module
    return modules


def read_statement(module, statement):
    if not statement:
        return
    keyword = statement.split(None, 1)[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        body = statement[len(keyword):].strip()
        width = re.match(r"^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$", body, re.DOTALL)
        bounds = None
        if width:
            bounds = (int(width[1]), int(width[2]))
            body = width[3]
        for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", body):
            name = name.lstrip("\\") if name.startswith("\\") else name
            module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
        return
    if keyword == "assign":
        left, right = statement[len(keyword):].split("=", 1)
        module.aliases.append((left.strip(), right.strip()))
        return
    match = re.match(r"^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
    if not match:
        raise CheckFailed(f"unread statement in {module.name}: {statement[:80]}")
    pins = {}
    for pin, expression in re.findall(r"\.(\\\S+\s|\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match[3]):
        pins[pin.strip().lstrip("\\")] = expression.strip()
    module.instances.append((match[1], match[2].lstrip("\\"), pins))


def expression_bits(module, expression):
    """Bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits += expression_bits(module, part)
        return bits
    constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant[1])
        value = int(constant[3].replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant[2]])
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    if expression.startswith("\\"):
        return ["\\" + expression[1:].strip()]
    select = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]$", expression)
    if select:
        high = int(select[2])
        low = int(select[3]) if select[3] is not None else high
        step = -1 if high >= low else 1
        return [f"{select[1]}[{index}]" for index in range(high, low + step, step)]
    bounds = module.ranges.get(expression)
    if bounds is None:
        return [expression]
    step = -1 if bounds[0] >= bounds[1] else 1
    return [f"{expression}[{index}]" for index in range(bounds[0], bounds[1] + step, step)]


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def port_bits(module, name):
    """Bit nets of one port, index 0 first."""
    bounds = module.ranges.get(name)
    if bounds is None:
        return [name]
    low, high = min(bounds), max(bounds)
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# ============================================================================
# Chain trace
# ============================================================================

def trace_chains(module, blocks):
    """Follows every scan_in bit through SCD/Q, buffers and partitions.

    blocks maps a hardened module's name to its own chain lengths, so that a
    partition instance passes scan_in[k] to scan_out[k] over that many flops.
    """
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module.aliases:
        for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
            if find(target) != find(source):
                alias[find(target)] = find(source)

    sinks = defaultdict(list)
    scan_flops = []
    plain_flops = []
    for cell, name, pins in module.instances:
        connection = {pin: [find(net) for net in expression_bits(module, expression)]
                      for pin, expression in pins.items()}
        if SCAN_FLOP.match(cell):
            scan_flops.append(name)
            for net in connection.get("SCD", []):
                sinks[net].append(("flop", name, connection.get("Q", [None])[0]))
        elif PLAIN_FLOP.match(cell):
            plain_flops.append(name)
        elif BUFFER.match(cell) or INVERTER.match(cell):
            output = connection.get("X") or connection.get("Y") or [None]
            for net in connection.get("A", []):
                sinks[net].append(("buffer" if BUFFER.match(cell) else "inverter", name, output[0]))
        elif cell in blocks:
            inputs = list(reversed(connection.get("scan_in", [])))
            outputs = list(reversed(connection.get("scan_out", [])))
            for index, net in enumerate(inputs):
                sinks[net].append(("block", f"{name}/scan_in[{index}]",
                                   (outputs[index] if index < len(outputs) else None,
                                    blocks[cell][index] if index < len(blocks[cell]) else None)))

    outputs = {find(net): index for index, net in enumerate(port_bits(module, "scan_out"))}
    chains = []
    on_chain = set()
    for index, start in enumerate(port_bits(module, "scan_in")):
        net, inverted, flops, problem, visited = find(start), 0, [], None, set()
        while problem is None:
            if net in visited:
                problem = f"loops back at {net}"
                break
            visited.add(net)
            targets = []
            frontier = [(net, 0)]
            while frontier:
                current, flips = frontier.pop()
                for kind, name, onward in sinks.get(current, []):
                    if kind in ("buffer", "inverter"):
                        if onward is not None:
                            frontier.append((find(onward), flips + (kind == "inverter")))
                    else:
                        targets.append((kind, name, onward, flips))
                if current in outputs:
                    targets.append(("port", f"scan_out[{outputs[current]}]", outputs[current], flips))
            if not targets:
                problem = f"reaches no flop and no scan_out after {len(flops)} flops"
            elif len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:3])
                problem = f"branches to {names} after {len(flops)} flops"
            else:
                kind, name, onward, flips = targets[0]
                inverted ^= flips & 1
                if kind == "port":
                    if onward != index:
                        problem = f"ends at scan_out[{onward}]"
                    break
                if kind == "flop":
                    flops.append(name)
                    on_chain.add(name)
                    if onward is None:
                        problem = f"{name} has no Q net"
                    else:
                        net = find(onward)
                else:
                    onward_net, block_length = onward
                    if onward_net is None or block_length is None:
                        problem = f"{name} has no chain behind it"
                    else:
                        flops += [name] * block_length
                        net = find(onward_net)
        chains.append({"length": len(flops), "inverted": inverted, "problem": problem, "flops": flops})
    unchained = [name for name in scan_flops if name not in on_chain]
    return chains, unchained, plain_flops


def flow_report(level):
    """Chain sizes that the flow's stitch step printed, by chain index."""
    log = ROOT / f"build/{level}/logs/3_place.log"
    if not log.is_file():
        return {}
    return {int(index): int(count)
            for index, count in re.findall(r"^scan chain (\d+)\b[^:\n]*: (\d+) flops", log.read_text(), re.MULTILINE)}


# ============================================================================
# Netlists
# ============================================================================

def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def run(command, log, seconds):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=seconds)
    except subprocess.TimeoutExpired:
        return f"timed out after {seconds} s"
    if result.returncode != 0:
        return f"exit status {result.returncode}"
    return None


def level_netlist(level, work):
    """The level's final netlist, or one written from its latest database."""
    final = ROOT / f"build/{level}/6_final.v"
    if final.is_file():
        return final
    for stage in STAGES:
        database = ROOT / f"build/{level}/{stage}.odb"
        if database.is_file():
            netlist = work / f"{level}_{stage}.v"
            script = work / f"write_{level}.tcl"
            script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
            failure = run(["openroad", "-no_init", "-exit", str(script)], work / f"write_{level}.log", 600)
            if failure or not netlist.is_file():
                raise CheckFailed(f"write_verilog from {shown(database)}: {failure}")
            return netlist
    raise CheckFailed(f"no netlist or placed database for {level} under build/{level}")


def case_plusargs(case_path):
    """Bench arguments that a case file sets (scan_en_delay: a late scan_en)."""
    if not case_path:
        return []
    case = tomllib.loads(Path(case_path).read_text())
    if "scan_en_delay" in case:
        print(f"case: {case_path}, scan_en changes {case['scan_en_delay']} ns after the falling edge")
        return [f"+scan_en_delay={float(case['scan_en_delay'])}"]
    return []


def break_chain(case_path, netlist, chains, work):
    """Ties one SCD pin of a run-time copy, as the case file says."""
    case = tomllib.loads(Path(case_path).read_text())
    if "instance" in case:
        found = [(index, chain["flops"].index(case["instance"]))
                 for index, chain in enumerate(chains) if case["instance"] in chain["flops"]]
        if not found:
            raise CheckFailed(f"case: {case['instance']} is on no chain")
        case["chain"], case["position"] = found[0]
    if "chain" not in case:
        return netlist
    flops = chains[case["chain"]]["flops"]
    if case["position"] >= len(flops):
        raise CheckFailed(f"case: chain {case['chain']} has {len(flops)} flops")
    victim = flops[case["position"]]
    text = Path(netlist).read_text()
    head = re.search(r"\s\\?" + re.escape(victim) + r"\s*\(", text)
    if head is None:
        raise CheckFailed(f"case: instance {victim} not found")
    pin = re.compile(r"\.SCD\(([^()]*)\)")
    match = pin.search(text, head.end())
    text = text[:match.start()] + f".SCD({case['tie']})" + text[match.end():]
    copy = work / "broken.v"
    copy.write_text(text)
    print(f"case: {case_path}, SCD of {victim} (chain {case['chain']}, flop {case['position']}) "
          f"tied to {case['tie']} in {shown(copy)}")
    return copy


# ============================================================================
# Main
# ============================================================================

def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailed("PDK_ROOT is not set")
    folder = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    return [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]


def compare_chains(chains, reference):
    """Chains against a reference netlist's: each must hold the reference
    chain's flops in the same order, with only flops that the reference lacks
    added."""
    known = {flop for chain in reference for flop in chain["flops"]}
    failures = []
    if len(chains) != len(reference):
        return [f"{len(chains)} chains, {len(reference)} in the reference"]
    for index, (chain, old) in enumerate(zip(chains, reference)):
        if chain["problem"] or old["problem"]:
            continue
        added = [flop for flop in chain["flops"] if flop not in known]
        kept = [flop for flop in chain["flops"] if flop in known]
        if kept != old["flops"]:
            failures.append(f"chain {index}: the reference chain's flops are not kept in order")
        elif added:
            print(f"reference chain {index:2d}: {old['length']} to {chain['length']} flops, "
                  f"{len(added)} added: {', '.join(added)}")
    return failures


def check(args):
    work = ROOT / args.out / (args.level + ("-" + Path(args.case).stem if args.case else ""))
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    passes = []

    # Partition first, since the top passes its chains through it
    partition_file = level_netlist(PARTITION, work)
    if args.level == PARTITION and args.netlist:
        partition_file = Path(args.netlist).absolute()
    print(f"netlist {PARTITION}: {shown(partition_file)}")
    partition = read_netlist(partition_file).get(PARTITION)
    if partition is None:
        raise CheckFailed(f"no module {PARTITION} in {partition_file}")
    partition_chains, unchained, plain = trace_chains(partition, {})

    if args.level == PARTITION:
        top_file, chains = partition_file, partition_chains
        if args.case:
            top_file = break_chain(args.case, partition_file, chains, work)
            partition_file = top_file
            chains, unchained, plain = trace_chains(read_netlist(top_file)[PARTITION], {})
        files = [top_file]
        report = flow_report(PARTITION)
    else:
        if any(chain["problem"] for chain in partition_chains) or unchained or plain:
            failures.append(f"{PARTITION} chains are broken, so the partition chains of the top are too")
        top_file = Path(args.netlist).absolute() if args.netlist else level_netlist(TOP, work)
        print(f"netlist {TOP}: {shown(top_file)}")
        top = read_netlist(top_file).get(TOP)
        if top is None:
            raise CheckFailed(f"no module {TOP} in {top_file}")
        if args.case:
            chains, _, _ = trace_chains(top, {PARTITION: [chain["length"] for chain in partition_chains]})
            top_file = break_chain(args.case, top_file, chains, work)
            top = read_netlist(top_file)[TOP]
        chains, unchained, plain = trace_chains(
            top, {PARTITION: [chain["length"] for chain in partition_chains]})
        files = [top_file, partition_file]

        if args.reference:
            print(f"reference {TOP}: {shown(args.reference)}")
            reference = read_netlist(args.reference).get(TOP)
            if reference is None:
                raise CheckFailed(f"no module {TOP} in {args.reference}")
            reference_chains, _, _ = trace_chains(
                reference, {PARTITION: [chain["length"] for chain in partition_chains]})
            differences = compare_chains(chains, reference_chains)
            failures += differences
            if not differences:
                added = sum(chain["length"] for chain in chains) - sum(chain["length"] for chain in reference_chains)
                passes.append(f"PASS  reference  every chain keeps the reference's flops in order, {added} flops added")

        # The top's stitch report counts only the top's own flops
        report = {}

    # ------------------------------------------------------------------------
    # Structure
    # ------------------------------------------------------------------------

    if not chains:
        failures.append("no scan_in port")
    if plain:
        failures.append(f"{len(plain)} flops without scan (first {plain[0]}): netlist not scan-inserted")
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain (first {unchained[0]})")

    lengths = []
    for index, chain in enumerate(chains):
        expected = report.get(index, chain["length"])
        if chain["problem"]:
            failures.append(f"chain {index}: {chain['problem']}")
        if index in report and report[index] != chain["length"] and not chain["problem"]:
            failures.append(f"chain {index}: {chain['length']} flops traced, {report[index]} in the flow's report")
        if not chain["problem"] or index in report:
            lengths.append((expected, chain["inverted"]))
        else:
            lengths.append((0, 0))
        print(f"trace chain {index:2d}: {chain['length']:4d} flops"
              + (f", flow report {report[index]}" if index in report else "")
              + (f"  {chain['problem']}" if chain["problem"] else ""))

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    chain_file = work / "chains.txt"
    chain_file.write_text("".join(f"{length} {inverted}\n" for length, inverted in lengths))

    image = work / "scan_shift_tb.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", f"-DCHAINS={len(chains)}",
               "-s", "scan_shift_tb", "-o", str(image)]
    if args.level == TOP:
        command.append("-DTOP_LEVEL")
    command += [str(path) for path in kit_models() + sorted((ROOT / "tb/models").glob("*.v")) + files + [BENCH]]
    failure = run(command, work / "compile.log", COMPILE_SECONDS)
    if failure:
        raise CheckFailed(f"iverilog: {failure} (log {shown(work / 'compile.log')})")

    log = work / "sim.log"
    failure = run(["vvp", "-n", str(image), f"+chains={chain_file}"] + case_plusargs(args.case), log, RUN_SECONDS)
    text = log.read_text(errors="replace")
    if failure or "SCAN_SHIFT_TB DONE" not in text:
        raise CheckFailed(f"simulation did not finish: {failure or 'no end line'} "
                          f"(log {shown(log)})")

    results = [line for line in text.splitlines() if re.match(r"^(PASS|FAIL)  ", line)]
    for line in results + passes:
        print(line)
    for problem in failures:
        print(f"FAIL  structure  {problem}")
    failed = sum(line.startswith("FAIL") for line in results) + len(failures)
    print(f"scan_shift {args.level}: {len(results) + len(passes) + len(failures) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("--netlist", help="netlist of the level, instead of the flow's latest")
    parser.add_argument("--case", help="TOML file naming one SCD pin to tie, or a scan_en delay")
    parser.add_argument("--reference", type=Path, help="top netlist whose chains the traced ones must extend")
    parser.add_argument("--out", type=Path, default=OUT, help="folder of the runs")
    args = parser.parse_args()
    try:
        return check(args)
    except CheckFailed as error:
        print(f"FAIL  {args.level}  {error}")
        print(f"scan_shift {args.level}: 0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
