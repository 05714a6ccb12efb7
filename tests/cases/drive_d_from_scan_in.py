#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NET = r"(?:\\\S+ |[^()\s]+)"


def main():
    parser = argparse.ArgumentParser(description="Copy the top netlist with a scan_in bit also driving a D pin.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", type=int, default=23, help="scan_in bit")
    args = parser.parse_args()

    # FIRST SCAN FLOP OF THE TOP ITSELF
    text = args.netlist.read_text()
    flop = re.search(rf"^ (SDFH\w+) ({NET}) *\((.*?)\);", text, re.M | re.S)
    if not flop:
        sys.exit(f"drive_d_from_scan_in: no SDFH flop in {args.netlist}")
    body = flop.group(3)
    data = re.search(rf"\.D\({NET}\)", body)
    if not data:
        sys.exit(f"drive_d_from_scan_in: D of {flop.group(2).strip()} not found")

    # MOVE ITS D ONTO THE PORT
    start = flop.start(3) + data.start()
    end = flop.start(3) + data.end()
    text = text[:start] + f".D(scan_in[{args.port}])" + text[end:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"drive_d_from_scan_in: D of {flop.group(1)} {flop.group(2).strip()} now driven by scan_in[{args.port}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
