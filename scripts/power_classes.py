#!/usr/bin/env python3
import argparse
import json
import os
import re
import struct
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_power import (CORNER_VIEWS, CORNERS, COVERAGE_PERCENT, HELPERS, LEVELS, LIBRARY, MACROS, VT_NAMES,
                        CheckError, engine_figures, flat_copies, library_files, netlist_cells, parse_power)

CLASSES = ["SLVT", "LVT", "RVT", "other"]
KINDS = ["sequential", "clock", "combinational", "macro"]
GROUPS = {"sequential": "Sequential", "clock": "Clock", "combinational": "Combinational", "macro": "Macro"}
FIGURES = ["leakage", "internal", "switching", "total"]
MASTER = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# A clock gate is no sequential cell to report_power: on the clock network it
# counts as clock, off it (a spare of release 1.4, its clock pin tied) as
# combinational.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|[\w$\[\]]+)\s*\(", re.M)
SUMMARY_TOLERANCE = 1e-5                             # W, the 0.01 mW allowed against the check's summary

# The check's own power.tcl loads the design, parasitics and activity and
# writes the group report, and the loop below then adds one line per leaf
# instance. Power pins show up in the pin iterator, so only output pins decide
# whether a cell is in the clock network, as report_power decides its group.
INSTANCE_LOOP = """\
# CHECK'S ANALYSIS
source $::env(POWER_SCRIPT)

# POWER BY INSTANCE
array set keys {}
set scene [sta::parse_scene keys]
set out [open $::env(POWER_INSTANCES) w]
set count 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    error "instance [get_full_name $inst] has no liberty cell"
  }
  set clock 1
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] in {output bidirect tristate} && ![sta::is_clock $pin]} {
      set clock 0
    }
  }
  $pins finish
  puts $out "[get_full_name $inst]\\t[get_name $cell]\\t$clock\\t[join [sta::instance_power $inst $scene] \\t]"
  incr count
}
puts $out "instances $count"
close $out
"""


def threshold_class(master):
    match = MASTER.search(master)
    return VT_NAMES[match.group(1)] if match else "other"


def cell_kind(master, clock):
    if threshold_class(master) == "other":
        return "macro"
    if clock:
        return "clock"
    return "sequential" if SEQUENTIAL.match(master) else "combinational"


# ANALYSIS
def analyse(level, netlist, spef, saif, corner, vts, engine_views, build, workload):
    name = f"{workload}_{corner}"
    report = build / f"{name}.power"
    instances = build / f"{name}_instances.txt"
    log = build / f"{name}_sta.log"
    for stale in (report, instances):
        stale.unlink(missing_ok=True)
    libraries = [str(path) for path in library_files(corner, vts)]
    if level.design == "fcg_engine":
        libraries += [str(LIBRARY / f"{macro}.lib") for macro in MACROS]
    else:
        libraries.append(str(engine_views / f"fcg_engine_{CORNER_VIEWS[corner]}.lib"))
    environment = dict(os.environ, POWER_LIBRARIES=" ".join(libraries), POWER_NETLIST=str(netlist),
                       POWER_DESIGN=level.design, POWER_SPEF=str(spef or ""), POWER_SAIF=str(saif),
                       POWER_SCOPE=f"{level.module}/dut", POWER_SDC=str(level.sdc), POWER_REPORT=str(report),
                       POWER_SCRIPT=str(HELPERS / "power.tcl"), POWER_INSTANCES=str(instances))
    with log.open("w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(build / "power_classes.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode or not report.exists() or not instances.exists():
        raise CheckError(f"OpenSTA failed for {workload} at {corner}, see {log}")
    return {"check": parse_power(report, log), "instances": read_instances(instances)}


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r"instances \d+", lines[-1]) or int(lines[-1].split()[1]) != len(lines) - 1:
        raise CheckError(f"{path}: instance count missing or wrong, the file is incomplete")
    rows = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if len(fields) != 7 or fields[2] not in ("0", "1"):
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[3:])
        except ValueError as error:
            raise CheckError(f"{path} line {number}: cannot read {line!r}") from error
        rows.append({"instance": fields[0], "master": fields[1], "clock": fields[2] == "1",
                     "internal": internal, "switching": switching, "leakage": leakage, "total": total})
    return rows


# SUMS
def empty():
    return dict({figure: 0.0 for figure in FIGURES}, cells=0)


def add(sums, row):
    for figure in FIGURES:
        sums[figure] += row[figure]
    sums["cells"] += 1


def sums_of(rows):
    classes = {name: empty() for name in CLASSES}
    kinds = {}
    for row in rows:
        name = threshold_class(row["master"])
        kind = cell_kind(row["master"], row["clock"])
        add(classes[name], row)
        add(kinds.setdefault(name, {}).setdefault(kind, empty()), row)
    every = empty()
    for name in CLASSES:
        for figure in FIGURES + ["cells"]:
            every[figure] += classes[name][figure]
    classes["all"] = every
    return classes, kinds


def single(value):
    return struct.unpack("f", struct.pack("f", value))[0]


# OpenSTA adds the instances into its groups in single precision, so the
# groups are rebuilt here the same way, in the same instance order, to be
# compared to the printed digits. The tables keep the double sums, which
# differ from report_power by up to a few parts in 1e5.
def cross_check(corner, workload, result, kinds, summary, failures):
    """The instance sums against report_power's groups and the check's summary."""
    groups = result["check"]["groups"]
    rebuilt = {kind: [0.0, 0.0, 0.0] for kind in KINDS}
    for row in result["instances"]:
        sums = rebuilt[cell_kind(row["master"], row["clock"])]
        for index, figure in enumerate(("internal", "switching", "leakage")):
            sums[index] = single(sums[index] + single(row[figure]))
    for kind in KINDS:
        printed = groups[GROUPS[kind]]
        for figure, here, there in zip(("internal", "switching", "leakage"), rebuilt[kind], printed):
            if abs(here - there) > 6e-6 * abs(there) + 1e-15:
                failures.append(f"{corner} {workload}: {kind} {figure} sums to {here:.6e} W by instance, "
                                f"report_power gives {there:.6e} W")
        if abs(sum(printed[:3]) - printed[3]) > 2e-5 * abs(printed[3]) + 1e-15:
            failures.append(f"{corner} {workload}: report_power's {GROUPS[kind]} total is not the sum of its parts")
    cells = sum(kinds[name][kind]["total"] for name in kinds for kind in kinds[name] if kind != "macro")
    check = result["check"]["cells"]
    if abs(cells - check) > 1e-4 * abs(check) + 1e-12:
        failures.append(f"{corner} {workload}: cells sum to {cells:.6e} W, report_power groups give {check:.6e} W")
    if abs(cells - summary) > SUMMARY_TOLERANCE:
        failures.append(f"{corner} {workload}: cells {cells * 1e3:.3f} mW here, {summary * 1e3:.3f} mW in the "
                        f"check's summary")
    pins = result["check"]["pins"]
    coverage = 100.0 * result["check"]["annotated"] / pins if pins else 0.0
    if coverage < COVERAGE_PERCENT:
        failures.append(f"{corner} {workload}: activity on {coverage:.1f}% of pins, below {COVERAGE_PERCENT:.0f}%")
    return cells, check, coverage


# CENSUS
def census(netlist):
    """Standard cells per threshold class in the netlist, physical cells apart."""
    counts = {name: 0 for name in CLASSES}
    physical = 0
    for master in INSTANCE.findall(netlist.read_text()):
        if master == "module":
            continue
        if PHYSICAL.match(master):
            physical += 1
        else:
            counts[threshold_class(master)] += 1
    return counts, physical


def census_lines(counts, physical, results, order):
    lines = [f"{'class':6}  {'cells':>6}  {'share':>6}",
             *(f"{name:6}  {counts[name]:6d}  {100.0 * counts[name] / sum(counts[n] for n in CLASSES[:3]):5.1f}%"
               for name in CLASSES[:3]),
             f"{'other':6}  {counts['other']:6d}  macros or engine blocks",
             f"physical cells excluded: {physical}", "",
             f"corner  {'workload':8}  {'class':6}  {'cells':>6}  {'leakage':>9}  {'per cell':>8}",
             " " * 34 + f"{'(mW)':>9}  {'(nW)':>8}"]
    for corner, workload in order:
        classes = results[(corner, workload)]["classes"]
        for name in CLASSES:
            sums = classes[name]
            average = sums["leakage"] / sums["cells"] * 1e9 if sums["cells"] else 0.0
            lines.append(f"{corner:6}  {workload:8}  {name:6}  {sums['cells']:6d}  {sums['leakage'] * 1e3:9.5f}  "
                         f"{average:8.2f}")
    return lines


# TABLES
def class_lines(results, order):
    lines = [f"corner  {'workload':8}  {'class':6}  {'leakage':>9}  {'internal':>9}  {'switching':>9}  "
             f"{'total':>9}  {'cells':>6}",
             " " * 26 + "  ".join(f"{'(mW)':>9}" for _ in FIGURES)]
    for corner, workload in order:
        classes = results[(corner, workload)]["classes"]
        for name in CLASSES + ["all"]:
            sums = classes[name]
            lines.append(f"{corner:6}  {workload:8}  {name:6}  " + "  ".join(f"{sums[figure] * 1e3:9.5f}"
                                                                            for figure in FIGURES)
                         + f"  {sums['cells']:6d}")
    return lines


def kind_lines(results, order):
    lines = [f"corner  {'workload':8}  {'class':6}  {'kind':13}  {'leakage':>9}  {'internal':>9}  "
             f"{'switching':>9}  {'total':>9}  {'cells':>6}"]
    for corner, workload in order:
        kinds = results[(corner, workload)]["kinds"]
        for name in CLASSES:
            for kind in KINDS:
                if kind in kinds.get(name, {}):
                    sums = kinds[name][kind]
                    lines.append(f"{corner:6}  {workload:8}  {name:6}  {kind:13}  "
                                 + "  ".join(f"{sums[figure] * 1e3:9.5f}" for figure in FIGURES)
                                 + f"  {sums['cells']:6d}")
    return lines


def group_lines(results, order):
    lines = [f"corner  {'workload':8}  {'group':13}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  "
             f"{'total':>9}"]
    for corner, workload in order:
        groups = results[(corner, workload)]["groups"]
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            lines.append(f"{corner:6}  {workload:8}  {group:13}  "
                         + "  ".join(f"{value * 1e3:9.5f}" for value in groups[group]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of a finished idle power run by threshold class and "
                                                 "cell kind, from OpenSTA's power of every instance.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--saif-dir", type=Path, required=True, help="folder of the run's activity files")
    parser.add_argument("--summary", type=Path, help="the run's summary, by default summary.txt in the SAIF folder")
    parser.add_argument("--workloads", nargs="+", default=["full", "idle"])
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=sorted(CORNERS))
    parser.add_argument("--engine-views", type=Path, help="engine liberty views, for the top")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4, help="OpenSTA runs at a time")
    args = parser.parse_args()
    level = LEVELS[args.level]
    unknown = [name for name in args.workloads if name not in level.workloads]
    if unknown:
        parser.error(f"no workload {' '.join(unknown)} at {level.design}")
    if level.design == "ebino_fcg" and args.engine_views is None:
        parser.error("the top needs --engine-views")
    build = args.build.absolute()
    build.mkdir(parents=True, exist_ok=True)
    summary = (args.summary or args.saif_dir / "summary.txt").absolute()

    failures = []
    lines = []
    try:
        needed = [args.netlist, summary] + ([args.spef] if args.spef else [])
        needed += [args.saif_dir / f"{name}.saif" for name in args.workloads]
        if level.design == "ebino_fcg":
            needed += [args.engine_views / f"fcg_engine_{CORNER_VIEWS[corner]}.lib" for corner in args.corners]
        missing = [str(path) for path in needed if not path.exists()]
        if missing:
            raise CheckError(f"not found: {' '.join(missing)}")
        checked = engine_figures(summary, args.workloads)
        netlist, spef = flat_copies(args.netlist.absolute(), args.spef and args.spef.absolute(), build)
        vts = {name.rsplit("_", 1)[1] for name in netlist_cells(netlist)}
        (build / "power_classes.tcl").write_text(INSTANCE_LOOP)

        order = [(corner, workload) for corner in args.corners for workload in args.workloads]
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            runs = {job: pool.submit(analyse, level, netlist, spef, (args.saif_dir / f"{job[1]}.saif").absolute(),
                                     job[0], vts, args.engine_views and args.engine_views.absolute(), build, job[1])
                    for job in order}
            analyses = {job: run.result() for job, run in runs.items()}

        counts, physical = census(netlist)
        results = {}
        for corner, workload in order:
            result = analyses[(corner, workload)]
            classes, kinds = sums_of(result["instances"])
            cells, grouped, coverage = cross_check(corner, workload, result, kinds, checked[(corner, workload)],
                                                   failures)
            results[(corner, workload)] = {"classes": classes, "kinds": kinds, "groups": result["check"]["groups"],
                                           "cells": cells, "grouped_cells": grouped,
                                           "summary_cells": checked[(corner, workload)],
                                           "coverage": coverage}
            for name in CLASSES:
                if classes[name]["cells"] != counts[name]:
                    failures.append(f"{corner} {workload}: {classes[name]['cells']} {name} cells analysed, "
                                    f"{counts[name]} in the netlist")

        lines += [f"netlist         {args.netlist}", f"analysed as     {netlist}",
                  f"parasitics      {spef or 'none'}",
                  f"activity        {args.saif_dir.absolute()}/<workload>.saif, scope {level.module}/dut",
                  f"check summary   {summary}"]
        if level.design == "ebino_fcg":
            lines.append(f"engine views    {args.engine_views.absolute()}")
        lines += ["", "# POWER BY THRESHOLD CLASS", *class_lines(results, order),
                  "", "# POWER BY CELL KIND", *kind_lines(results, order),
                  "", "# REPORT_POWER GROUPS (mW)", *group_lines(results, order),
                  "", "# CELLS AGAINST THE CHECK'S SUMMARY"]
        for corner, workload in order:
            result = results[(corner, workload)]
            difference = (result["cells"] - result["summary_cells"]) * 1e3
            groups = result["groups"]
            lines.append(f"{corner:6}  {workload:8}  cells {result['cells'] * 1e3:9.5f} mW by instance, "
                         f"{result['grouped_cells'] * 1e3:9.5f} mW by report_power group, summary "
                         f"{result['summary_cells'] * 1e3:.3f} mW, difference {difference:+.5f} mW, "
                         f"leakage {100.0 * result['classes']['all']['leakage'] / groups['Total'][3]:.1f}% of all "
                         f"power, {100.0 * (groups['Total'][2] - groups['Macro'][2]) / result['cells']:.1f}% of "
                         f"the cells' power, activity on {result['coverage']:.1f}% of pins")
        lines += ["", "# STANDARD CELLS BY CLASS", *census_lines(counts, physical, results, order)]
        record = {"level": level.design, "netlist": str(args.netlist), "parasitics": str(spef or ""),
                  "activity": str(args.saif_dir.absolute()), "summary": str(summary),
                  "netlist_cells": counts, "physical_cells": physical,
                  "runs": [dict(corner=corner, workload=workload, **results[(corner, workload)],
                                report=str(build / f"{workload}_{corner}.power"),
                                instances=str(build / f"{workload}_{corner}_instances.txt"))
                           for corner, workload in order]}
        (build / "classes.json").write_text(json.dumps(record, indent=1) + "\n")
    except CheckError as error:
        failures.append(str(error))

    lines += [""] + [f"FAIL {failure}" for failure in failures]
    lines.append(f"power_classes: {'FAIL' if failures else 'PASS'}")
    (build / "classes.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
