#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 25.0
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)


def shares(text):
    counts = {}
    for match in INSTANCE.finditer(text):
        flavour = match.group(2)
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist.")
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    failed = False
    for netlist in arguments.netlists:
        if not netlist.is_file():
            print(f"check_slvt_share: FAIL {netlist}: no such netlist")
            failed = True
            continue
        counts = shares(netlist.read_text(errors="replace"))
        total = sum(counts.values())
        if total == 0:
            print(f"check_slvt_share: FAIL {netlist}: no ASAP7 standard cell found")
            failed = True
            continue
        percent = 100.0 * counts.get("SL", 0) / total
        mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in sorted(counts))
        verdict = "PASS" if percent <= LIMIT_PERCENT else "FAIL"
        print(f"check_slvt_share: {verdict} {netlist}: SLVT {percent:.1f}% of {total} cells (limit {LIMIT_PERCENT:.0f}%; {mix})")
        failed = failed or verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
