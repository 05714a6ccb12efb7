#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_scan_shift import drivers_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the SI pin of one chain flop tied low.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=800, help="flops counted back from scan_out")
    parser.add_argument("--skip", action="store_true", help="bypass the next flop upstream instead of tying low")
    args = parser.parse_args()

    drivers, aliases = drivers_of(args.netlist)

    # WALK BACK TO THE FLOP
    net = aliases.get(f"scan_out[{args.chain}]", f"scan_out[{args.chain}]")
    flops = 0
    while True:
        if net not in drivers:
            sys.exit(f"cut_scan_link: chain {args.chain} ends at {net} after {flops} flops")
        cell, inst, pins = drivers[net]
        if cell.startswith("SDFH"):
            flops += 1
            if flops == args.position:
                break
            net = pins["SI"]
        elif "A" in pins:
            net = pins["A"]
        else:
            sys.exit(f"cut_scan_link: chain {args.chain} reaches {cell} {inst}, not a buffer or scan flop")

    # TIE ITS SCAN INPUT LOW OR SKIP A FLOP
    # A skipped flop leaves the chain one shorter with every link intact.
    source = "1'b0"
    if args.skip:
        net = pins["SI"]
        while not drivers[net][0].startswith("SDFH"):
            net = drivers[net][2]["A"]
        source = drivers[net][2]["SI"]
        source = "\\" + source + " " if not re.fullmatch(r"[\w\[\]]+", source) else source

    text = args.netlist.read_text()
    name = re.escape(inst if not inst.startswith("\\") else inst + " ")
    block = re.compile(rf"(^ {cell} {name}\s*\(.*?)\.SI\([^)]*\)", re.M | re.S)
    text, count = block.subn(lambda match: f"{match.group(1)}.SI({source})", text, count=1)
    if count != 1:
        sys.exit(f"cut_scan_link: SI of {inst} not found")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    action = f"now driven by {source.strip()}, one flop skipped" if args.skip else "tied low"
    print(f"cut_scan_link: chain {args.chain}, SI of {inst} ({flops} flops from scan_out) {action}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
