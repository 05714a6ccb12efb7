#!/usr/bin/env python3
"""Spare cell check of one level's final layout (spare cell note "Spare cells").

Reads the level's final DEF and the platform's cell LEFs, and
- measures each logic cell's distance to the nearest spare group (centre to
  the mean centre of the group's cells); logic cells are the placed core
  cells that are no fill, tap, tie, spare or clock-tree cell (a cell that
  drives a clock net) and no macro;
- checks every group: one tie-low and one tie-high cell of its own, an
  inverter, a buffer, a NAND2 and a NOR2 (a group without a scan flop is
  listed: the plan makes one where no flop fits); every spare input on a
  routed net that only its group's tie cell drives and that only the group's
  spare inputs load, at the value that the stage's plan gives (--plan);
  every spare output open;
- checks that every cell of a group lies within --group-span of the group's
  centre and that no spare or tie cell overlaps another cell;
- reports, for each spare type, every logic cell's distance to the nearest
  spare of that type (a clock gate is in every second group only);
- checks the spares' share of the logic cells and the largest distance;
- writes the list of every spare by group, type, place and tie (--list), a
  hand-off view of release 1.4.
Any failed item, a line that cannot be read or a master without a LEF view
fails the check (exit 1).
"""
import argparse
import re
import sys
from pathlib import Path

import numpy as np

SPARE = re.compile(r"spare_g(\d+)_(\w+)$")


def read_lefs(directory, extra=()):
    masters = {}
    files = sorted(Path(directory).glob("*.lef"))
    if not files:
        raise SystemExit(f"check_spares: no LEF in {directory}")
    for path in extra:
        if not Path(path).is_file():
            raise SystemExit(f"check_spares: no LEF {path}")
    files += [Path(path) for path in extra]
    for path in files:
        current = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None and not current["class"]:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                current["pins"].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(lines):
    """The statements of a DEF section, each joined into one string."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
    if text:
        yield " ".join(text)


def read_def(path):
    dbu = None
    components = {}
    nets = {}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section, body = words[0], []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "COMPONENTS":
                for statement in statements(body):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if not match:
                        if "+ UNPLACED" in statement:
                            raise SystemExit(f"check_spares: unplaced component: {statement[:120]}")
                        raise SystemExit(f"check_spares: unparsed component: {statement[:120]}")
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
            else:
                for statement in statements(body):
                    match = re.match(r"- (\S+)", statement)
                    if not match:
                        raise SystemExit(f"check_spares: unparsed net: {statement[:120]}")
                    head = statement.split(" + ", 1)
                    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[0])]
                    use = re.search(r"\+ USE (\w+)", statement)
                    length = 0
                    for layer, x1, y1, x2, y2 in re.findall(
                            r"(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) (?:\d+ )?\) \( (\*|-?\d+) (\*|-?\d+)", statement):
                        length += abs((int(x1) if x2 == "*" else int(x2)) - int(x1)) + \
                            abs((int(y1) if y2 == "*" else int(y2)) - int(y1))
                    nets[match.group(1)] = {"pins": pins, "use": use.group(1) if use else "SIGNAL",
                                            "routed": "+ ROUTED" in statement, "length": length}
            section = None
        elif section is not None:
            body.append(line)
    if dbu is None or not components or not nets:
        raise SystemExit(f"check_spares: {path} has no units, components or nets")
    return dbu, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a block's abstract")
    parser.add_argument("--share", type=float, required=True, help="least spares per logic cell")
    parser.add_argument("--radius", type=float, required=True, help="um, largest distance to a group")
    parser.add_argument("--group-span", type=float, default=10.0, help="um, largest distance of a group's cell "
                        "from the group's centre")
    parser.add_argument("--plan", help="the spare stage's plan: every tie must take the value it gives")
    parser.add_argument("--list", required=True, help="spare list to write")
    args = parser.parse_args()

    masters = read_lefs(args.lef_dir, args.lef)
    dbu, components, nets = read_def(args.def_file)
    faults = []
    for name, (master, *_rest) in components.items():
        if master not in masters:
            raise SystemExit(f"check_spares: no LEF view of {master} ({name})")

    pin_net = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = net_name

    def centre(name):
        master, x, y, _ = components[name]
        width, height = masters[master]["size"]
        return x / dbu + width / 2, y / dbu + height / 2

    clock_tree = set()
    for net in nets.values():
        if net["use"] != "CLOCK":
            continue
        for inst, pin in net["pins"]:
            if inst != "PIN" and masters[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                clock_tree.add(inst)

    groups = {}
    logic = []
    for name, (master, *_rest) in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
            continue
        if masters[master]["class"] != "CORE" or master.startswith("TIE") or name in clock_tree:
            continue
        logic.append(name)
    if not groups:
        raise SystemExit("check_spares: FAIL, no spare cell (no component named spare_g*)")
    if not logic:
        raise SystemExit("check_spares: FAIL, no logic cell")

    planned = None
    if args.plan:
        planned = {}
        for line in open(args.plan):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "tie":
                planned[(fields[1], fields[2])] = fields[4]
        if not planned:
            raise SystemExit(f"check_spares: no tie in {args.plan}")

    rows = []
    flopless = []
    spares = 0
    by_type = {}
    for index in sorted(groups):
        members = groups[index]
        group = f"spare_g{index:03d}"
        ties = {"lo": [name for name in members if components[name][0].startswith("TIELO")],
                "hi": [name for name in members if components[name][0].startswith("TIEHI")]}
        for value, cells in ties.items():
            if len(cells) != 1:
                faults.append(f"{group}: {len(cells)} tie-{value} cells, one expected")
        kinds = [components[name][0].split("_")[0] for name in members]
        for needed in ("INV", "BUF", "NAND2", "NOR2"):
            if not any(kind.startswith(needed) for kind in kinds):
                faults.append(f"{group}: no {needed} cell")
        if not any(kind.startswith("SDF") for kind in kinds):
            flopless.append(group)
        tie_cells = set(ties["lo"] + ties["hi"])
        for name in sorted(members):
            master, x, y, orient = components[name]
            if name in tie_cells:
                continue
            spares += 1
            by_type[master] = by_type.get(master, 0) + 1
            held = []
            for pin, direction in sorted(masters[master]["pins"].items()):
                net_name = pin_net.get((name, pin))
                if direction == "OUTPUT":
                    if net_name is not None and len(nets[net_name]["pins"]) > 1:
                        faults.append(f"{name}/{pin}: output loaded (net {net_name})")
                    continue
                if net_name is None:
                    faults.append(f"{name}/{pin}: input left open")
                    held.append(f"{pin}=open")
                    continue
                net_pins = nets[net_name]["pins"]
                drivers = [(inst, p) for inst, p in net_pins
                           if inst != "PIN" and masters[components[inst][0]]["pins"].get(p) == "OUTPUT"]
                value = None
                if len(drivers) == 1 and drivers[0][0] in ties["lo"]:
                    value = "lo"
                elif len(drivers) == 1 and drivers[0][0] in ties["hi"]:
                    value = "hi"
                else:
                    faults.append(f"{name}/{pin}: net {net_name} is not driven by its group's tie cell alone")
                strangers = [f"{inst}/{p}" for inst, p in net_pins
                             if (inst, p) not in drivers and not inst.startswith(group + "_")]
                if strangers:
                    faults.append(f"{name}/{pin}: net {net_name} also loads {', '.join(strangers[:3])}")
                if not nets[net_name]["routed"]:
                    faults.append(f"{name}/{pin}: tie net {net_name} has no wiring")
                if planned is not None and planned.get((name, pin)) != value:
                    faults.append(f"{name}/{pin}: tied {value}, the plan ties it {planned.get((name, pin))}")
                held.append(f"{pin}={value or net_name}")
            cx, cy = centre(name)
            rows.append((group, name, master, x / dbu, y / dbu, orient, " ".join(held)))

    group_centres = np.array([np.mean([centre(name) for name in groups[index]], axis=0) for index in sorted(groups)])
    for index, middle in zip(sorted(groups), group_centres):
        for name in groups[index]:
            span = float(np.hypot(*(np.array(centre(name)) - middle)))
            if span > args.group_span:
                faults.append(f"{name} lies {span:.2f} um from its group's centre (at most {args.group_span} um)")

    # Overlaps, by buckets of 10 um
    def box(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        return x / dbu, y / dbu, x / dbu + width, y / dbu + height

    buckets = {}
    for name in components:
        x1, y1, x2, y2 = box(name)
        for bx in range(int(x1 // 10), int(x2 // 10) + 1):
            for by in range(int(y1 // 10), int(y2 // 10) + 1):
                buckets.setdefault((bx, by), []).append(name)
    for index in sorted(groups):
        for name in groups[index]:
            x1, y1, x2, y2 = box(name)
            others = set()
            for bx in range(int(x1 // 10), int(x2 // 10) + 1):
                for by in range(int(y1 // 10), int(y2 // 10) + 1):
                    others.update(buckets.get((bx, by), []))
            for other in sorted(others - {name}):
                ox1, oy1, ox2, oy2 = box(other)
                if min(x2, ox2) - max(x1, ox1) > 1e-6 and min(y2, oy2) - max(y1, oy1) > 1e-6:
                    faults.append(f"{name} overlaps {other}")

    def nearest_to(targets):
        points_done = np.full(len(points), np.inf)
        for chunk in range(0, len(points), 4096):
            block = points[chunk:chunk + 4096]
            distance = np.sqrt(((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2))
            points_done[chunk:chunk + 4096] = distance.min(axis=1)
        return points_done

    points = np.array([centre(name) for name in logic])
    nearest = nearest_to(group_centres)
    by_kind = {}
    for index in sorted(groups):
        for name in groups[index]:
            kind = components[name][0].split("_")[0]
            if not kind.startswith("TIE"):
                by_kind.setdefault(kind, []).append(centre(name))
    kind_reach = {kind: nearest_to(np.array(places)) for kind, places in sorted(by_kind.items())}
    worst = int(np.argmax(nearest))
    if nearest[worst] > args.radius:
        faults.append(f"logic cell {logic[worst]} lies {nearest[worst]:.2f} um from the nearest group "
                      f"(at most {args.radius} um), {int(np.sum(nearest > args.radius))} cells beyond")
    if spares < args.share * len(logic):
        faults.append(f"{spares} spares, under {args.share:.2%} of {len(logic)} logic cells")

    Path(args.list).parent.mkdir(parents=True, exist_ok=True)
    with open(args.list, "w") as out:
        out.write(f"# Spare cells of {Path(args.def_file).name}, written by scripts/check_spares.py\n")
        out.write("# group\tname\ttype\tx_um\ty_um\torient\tinputs tied (lo: tie-low cell, hi: tie-high cell)\n")
        for group, name, master, x, y, orient, held in rows:
            out.write(f"{group}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{held}\n")

    print(f"check_spares: {args.def_file}")
    print(f"check_spares: {len(groups)} groups, {spares} spares and {2 * len(groups)} tie cells; "
          f"{len(logic)} logic cells, spares {100.0 * spares / len(logic):.2f}% of them")
    print("check_spares: by type: " + ", ".join(f"{master} {count}" for master, count in sorted(by_type.items())))
    print(f"check_spares: nearest group, max {nearest.max():.2f} um ({logic[worst]}), "
          f"95th percentile {np.percentile(nearest, 95):.2f} um, mean {nearest.mean():.2f} um")
    tie_lengths = sorted((nets[name]["length"] / dbu, name) for name in nets if SPARE.match(name))
    if tie_lengths:
        print(f"check_spares: {len(tie_lengths)} tie nets, {sum(length for length, _ in tie_lengths):.1f} um of "
              f"wire in all, mean {np.mean([length for length, _ in tie_lengths]):.1f} um, longest "
              f"{tie_lengths[-1][0]:.1f} um ({tie_lengths[-1][1]})")
    if flopless:
        print(f"check_spares: {len(flopless)} groups without a flop (the plan found no place for one): "
              f"{', '.join(flopless)}")
    for kind, reach in kind_reach.items():
        print(f"check_spares: nearest {kind}, max {reach.max():.2f} um, 95th percentile {np.percentile(reach, 95):.2f} um")
    print(f"check_spares: list of {len(rows)} spares in {args.list}")
    for fault in faults[:40]:
        print(f"check_spares: FAIL {fault}")
    if faults:
        print(f"check_spares: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
