#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import cases

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SOURCES = ["rtl/fcg_frame_ram.sv", "rtl/fcg_frame_store.sv", "rtl/fcg_update.sv"]


def ram_model(build):
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    text = (flow / "platforms/asap7/verilog/fakeram_256x64.v").read_text()
    # The kit model ORs every write into the old word, which the macro does not do.
    fixed = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    if fixed == text:
        sys.exit("fakeram_256x64 model: write statement not found")
    path = build / "fakeram_256x64.v"
    path.write_text(fixed)
    return path


def package(build, processes):
    text = (ROOT / "rtl/fcg_pkg.sv").read_text()
    if processes is None:
        return ROOT / "rtl/fcg_pkg.sv"
    text, count = re.subn(r"(localparam int PROCESSES = )\d+", rf"\g<1>{processes}", text)
    if count != 1:
        sys.exit("fcg_pkg: PROCESSES not found")
    path = build / "fcg_pkg.sv"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="Run the update unit testbench on every case.")
    parser.add_argument("--build", type=Path, help="build folder (default: a new temporary folder)")
    parser.add_argument("--processes", type=int, help="override PROCESSES of fcg_pkg")
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--inject", type=int, help="corrupt this expected gain to see the check fail")
    args = parser.parse_args()

    build = args.build or Path(tempfile.mkdtemp(prefix="fcg-update-"))
    build.mkdir(parents=True, exist_ok=True)
    pkg = package(build, args.processes)
    processes = args.processes or int(re.search(r"PROCESSES = (\d+)", pkg.read_text()).group(1))

    command = ["verilator", "--binary", "--timing", "-j", "0", "-Wno-fatal", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
               "--top-module", "fcg_update_tb", "--Mdir", str(build / "obj"), "-o", "fcg_update_tb",
               str(pkg), str(ram_model(build))] + [str(ROOT / s) for s in SOURCES] + [str(HERE / "fcg_update_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)

    passed = failed = 0
    for case in cases.all_cases(processes):
        if args.case and case.name not in args.case:
            continue
        directory = build / case.name
        case.write(directory)
        command = [str(build / "obj/fcg_update_tb"), f"+case={directory}", f"+name={case.name}"]
        if args.inject is not None:
            command.append(f"+inject={args.inject}")
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "ERROR"))]
        print("\n".join(lines) or result.stdout + result.stderr)
        if result.returncode == 0 and lines and lines[-1].startswith("PASS"):
            passed += 1
        else:
            failed += 1
    print(f"update: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
