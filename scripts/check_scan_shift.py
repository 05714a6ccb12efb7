#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests/scan_shift"
RESULTS = ROOT / "build/fcg_engine/results/asap7/fcg_engine/base"
LOGS = ROOT / "build/fcg_engine/logs/asap7/fcg_engine/base"
CHAINS = 4
PATTERN_CYCLES = 400

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def write_netlist(odb, build):
    netlist = build / "engine_placed.v"
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\nexit\n")
    subprocess.run(["openroad", "-no_init", "-exit", str(script)], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return netlist


# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so their models are made by renaming. The UDPs carry include
# guards, so the copies can be compiled together.
def cell_models(build):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    paths = []
    for name in CELL_FILES:
        text = (source / name).read_text()
        paths.append(source / name)
        for vt in ("L", "SL"):
            path = build / f"{vt}_{name}"
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            paths.append(path)
    return paths


# CHAIN LENGTHS FROM THE STITCHING LOG
def stitched_lengths(log):
    lengths = {}
    pattern = re.compile(r"scan stitch: scan_in\[(\d+)\] to scan_out\[(\d+)\] on \S+, (\d+) flops")
    for line in log.read_text().splitlines():
        match = pattern.search(line)
        if match:
            chain, out, count = (int(group) for group in match.groups())
            if chain != out:
                sys.exit(f"stitching log: scan_in[{chain}] ends at scan_out[{out}]")
            lengths[chain] = count
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"stitching log {log}: found chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


# CHAIN TRACE IN THE NETLIST
def net_name(text):
    return text.strip().lstrip("\\").strip()


def drivers_of(netlist):
    text = netlist.read_text()
    drivers = {}
    for match in re.finditer(r"^ (\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S):
        cell, inst, body = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
        for output in ("Y", "QN", "H", "L"):
            if output in pins:
                drivers[pins[output]] = (cell, inst, pins)
    aliases = {net_name(left): net_name(right)
               for left, right in re.findall(r"^ assign (\S+(?: \[\d+\])?) = (.*?);", text, re.M)}
    return drivers, aliases


def trace_chain(drivers, aliases, chain):
    """Walk back from scan_out to scan_in. Returns (flops, inversions, problem)."""
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = inversions = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen or net not in drivers:
            return flops, inversions, f"net {net} has no buffer, inverter or scan flop driver"
        seen.add(net)
        cell, inst, pins = drivers[net]
        if cell.startswith("SDFH"):
            flops += 1
            inversions += 1
            net = pins["SI"]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            return flops, inversions, f"net {net} is driven by {cell} {inst}"
    return flops, inversions, None


# SHIFT SIMULATION
def simulate(netlist, build, cycles):
    image = build / "scan_shift.vvp"
    trace = build / "scan_shift.trace"
    sources = [BENCH / "scan_shift_tb.sv", BENCH / "macro_stubs.v", netlist] + cell_models(build)
    compile_log = build / "compile.log"
    with compile_log.open("w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + [str(s) for s in sources],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"iverilog failed, see {compile_log}")
    subprocess.run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+trace={trace}"],
                   check=True, stdout=subprocess.DEVNULL)
    rows = []
    for line in trace.read_text().splitlines():
        _, outputs, inputs = line.split()
        rows.append((outputs[::-1], inputs[::-1]))
    return rows


def measured_delay(rows, chain, longest):
    """Smallest delay and polarity that explain every known output, or None."""
    inputs = [row[1][chain] for row in rows]
    outputs = [row[0][chain] for row in rows]
    for delay in range(1, longest + 1):
        for invert in (False, True):
            checked = 0
            for cycle in range(delay, len(rows)):
                expected = inputs[cycle - delay]
                if invert:
                    expected = "1" if expected == "0" else "0"
                if outputs[cycle] != expected:
                    break
                checked += 1
            else:
                if checked:
                    return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the placed engine.")
    parser.add_argument("--odb", type=Path, default=RESULTS / "3_place.odb")
    parser.add_argument("--log", type=Path, default=LOGS / "3_3_place_gp.log", help="log with the stitching lines")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of the one written from --odb")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist from --odb and stop")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    if args.netlist_only:
        print(f"netlist {write_netlist(args.odb, args.build)}")
        return 0

    lengths = stitched_lengths(args.log)
    netlist = args.netlist or write_netlist(args.odb, args.build)
    print(f"netlist {netlist}")

    drivers, aliases = drivers_of(netlist)
    longest = max(lengths.values())
    rows = simulate(netlist, args.build, longest + PATTERN_CYCLES)

    failures = 0
    print("chain  stitched  traced  inversions  first known  delay  polarity  result")
    for chain in range(CHAINS):
        length = lengths[chain]
        flops, inversions, problem = trace_chain(drivers, aliases, chain)
        known = next((cycle for cycle, row in enumerate(rows) if row[0][chain] in "01"), None)
        found = measured_delay(rows, chain, longest + PATTERN_CYCLES // 2)

        reasons = []
        if problem:
            reasons.append(f"trace stops after {flops} flops: {problem}")
        elif flops != length:
            reasons.append(f"netlist holds {flops} flops, the log {length}")
        if found is None:
            reasons.append("scan_out never follows scan_in")
        else:
            delay, invert = found
            if delay != length:
                reasons.append(f"scan_out follows scan_in after {delay} cycles, not {length}")
            if not problem and invert != bool(inversions % 2):
                reasons.append(f"polarity {'inverted' if invert else 'true'} against {inversions} inversions")

        delay_text = f"{found[0]}" if found else "-"
        polarity = ("inverted" if found[1] else "true") if found else "-"
        traced = "-" if problem else f"{flops}"
        result = "FAIL" if reasons else "ok"
        print(f"{chain:5}  {length:8}  {traced:>6}  {inversions:10}  {str(known):>11}  {delay_text:>5}  {polarity:>8}  {result}")
        for reason in reasons:
            print(f"FAIL chain {chain}: {reason}")
        failures += bool(reasons)

    if failures:
        print(f"check_scan_shift: FAIL, {failures} of {CHAINS} chains broken")
        return 1
    print(f"check_scan_shift: PASS, {CHAINS} chains shift {PATTERN_CYCLES} cycles of pattern with the stitched lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
