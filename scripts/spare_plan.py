#!/usr/bin/env python3
"""Spare cell plan of one level (release 1.4, spare cell note "Spare cells").

The spare stage (flow/common/spare_cells.tcl) writes the routed level's
layout with its fillers removed: rows, every placed cell with its kind, unit
and worst setup slack, and the sizes of the spare masters. This script plans
the spare groups from it and writes, for each spare and tie cell, its group,
master, site and orientation, and for each spare input the tie that holds it.

- Ties: each input is tied to the value of the input vector whose leakage at
  SS is the least in the cell's Liberty view (state-dependent leakage; a
  register's stored state is free, so its vectors are averaged over it).
- Amount: at least SHARE of the level's logic cells (fill, taps, ties and the
  clock tree not counted), in groups of the content below.
- Spread: groups go to the units in proportion to their logic cells, each
  unit's groups at the centres of a k-means clustering of its cells. Groups
  are then added at the logic cell farthest from any group until every logic
  cell has a group's centre within RADIUS.
- Sites: a group's cells take the free sites nearest its centre, within
  WINDOW in x and y, no site within KEEP_OUT of a cell on a path within
  CRITICAL ps of the level's worst setup slack at SS, no site under a signal
  M2 shape of the start's wiring, and only sites in rows (the rows are cut
  around the macros' halos). A group that does not fit at its seed takes the
  nearest point on rings around it where it fits with every cell within
  GROUP_SPAN of the group's centre.
"""
import argparse
import bisect
import gzip
import math
import re
import sys
from pathlib import Path

import numpy as np

# The content of a group: two drive strengths of inverter and buffer, the
# gates that the netlists use most, a mux-capable AND-OR, a scan flop, and in
# every second group a clock gate. Gates at RVT; the flop and the clock gate
# at the threshold of the level's own registers and clock gates, so that a
# later fix that wires one in times like the cells around it.
GROUP = [
    ("inv1", "INVx1_ASAP7_75t_R"), ("inv3", "INVx3_ASAP7_75t_R"),
    ("buf2", "BUFx2_ASAP7_75t_R"), ("buf4", "BUFx4f_ASAP7_75t_R"),
    ("nand2a", "NAND2x1_ASAP7_75t_R"), ("nand2b", "NAND2x1_ASAP7_75t_R"),
    ("nor2a", "NOR2x1_ASAP7_75t_R"), ("nor2b", "NOR2x1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"), ("oai21", "OAI21x1_ASAP7_75t_R"),
    ("aoi22", "AOI22x1_ASAP7_75t_R"), ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("xnor2", "XNOR2x1_ASAP7_75t_R"), ("ao22", "AO22x1_ASAP7_75t_R"),
    ("sdff", "SDFHx1_ASAP7_75t_L"),
]
CLOCK_GATE = ("icg", "ICGx1_ASAP7_75t_R")
TIES = [("tielo", "TIELOx1_ASAP7_75t_R", "L"), ("tiehi", "TIEHIx1_ASAP7_75t_R", "H")]


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def liberty_cells(directory, corner, names):
    """Input pins and state-dependent VDD leakage of each named cell."""
    found = {}
    files = sorted(Path(directory).glob(f"*_{corner}_*.lib*"))
    if not files:
        fail(f"no Liberty file of corner {corner} in {directory}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            if name in found:
                continue
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            found[name] = parse_cell(name, text[start:end if end > 0 else len(text)])
    missing = sorted(set(names) - set(found))
    if missing:
        fail(f"no Liberty view of {', '.join(missing)} at {corner}")
    return found


def parse_cell(name, body):
    inputs = []
    for match in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
        if re.search(r"direction : input;", match.group(2)):
            inputs.append(match.group(1))
    leakage = []
    for match in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
        entry = match.group(1)
        value = re.search(r"value : ([-0-9.eE]+);", entry)
        when = re.search(r'when : "([^"]*)";', entry)
        pg = re.search(r"related_pg_pin : (\w+);", entry)
        if not value or not pg:
            fail(f"{name}: leakage entry without value or supply: {entry.strip()}")
        if pg.group(1) != "VDD" or not when:
            continue
        literals = {}
        for term in when.group(1).strip("()").split("*"):
            term = term.strip()
            if not re.fullmatch(r"!?\w+", term):
                fail(f"{name}: leakage condition '{when.group(1)}' is no product of pins")
            literals[term.lstrip("!")] = 0 if term.startswith("!") else 1
        leakage.append((literals, float(value.group(1))))
    if not inputs:
        fail(f"{name}: no input pin")
    return {"inputs": inputs, "leakage": leakage}


def tie_vector(name, cell):
    """The input vector of least mean leakage (pW), states averaged."""
    inputs = cell["inputs"]
    best = None
    for code in range(1 << len(inputs)):
        vector = {pin: (code >> index) & 1 for index, pin in enumerate(inputs)}
        values = [value for literals, value in cell["leakage"]
                  if all(literals.get(pin, bit) == bit for pin, bit in vector.items())]
        if not values:
            fail(f"{name}: no leakage condition for inputs {vector}")
        mean = sum(values) / len(values)
        if best is None or mean < best[1] - 1e-9:
            best = (vector, mean)
    return best


# LAYOUT
def read_layout(path):
    rows, insts, masters, wires, dbu, worst = [], [], {}, [], None, None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind == "worst_setup":
                worst = float(fields[1])
            elif kind == "row":
                rows.append({"name": fields[1], "x": int(fields[2]), "y": int(fields[3]), "orient": fields[4],
                             "site_w": int(fields[5]), "site_h": int(fields[6]), "count": int(fields[7])})
            elif kind == "inst":
                insts.append({"name": fields[1], "master": fields[2], "kind": fields[3], "unit": fields[4],
                              "box": tuple(int(value) for value in fields[5:9]), "slack": float(fields[9])})
            elif kind == "master":
                masters[fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "m2":
                wires.append(tuple(int(value) for value in fields[1:5]))
            else:
                raise ValueError(f"record {kind}")
        except (IndexError, ValueError) as error:
            fail(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
    if dbu is None or worst is None or not rows or not insts:
        fail(f"{path}: no dbu, worst slack, rows or cells")
    return dbu, worst, rows, insts, masters, wires


class Sites:
    """Free sites of every row, by row index, as boolean arrays."""

    def __init__(self, rows, insts):
        self.rows = sorted(rows, key=lambda row: (row["y"], row["x"]))
        self.free = [np.ones(row["count"], dtype=bool) for row in self.rows]
        # Rows by their bottom edge (several rows share one where macros cut
        # them), for a quick search.
        self.levels = sorted({row["y"] for row in self.rows})
        self.by_level = {}
        for index, row in enumerate(self.rows):
            self.by_level.setdefault(row["y"], []).append(index)
        self.height = max(row["site_h"] for row in self.rows)
        for inst in insts:
            self.occupy(inst["box"])

    def row_span(self, y1, y2):
        first = bisect.bisect_right(self.levels, y1 - self.height)
        last = bisect.bisect_left(self.levels, y2)
        return [index for level in self.levels[first:last] for index in self.by_level[level]
                if self.rows[index]["y"] < y2 and self.rows[index]["y"] + self.rows[index]["site_h"] > y1]

    def site_span(self, row, x1, x2):
        first = max(0, math.floor((x1 - row["x"]) / row["site_w"]))
        last = min(row["count"], math.ceil((x2 - row["x"]) / row["site_w"]))
        return first, last

    def occupy(self, box, mask=None):
        x1, y1, x2, y2 = box
        for index in self.row_span(y1, y2):
            first, last = self.site_span(self.rows[index], x1, x2)
            if first < last:
                (mask if mask is not None else self.free)[index][first:last] = False

    def place(self, width, center, blocked, window):
        """The free spot nearest center, at most window away in x and y, for
        a cell of width dbu; returns (row index, site) or None."""
        cx, cy = center
        best = None
        for index in self.row_span(cy - window, cy + window):
            row = self.rows[index]
            sites = math.ceil(width / row["site_w"])
            # Only the sites that a start within the window can cover.
            low = max(0, math.floor((cx - window - width / 2 - row["x"]) / row["site_w"]) - 1)
            high = min(row["count"], math.ceil((cx + window + width / 2 - row["x"]) / row["site_w"]) + 1)
            usable = self.free[index][low:high] & blocked[index][low:high]
            if len(usable) < sites:
                continue
            run = np.convolve(usable.astype(np.int32), np.ones(sites, dtype=np.int32), mode="valid")
            starts = np.nonzero(run == sites)[0] + low
            xs = row["x"] + starts * row["site_w"] + width / 2
            near = np.abs(xs - cx) <= window
            starts, xs = starts[near], xs[near]
            if not len(starts):
                continue
            yc = row["y"] + row["site_h"] / 2
            distance = np.hypot(xs - cx, yc - cy)
            pick = int(np.argmin(distance))
            if best is None or distance[pick] < best[0]:
                best = (distance[pick], index, int(starts[pick]))
        if best is None:
            return None
        _, index, start = best
        row = self.rows[index]
        self.free[index][start:start + math.ceil(width / row["site_w"])] = False
        return index, start

    def release(self, index, start, width):
        row = self.rows[index]
        self.free[index][start:start + math.ceil(width / row["site_w"])] = True


def kmeans(points, k, rng, rounds=50):
    centers = [points[rng.integers(len(points))]]
    for _ in range(1, k):
        distance = np.min([np.sum((points - center) ** 2, axis=1) for center in centers], axis=0)
        centers.append(points[rng.choice(len(points), p=distance / distance.sum())])
    centers = np.array(centers, dtype=float)
    for _ in range(rounds):
        label = np.argmin(((points[:, None, :] - centers[None, :, :]) ** 2).sum(axis=2), axis=1)
        moved = np.array([points[label == index].mean(axis=0) if np.any(label == index) else centers[index]
                          for index in range(k)])
        if np.allclose(moved, centers):
            break
        centers = moved
    return centers


def allocate(counts, total):
    """Largest remainder shares of total by counts, at least one each."""
    whole = sum(counts.values())
    shares = {unit: total * count / whole for unit, count in counts.items()}
    result = {unit: max(1, int(share)) for unit, share in shares.items()}
    for unit in sorted(shares, key=lambda unit: shares[unit] - int(shares[unit]), reverse=True):
        if sum(result.values()) >= total:
            break
        result[unit] += 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--share", type=float, default=0.01)
    parser.add_argument("--radius", type=float, default=20.0, help="um")
    parser.add_argument("--critical", type=float, default=5.0, help="ps above the worst setup slack")
    parser.add_argument("--keep-out", type=float, default=1.0, help="um from a critical cell")
    parser.add_argument("--min-unit", type=int, default=200, help="logic cells of a unit of its own")
    parser.add_argument("--window", type=float, default=6.0, help="um around a centre searched for sites")
    parser.add_argument("--step", type=float, default=2.0, help="um between the rings tried around a seed")
    parser.add_argument("--group-span", type=float, default=10.0, help="um, largest distance of a group's cell "
                        "from the group's centre")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    dbu, worst, rows, insts, masters, wires = read_layout(args.layout)
    names = sorted({master for _, master in GROUP + [CLOCK_GATE]} | {master for _, master, _ in TIES})
    for name in names:
        if name not in masters:
            fail(f"the layout gives no size of {name}")
    cells = liberty_cells(args.liberty_dir, "SS", [name for name in names if not name.startswith("TIE")])
    ties = {name: tie_vector(name, cell) for name, cell in cells.items()}

    logic = [inst for inst in insts if inst["kind"] == "logic"]
    if not logic:
        fail("no logic cell in the layout")
    centres = np.array([((inst["box"][0] + inst["box"][2]) / 2, (inst["box"][1] + inst["box"][3]) / 2)
                        for inst in logic])
    critical = [inst for inst in insts if inst["kind"] in ("logic", "clock") and inst["slack"] < worst + args.critical]
    keep_out = round(args.keep_out * dbu)
    sites = Sites(rows, insts)
    allowed = [np.ones_like(free) for free in sites.free]
    for inst in critical:
        x1, y1, x2, y2 = inst["box"]
        sites.occupy((x1 - keep_out, y1 - keep_out, x2 + keep_out, y2 + keep_out), allowed)
    # No site under a signal M2 shape: the shape must overlap the row (not
    # just touch its edge), and an M2 end within half a pitch (18 nm) of a
    # site counts.
    free_sites = sum(int(free.sum()) for free in sites.free)
    for x1, y1, x2, y2 in wires:
        sites.occupy((x1 - 18, y1 + 1, x2 + 18, y2 - 1), allowed)
    open_sites = sum(int((free & usable).sum()) for free, usable in zip(sites.free, allowed))

    per_group = len(GROUP) + 0.5
    groups_wanted = math.ceil(args.share * len(logic) / per_group)
    counts = {}
    for inst in logic:
        counts[inst["unit"]] = counts.get(inst["unit"], 0) + 1
    # Units too small for a group of their own join the level's other cells.
    merged = {}
    for unit, count in counts.items():
        merged["(other)" if count < args.min_unit else unit] = merged.get("(other)" if count < args.min_unit else unit, 0) + count
    unit_of = [inst["unit"] if counts[inst["unit"]] >= args.min_unit else "(other)" for inst in logic]
    shares = allocate(merged, groups_wanted)
    rng = np.random.default_rng(args.seed)
    seeds = []
    for unit in sorted(shares):
        points = centres[[index for index, name in enumerate(unit_of) if name == unit]]
        for centre in kmeans(points, min(shares[unit], len(points)), rng):
            seeds.append((unit, centre, "share"))

    window = round(args.window * dbu)
    radius = args.radius * dbu
    groups = []
    notes = []
    unfit = []

    def try_place(content, centre):
        """The group's cells at the free sites nearest centre, or None (and
        nothing taken) if one of them finds none within the window."""
        placed = []
        for tag, master in sorted(content, key=lambda item: -masters[item[1]][0]):
            spot = sites.place(masters[master][0], centre, allowed, window)
            if spot is None:
                for cell in placed:
                    sites.release(cell["row"], cell["start"], cell["w"])
                return None, master
            row_index, start = spot
            row = sites.rows[row_index]
            placed.append({"tag": tag, "master": master, "x": row["x"] + start * row["site_w"], "y": row["y"],
                           "orient": row["orient"], "w": masters[master][0], "h": masters[master][1],
                           "row": row_index, "start": start})
        return placed, None

    # Where a group does not fit at its seed, it takes the nearest of the
    # points on rings around the seed (steps of STEP um, eight directions a
    # step) where it fits.
    step = args.step * dbu
    span = args.group_span * dbu

    def search(content, centre):
        """The nearest point on the rings where the whole content fits, its
        cells, and what did not fit at the seed."""
        tried = [np.array(centre, dtype=float)]
        for ring in range(1, 1 + int(args.radius / args.step)):
            for angle in range(8 * ring):
                theta = 2 * math.pi * angle / (8 * ring)
                tried.append(np.array(centre) + ring * step * np.array([math.cos(theta), math.sin(theta)]))
        first_missing = None
        for point in tried:
            placed, missing = try_place(content, point)
            if placed is not None:
                middle = np.mean([(cell["x"] + cell["w"] / 2, cell["y"] + cell["h"] / 2) for cell in placed], axis=0)
                spread = max(np.hypot(cell["x"] + cell["w"] / 2 - middle[0], cell["y"] + cell["h"] / 2 - middle[1])
                             for cell in placed)
                if spread <= span:
                    return point, placed, first_missing
                for cell in placed:
                    sites.release(cell["row"], cell["start"], cell["w"])
                missing = "the whole group"
            if first_missing is None:
                first_missing = missing
        return None, None, first_missing

    # A group where no place within RADIUS of its seed holds a flop and a
    # clock gate (a flop needs 25 free sites in a row clear of M2 wiring) is
    # made without them, and said.
    def build(unit, centre, reason):
        index = len(groups)
        ties = [(tag, master) for tag, master, _ in TIES]
        content = list(GROUP) + ([CLOCK_GATE] if index % 2 == 0 else []) + ties
        point, placed, first_missing = search(content, centre)
        reduced = False
        if placed is None:
            content = [item for item in GROUP if item[0] != "sdff"] + ties
            point, placed, _ = search(content, centre)
            reduced = placed is not None
        if placed is None:
            unfit.append(f"group of {unit} seeded at ({centre[0] / dbu:.1f}, {centre[1] / dbu:.1f}) um ({reason}): "
                         f"no place within {args.radius} um holds it, even without its flop and clock gate")
            return False
        if reduced:
            notes.append(f"group {index} ({unit}) seeded at ({centre[0] / dbu:.1f}, {centre[1] / dbu:.1f}) um: "
                         f"no place within {args.radius} um holds its flop ({first_missing} at the seed), "
                         f"made without flop and clock gate")
        middle = np.mean([(cell["x"] + cell["w"] / 2, cell["y"] + cell["h"] / 2) for cell in placed], axis=0)
        moved = float(np.hypot(*(point - np.array(centre)))) / dbu
        if moved > 0:
            notes.append(f"group {index} ({unit}): at its seed, {first_missing} does not fit within {args.window} um "
                         f"(or the group not within {args.group_span} um of its centre), seed "
                         f"({centre[0] / dbu:.1f}, {centre[1] / dbu:.1f}) um, placed {moved:.1f} um away")
        groups.append({"unit": unit, "seed": centre, "reason": reason, "cells": placed, "centre": middle})
        return True

    # A seed where no group fits is left out and said. A logic cell that no
    # cover group can reach, and the cells within STEP of it, are left out of
    # the cover and said; the check then fails on them.
    for unit, centre, reason in seeds:
        build(unit, centre, reason)
    uncovered = np.zeros(len(centres), dtype=bool)
    while True:
        group_centres = np.array([group["centre"] for group in groups])
        nearest = np.sqrt(np.min(((centres[:, None, :] - group_centres[None, :, :]) ** 2).sum(axis=2), axis=1))
        nearest[uncovered] = 0
        far = int(np.argmax(nearest))
        if nearest[far] <= radius:
            break
        if not build(unit_of[far], centres[far], "cover"):
            # The cells within STEP of it would try nearly the same points.
            uncovered |= np.hypot(*(centres - centres[far]).T) <= step
        if len(groups) > 20 * groups_wanted:
            fail("coverage needs over twenty times the groups of the share")

    # PLAN
    spares = 0
    with open(args.out, "w") as out:
        out.write("# spare plan written by scripts/spare_plan.py\n")
        for index, group in enumerate(groups):
            name = f"spare_g{index:03d}"
            out.write(f"group\t{name}\t{group['unit']}\t{group['reason']}\t{group['centre'][0]:.0f}\t"
                      f"{group['centre'][1]:.0f}\n")
            for cell in group["cells"]:
                out.write(f"cell\t{name}_{cell['tag']}\t{cell['master']}\t{cell['x']}\t{cell['y']}\t{cell['orient']}\n")
                if cell["tag"].startswith("tie"):
                    continue
                spares += 1
                vector, _ = ties[cell["master"]]
                for pin, bit in vector.items():
                    out.write(f"tie\t{name}_{cell['tag']}\t{pin}\t{name}\t{'hi' if bit else 'lo'}\n")
    group_centres = np.array([group["centre"] for group in groups])
    nearest = np.sqrt(np.min(((centres[:, None, :] - group_centres[None, :, :]) ** 2).sum(axis=2), axis=1)) / dbu
    print(f"spare plan: {len(logic)} logic cells, {len(groups)} groups ({len(seeds)} by share, "
          f"{len(groups) - len(seeds)} for cover), {spares} spares ({100.0 * spares / len(logic):.2f}%) and "
          f"{2 * len(groups)} tie cells")
    print(f"spare plan: {len(critical)} cells within {args.critical} ps of the worst setup slack "
          f"({worst:.2f} ps) kept {args.keep_out} um clear")
    print(f"spare plan: {len(wires)} signal M2 shapes; {open_sites} of {free_sites} free sites are clear of "
          f"them and of the critical cells")
    print(f"spare plan: nearest group centre, max {nearest.max():.2f} um, 95th percentile "
          f"{np.percentile(nearest, 95):.2f} um")
    for note in notes:
        print(f"spare plan: {note}")
    for note in unfit:
        print(f"spare plan: no group fits: {note}")
    if uncovered.any():
        print(f"spare plan: {int(uncovered.sum())} logic cells that no group can reach within {args.radius} um")
    for unit in sorted(merged):
        print(f"spare plan: unit {unit}: {merged[unit]} logic cells, "
              f"{sum(1 for group in groups if group['unit'] == unit)} groups")
    for name, (vector, leakage) in sorted(ties.items()):
        print(f"spare plan: tie {name}: {' '.join(f'{pin}={bit}' for pin, bit in vector.items())} "
              f"({leakage / 1000.0:.3f} nW at SS)")


if __name__ == "__main__":
    main()
