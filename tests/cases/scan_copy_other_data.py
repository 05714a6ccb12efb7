#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the D pin of one scan flop moved onto its "
                                                 "scan input's net, so that it copies no chain flop.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--instance", default="eco_idle_ready_copy")
    args = parser.parse_args()

    text = args.netlist.read_text()
    pattern = re.compile(r"(^ SDFH\w* " + re.escape(args.instance) + r" \(.*?\.D\()([^)]*)(\).*?\.SI\()([^)]*)(\))",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_copy_other_data: no scan flop {args.instance} with D and SI in {args.netlist}")
    text = text[:match.start()] + match.group(1) + match.group(4) + match.group(3) + match.group(4) + \
        match.group(5) + text[match.end():]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"scan_copy_other_data: D of {args.instance} now on {match.group(4).strip()} in place of "
          f"{match.group(2).strip()}")


if __name__ == "__main__":
    main()
