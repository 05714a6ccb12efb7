#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
FRAME_BUDGET = 1400
ACK_LIMIT = 4


# REFERENCE FRAME

sys.path.insert(0, str(ROOT / "model"))
import fcg_model  # noqa: E402


def reference_frame(start_state, amplitude, profile, table):
    (samples_i, samples_q), state = fcg_model.make_frame(start_state, amplitude, profile, table)
    words = []
    for m in range(128):
        parts = (samples_i[m], samples_q[m], samples_i[m + 128], samples_q[m + 128])
        words.append(sum((part & 0xFFFF) << (16 * index) for index, part in enumerate(parts)))
    return words, state


# STIMULUS

def smooth_weight(k):
    return 0 if k > 24 else int(65535 * (1 - k / 25) ** 0.5)


def make_commands(processes, rng):
    table = []
    for k in range(128):
        profile_0 = rng.randrange(1 << 16)
        profile_1 = smooth_weight(k)
        profile_2 = rng.randrange(1 << 12)
        profile_3 = 0xFFFF
        table.append(profile_0 | profile_1 << 16 | profile_2 << 32 | profile_3 << 48)
    seeds = [rng.randrange(1, 1 << 64) for _ in range(4 * processes)]
    lines = [f"T {k:x} {word:016x}" for k, word in enumerate(table)]
    lines += [f"Q {k:x}" for k in (0, 1, 64, 127)]

    def request(process, slot, amplitude, profile, reseed):
        seed = seeds.pop() if reseed else 0
        lines.append(f"R {process} {slot} {amplitude:x} {profile} {int(reseed)} {seed:x}")

    # full weight on every bin, then three waiting processes with config traffic
    request(3 % processes, 0, 0xFFFF, 3, True)
    lines.append("W")
    lines.append("B 23")
    request(3 % processes, 1, rng.randrange(1 << 16), 0, False)
    request(5 % processes, 0, rng.randrange(1 << 16), 1, True)
    request(0, 1, rng.randrange(1 << 16), 2, True)
    lines.append("W")
    lines.append("B 0")

    # table change between frames
    for k in (0, 3, 77, 126):
        lines.append(f"T {k:x} {rng.randrange(1 << 64):016x}")
    request(5 % processes, 1, 0xFFFF, 0, False)
    lines.append("W")

    # abort in a stage and in the load, then every process as after a start
    request(1, 0, rng.randrange(1 << 16), 1, True)
    lines.append("N 700")
    lines.append("S")
    request(2, 0, rng.randrange(1 << 16), 1, True)
    lines.append("N 3")
    lines.append("S")
    for process in range(processes):
        request(process, 0, rng.randrange(1 << 16), process % 4, True)
    lines.append("B 11")
    lines.append("W")
    lines.append("B 0")
    request(1, 1, rng.randrange(1 << 16), 0, False)
    lines.append("W")
    lines.append("E")
    return "\n".join(lines) + "\n"


# CHECKS

class Checker:
    def __init__(self, processes):
        self.processes = processes
        self.passed = 0
        self.failed = 0
        self.budgets = []

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print(f"FAIL {message}")

    def run(self, log_lines):
        table = [0] * 128
        state = [0] * self.processes
        last_served = self.processes - 1
        frame = None
        for line in log_lines:
            fields = line.split()
            kind, cycle = fields[0], int(fields[1])
            if kind == "error":
                self.check(False, line)
            elif kind == "ack":
                latency, write, address, data = int(fields[2]), int(fields[3]), int(fields[4], 16), int(fields[5], 16)
                self.check(1 <= latency <= ACK_LIMIT, f"table answer after {latency} cycles at {cycle}")
                if write:
                    table[address] = data
                else:
                    self.check(data == table[address], f"table word {address} read {data:016x} at {cycle}")
            elif kind == "take":
                process, pending = int(fields[2]), int(fields[3], 16)
                slot, amplitude, profile = int(fields[4]), int(fields[5], 16), int(fields[6])
                reseed, seed = int(fields[7]), int(fields[8], 16)
                self.check(frame is None, f"take at {cycle} during a frame")
                order = [(last_served + offset) % self.processes for offset in range(1, self.processes + 1)]
                expected = next((p for p in order if pending >> p & 1), None)
                self.check(process == expected, f"take of {process} at {cycle}, round robin gives {expected}")
                last_served = process
                start_state = seed if reseed else state[process]
                words, state[process] = reference_frame(start_state, amplitude, profile, list(table))
                frame = {"process": process, "slot": slot, "take": cycle, "words": words, "writes": {}}
            elif kind == "write":
                process, address, data = int(fields[2]), int(fields[3], 16), int(fields[4], 16)
                if frame is None:
                    self.check(False, f"write at {cycle} outside a frame")
                    continue
                self.check(process == frame["process"], f"write of process {process} at {cycle}")
                self.check(address >> 7 == frame["slot"], f"write to slot {address >> 7} at {cycle}")
                word = address & 0x7F
                self.check(word not in frame["writes"], f"word {word} written twice")
                frame["writes"][word] = (cycle, data)
            elif kind == "done":
                process = int(fields[2])
                if frame is None:
                    self.check(False, f"done at {cycle} outside a frame")
                    continue
                self.finish(frame, process, cycle)
                frame = None
            elif kind == "start":
                last_served = self.processes - 1
                frame = None
        self.check(frame is None, "frame still open at the end")

    def finish(self, frame, process, cycle):
        writes = frame["writes"]
        self.check(process == frame["process"], f"done for {process} at {cycle}")
        self.check(len(writes) == 128, f"frame of {process} has {len(writes)} words")
        wrong = [m for m, (_, data) in writes.items() if data != frame["words"][m]]
        self.check(not wrong, f"frame of {process} taken at {frame['take']}: {len(wrong)} words differ"
                   + (f", first {wrong[0]}: {writes[wrong[0]][1]:016x} for {frame['words'][wrong[0]]:016x}"
                      if wrong else ""))
        if writes:
            last = max(written for written, _ in writes.values())
            budget = last - frame["take"]
            self.budgets.append(budget)
            self.check(budget <= FRAME_BUDGET, f"frame of {process} took {budget} cycles")
            self.check(cycle > last, f"done at {cycle} before the last write at {last}")


# BUILD AND RUN

def processes_of(rtl):
    text = (rtl / "fcg_pkg.sv").read_text()
    return int(re.search(r"PROCESSES\s*=\s*(\d+)", text).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--build-dir", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rtl = arguments.rtl_dir
    build = arguments.build_dir or pathlib.Path(tempfile.mkdtemp(prefix="producer_"))
    build.mkdir(parents=True, exist_ok=True)
    processes = processes_of(rtl)

    sources = [rtl / "fcg_pkg.sv", rtl / "fcg_twiddle_rom.sv", ROOT / "models" / "fakeram7_128x64.v",
               ROOT / "models" / "fakeregfile_128x64.v"]
    sources += [rtl / f"fcg_{name}.sv" for name in
                ("table_ram", "work_ram", "gauss", "shaper", "butterfly", "ifft", "producer")]
    sources.append(HERE / "producer_tb.sv")
    build_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--top-module", "producer_tb", "-Mdir", str(build / "obj"), "-o", "producer_tb"]
    result = subprocess.run(build_command + [str(path) for path in sources], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("0 passed, 1 failed")
        return 1

    commands = build / "commands.txt"
    commands.write_text(make_commands(processes, random.Random(arguments.seed)))
    result = subprocess.run([str(build / "obj" / "producer_tb"), f"+commands={commands}"], cwd=build,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("0 passed, 1 failed")
        return 1

    checker = Checker(processes)
    checker.run((build / "producer.log").read_text().splitlines())
    if checker.budgets:
        print(f"frames checked against the model: {len(checker.budgets)}, "
              f"take to last write {min(checker.budgets)} to {max(checker.budgets)} cycles, "
              f"largest bin {fcg_model.STATS.largest_bin}, clipped samples {fcg_model.STATS.frame_clips}")
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed or not checker.budgets else 0


if __name__ == "__main__":
    sys.exit(main())
