#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import CORNERS, ENGINE, HARMLESS, MESSAGE, MODES, ROOT, THREAD_LIMIT, TOP, cell_names, library_lists, results

NUMBER = r"(-?[\d.]+)"
REGISTERS = re.compile(rf"^clock_figures: (\S+) registers (\d+) insertion min {NUMBER} mean {NUMBER} max {NUMBER} ps, skew {NUMBER} ps")
PORTS = re.compile(rf"^clock_figures: (\S+) port registers (\d+) insertion min {NUMBER} max {NUMBER} ps, from the mean {NUMBER} to {NUMBER} ps, skew {NUMBER} ps")
ENGINES = re.compile(rf"^clock_figures: core_clk engine (\S+) pin {NUMBER} ps, registers {NUMBER} to {NUMBER} ps, from the top mean {NUMBER} to {NUMBER} ps")
SKEW = re.compile(rf"^clock_figures: worst (setup|hold) skew {NUMBER} ps")
CLOCKED = re.compile(r"^clock_figures: registers (\d+), unclocked (\d+)")
SLEW = re.compile(rf"^clock_figures: clock pins (\d+) worst slew {NUMBER} ps at (\S+), (?:no limit set|limit {NUMBER} ps, over the limit (\d+))")
LEVEL_CLOCKS = {ENGINE: ["core_clk"], TOP: ["core_clk", "pclk"]}


# ONE SESSION
def run_session(arguments, corner, mode, libraries, blocks, threads):
    sdc = arguments.sdc or ROOT / "flow" / arguments.level / f"{mode}.sdc"
    corner_libraries = list(libraries[corner])
    if arguments.level == TOP:
        corner_libraries.append(str(arguments.engine_views / f"{ENGINE}_{corner}.lib"))
    environment = dict(os.environ,
                       TIMING_DESIGN=arguments.level, TIMING_CORNER=corner, TIMING_MODE=mode,
                       TIMING_LIBS=" ".join(corner_libraries), TIMING_BLOCKS=" ".join(blocks),
                       TIMING_NETLIST=str(arguments.netlist), TIMING_SPEF=str(arguments.spef),
                       TIMING_SDC=str(sdc), TIMING_OUT=str(arguments.out.resolve()))
    log = arguments.out / f"{corner}_{mode}.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(ROOT / "scripts/clock_figures.tcl")]
    with log.open("w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    return judge(arguments.level, corner, mode, log, status)


def judge(level, corner, mode, log, status):
    row = {"corner": corner, "mode": mode, "registers": {}, "ports": {}, "engines": {}, "skew": {}, "problems": []}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        message = MESSAGE.match(line)
        if message and message.group(2) not in HARMLESS:
            row["problems"].append(line.strip())
        if match := REGISTERS.match(line):
            row["registers"][match.group(1)] = [int(match.group(2))] + [float(value) for value in match.groups()[2:]]
        elif match := PORTS.match(line):
            row["ports"][match.group(1)] = [int(match.group(2))] + [float(value) for value in match.groups()[2:]]
        elif match := ENGINES.match(line):
            row["engines"][match.group(1)] = [float(value) for value in match.groups()[1:]]
        elif match := SKEW.match(line):
            row["skew"][match.group(1)] = float(match.group(2))
        elif match := CLOCKED.match(line):
            row["unclocked"] = int(match.group(2))
        elif match := SLEW.match(line):
            count, worst, pin, limit, over = match.groups()
            row["slew"] = (int(count), float(worst), pin, float(limit) if limit else None, int(over or 0))
        if line.startswith("clock_figures: FAIL"):
            row["problems"].append(line[len("clock_figures: FAIL "):])
        done = done or line == "clock_figures: done"
    if status != 0:
        row["problems"].append(f"sta exited with {status}")
    expected = {
        "registers": set(LEVEL_CLOCKS[level]),
        "ports": {"core_clk"} if level == ENGINE else set(),
        "engines": {f"u_engine_{index}" for index in range(8)} if level == TOP else set(),
        "skew": {"setup", "hold"},
    }
    missing = [f"{kind} {name}" for kind, names in expected.items() for name in sorted(names - set(row[kind]))]
    missing += [name for name in ("slew", "unclocked") if name not in row]
    if missing or not done:
        row["problems"].append(f"figures missing from the log: {', '.join(missing) or 'no end line'}")
    if row.get("unclocked"):
        row["problems"].append(f"{row['unclocked']} registers get no clock on their active edge, so the figures leave them out")
    if "slew" in row and row["slew"][4]:
        row["problems"].append(f"{row['slew'][4]} clock pins over the transition limit of {row['slew'][3]:.1f} ps")
    return row


# SUMMARY
def aligned(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    return ["  ".join(cell.rjust(width) for cell, width in zip(line, widths)) for line in lines]


def tables(level, rows):
    text = ["Register insertion delay and skew", ""]
    lines = [("corner", "mode", "clock", "registers", "min", "mean", "max", "skew", "setup skew", "hold skew", "unclocked")]
    for row in rows:
        for clock, (count, low, mean, high, skew) in row["registers"].items():
            lines.append((row["corner"], row["mode"], clock, str(count), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                          f"{skew:.1f}", f"{row['skew'].get('setup', 0):.1f}", f"{row['skew'].get('hold', 0):.1f}",
                          str(row.get("unclocked", "-"))))
    text += aligned(lines) + [""]

    if level == ENGINE:
        text += ["Port registers against the mean arrival", ""]
        lines = [("corner", "mode", "registers", "min", "max", "low offset", "high offset", "skew")]
        for row in rows:
            for clock, (count, low, high, early, late, skew) in row["ports"].items():
                lines.append((row["corner"], row["mode"], str(count), f"{low:.1f}", f"{high:.1f}",
                              f"{early:.1f}", f"{late:.1f}", f"{skew:.1f}"))
        text += aligned(lines) + [""]
    else:
        text += ["Engine clock pins and engine registers against the top's own mean arrival", ""]
        lines = [("corner", "mode", "engine", "pin", "registers min", "registers max", "low offset", "high offset")]
        for row in rows:
            for engine, values in sorted(row["engines"].items()):
                lines.append((row["corner"], row["mode"], engine) + tuple(f"{value:.1f}" for value in values))
        text += aligned(lines) + [""]

    text += ["Clock pin slew", ""]
    lines = [("corner", "mode", "pins", "worst", "limit", "over", "worst pin")]
    for row in rows:
        if "slew" in row:
            count, worst, pin, limit, over = row["slew"]
            lines.append((row["corner"], row["mode"], str(count), f"{worst:.1f}",
                          "none" if limit is None else f"{limit:.1f}", str(over), pin))
    text += aligned(lines) + [""]
    if any("slew" in row and row["slew"][3] is None for row in rows):
        text.append("The SDC sets no clock-path transition limit, so the worst slew is reported only.")
    return text


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and clock pin slew of a level after layout.")
    parser.add_argument("--level", choices=(TOP, ENGINE), default=ENGINE)
    parser.add_argument("--netlist", type=Path, help="the level's hand-off netlist")
    parser.add_argument("--spef", type=Path, help="the level's SPEF")
    parser.add_argument("--variant", default="base", help="flow variant whose results are read")
    parser.add_argument("--engine-views", type=Path, default=ROOT / "build" / ENGINE / "views",
                        help="folder of the engine's Liberty views, for the top")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--sdc", type=Path, help="replaces the mode's SDC, with one mode only")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, each with its share of 4 threads")
    arguments = parser.parse_args()

    arguments.netlist = arguments.netlist or results(arguments.level, arguments.variant) / "6_final.v"
    arguments.spef = arguments.spef or results(arguments.level, arguments.variant) / "6_final.spef"
    arguments.out = arguments.out or ROOT / "build/checks/clock_figures" / arguments.level
    if arguments.sdc and len(arguments.modes) != 1:
        parser.error("--sdc needs exactly one mode")
    arguments.out.mkdir(parents=True, exist_ok=True)

    libraries, macros = library_lists()
    blocks = cell_names(macros) + ([ENGINE] if arguments.level == TOP else [])
    jobs = max(1, min(arguments.jobs, THREAD_LIMIT))
    threads = max(1, THREAD_LIMIT // jobs)
    sessions = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]
    with ThreadPoolExecutor(jobs) as pool:
        rows = list(pool.map(lambda session: run_session(arguments, *session, libraries, blocks, threads), sessions))

    lines = [f"clock figures of {arguments.level}", f"netlist {arguments.netlist}", f"SPEF {arguments.spef}"]
    if arguments.level == TOP:
        lines.append(f"engine views {arguments.engine_views}")
    if arguments.sdc:
        lines.append(f"SDC {arguments.sdc}")
    lines += ["times in ps", ""] + tables(arguments.level, rows) + [""]
    for row in rows:
        for problem in row["problems"][:20]:
            lines.append(f"FAIL {row['corner']} {row['mode']}: {problem}")
    failed = any(row["problems"] for row in rows)
    lines.append("clock_figures: FAIL" if failed else "clock_figures: PASS")
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
