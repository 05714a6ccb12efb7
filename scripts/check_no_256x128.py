#!/usr/bin/env python3
import gzip
import os
import re
import subprocess
import sys
import tempfile

WITHDRAWN = "fakeram_256x128"
WORD = re.compile(rb"\b" + WITHDRAWN.encode() + rb"\b")
INSTANCE = re.compile(r"^\s*" + WITHDRAWN + r"\s+(?:#\(.*?\)\s*)?\\?(\S+)\s*\(", re.M)


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read()


def check_text(path):
    data = read_bytes(path)
    if not WORD.search(data):
        return []
    text = data.decode(errors="replace")
    names = INSTANCE.findall(text)
    if names:
        return [f"{path}: instance {name}" for name in names]
    return [f"{path}: mentions {WITHDRAWN}"]


def check_layout(path):
    # Structure names are plain ASCII records in GDS and OASIS.
    if WITHDRAWN.encode() in read_bytes(path):
        return [f"{path}: holds a cell named {WITHDRAWN}"]
    return []


def check_database(path):
    script = (
        f"read_db {path}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        f"  if {{[[$inst getMaster] getName] eq \"{WITHDRAWN}\"}} {{ puts \"FOUND [$inst getName]\" }}\n"
        "}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        f"  if {{[$lib findMaster {WITHDRAWN}] ne \"NULL\"}} {{ puts \"MASTER [$lib getName]\" }}\n"
        "}\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, check=False)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        return [f"{path}: openroad could not read it ({result.stderr.strip()[-200:]})"]
    found = []
    for line in result.stdout.splitlines():
        if line.startswith("FOUND "):
            found.append(f"{path}: instance {line[6:]}")
        elif line.startswith("MASTER "):
            found.append(f"{path}: library {line[7:]} defines {WITHDRAWN}")
    return found


def check_directory(path):
    found = []
    for root, _, files in os.walk(path):
        for name in files:
            full = os.path.join(root, name)
            if WITHDRAWN in name:
                found.append(f"{full}: file of {WITHDRAWN}")
            elif not os.path.islink(full) and WORD.search(read_bytes(full)):
                found.append(f"{full}: mentions {WITHDRAWN}")
    return found


def check(path):
    if os.path.isdir(path):
        return check_directory(path)
    if not os.path.isfile(path):
        return [f"{path}: missing"]
    bare = path[:-3] if path.endswith(".gz") else path
    extension = os.path.splitext(bare)[1]
    if extension in (".gds", ".oas", ".gds2"):
        return check_layout(path)
    if extension == ".odb":
        return check_database(path)
    return check_text(path)


def main(paths):
    if not paths:
        print(f"usage: {sys.argv[0]} NETLIST|DEF|GDS|ODB|DIRECTORY ...", file=sys.stderr)
        return 2
    found = [item for path in paths for item in check(path)]
    for item in found:
        print(f"check_no_256x128: FAIL {item}")
    if found:
        return 1
    print(f"check_no_256x128: no {WITHDRAWN} in {' '.join(paths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
