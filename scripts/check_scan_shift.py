#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests/scan_shift"
PATTERN_CYCLES = 400


def flow_dirs(level):
    work = ROOT / "build" / level
    return work / f"results/asap7/{level}", work / f"logs/asap7/{level}/base"


ENGINE_RESULTS, ENGINE_LOGS = flow_dirs("fcg_engine")
TOP_RESULTS, TOP_LOGS = flow_dirs("ebino_fcg")

# Chains 0 to 31 of the top pass through the engines, four each, in the
# order of the RTL port connections. The stitching log of a level lists only
# its own chains.
LEVELS = {
    "fcg_engine": {"bench": "scan_shift_tb", "chains": 4, "own_from": 0, "cycles": {"core_clk": "cycles"}},
    "ebino_fcg": {"bench": "scan_shift_top_tb", "chains": 35, "own_from": 32,
                  "cycles": {"core_clk": "core_cycles", "pclk": "apb_cycles"}},
}
ENGINE_CHAINS = 4

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def fail(message):
    print(f"check_scan_shift: FAIL, {message}")
    sys.exit(1)


def write_netlist(odb, build, name):
    netlist = build / name
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\nexit\n")
    subprocess.run(["openroad", "-no_init", "-exit", str(script)], check=True,
                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return netlist


# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so their models are made by renaming. The UDPs carry include
# guards, so the copies can be compiled together.
#
# The kit's models have no delays, so a clock that passes more buffers on its
# way to one flop than to the flop ahead of it in a chain reaches it some
# simulation steps later, after the flop ahead has already taken its new
# value: the bit moves two places in one cycle and the chain reads short.
# The sixth pass's core_clk chains 32 and 33 read 3 and 5 cycles short this
# way, at the links into the registers behind the split clock gate, whose
# leaves sit four buffers deeper. Every register and latch output therefore
# gets a clock-to-output delay of 10 ps (the clock still reaches all flops in
# zero time), so that each flop takes the value from before the edge. Hold
# timing is sign-off's to judge; this check judges chain order and length.
SEQUENTIAL_OUTPUT = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")


def cell_models(build):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    paths = []
    for name in CELL_FILES:
        text = (source / name).read_text()
        delayed, count = SEQUENTIAL_OUTPUT.subn(r"buf #(0.01) (\1, \2);", text)
        if name.startswith("asap7sc7p5t_SEQ") and count < 20:
            fail(f"{name}: only {count} register outputs found to delay")
        text = delayed
        path = build / f"R_{name}"
        path.write_text(text)
        paths.append(path)
        for vt in ("L", "SL"):
            path = build / f"{vt}_{name}"
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            paths.append(path)
    return paths


# CHAIN LENGTHS FROM THE STITCHING LOG
def stitched_chains(log, chains):
    """Map chain number to (clock, flops) for every stitching line of the log."""
    found = {}
    pattern = re.compile(r"scan stitch: scan_in\[(\d+)\] to scan_out\[(\d+)\] on (\S+), (\d+) flops")
    for line in log.read_text().splitlines():
        match = pattern.search(line)
        if match:
            chain, out, clock, count = match.groups()
            if chain != out:
                fail(f"stitching log {log}: scan_in[{chain}] ends at scan_out[{out}]")
            found[int(chain)] = (clock, int(count))
    if sorted(found) != list(chains):
        fail(f"stitching log {log}: found chains {sorted(found)}, expected {chains[0]} to {chains[-1]}")
    return found


# CHAIN TRACE IN THE NETLIST
def net_name(text):
    return text.strip().lstrip("\\").strip()


def drivers_of(netlist):
    """Map each net to its driving cell. A block instance drives its scan_out bits."""
    text = netlist.read_text()
    drivers = {}
    for match in re.finditer(r"^ (\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S):
        cell, inst, body = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
        for pin, bus in re.findall(r"\.(\w+)\(\{(.*?)\}\)", body, re.S):
            bits = bus.split(",")
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(net)
        for output in ("Y", "QN", "H", "L"):
            if output in pins:
                drivers[pins[output]] = (cell, inst, pins)
        for pin, net in pins.items():
            if pin.startswith("scan_out["):
                drivers[net] = (cell, inst, pins)
    aliases = {net_name(left): net_name(right)
               for left, right in re.findall(r"^ assign (\S+(?: \[\d+\])?) = (.*?);", text, re.M)}
    return drivers, aliases


def scan_flop_count(netlist):
    """Scan flops of the netlist, and of them the spare flops (release 1.4),
    which are on no chain by design: their clock, data, scan input and scan
    enable are tied (spare cell note "Spare cells")."""
    names = re.findall(r"^ SDFH\w* \\?(\S+)", netlist.read_text(), re.M)
    spares = sum(1 for name in names if name.startswith("spare_"))
    return len(names) - spares, spares


class Trace:
    """Walk of one chain from scan_out back to its scan_in port."""

    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.own_flops = 0  # outside any engine
        self.own_names = []
        self.through = []
        self.problem = None
        self.start = None


def walk(drivers, aliases, port, engine=None):
    """Walk back from the output port. An engine instance is crossed with the
    engine's own trace of the same chain bit."""
    trace = Trace()
    net = aliases.get(port, port)
    seen = set()
    while not re.fullmatch(r"scan_in\[\d+\]", net):
        if net in seen or net not in drivers:
            trace.problem = f"net {net} has no buffer, inverter, scan flop or engine driver"
            return trace
        seen.add(net)
        cell, inst, pins = drivers[net]
        if cell.startswith("SDFH"):
            trace.flops += 1
            trace.inversions += 1
            trace.own_flops += 1
            trace.own_names.append(inst)
            net = pins["SI"]
        elif cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            trace.inversions += 1
            net = pins["A"]
        elif engine is not None and cell == "fcg_engine":
            pin = next(pin for pin, pin_net in pins.items() if pin.startswith("scan_out[") and pin_net == net)
            bit = int(pin[len("scan_out["):-1])
            inner = engine(bit)
            trace.through.append(f"{inst}/{bit}")
            trace.flops += inner.flops
            trace.inversions += inner.inversions
            if inner.problem or inner.start != f"scan_in[{bit}]":
                trace.problem = f"inside {inst}: {inner.problem or f'scan_out[{bit}] comes from {inner.start}'}"
                return trace
            net = pins.get(f"scan_in[{bit}]", "")
        else:
            trace.problem = f"net {net} is driven by {cell} {inst}"
            return trace
    trace.start = net
    return trace


# SHIFT SIMULATION
def simulate(level, netlists, build, cycles):
    bench = LEVELS[level]["bench"]
    image = build / "scan_shift.vvp"
    trace = build / "scan_shift.trace"
    sources = [BENCH / f"{bench}.sv", BENCH / "macro_stubs.v"] + netlists + cell_models(build)
    compile_log = build / "compile.log"
    with compile_log.open("w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", bench, "-o", str(image)] + [str(s) for s in sources],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f"iverilog failed, see {compile_log}")
    if trace.exists():
        trace.unlink()
    plusargs = [f"+trace={trace}"]
    plusargs += [f"+{LEVELS[level]['cycles'][clock]}={count}" for clock, count in cycles.items()]
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, stdout=subprocess.DEVNULL)
    if result.returncode or not trace.exists():
        fail(f"vvp failed with status {result.returncode}")

    # The engine bench writes no clock name, it shifts on core_clk only.
    rows = {clock: [] for clock in cycles}
    for line in trace.read_text().splitlines():
        fields = line.split()
        clock = fields[0] if len(fields) == 4 else "core_clk"
        outputs, inputs = fields[-2:]
        rows.setdefault(clock, []).append((outputs[::-1], inputs[::-1]))
    for clock, count in cycles.items():
        if len(rows[clock]) != count:
            fail(f"trace holds {len(rows[clock])} {clock} cycles, expected {count}")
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
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the engine or the top.")
    parser.add_argument("--level", choices=sorted(LEVELS), default="fcg_engine")
    parser.add_argument("--odb", type=Path, help="write the netlist from this database (engine default: placed)")
    parser.add_argument("--log", type=Path, help="log with the stitching lines of the level")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of one written from --odb")
    parser.add_argument("--engine-netlist", type=Path, default=ENGINE_RESULTS / "eco/6_final.v",
                        help="engine netlist under the top")
    parser.add_argument("--engine-log", type=Path, default=ENGINE_LOGS / "3_3_place_gp.log",
                        help="engine log with the stitching lines, for the top")
    parser.add_argument("--log-db", type=Path,
                        help="global placement database of the run that wrote --log, where that run is not "
                             "the netlist's own")
    parser.add_argument("--db", type=Path, help="global placement database of the netlist's own run "
                        "(default: the level's)")
    parser.add_argument("--engine-log-db", type=Path,
                        help="global placement database of the run that wrote --engine-log, where that run is "
                             "not the engine netlist's own")
    parser.add_argument("--engine-db", type=Path, default=ENGINE_RESULTS / "base/3_3_place_gp.odb",
                        help="global placement database of the engine netlist's own run")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist from --odb and stop")
    args = parser.parse_args()

    level = args.level
    top = level == "ebino_fcg"
    chains = LEVELS[level]["chains"]
    if top:
        args.log = args.log or TOP_LOGS / "3_3_place_gp.log"
        if not args.odb and not args.netlist:
            args.netlist = TOP_RESULTS / "eco/6_final.v"
    else:
        args.log = args.log or ENGINE_LOGS / "3_3_place_gp.log"
        args.odb = args.odb or ENGINE_RESULTS / "base/3_place.odb"
    placed_name = "top_placed.v" if top else "engine_placed.v"

    args.build.mkdir(parents=True, exist_ok=True)
    if args.netlist_only:
        print(f"netlist {write_netlist(args.odb, args.build, placed_name)}")
        return 0

    inputs = [args.log] + ([args.engine_log, args.engine_netlist] if top else [])
    inputs += [args.netlist] if args.netlist else [args.odb]
    missing = [str(path) for path in inputs if not path.exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # EXPECTED LENGTHS
    stitched = stitched_chains(args.log, list(range(LEVELS[level]["own_from"], chains)))
    netlist = args.netlist or write_netlist(args.odb, args.build, placed_name)
    print(f"netlist {netlist}")

    # A stitching log written after the netlist belongs to a later run of the
    # flow, whose lengths need not hold for this netlist.
    # A log from another run stands only where that run's global placement,
    # which stitches the chains, is byte for byte the netlist run's own.
    pairs = [(args.log, netlist)] + ([(args.engine_log, args.engine_netlist)] if top else [])
    level_db = args.db or (TOP_RESULTS if top else ENGINE_RESULTS) / "base/3_3_place_gp.odb"
    same = [(args.log_db, level_db, args.log)] + ([(args.engine_log_db, args.engine_db, args.engine_log)] if top else [])
    for index, (log_db, own_db, log) in reversed(list(enumerate(same))):
        if not log_db:
            continue
        for path in (log_db, own_db):
            if not path.exists():
                fail(f"missing {path}")
        digests = [hashlib.sha1(path.read_bytes()).hexdigest() for path in (log_db, own_db)]
        if digests[0] != digests[1]:
            fail(f"stitching log {log} comes from a placement ({log_db}, {digests[0][:12]}) other than "
                 f"the netlist's ({own_db}, {digests[1][:12]})")
        print(f"stitching log {log} from another run with the same global placement (sha1 {digests[0][:12]})")
        del pairs[index]
    for log, design in pairs:
        if log.stat().st_mtime > design.stat().st_mtime:
            fail(f"stitching log {log} is newer than {design}, they come from different runs")

    # CHAIN TRACES
    drivers, aliases = drivers_of(netlist)
    netlist_flops, spare_flops = scan_flop_count(netlist)
    if spare_flops:
        print(f"spare flops: {spare_flops} in {netlist.name}, on no chain by design (inputs tied), not counted")
    netlists = [netlist]

    engine = None
    if top:
        engine_stitched = stitched_chains(args.engine_log, list(range(ENGINE_CHAINS)))
        engine_drivers, engine_aliases = drivers_of(args.engine_netlist)
        print(f"engine netlist {args.engine_netlist}")
        netlists.append(args.engine_netlist)
        engine_traces = {}

        def engine(bit):
            if bit not in engine_traces:
                engine_traces[bit] = walk(engine_drivers, engine_aliases, f"scan_out[{bit}]")
            return engine_traces[bit]

    traces = {chain: walk(drivers, aliases, f"scan_out[{chain}]", engine) for chain in range(chains)}
    expected = {}
    for chain in range(chains):
        if chain in stitched:
            expected[chain] = stitched[chain]
        else:
            clock, flops = engine_stitched[chain % ENGINE_CHAINS]
            expected[chain] = (clock, flops + traces[chain].own_flops)

    # SIMULATION, ONE PHASE PER SCAN CLOCK
    cycles = {}
    for clock, flops in expected.values():
        cycles[clock] = max(cycles.get(clock, 0), flops + PATTERN_CYCLES)
    rows = simulate(level, netlists, args.build, cycles)

    failures = 0
    print("chain  clock     through       stitched  traced  inversions  first known  delay  polarity  result")
    for chain in range(chains):
        clock, length = expected[chain]
        trace = traces[chain]
        phase = rows[clock]
        known = next((cycle for cycle, row in enumerate(phase) if row[0][chain] in "01"), None)
        found = measured_delay(phase, chain, cycles[clock] - PATTERN_CYCLES // 2)

        reasons = []
        through = ",".join(trace.through) or "-"
        if chain not in stitched and through != f"u_engine_{chain // ENGINE_CHAINS}/{chain % ENGINE_CHAINS}":
            reasons.append(f"passes {through}, not engine chain {chain % ENGINE_CHAINS} of u_engine_{chain // ENGINE_CHAINS}")
        if trace.problem:
            reasons.append(f"trace stops after {trace.flops} flops: {trace.problem}")
        elif trace.start != f"scan_in[{chain}]":
            reasons.append(f"trace from scan_out[{chain}] arrives at {trace.start}")
        elif trace.flops != length:
            reasons.append(f"netlist holds {trace.flops} flops, the logs {length}")
        if found is None:
            reasons.append("scan_out never follows scan_in")
        else:
            delay, invert = found
            if delay != length:
                reasons.append(f"scan_out follows scan_in after {delay} cycles, not {length}")
            if not trace.problem and invert != bool(trace.inversions % 2):
                reasons.append(f"polarity {'inverted' if invert else 'true'} against {trace.inversions} inversions")

        delay_text = f"{found[0]}" if found else "-"
        polarity = ("inverted" if found[1] else "true") if found else "-"
        traced = "-" if trace.problem else f"{trace.flops}"
        result = "FAIL" if reasons else "ok"
        print(f"{chain:5}  {clock:8}  {through:12}  {length:8}  {traced:>6}  {trace.inversions:10}  "
              f"{str(known):>11}  {delay_text:>5}  {polarity:>8}  {result}")
        for reason in reasons:
            print(f"FAIL chain {chain}: {reason}")
        failures += bool(reasons)

    # Every scan flop of the netlist must sit on one of its chains, or be a
    # copy of one that does: the same clock, data, scan input and scan
    # enable, so that it loads what that flop loads in every mode and the
    # chains keep their content and length. A broken trace already fails its
    # chain.
    on_chains = sum(trace.own_flops for trace in traces.values())
    chained = {name for trace in traces.values() for name in trace.own_names}
    scan_flops = {inst: pins for cell, inst, pins in drivers.values() if cell.startswith("SDFH")}
    inputs = {tuple(pins.get(pin) for pin in ("CLK", "D", "SI", "SE")): inst
              for inst, pins in scan_flops.items() if inst in chained}
    copies = {inst: inputs[key] for inst, pins in scan_flops.items() if inst not in chained
              for key in [tuple(pins.get(pin) for pin in ("CLK", "D", "SI", "SE"))] if key in inputs}
    for copy, original in sorted(copies.items()):
        print(f"copy {copy} of chain flop {original}: same clock, data, scan input and scan enable")
    unchained = (netlist_flops != on_chains + len(copies)
                 and not any(trace.problem for trace in traces.values()))
    if unchained:
        print(f"FAIL flops: the netlist holds {netlist_flops} scan flops, its chains {on_chains} and "
              f"{len(copies)} copies of chain flops")

    if failures or unchained:
        print(f"check_scan_shift: FAIL, {failures} of {chains} chains broken")
        return 1
    shifted = ", ".join(f"{count} {clock}" for clock, count in cycles.items())
    print(f"check_scan_shift: PASS, {chains} chains shift with the stitched lengths ({shifted} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
