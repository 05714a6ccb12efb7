#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file without one line of its reset branch.")
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--line", default="      error <= 1'b0;", help="exact text of the line to drop")
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.rstrip("\n") == args.line]
    if len(matches) != 1:
        sys.exit(f"drop_reset_line: {len(matches)} lines of {args.source} read '{args.line}', expected one")
    del lines[matches[0]]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    print(f"drop_reset_line: {args.output} is {args.source.name} without line {matches[0] + 1} '{args.line.strip()}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
