#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests/reset_x"

LEVELS = [
    ("engine", "designs/fcg_engine.json", "engine_reset_tb.sv", "engine_reset_tb"),
    ("top", "design.json", "top_reset_tb.sv", "top_reset_tb"),
]

# Runs of each level's bench: a name and the bench's plusargs. Every run is
# part of the verdict. The top's last run takes the measure of the
# integration notes (section "Resets"): both toggles set equal while both
# resets are low.
RUNS = {
    "engine": [("engine", [])],
    "top": [
        ("top, both resets together", ["+scenario=0"]),
        ("top, core reset then APB reset alone", ["+scenario=1"]),
        ("top, APB reset then core reset alone", ["+scenario=2"]),
        ("top, both resets together, toggles set equal in reset", ["+scenario=0", "+set_toggles=1"]),
    ],
}


def edited_copy(source, target, old, new, reason):
    text = source.read_text()
    if text.count(old) != 1:
        sys.exit(f"check_reset_x: {source.name}: text to edit not found ({reason})")
    target.write_text(text.replace(old, new))
    return target


# RUN-TIME SOURCES
def frame_ram_model(build):
    # The kit model ORs every write into the old word, which the macro does
    # not do. Its specify block does not parse in Icarus, so it is dropped.
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/fakeram_256x64.v"
    path = edited_copy(source, build / "fakeram_256x64.v", "mem[addr_in] <= (wd_in) | (mem[addr_in]);",
                       "mem[addr_in] <= wd_in;", "write statement")
    text, count = re.subn(r"\n\s*specify\b.*?\bendspecify\n", "\n", path.read_text(), flags=re.S)
    if count != 1:
        sys.exit("check_reset_x: fakeram_256x64 model: specify block not found")
    path.write_text(text)
    return path


def crossbar_copy(build, source):
    # Icarus 13 rejects a variable index into the outer dimension of the
    # packed select matrix. The copy reads the same bits through a flat
    # vector, and nothing else changes.
    path = edited_copy(source, build / "fcg_crossbar.sv",
                       "engine_stalled[e] |= lane_stall[lane] & lane_select[lane][e];",
                       "engine_stalled[e] |= lane_stall[lane] & lane_select_flat[lane * ENGINES + e];",
                       "stall return")
    return edited_copy(path, path, "  logic [ENGINES-1:0] engine_stalled;\n",
                       "  logic [ENGINES-1:0] engine_stalled;\n"
                       "  wire  [ENGINES*ENGINES-1:0] lane_select_flat = lane_select;\n",
                       "stall return declaration")


def sources(design, build, replacements):
    files = []
    for name in json.loads((ROOT / design).read_text())["files"]:
        path = ROOT / name
        if path.name == "fcg_crossbar.sv":
            path = crossbar_copy(build, replacements.get(path.name, path))
        elif path.name in replacements:
            path = replacements[path.name]
        files.append(path)
    return files


# LEVELS
def run_level(level, design, bench, top, build, replacements):
    image = build / f"{level}.vvp"
    # The bench comes last, after the package that it imports.
    files = ([BENCH / "icg_model.v", frame_ram_model(build)] + sorted((ROOT / "models").glob("*.v"))
             + sources(design, build, replacements) + [BENCH / bench])
    compile_log = build / f"{level}_compile.log"
    with compile_log.open("w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(f) for f in files],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        print(compile_log.read_text())
        return [f"{level} (compile)"]
    failed = []
    for index, (name, plusargs) in enumerate(RUNS[level]):
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True)
        (build / f"{level}_{index}.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith((level, "PASS", "FAIL", "NOTE"))]
        print(f"check_reset_x: run '{name}' ({' '.join(plusargs) or 'no plusargs'})")
        print("\n".join(lines))
        passed = (result.returncode == 0 and f"PASS {level}" in lines
                  and not any(line.startswith("FAIL") for line in lines))
        print(f"check_reset_x: run '{name}': {'PASS' if passed else 'FAIL'}")
        if not passed:
            failed.append(name)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Reset the engine and the top RTL from an unknown state in Icarus, then access and run them.")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/reset_x")
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="use this file in place of the RTL file of the same name")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    replacements = {path.name: path.resolve() for path in args.replace}
    for name, path in replacements.items():
        print(f"check_reset_x: {name} replaced by {path}")

    failed = []
    for level, design, bench, top in LEVELS:
        failed += run_level(level, design, bench, top, args.build, replacements)
    if failed:
        print(f"check_reset_x: FAIL at {'; '.join(failed)}")
        return 1
    print("check_reset_x: PASS, no unknown control output after the reset took effect, "
          "and every access and run after it answered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
