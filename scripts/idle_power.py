#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HELPERS = ROOT / "scripts/idle_power"
BENCH = ROOT / "tests/idle_power/idle_power_tb.sv"
RELEASE_BENCHES = ROOT / "tests/idle_power_eco"
RESULTS = ROOT / "build/fcg_engine/results/asap7/fcg_engine/base"
TOP_ECO = ROOT / "build/ebino_fcg/results/asap7/ebino_fcg/eco"
ENGINE_VIEWS = ROOT / "build/fcg_engine/views"
LIBRARY = ROOT / "build/platform/asap7/lib/NLDM"
MACROS = ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"]
LIMIT_PERCENT = 15.0
ENGINES = 8
COVERAGE_PERCENT = 90.0

# Run cycles count from the rise of ctl_run. One window is a whole frame
# period at ratio 8 (224 samples of R * P = 48 cycles), so the full load
# holds every frame of the six processes and the idle time between them.
# The epoch comes shortly before the freeze and commits 32 updates on, so
# the freeze leaves it pending. The ready falls with the freeze, while gains
# are still in flight, because a lane that is already empty does not stall.
WINDOW = 10752
WORKLOADS = {
    "full": ["+window_at=1000"],
    "idle": ["+freeze_at=1000", "+window_at=2500"],
    "epoch": ["+freeze_at=1000", "+epoch_at=996", "+window_at=2500"],
    "stall": ["+freeze_at=1000", "+stall_at=1000", "+window_at=2500"],
    "stall_early": ["+freeze_at=1000", "+stall_at=960", "+window_at=2500"],
    "stall_released": ["+freeze_at=1000", "+stall_at=1000", "+release_at=1400", "+window_at=2500"],
}

# At the top, run cycles count from the fall of seq_freeze, and the full-load
# window must end inside the 4,096 golden gains per engine of its case. The
# top's own logic has no frame period, so a shorter window will do.
TOP_WINDOW = 3072
TOP_WORKLOADS = {
    "full": ["+window_at=1000"],
    "idle": ["+freeze_at=1000", "+window_at=2500"],
    "epoch": ["+freeze_at=1000", "+epoch_at=980", "+window_at=2500"],
    "stall_all": ["+freeze_at=1000", "+stall_at=1000", "+stall_lanes=ff", "+window_at=2500"],
    "stall_one": ["+freeze_at=1000", "+stall_at=1000", "+stall_lanes=01", "+window_at=2500"],
    "stall_early_all": ["+freeze_at=1000", "+stall_at=960", "+stall_lanes=ff", "+window_at=2500"],
    "stall_early_one": ["+freeze_at=1000", "+stall_at=960", "+stall_lanes=01", "+window_at=2500"],
    "stall_released_all": ["+freeze_at=1000", "+stall_at=1000", "+stall_lanes=ff", "+release_at=1400",
                           "+window_at=2500"],
}

# The frozen states that release 1.1 was judged on. A stall that begins
# before the freeze, or that ends inside it, was added with the idle gating
# ECO, and runs only when asked for.
RELEASE_STATES = {"fcg_engine": ["idle", "epoch", "stall"],
                  "ebino_fcg": ["idle", "epoch", "stall_all", "stall_one"]}

# Engine workload that stands for each engine in a state of the chip. In a
# stall state only the engines whose lanes the bench stalls take the stall
# figure, and the others the plain idle one.
CHIP_ENGINE_STATE = {"full": "full", "idle": "idle", "epoch": "epoch", "stall_all": "stall", "stall_one": "stall",
                     "stall_early_all": "stall_early", "stall_early_one": "stall_early",
                     "stall_released_all": "stall_released"}
STALL_STATES = {"stall", "stall_early", "stall_released"}


@dataclass
class Level:
    design: str
    bench: Path
    module: str
    window: int
    workloads: dict
    counted: str                                     # bench wording of the gains or updates in the window
    per_cycle: int                                   # of those at full load
    sdc: Path
    release: Path                                    # bench addition that ends a stall, for +release_at


LEVELS = {
    "fcg_engine": Level("fcg_engine", BENCH, "idle_power_tb", WINDOW, WORKLOADS, "updates issued", 1,
                        HELPERS / "power.sdc", RELEASE_BENCHES / "idle_power_release.sv"),
    "ebino_fcg": Level("ebino_fcg", ROOT / "tests/idle_power/idle_power_top_tb.sv", "idle_power_top_tb",
                       TOP_WINDOW, TOP_WORKLOADS, "gains delivered", 8, HELPERS / "power_top.sdc",
                       RELEASE_BENCHES / "idle_power_top_release.sv"),
}

CORNERS = {
    "ss": ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
           "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"],
    "tt": ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
           "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz"],
}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNER_VIEWS = {"ss": "slow", "tt": "typ"}


class CheckError(Exception):
    pass


def library_files(corner, vts):
    return [LIBRARY / ("asap7sc7p5t_" + pattern.format(vt=VT_NAMES[vt]))
            for vt in sorted(vts) for pattern in CORNERS[corner]]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY GROUPS
GROUP_START = re.compile(r"\b(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"\b(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*;")


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise CheckError("unbalanced liberty group")


def subgroups(body):
    """Top-level groups inside a group body, and the body's own attributes."""
    groups = []
    own = []
    position = 0
    while True:
        match = GROUP_START.search(body, position)
        if not match:
            own.append(body[position:])
            break
        own.append(body[position:match.start()])
        end = group_end(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end - 1]))
        position = end
    attributes = {}
    for name, value in ATTRIBUTE.findall("".join(own)):
        attributes[name] = value.strip().strip('"')
    return groups, attributes


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in cells:
                end = group_end(text, match.end() - 1)
                cells[match.group(1)] = subgroups(text[match.end():end - 1])
    return cells


# BOOLEAN FUNCTIONS
# Liberty precedence, from loose to tight: + or |, then * & or a space, then
# ^, then ! and the postfix quote.
def to_verilog(function):
    tokens = re.findall(r"\w+|[!'()*&|+^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive():
        factors = [negation()]
        while peek() == "^":
            take()
            factors.append(negation())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def negation():
        if peek() == "!":
            take()
            return "~" + negation()
        if peek() == "(":
            take()
            value = either()
            if take() != ")":
                raise CheckError(f"liberty function {function!r}: missing )")
        else:
            token = take()
            value = {"0": "1'b0", "1": "1'b1"}.get(token, token)
        while peek() == "'":
            take()
            value = "~" + value
        return value

    value = either()
    if position != len(tokens):
        raise CheckError(f"liberty function {function!r}: cannot parse")
    return value


# CELL MODELS
def cell_model(name, groups, cell_attributes):
    pins = {}
    storage = []
    for kind, arguments, body in groups:
        if kind == "pin":
            pins[arguments] = subgroups(body)[1]
        elif kind in ("ff", "latch"):
            storage.append((kind, [a.strip() for a in arguments.split(",")], subgroups(body)[1]))

    ports = [(pin, attributes["direction"]) for pin, attributes in pins.items()
             if attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} (" + ", ".join(pin for pin, _ in ports) + ");"]
    lines += [f"  {direction} {pin};" for pin, direction in ports]

    for kind, (state, complement), attributes in storage:
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        if kind == "ff":
            if any(key in attributes for key in ("clear", "preset")):
                raise CheckError(f"{name}: flops with asynchronous clear or preset are not modelled")
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= {to_verilog(attributes['next_state'])};")
        else:
            lines.append(f"  always_latch if ({to_verilog(attributes['enable'])}) "
                         f"{state} = {to_verilog(attributes['data_in'])};")

    # An integrated clock gate is given as a state table. Only the
    # precontrolled positive-edge form is known here: a latch open while the
    # clock is low holds the OR of enable and test enable.
    if any(kind == "statetable" for kind, _, _ in groups):
        if cell_attributes.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise CheckError(f"{name}: state table of an unknown kind")
        role = {key: pin for pin, attributes in pins.items() for key in attributes if key.startswith("clock_gate_")}
        state = next(pin for pin, attributes in pins.items() if attributes.get("direction") == "internal")
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (!{role['clock_gate_clock_pin']}) "
                     f"{state} = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};")

    for pin, direction in ports:
        if direction != "output":
            continue
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def netlist_cells(netlist):
    text = netlist.read_text()
    return sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", text, re.M)))


def write_cell_models(netlist, build, extra=()):
    names = sorted(set(netlist_cells(netlist)) | set(extra))
    vts = {name.rsplit("_", 1)[1] for name in names}
    cells = liberty_cells(library_files("tt", vts), set(names))
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CheckError(f"cells not found in the liberty files: {' '.join(missing)}")
    path = build / "cell_models.v"
    path.write_text("".join(cell_model(name, *cells[name]) for name in names))
    return path, names


def frame_ram_model(build):
    # The kit model ORs every write into the old word and returns X while
    # ce_in is low. The copy writes the word and keeps the last read data,
    # as the project's own macro models do.
    source = ROOT / "build/platform/asap7/verilog/fakeram_256x64.v"
    text = source.read_text()
    edits = [("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;"),
             ("rd_out <= 'x;", "rd_out <= rd_out;")]
    for old, new in edits:
        if text.count(old) != 1:
            raise CheckError(f"{source}: statement {old!r} not found")
        text = text.replace(old, new)
    text, count = re.subn(r"\n\s*specify\b.*?\bendspecify\n", "\n", text, flags=re.S)
    if count != 1:
        raise CheckError(f"{source}: specify block not found")
    path = build / "fakeram_256x64.v"
    path.write_text(text)
    return path


# FLAT NETLISTS
# A netlist written after placement is flat, with names such as
# u_clock_gate/u_icg. The SAIF reader of OpenSTA does not take a slash inside a
# name, so the netlist and its parasitics are copied with every slash inside
# an escaped name turned into a double underscore. The parasitics write the
# same slash either bare or escaped.
ESCAPED = re.compile(r"\\(\S+)")


def renamed(name):
    return name.replace("/", "__")


def flat_copies(netlist, spef, build):
    text = netlist.read_text()
    names = set(ESCAPED.findall(text))
    slashed = {name for name in names if "/" in name}
    if not slashed:
        return netlist, spef
    words = set(re.findall(r"[\w$]+", text))
    clashes = {renamed(name) for name in slashed} & (names | words)
    if clashes or len({renamed(name) for name in slashed}) != len(slashed):
        raise CheckError(f"renaming the flat netlist would merge names, for example {sorted(clashes)[:3]}")
    netlist_copy = build / "netlist_flat.v"
    netlist_copy.write_text(ESCAPED.sub(lambda match: "\\" + renamed(match.group(1)), text))
    if not spef:
        return netlist_copy, None
    spef_copy = build / "parasitics_flat.spef"
    with spef.open() as source, spef_copy.open("w") as target:
        for line in source:
            if line.startswith("*") and line[1:2].isdigit() and " " in line:
                index, name = line.split(" ", 1)
                line = f"{index} {renamed(name.replace(chr(92) + '/', '/'))}"
            target.write(line)
    return netlist_copy, spef_copy


# SIMULATION
# The top runs with the engines' RTL in place of their netlists. It matches
# the engine netlist cycle for cycle at the pins and simulates far faster,
# and its gains are checked against the golden file. The engine's submodules
# and macros stay out of the activity file, because the power analysis sees
# each engine as a black box, but its own module is traced for its pins.
def untraced_engine(engine, macros, build):
    path = build / "engine_untraced.vlt"
    lines = ["`verilator_config"]
    lines += [f'tracing_off -file "{source}"' for source in engine + macros if source.name != "fcg_engine.sv"]
    path.write_text("\n".join(lines) + "\n")
    return path


def engine_sources(design):
    if not design.exists():
        raise CheckError(f"engine design description not found: {design}")
    files = [ROOT / name for name in json.loads(design.read_text())["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"{design} names sources that do not exist: {' '.join(missing)}")
    return files


def build_simulator(netlist, build, threads, level, engine_design, release):
    macros = [frame_ram_model(build), ROOT / "models/fakeram7_128x64.v", ROOT / "models/fakeregfile_128x64.v"]
    benches = [level.bench] + ([level.release] if release else [])
    if level.design == "fcg_engine":
        models, names = write_cell_models(netlist, build)
        sources = benches + [models] + macros + [netlist]
    else:
        models, names = write_cell_models(netlist, build, ["ICGx1_ASAP7_75t_R"])
        engine = engine_sources(engine_design)
        sources = [untraced_engine(engine, macros, build)] + benches + [models] + macros + engine + [netlist]
    directory = build / "simulator"
    command = ["verilator", "--binary", "--trace-saif", "--top-module", level.module,
               "--trace-underscore", "--timescale", "1ns/1ps", "--x-assign", "0", "--x-initial", "0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-j", str(threads), "--Mdir", str(directory), "-o", "idle_power_sim"]
    command += [str(source) for source in sources]
    log = build / "verilator.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build)
    if result.returncode:
        raise CheckError(f"verilator failed, see {log}")
    return directory / "idle_power_sim", len(names)


def simulate(binary, build, name, plusargs, level):
    """Run up to the window and through it, and keep the difference of the two."""
    runs = {}
    for part, extra in (("before", ["+stop_at_window"]), ("through", [])):
        saif = build / f"{name}_{part}.saif"
        log = build / f"{name}_{part}_sim.log"
        command = [str(binary), f"+cases={ROOT / 'tests/cases'}", f"+saif={saif}", f"+window={level.window}"]
        result = subprocess.run(command + plusargs + extra, capture_output=True, text=True, cwd=build)
        log.write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith(level.module + ":")]
        if result.returncode or not lines or lines[-1] != f"{level.module}: PASS" or not saif.exists():
            raise CheckError(f"simulation of the {name} workload failed, see {log}:\n  " + "\n  ".join(lines[-6:]))
        runs[part] = (saif, result.stdout)
    opened = [re.search(r"window opens in cycle (\d+) at (\d+)", runs[part][1]) for part in runs]
    if None in opened or opened[0].groups() != opened[1].groups():
        raise CheckError(f"{name}: the two runs do not open the window at the same time")
    saif = build / f"{name}.saif"
    window_saif(runs["before"][0], runs["through"][0], saif)
    for part in runs:
        runs[part][0].unlink()
    # A bench without its release addition ignores +release_at and would
    # simply stay stalled.
    drained = re.search(r"stall released, gains drained by run cycle (\d+)", runs["through"][1])
    if any(argument.startswith("+release_at=") for argument in plusargs) and not drained:
        raise CheckError(f"{name}: the bench reports no released stall, see {build / (name + '_through_sim.log')}")
    updates = int(re.search(rf"with (\d+) {level.counted}", runs["through"][1]).group(1))
    gains = int(re.search(r"(\d+) gains checked", runs["through"][1]).group(1))
    cycles = int(re.search(r"closes in cycle (\d+)", runs["through"][1]).group(1))
    stalled = {int(lane): int(engine)
               for lane, engine in re.findall(r"lane (\d+) stalled, carries engine (\d+)", runs["through"][1])}
    return {"saif": saif, "updates": updates, "gains": gains, "cycles": cycles, "stalled": stalled,
            "drained": int(drained.group(1)) if drained else None}


# The two files list the same nets in the same order, so they are walked
# line by line. Bench signals outside the engine differ between the two runs
# by design, so they are written as constant.
NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def window_saif(before, through, target):
    early = before.read_text().splitlines()
    late = through.read_text().splitlines()
    if len(early) != len(late):
        raise CheckError(f"{before} and {through} list different nets")
    output = []
    scopes = []
    duration = None
    for first, second in zip(early, late):
        match_first, match_second = NET_LINE.match(first), NET_LINE.match(second)
        if first.startswith("(DURATION") and second.startswith("(DURATION"):
            duration = int(second.split()[1].rstrip(")")) - int(first.split()[1].rstrip(")"))
            output.append(f"(DURATION {duration})")
        elif match_first and match_second and match_first.group(2) == match_second.group(2):
            counts = [int(b) - int(a) for a, b in zip(match_first.groups()[2:], match_second.groups()[2:])]
            if "(INSTANCE dut" not in scopes:
                counts = [duration, 0, 0, 0, 0, 0]
            if min(counts) < 0 or counts[2] or counts[3] or sum(counts[:4]) != duration:
                raise CheckError(f"{target.name}: net {match_second.group(2)} has inconsistent durations")
            t0, t1, tz, tx, tb, tc = counts
            output.append(f"{match_second.group(1)}({match_second.group(2)} (T0 {t0}) (T1 {t1}) (TZ {tz}) "
                          f"(TX {tx}) (TB {tb}) (TC {tc}))")
        elif first == second:
            stripped = second.strip()
            if stripped.startswith(("(INSTANCE", "(NET")):
                scopes.append(stripped)
            elif stripped == ")" and scopes:
                scopes.pop()
            output.append(second)
        else:
            raise CheckError(f"{before} and {through} differ outside the net counts: {second!r}")
    target.write_text("\n".join(output) + "\n")


# POWER
# At the top the engines are macros from their own views, which carry no
# power, so the macro group stays at zero and the cells are the top's own.
def power(netlist, spef, saif, corner, vts, build, name, level, engine_views):
    report = build / f"{name}_{corner}.power"
    libraries = [str(path) for path in library_files(corner, vts)]
    if level.design == "fcg_engine":
        libraries += [str(LIBRARY / f"{macro}.lib") for macro in MACROS]
    else:
        libraries.append(str(engine_views / f"fcg_engine_{CORNER_VIEWS[corner]}.lib"))
    environment = dict(os.environ, POWER_LIBRARIES=" ".join(libraries), POWER_NETLIST=str(netlist),
                       POWER_DESIGN=level.design, POWER_SPEF=str(spef or ""), POWER_SAIF=str(saif),
                       POWER_SCOPE=f"{level.module}/dut", POWER_SDC=str(level.sdc), POWER_REPORT=str(report))
    log = build / f"{name}_{corner}_sta.log"
    with log.open("w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HELPERS / "power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode or not report.exists():
        raise CheckError(f"OpenSTA failed for {name} at {corner}, see {log}")
    return parse_power(report, log)


def parse_power(report, log):
    figures = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                figures[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError as error:
                raise CheckError(f"{report}: cannot read {line!r}") from error
    if set(figures) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise CheckError(f"{report}: power groups missing")
    # The annotation report gives a pin count per origin of the activity.
    text = log.read_text()
    start = text.find("Annotated ")
    origins = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)$", text[start:], re.M))
    if start < 0 or "unannotated" not in origins:
        raise CheckError(f"{log}: no annotation report")
    pins = sum(origins.values())
    annotated = pins - origins["unannotated"]
    cells = sum(figures[group][3] for group in ("Sequential", "Combinational", "Clock", "Pad"))
    return {"groups": figures, "cells": cells, "macros": figures["Macro"][3],
            "annotated": annotated, "pins": pins}


# SUMMARY
def engine_figures(summary, states):
    """Standard-cell watts of one engine by corner and workload, from its summary."""
    if summary is None or not summary.exists():
        raise CheckError(f"engine summary not found: {summary}")
    figures = {}
    row = re.compile(r"^(\w+)\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s")
    for line in summary.read_text().splitlines():
        match = row.match(line)
        if match and match.group(1) in CORNERS and match.group(2) in states:
            figures[(match.group(1), match.group(2))] = float(match.group(6)) * 1e-3
    if "idle_power: PASS" not in summary.read_text() and "idle_power: FAIL" not in summary.read_text():
        raise CheckError(f"{summary}: the engine's run did not finish")
    missing = [key for key in ((corner, name) for corner in CORNERS for name in states) if key not in figures]
    if missing:
        raise CheckError(f"{summary}: no figures for {missing}")
    return figures


def engine_netlist(summary):
    match = re.search(r"^netlist\s+(\S+)", summary.read_text(), re.M)
    if not match:
        raise CheckError(f"{summary}: no netlist line")
    return match.group(1)


def engine_mix(name, stalled):
    """Engines by engine workload in a state of the chip, and their wording."""
    state = CHIP_ENGINE_STATE.get(name)
    if state is None:
        raise CheckError(f"no engine workload stands for the chip's {name} workload")
    if state not in STALL_STATES:
        return {state: ENGINES}, "" if state == "idle" else f"{state} workload for all {ENGINES}"
    engines = sorted(set(stalled.values()))
    if not engines:
        raise CheckError(f"the {name} workload stalls no lane")
    fed = ", ".join(f"engine {engine} (lane {lane})"
                    for lane, engine in sorted(stalled.items(), key=lambda item: item[1]))
    wording = f"{state} workload for {fed}"
    if len(engines) < ENGINES:
        wording += f", idle workload for the other {ENGINES - len(engines)}"
    return {state: len(engines), "idle": ENGINES - len(engines)}, wording


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def run_check(args, level, workloads, lines):
    """Returns the list of failures. A step that cannot run raises CheckError."""
    began = time.time()
    if not args.netlist.exists() or (args.spef and not args.spef.exists()):
        raise CheckError("netlist or parasitics file not found")
    if level.design == "ebino_fcg":
        views = [args.engine_views / f"fcg_engine_{view}.lib" for view in CORNER_VIEWS.values()]
        if not all(view.exists() for view in views):
            raise CheckError(f"engine views not found in {args.engine_views}")
    netlist, spef = flat_copies(args.netlist, args.spef, args.build)
    release = any(argument.startswith("+release_at=") for plusargs in workloads.values() for argument in plusargs)
    binary, cell_types = build_simulator(netlist, args.build, args.threads, level, args.engine_design, release)
    built = time.time()

    with ThreadPoolExecutor(max_workers=min(2, args.threads)) as pool:
        runs = {name: pool.submit(simulate, binary, args.build, name, plusargs, level)
                for name, plusargs in workloads.items()}
        simulations = {name: run.result() for name, run in runs.items()}
    simulated = time.time()

    vts = {name.rsplit("_", 1)[1] for name in netlist_cells(netlist)}
    jobs = [(name, corner) for corner in CORNERS for name in workloads]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        runs = {job: pool.submit(power, netlist, spef, simulations[job[0]]["saif"], job[1], vts, args.build, job[0],
                                 level, args.engine_views)
                for job in jobs}
        results = {job: run.result() for job, run in runs.items()}
    finished = time.time()

    failures = []
    order = list(workloads)
    states = [name for name in workloads if name != "full"]
    lines.append(f"cell models     {cell_types} cell types from the liberty functions")
    lines.append(f"window          {level.window} cycles of 909 ps")
    if release:
        lines.append(f"bench addition  {level.release.relative_to(ROOT)} for +release_at")
    label = max(16, *(len(name) + 2 for name in workloads))
    for name, simulation in simulations.items():
        lines.append(f"{name:{label}}{' '.join(workloads[name])}: {simulation['cycles']} cycles simulated, "
                     f"{simulation['gains']} gains equal to the golden file, "
                     f"{simulation['updates']} {level.counted.split()[0]} in the window")
        if simulation["drained"] is not None:
            lines.append(f"{'':{label}}held gains drained by run cycle {simulation['drained']}")
    expected = level.per_cycle * level.window
    if simulations["full"]["updates"] != expected:
        failures.append(f"full load gives {simulations['full']['updates']} {level.counted} in {level.window} cycles, "
                        f"not {expected}")
    for name in states:
        if name != "idle" and simulations[name]["updates"]:
            failures.append(f"the {name} workload gives {simulations[name]['updates']} {level.counted} in the window, "
                            f"so it is not frozen")

    width = max(8, *(len(name) for name in workloads))
    lines += ["", f"corner  {'workload':{width}}  sequential  combinational   clock   cells   macros  annotated pins",
              f"{'':{width + 16}}(mW)           (mW)    (mW)    (mW)     (mW)"]
    for (name, corner), result in sorted(results.items(), key=lambda item: (item[0][1], order.index(item[0][0]))):
        groups = result["groups"]
        coverage = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
        lines.append(f"{corner:6}  {name:{width}}  {milliwatts(groups['Sequential'][3]):>10}  "
                     f"{milliwatts(groups['Combinational'][3]):>13}  {milliwatts(groups['Clock'][3]):>6}  "
                     f"{milliwatts(result['cells']):>6}  {milliwatts(result['macros']):>7}  "
                     f"{result['annotated']} of {result['pins']} ({coverage:.1f}%)")
        if coverage < COVERAGE_PERCENT:
            failures.append(f"{name} at {corner}: activity on {coverage:.1f}% of pins, below {COVERAGE_PERCENT:.0f}%")

    lines.append("")
    if level.design == "fcg_engine":
        for corner in CORNERS:
            full = results[("full", corner)]["cells"]
            for name in states:
                share = 100.0 * results[(name, corner)]["cells"] / full if full > 0 else float("inf")
                lines.append(f"{corner} {name} share {share:.2f}% of full-load standard-cell power "
                             f"(limit {LIMIT_PERCENT:.0f}%) {'ok' if share <= LIMIT_PERCENT else 'FAIL'}")
                if share > LIMIT_PERCENT:
                    failures.append(f"{name} share at {corner} is {share:.2f}%, above {LIMIT_PERCENT:.0f}%")
    else:
        # The limit holds for the whole chip: the top's own cells and its eight
        # engines, whose figures come from the engine's own run of this check.
        mixes = {name: engine_mix(name, simulations[name]["stalled"]) for name in states}
        needed = ["full"] + sorted({state for mix, _ in mixes.values() for state, count in mix.items() if count})
        engine = engine_figures(args.engine_summary, needed)
        lines.append(f"engine figures  {args.engine_summary}, the run of {engine_netlist(args.engine_summary)}")
        for name in states:
            if mixes[name][1]:
                lines.append(f"{name:{label}}engine figures: {mixes[name][1]}")
        for corner in CORNERS:
            full = results[("full", corner)]["cells"]
            chip_full = ENGINES * engine[(corner, "full")] + full
            for name in states:
                cells = results[(name, corner)]["cells"]
                own = 100.0 * cells / full if full > 0 else float("inf")
                chip = cells + sum(count * engine[(corner, state)] for state, count in mixes[name][0].items())
                share = 100.0 * chip / chip_full
                lines.append(f"{corner} top's own cells: {name} {own:.2f}% of full load")
                lines.append(f"{corner} {name} share {share:.2f}% of full-load standard-cell power of the chip, "
                             f"{milliwatts(chip)} of {milliwatts(chip_full)} mW with {ENGINES} engines "
                             f"(limit {LIMIT_PERCENT:.0f}%) {'ok' if share <= LIMIT_PERCENT else 'FAIL'}")
                if share > LIMIT_PERCENT:
                    failures.append(f"{name} share of the chip at {corner} is {share:.2f}%, "
                                    f"above {LIMIT_PERCENT:.0f}%")
    lines.append(f"runtime {built - began:.0f} s netlist and simulator build, {simulated - built:.0f} s simulation, "
                 f"{finished - simulated:.0f} s power")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of each frozen state against full load, of "
                                                 "the engine netlist or of the chip.")
    parser.add_argument("--level", choices=sorted(LEVELS), default="fcg_engine")
    parser.add_argument("--netlist", type=Path, help="default: the engine's synthesis netlist, or the top's "
                                                     "final netlist with its parasitics")
    parser.add_argument("--spef", type=Path, help="parasitics of the netlist, for a routed netlist")
    parser.add_argument("--engine-views", type=Path, default=ENGINE_VIEWS, help="engine liberty views, for the top")
    parser.add_argument("--engine-summary", type=Path, default=ROOT / "build/checks/idle_power/summary.txt",
                        help="the engine's run of this check, for the chip's share")
    parser.add_argument("--engine-design", type=Path, default=ROOT / "designs/fcg_engine.json",
                        help="design description whose RTL stands for the engines in the chip's simulation")
    parser.add_argument("--states", nargs="+", metavar="STATE",
                        help="frozen states to judge besides full load, by default those of release 1.1: "
                             + "; ".join(" ".join(names) for names in RELEASE_STATES.values()))
    parser.add_argument("--idle-workload", type=Path, help="file of bench plusargs that replaces the idle workload")
    parser.add_argument("--state-workload", nargs=2, action="append", default=[], metavar=("STATE", "FILE"),
                        help="file of bench plusargs that replaces the workload of a state")
    parser.add_argument("--build", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    level = LEVELS[args.level]
    if args.netlist is None and level.design == "ebino_fcg":
        args.netlist = TOP_ECO / "6_final.v"
        args.spef = args.spef or TOP_ECO / "6_final.spef"
    elif args.netlist is None:
        args.netlist = RESULTS / "1_2_yosys.v"
    if args.build is None:
        args.build = ROOT / "build/checks" / ("idle_power" if level.design == "fcg_engine" else "idle_power_top")
    args.build = args.build.absolute()
    args.netlist = args.netlist.absolute()
    args.spef = args.spef and args.spef.absolute()
    args.engine_views = args.engine_views.absolute()
    args.engine_summary = args.engine_summary.absolute()
    args.engine_design = args.engine_design.absolute()
    states = args.states or RELEASE_STATES[level.design]
    unknown = [name for name in states if name not in level.workloads or name == "full"]
    if unknown:
        parser.error(f"no frozen state {' '.join(unknown)} at {level.design}; "
                     f"known: {' '.join(name for name in level.workloads if name != 'full')}")

    args.build.mkdir(parents=True, exist_ok=True)
    workloads = {name: level.workloads[name] for name in ["full"] + list(dict.fromkeys(states))}
    replaced = args.state_workload + ([("idle", args.idle_workload)] if args.idle_workload else [])
    for name, path in replaced:
        if name not in workloads or name == "full":
            parser.error(f"no frozen state {name} among those judged")
        workloads[name] = Path(path).read_text().split()

    lines = [f"netlist         {args.netlist}"]
    if args.spef:
        lines.append(f"parasitics      {args.spef}")
    else:
        # Before clock tree synthesis every clock net is one unbuffered net
        # with transitions longer than the period, and OpenSTA then uses a
        # lower activity on its pins than the simulation gave.
        lines.append("parasitics      none, pin loads only. The clock nets are not buffered yet, so the "
                     "clock-pin power at full load is understated.")
    if level.design == "ebino_fcg":
        lines.append(f"engines         RTL of {args.engine_design} in the simulation, black boxes from "
                     f"{args.engine_views} in the power analysis")
    try:
        failures = run_check(args, level, workloads, lines)
    except CheckError as error:
        failures = [str(error)]

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"idle_power: {'FAIL' if failures else 'PASS'}")
    (args.build / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
