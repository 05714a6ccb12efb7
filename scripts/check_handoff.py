#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

# Build folders may be links, so paths are kept as given.
ROOT = Path(os.path.abspath(__file__)).parents[1]
LEVELS = ["fcg_engine", "ebino_fcg"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]


# EXPECTED FILES
# Each view with the patterns that a whole file of its kind holds.
def expected(level):
    views = {
        f"{level}.gds": [],
        f"{level}.lef": [rf"MACRO\s+{level}\b"],
        f"{level}.v": [rf"module\s+{level}\b"],
        f"{level}_power.v": [rf"module\s+{level}\b", r"\.VDD\("],
        f"{level}.spef": [rf'\*DESIGN\s+"?{level}"?', r"\*D_NET"],
        f"{level}_spares.tsv": [r"written by scripts/check_spares\.py", r"\nspare_g\d+\t"],
    }
    for corner in CORNERS:
        views[f"{level}_{corner}.lib"] = [rf'cell\s*\(\s*"?{level}"?\s*\)']
    for mode in MODES:
        views[f"{level}_{mode}.sdc"] = [rf"current_design\s+{level}\b", r"create_clock"]
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def holds(path, patterns):
    if path.suffix == ".gds":
        with open(path, "rb") as handle:
            header = handle.read(4)
        return [] if header == b"\x00\x06\x00\x02" else ["no GDS header"]
    text = path.read_text(errors="replace")
    return [f"no match for {pattern}" for pattern in patterns if not re.search(pattern, text)]


def recorded(report, path):
    key = os.path.relpath(os.path.abspath(path), ROOT)
    return report["inputs"].get(key)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of both levels.")
    parser.add_argument("--dir", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--engine-views", type=Path, default=ROOT / "build/fcg_engine/views")
    parser.add_argument("--engine-eco", type=Path, default=ROOT / "build/fcg_engine/results/asap7/fcg_engine/eco")
    parser.add_argument("--top-eco", type=Path, default=ROOT / "build/ebino_fcg/results/asap7/ebino_fcg/eco")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff",
                        help="folder with each level's sign-off report.json")
    parser.add_argument("--suffix", default="", help="of the sign-off folder names, such as _eco")
    args = parser.parse_args()
    failures = []

    # PRESENCE AND CONTENT
    print(f"{'file':40}  {'bytes':>12}  result")
    for level in LEVELS:
        for name, patterns in expected(level).items():
            path = args.dir / level / name
            if not path.is_file():
                problems, size = ["missing"], "-"
            elif path.stat().st_size == 0:
                problems, size = ["empty"], 0
            else:
                problems, size = holds(path, patterns), path.stat().st_size
            print(f"{level + '/' + name:40}  {size:>12}  {'; '.join(problems) or 'ok'}")
            failures += [f"{level}/{name}: {problem}" for problem in problems]

    # SAME FILES AS SIGNED OFF
    # Each level's sign-off report holds the checksum of every file it read.
    # The engine's views and GDS must be the ones that the top's run read,
    # and the databases and mode SDCs, from which the other views are
    # written, must not have changed since either run.
    reports = {}
    for level in LEVELS:
        path = args.signoff / (level + args.suffix) / "report.json"
        try:
            reports[level] = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            failures.append(f"sign-off report {path}: {error}")
    if len(reports) == len(LEVELS):
        top = reports["ebino_fcg"]
        pairs = [(args.dir / "fcg_engine" / "fcg_engine.lef", args.engine_views / "fcg_engine.lef", top)]
        pairs += [(args.dir / "fcg_engine" / f"fcg_engine_{corner}.lib",
                   args.engine_views / f"fcg_engine_{corner}.lib", top) for corner in CORNERS]
        pairs += [(args.dir / "fcg_engine" / "fcg_engine.gds", args.engine_eco / "6_final.gds", top),
                  (args.dir / "fcg_engine" / "fcg_engine.gds", args.engine_eco / "6_final.gds", reports["fcg_engine"]),
                  (args.dir / "ebino_fcg" / "ebino_fcg.gds", args.top_eco / "6_final.gds", top),
                  (None, args.engine_eco / "6_final.odb", reports["fcg_engine"]),
                  (None, args.top_eco / "6_final.odb", top)]
        pairs += [(None, ROOT / "flow" / level / f"{mode}.sdc", reports[level]) for level in LEVELS for mode in MODES]
        print()
        print(f"{'file':56}  {'sign-off of':12}  {'sha256':16}  result")
        for copy, source, report in pairs:
            label = copy.relative_to(args.dir) if copy else os.path.relpath(source, ROOT)
            want = recorded(report, source)
            if want is None:
                problem = f"{source} is not among the inputs of {report['name']}'s sign-off"
            elif not source.is_file():
                problem = f"{source} is missing"
            elif copy is not None and not copy.is_file():
                problem = "no hand-off copy"
            else:
                have = sha256(copy if copy else source)
                problem = None if have == want else f"differs from what {report['name']}'s sign-off read"
            print(f"{str(label):56}  {report['name']:12}  {(want or '-')[:16]:16}  {problem or 'same'}")
            if problem:
                failures.append(f"{label}: {problem}")
        for level in LEVELS:
            print(f"sign-off verdict of {level}: {reports[level]['verdict']}")

    for failure in failures:
        print(f"check_handoff: FAIL {failure}")
    if failures:
        return 1
    print(f"check_handoff: PASS, {sum(len(expected(level)) for level in LEVELS)} views in {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
