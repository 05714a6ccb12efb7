#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
ENGINE_DESIGN = ROOT / "designs/fcg_engine.json"
CROSSBAR_FILES = ["fcg_pkg.sv", "fcg_lane.sv", "fcg_crossbar.sv"]

ROOT_GATE = "ICGx1_ASAP7_75t_R"
GATED_CLOCK = "\\clk"
FREE_CLOCK = "\\core_clk"
MACRO_ACCESS = {
    "fakeram_256x64": ["ce_in"],
    "fakeram7_128x64": ["ce_in"],
    "fakeregfile_128x64": ["wen_in", "ren_in"],
}
CELL_STUBS = """\
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
endmodule
module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in, input [63:0] wd_in,
                        input clk, input ce_in);
endmodule
module fakeregfile_128x64 (output [63:0] rdata_out, input [63:0] wdata_in, input [63:0] wmask_in,
                           input [6:0] raddr_in, input [6:0] waddr_in, input wen_in, input ren_in,
                           input wclk, input rclk);
endmodule
"""

# Terms of the root gate enable other than the output valid, and the flag
# that qualifies that one.
ENABLE_TERMS = ["rst", "start_flag", "epoch_flag", "run_flag", "request_flag", "priming", "producer_busy",
                "frame_request", "pipeline_busy", "config_busy", "ctl_issue"]
STALL_FLAG = "ready_flag"
STAGES_BUSY = "u_update.stages_busy"
STAGE_GROUPS = ["stage1_", "stage2_", "stage3_", "stage4_", "stage1_refresh", "out_valid", "out_gain", "out_proc",
                "phi", "step", "x0", "x1", "x2", "wraps_next", "wrap_unknown", "issue", "update_count",
                "late_count", "epoch_pending"]

# Crossbar registers that may differ between the two versions, each with the
# flag under which both must agree.
QUALIFIED_DATA = [
    (r"band_gain", r"band_valid", 32),
    (r"band_proc", r"band_valid", 3),
    (r"(lanes\[\d\]\.u_lane\.)lane_gain", r"\1lane_valid", None),
    (r"(lanes\[\d\]\.u_lane\.)lane_pid", r"\1lane_valid", None),
]
CROSSBAR_OUTPUTS = ["out_ready", "gain_data", "gain_pid", "gain_valid"]
CROSSBAR_DEPTH = 10                                  # out_ready can first fall 6 cycles after a reset

PASS_LINE = "SAT proof finished - no model found: SUCCESS!"
FAIL_LINE = "SAT proof finished - model found: FAIL!"


class CheckError(Exception):
    pass


def run(command, log, cwd, timeout):
    # The whole process group is ended on a time-out, since SBY leaves its
    # solvers running otherwise.
    with log.open("w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} did not finish within {timeout} s, see {log}")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    if returncode:
        tail = "\n".join(log.read_text().splitlines()[-15:])
        raise CheckError(f"{command[0]} failed (exit {returncode}), see {log}\n{tail}")


# RTLIL NETLIST
class Cell:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.parameters = {}
        self.pins = {}


def read_module(path, module):
    lines = path.read_text().splitlines()
    try:
        start = lines.index(f"module \\{module}")
    except ValueError:
        raise CheckError(f"{path}: module {module} not found")
    cells = []
    wires = {}
    cell = None
    for index in range(start + 1, len(lines)):
        words = lines[index].split(None, 2)
        if not words:
            continue
        if words[0] == "end" and lines[index] == "end":
            return lines, index, cells, wires
        if words[0] == "wire":
            parts = lines[index].split()
            width = int(parts[parts.index("width") + 1]) if "width" in parts else 1
            wires[parts[-1]] = width
        elif words[0] == "cell":
            cell = Cell(words[1], words[2])
            cells.append(cell)
        elif cell and words[0] == "parameter":
            cell.parameters[words[1].lstrip("\\")] = words[2]
        elif cell and words[0] == "connect":
            cell.pins[words[1].lstrip("\\")] = words[2]
        elif words[0] == "end":
            cell = None
    raise CheckError(f"{path}: module {module} has no end")


def register_name(signal):
    if signal.startswith("{"):
        return signal
    return signal.lstrip("\\").replace(" ", "")


# ENGINE ELABORATION
def engine_sources(rtl):
    files = []
    for name in json.loads(ENGINE_DESIGN.read_text())["files"]:
        path = rtl / Path(name).name
        if not path.is_file():
            raise CheckError(f"source {path} not found")
        files.append(path)
    return files


def elaborate_engine(label, rtl, build, timeout):
    folder = build / label
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cells.v").write_text(CELL_STUBS)
    files = " ".join(str(path) for path in engine_sources(rtl))
    (folder / "elaborate.ys").write_text(
        "read_verilog -lib cells.v\n"
        f"read_slang --top fcg_engine {files}\n"
        "hierarchy -top fcg_engine\n"
        "proc\n"
        "flatten\n"
        "chformal -remove\n"
        "opt_clean\n"
        "memory -nordff\n"
        "opt_clean\n"
        "dffunmap\n"
        "opt_clean\n"
        "select -assert-none t:$dlatch* t:$adff* t:$sr* t:$dffsr* t:$aldff* t:$mem* t:$print t:$check\n"
        "write_rtlil netlist.il\n")
    run(["yosys", "-q", "-l", "elaborate.log", "elaborate.ys"], folder / "yosys.out", folder, timeout)
    return folder


def engine_state(folder):
    lines, end, cells, wires = read_module(folder / "netlist.il", "fcg_engine")
    gates = [cell for cell in cells if cell.kind == f"\\{ROOT_GATE}"]
    if len(gates) != 1 or gates[0].pins.get("GCLK") != GATED_CLOCK:
        raise CheckError(f"{folder}: expected one {ROOT_GATE} driving {GATED_CLOCK}")
    enable = gates[0].pins["ENA"]

    registers = []
    free = 0
    for cell in cells:
        if cell.kind == "$dff":
            if cell.parameters.get("CLK_POLARITY") != "1":
                raise CheckError(f"{cell.name}: falling-edge register")
            clock = cell.pins["CLK"]
            if clock == FREE_CLOCK:
                free += 1
                continue
            if clock != GATED_CLOCK:
                raise CheckError(f"{cell.name}: clocked by {clock}")
            registers.append((register_name(cell.pins["Q"]), int(cell.parameters["WIDTH"]),
                              cell.pins["D"], cell.pins["Q"]))
        elif cell.kind.lstrip("\\") in MACRO_ACCESS:
            clocks = {signal for pin, signal in cell.pins.items() if pin in ("clk", "wclk", "rclk")}
            if clocks != {GATED_CLOCK}:
                raise CheckError(f"{cell.name}: macro clocked by {clocks}")
            access = [cell.pins[pin] for pin in MACRO_ACCESS[cell.kind.lstrip("\\")]]
            registers.append((f"{cell.name.lstrip(chr(92))} (macro access)", len(access),
                              "{ " + " ".join(access) + " }", None))
        elif cell.kind.startswith("\\") and cell.kind != f"\\{ROOT_GATE}":
            raise CheckError(f"{cell.name}: unknown cell {cell.kind}")
    names = [name for name, _, _, _ in registers]
    if len(set(names)) != len(names):
        raise CheckError(f"{folder}: register names are not unique")
    return lines, end, wires, enable, registers, free


# ONE-STEP HOLD PROOFS
def hold_proofs(folder, state, cases, timeout):
    lines, end, wires, enable, registers, _ = state
    extra = ["  wire \\gh_enable", f"  connect \\gh_enable {enable}"]
    for index, (_, width, next_signal, now_signal) in enumerate(registers):
        extra += [f"  wire width {width} \\gh_next_{index}", f"  connect \\gh_next_{index} {next_signal}"]
        if now_signal:
            extra += [f"  wire width {width} \\gh_now_{index}", f"  connect \\gh_now_{index} {now_signal}"]
    (folder / "proof.il").write_text("\n".join(lines[:end] + extra + lines[end:]) + "\n")

    # Deleting the registers and the macros leaves their outputs undriven, so
    # every proof starts from any state and any macro read data. SAT would
    # read an x as 0, so each x becomes a free value as synthesis may choose.
    script = ["read_rtlil proof.il", "hierarchy -top fcg_engine",
              f"delete t:$dff t:{ROOT_GATE} " + " ".join(f"t:{macro}" for macro in MACRO_ACCESS),
              "setundef -anyseq"]
    for case, settings, selected in cases:
        for signal in settings:
            if f"\\{signal}" not in wires and signal != "gh_enable":
                raise CheckError(f"{folder}: signal {signal} not found")
        for index, (name, width, _, now_signal) in enumerate(registers):
            if not selected(name):
                continue
            goal = f"gh_now_{index}" if now_signal else f"{width}'d0"
            sets = " ".join(f"-set {signal} {wires.get(chr(92) + signal, 1)}'d{value}"
                            for signal, value in settings.items())
            cone = f"w:gh_next_{index}" + "".join(f" w:{signal} %u" for signal in [f"gh_now_{index}", *settings])
            script += [f"log GATE_HOLD {case} {index}",
                       f"sat {sets} -prove gh_next_{index} {goal} -timeout {timeout} {cone} %ci*"]
    (folder / "proof.ys").write_text("\n".join(script) + "\n")

    started = time.time()
    run(["yosys", "-l", "proof.log", "proof.ys"], folder / "proof.out", folder, timeout * 50)
    seconds = time.time() - started

    results = {case: {} for case, _, _ in cases}
    current = None
    for line in (folder / "proof.log").read_text().splitlines():
        match = re.match(r"GATE_HOLD (\S+) (\d+)$", line.strip())
        if match:
            current = (match.group(1), registers[int(match.group(2))][0])
            results[current[0]][current[1]] = "open"
        elif current and PASS_LINE in line:
            results[current[0]][current[1]] = "holds"
        elif current and FAIL_LINE in line:
            results[current[0]][current[1]] = "moves"
    return results, seconds


def engine_part(args, patched_rtl):
    failures = []
    everything = lambda name: True
    stalled = {"gh_enable": 0, STALL_FLAG: 0, **{term: 0 for term in ENABLE_TERMS}}

    # PROOFS ON BOTH VERSIONS
    results = {}
    for label, rtl in (("release", args.release), ("patched", patched_rtl)):
        folder = elaborate_engine(label, rtl, args.build, args.timeout)
        state = engine_state(folder)
        cases = [(f"{label}_shut", {"gh_enable": 0}, everything)]
        if label == "patched":
            cases += [("stalled", stalled, stage_register),
                      ("newly_shut", {"gh_enable": 0, STAGES_BUSY: 1}, everything)]
        outcome, seconds = hold_proofs(folder, state, cases, args.timeout)
        print(f"check_gate_hold: {label} engine, {len(state[4])} gated registers and macros "
              f"({state[5]} registers on core_clk not checked), {sum(map(len, outcome.values()))} proofs "
              f"in {seconds:.0f} s")
        for case, verdicts in outcome.items():
            unknown = [name for name, verdict in verdicts.items() if verdict == "open"]
            if unknown:
                failures.append(f"no proof result in {case} for {', '.join(unknown)}")
        results.update(outcome)

    names = sorted(set(results["release_shut"]) | set(results["patched_shut"]))
    with (args.build / "registers.tsv").open("w") as table:
        table.write("register\t" + "\t".join(results) + "\n")
        for name in names:
            table.write(name + "\t" + "\t".join(results[case].get(name, "-") for case in results) + "\n")

    # SHUT CYCLES
    moves = {case: sorted(name for name, verdict in results[case].items() if verdict == "moves")
             for case in results}
    only = sorted(set(results["release_shut"]) ^ set(results["patched_shut"]))
    if only:
        print(f"NOTE present in one version only: {', '.join(only)}")
    print(f"shut: can move with the release enable low ({len(moves['release_shut'])}): "
          f"{', '.join(moves['release_shut'])}")
    print(f"shut: can move with the patched enable low ({len(moves['patched_shut'])}): "
          f"{', '.join(moves['patched_shut'])}")
    added = sorted(set(moves["patched_shut"]) - set(moves["release_shut"]))
    print(f"shut: added by the change ({len(added)}): {', '.join(added) if added else 'none'}")
    if added:
        failures.append(f"registers that move with the patched enable low only: {', '.join(added)}")

    # STALLED STAGES
    stage = results["stalled"]
    missing = [group for group in STAGE_GROUPS if not any(name.startswith(f"u_update.{group}") for name in stage)]
    if missing:
        failures.append(f"no stage register found for {', '.join(missing)}")
    print(f"stalled: stage registers that hold with {STALL_FLAG} and every other term low: "
          f"{sum(verdict == 'holds' for verdict in stage.values())} of {len(stage)}")
    if moves["stalled"]:
        failures.append(f"stage registers that move while stalled: {', '.join(moves['stalled'])}")

    print(f"NOTE stopped by the change in newly shut cycles ({len(moves['newly_shut'])}): "
          f"{', '.join(moves['newly_shut'])}")
    return failures


# CROSSBAR EQUIVALENCE
def elaborate_crossbar(label, rtl, folder, timeout):
    files = []
    for name in CROSSBAR_FILES:
        path = rtl / name
        if not path.is_file():
            raise CheckError(f"source {path} not found")
        files.append(str(path))
    module = f"fcg_crossbar_{label}"
    (folder / f"{label}.ys").write_text(
        f"read_slang --top fcg_crossbar {' '.join(files)}\n"
        "hierarchy -top fcg_crossbar\n"
        "proc\n"
        "flatten\n"
        "chformal -remove\n"
        "memory -nordff\n"
        "opt_clean\n"
        "hierarchy -top fcg_crossbar\n"
        "select -assert-none t:$dlatch* t:$adff* t:$sr* t:$dffsr* t:$aldff* t:$mem*\n"
        "expose -dff\n"
        f"rename fcg_crossbar {module}\n"
        f"write_rtlil {module}.il\n")
    run(["yosys", "-q", "-l", f"{label}.log", f"{label}.ys"], folder / f"{label}.out", folder, timeout)
    _, _, cells, _ = read_module(folder / f"{module}.il", module)
    ports = {}
    for line in (folder / f"{module}.il").read_text().splitlines():
        match = re.match(r"  wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", line)
        if match:
            ports[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    registers = set()
    for cell in cells:
        if cell.kind.startswith("$") and "Q" in cell.pins:
            for part in re.findall(r"\\(\S+)", cell.pins["Q"]):
                registers.add(part)
    return module, ports, registers


def crossbar_part(args, patched_rtl):
    folder = args.build / "crossbar"
    folder.mkdir(parents=True, exist_ok=True)
    release = elaborate_crossbar("release", args.release, folder, args.timeout)
    patched = elaborate_crossbar("patched", patched_rtl, folder, args.timeout)
    if release[1] != patched[1] or release[2] != patched[2]:
        raise CheckError("the two crossbars differ in their registers or ports")
    ports, registers = release[1], release[2]
    if not registers <= set(ports):
        raise CheckError(f"registers not exposed: {', '.join(sorted(registers - set(ports)))}")
    for name in CROSSBAR_OUTPUTS:
        if ports.get(name, ("",))[0] != "output":
            raise CheckError(f"crossbar output {name} not found")

    def local(name):
        return "s_" + re.sub(r"\W", "_", name)

    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    text = ["module crossbar_equivalence ("]
    text.append(",\n".join(f"  input [{ports[name][1] - 1}:0] {local(name)}" for name in inputs))
    text.append(");")
    for name in outputs:
        text.append(f"  wire [{ports[name][1] - 1}:0] release_{local(name)}, patched_{local(name)};")
    for label, module in (("release", release[0]), ("patched", patched[0])):
        connections = [f"    .\\{name} ({local(name)})" for name in inputs]
        connections += [f"    .\\{name} ({label}_{local(name)})" for name in outputs]
        text.append(f"  {module} u_{label} (\n" + ",\n".join(connections) + "\n  );")

    # Both copies start from the same state, any state, and are reset in the
    # first cycle. The checks begin after that reset.
    text.append("  always @* begin")
    text.append("    if ($initstate) begin")
    for name in sorted(registers):
        text.append(f"      assume (release_{local(name)} == patched_{local(name)});")
    for name in ("band_rst", "lane_rst"):
        text.append(f"      assume (&{local(name)});")
    text += ["    end", "  end", "  always @* begin", "    if (!$initstate) begin"]

    # Qualified data, the lane selects and everything else
    qualified = set()
    for pattern, flag, width in QUALIFIED_DATA:
        for name in sorted(registers):
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            qualified.add(name)
            valid = local(match.expand(flag))
            data = local(name)
            if width:
                for index in range(ports[name][1] // width):
                    bits = f"[{index * width + width - 1}:{index * width}]"
                    text.append(f"    if (release_{valid}[{index}]) "
                                f"assert (release_{data}{bits} == patched_{data}{bits});")
            else:
                text.append(f"    if (release_{valid}) assert (release_{data} == patched_{data});")
    selects = [name for name in registers if re.fullmatch(r"lanes\[\d\]\.u_lane\.select", name)]
    if len(selects) != 8 or len(qualified) != 18:
        raise CheckError(f"crossbar registers not recognized ({len(selects)} selects, {len(qualified)} data words)")
    for name in sorted(selects):
        value = f"release_{local(name)}"
        text.append(f"    assert ({value} != 0 && ({value} & ({value} - 1)) == 0);")
    for name in sorted(set(outputs) - qualified):
        text.append(f"    assert (release_{local(name)} == patched_{local(name)});")
    text += ["    end", "  end", "endmodule", ""]
    (folder / "crossbar_equivalence.sv").write_text("\n".join(text))

    (folder / "crossbar.sby").write_text(
        f"[options]\nmode prove\ndepth {CROSSBAR_DEPTH}\n\n"
        "[engines]\nsmtbmc yices\n\n"
        "[script]\n"
        f"read_rtlil {release[0]}.il\nread_rtlil {patched[0]}.il\n"
        "read_verilog -formal -sv crossbar_equivalence.sv\nprep -top crossbar_equivalence\n\n"
        "[files]\n"
        f"{folder / (release[0] + '.il')}\n{folder / (patched[0] + '.il')}\n{folder / 'crossbar_equivalence.sv'}\n")
    started = time.time()
    try:
        run(["sby", "-f", "crossbar.sby"], folder / "sby.out", folder, args.timeout * 10)
    except CheckError as error:
        if "did not finish" in str(error):
            raise
    seconds = time.time() - started
    status_file = folder / "crossbar/status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    compared = len(outputs) - len(qualified)
    print(f"crossbar: release against patched from any equal state and a reset: {compared} registers and outputs equal, "
          f"{len(qualified)} data words equal under their valid, 8 lane selects one-hot, "
          f"k-induction depth {CROSSBAR_DEPTH}: {status} in {seconds:.0f} s")
    if status != "PASS":
        failing = [line for line in (folder / "sby.out").read_text().splitlines() if "Assert failed" in line]
        return [f"crossbar equivalence {status}, see {folder / 'crossbar'}" + "".join(f"\n  {line}" for line in failing[:5])]
    return []


def stage_register(name):
    return any(re.match(rf"u_update\.{re.escape(group)}", name) for group in STAGE_GROUPS)


def patched_copy(args):
    if not args.patch:
        return args.rtl
    copy = args.build / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(args.rtl, copy)
    with args.patch.open() as patch:
        result = subprocess.run(["patch", "-p2", "--no-backup-if-mismatch", "-d", str(copy)],
                                stdin=patch, capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"{args.patch} does not apply: {result.stdout}{result.stderr}")
    print(f"check_gate_hold: {args.rtl} with {args.patch.name} applied, in {copy}")
    return copy


def main():
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit("check_gate_hold: FAIL, stopped"))
    parser = argparse.ArgumentParser(description="Prove that no gated register of the engine moves in a cycle "
                                     "shut by the patched root gate enable, and the crossbar equivalence.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "build/eco/rtl", help="patched RTL folder")
    parser.add_argument("--release", type=Path, default=ROOT / "rtl", help="release RTL folder")
    parser.add_argument("--patch", type=Path, help="apply this patch to a copy of the patched RTL first")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/gate_hold")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each SAT call")
    parser.add_argument("--parts", default="engine,crossbar", help="engine, crossbar or both")
    args = parser.parse_args()
    args.parts = set(args.parts.split(","))
    if not args.parts or not args.parts <= {"engine", "crossbar"}:
        parser.error("--parts takes engine, crossbar or both")
    args.rtl = args.rtl.resolve()
    args.release = args.release.resolve()
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)

    try:
        patched_rtl = patched_copy(args)
        failures = []
        if "engine" in args.parts:
            failures += engine_part(args, patched_rtl)
        if "crossbar" in args.parts:
            failures += crossbar_part(args, patched_rtl)
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"check_gate_hold: FAIL {error}")
        return 1
    for failure in failures:
        print(f"check_gate_hold: FAIL {failure}")
    if failures:
        return 1
    print("check_gate_hold: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
