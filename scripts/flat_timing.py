#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
ENGINE = "fcg_engine"
TOP = "ebino_fcg"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
THREAD_LIMIT = 4

# Warnings that say nothing about linking or reading the design. Every other
# warning or error fails the run.
HARMLESS = {
    "1212": "the kit's Liberty files put timing groups on output pins",
    "1010": "core_clk and pclk have no common period, the crossings carry max delays",
}
MESSAGE = re.compile(r"^(Warning|Error)\b:? ?(\d+)?:? ?(.*)")
FIGURE = re.compile(r"^flat_timing: (setup|hold) worst slack (\S+) ps, TNS (\S+) ps, violating endpoints (\d+)")
PARASITICS = re.compile(r"^flat_timing: nets without parasitics (\d+), partially annotated (\d+)")
CLOCKED = re.compile(r"^flat_timing: registers (\d+), unclocked (\d+)")


def results(level, variant):
    return ROOT / "build" / level / "results/asap7" / level / variant


# LIBRARIES
# The lists come from the flow itself, from the engine's configuration,
# which names the memory macros.
def library_lists():
    names = ["SLOW_LIB_FILES", "FAST_LIB_FILES", "MACRO_LIBS"]
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"PROJECT_ROOT={ROOT}",
               f"DESIGN_CONFIG={ROOT}/flow/{ENGINE}/config.mk"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    lists = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        lists[name] = value.split()
    missing = [name for name in names if not lists.get(name)]
    if missing:
        sys.exit(f"flat_timing: FAIL the flow gives no {', '.join(missing)}")
    return {"slow": lists["SLOW_LIB_FILES"], "fast": lists["FAST_LIB_FILES"]}, lists["MACRO_LIBS"]


# A missing library is left to the session, which names it.
def cell_names(libraries):
    names = []
    for library in map(Path, libraries):
        if library.is_file():
            names += re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", library.read_text(), re.M)
    return names


# ONE SESSION
def run_session(arguments, corner, mode, libraries, blocks, threads):
    sdc = arguments.sdc or ROOT / "flow" / arguments.level / f"{mode}.sdc"
    environment = dict(os.environ,
                       TIMING_DESIGN=arguments.level, TIMING_CORNER=corner, TIMING_MODE=mode,
                       TIMING_LIBS=" ".join(libraries[corner]), TIMING_BLOCKS=" ".join(blocks),
                       TIMING_NETLIST=str(arguments.netlist), TIMING_SPEF=str(arguments.spef),
                       TIMING_SDC=str(sdc), TIMING_OUT=str(arguments.out.resolve()))
    if arguments.level == TOP:
        environment.update(TIMING_ENGINE_NETLIST=str(arguments.engine_netlist),
                           TIMING_ENGINE_SPEF=str(arguments.engine_spef))
    log = arguments.out / f"{corner}_{mode}.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(ROOT / "scripts/flat_timing.tcl")]
    with log.open("w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    return judge(corner, mode, log, status)


def judge(corner, mode, log, status):
    row = {"corner": corner, "mode": mode, "problems": []}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        message = MESSAGE.match(line)
        if message and message.group(2) not in HARMLESS:
            row["problems"].append(line.strip())
        figure = FIGURE.match(line)
        if figure:
            check, slack, total, count = figure.groups()
            row[check] = (float(slack), float(total), int(count))
        parasitics = PARASITICS.match(line)
        if parasitics:
            row["unannotated"] = int(parasitics.group(1)) + int(parasitics.group(2))
        clocked = CLOCKED.match(line)
        if clocked:
            row["unclocked"] = int(clocked.group(2))
        if line.startswith("flat_timing: FAIL"):
            row["problems"].append(line[len("flat_timing: FAIL "):])
        done = done or line == "flat_timing: done"
    if status != 0:
        row["problems"].append(f"sta exited with {status}")
    if not done or any(key not in row for key in ("setup", "hold", "unannotated", "unclocked")):
        row["problems"].append("figures missing from the log")
    if row.get("unclocked"):
        row["problems"].append(f"{row['unclocked']} registers get no clock on their active edge")
    for check in ("setup", "hold"):
        if check in row and row[check][0] < 0:
            row["problems"].append(f"negative {check} slack {row[check][0]:.1f} ps")
    return row


# SUMMARY
def table(rows):
    header = ("corner", "mode", "setup worst", "setup TNS", "setup viol", "hold worst", "hold TNS",
              "hold viol", "unannotated", "unclocked", "verdict")
    lines = [header]
    for row in rows:
        cells = [row["corner"], row["mode"]]
        for check in ("setup", "hold"):
            if check in row:
                slack, total, count = row[check]
                cells += [f"{slack:.1f}", f"{total:.1f}", str(count)]
            else:
                cells += ["-", "-", "-"]
        cells.append(str(row.get("unannotated", "-")))
        cells.append(str(row.get("unclocked", "-")))
        cells.append("FAIL" if row["problems"] else "PASS")
        lines.append(cells)
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return ["  ".join(cell.rjust(width) for cell, width in zip(line, widths)) for line in lines]


def main():
    parser = argparse.ArgumentParser(description="Flat post-layout timing of a level, at both corners and in both modes.")
    parser.add_argument("--level", choices=(TOP, ENGINE), default=TOP,
                        help="ebino_fcg with its eight engines, or the engine alone")
    parser.add_argument("--netlist", type=Path, help="the level's hand-off netlist")
    parser.add_argument("--spef", type=Path, help="the level's SPEF")
    parser.add_argument("--variant", default="base", help="flow variant whose results are read")
    parser.add_argument("--engine-netlist", type=Path)
    parser.add_argument("--engine-spef", type=Path)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--sdc", type=Path, help="replaces the mode's SDC, with one mode only")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, each with its share of 4 threads")
    arguments = parser.parse_args()

    arguments.netlist = arguments.netlist or results(arguments.level, arguments.variant) / "6_final.v"
    arguments.spef = arguments.spef or results(arguments.level, arguments.variant) / "6_final.spef"
    arguments.engine_netlist = arguments.engine_netlist or results(ENGINE, arguments.variant) / "6_final.v"
    arguments.engine_spef = arguments.engine_spef or results(ENGINE, arguments.variant) / "6_final.spef"
    default_out = "flat_timing" if arguments.level == TOP else "flat_timing_engine"
    arguments.out = arguments.out or ROOT / "build/checks" / default_out
    if arguments.sdc and len(arguments.modes) != 1:
        parser.error("--sdc needs exactly one mode")
    arguments.out.mkdir(parents=True, exist_ok=True)

    libraries, macros = library_lists()
    blocks = cell_names(macros)
    jobs = max(1, min(arguments.jobs, THREAD_LIMIT))
    threads = max(1, THREAD_LIMIT // jobs)
    sessions = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]
    with ThreadPoolExecutor(jobs) as pool:
        rows = list(pool.map(lambda session: run_session(arguments, *session, libraries, blocks, threads), sessions))

    lines = [f"flat timing of {arguments.level}", f"netlist {arguments.netlist}", f"SPEF {arguments.spef}"]
    if arguments.level == TOP:
        lines += [f"engine netlist {arguments.engine_netlist}", f"engine SPEF {arguments.engine_spef}"]
    if arguments.sdc:
        lines.append(f"SDC {arguments.sdc}")
    lines += ["times in ps", ""] + table(rows) + [""]
    for row in rows:
        for problem in row["problems"][:20]:
            lines.append(f"FAIL {row['corner']} {row['mode']}: {problem}")
        if len(row["problems"]) > 20:
            lines.append(f"FAIL {row['corner']} {row['mode']}: {len(row['problems']) - 20} more problems in its log")
    failed = any(row["problems"] for row in rows)
    lines.append("flat_timing: FAIL" if failed else "flat_timing: PASS")
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
