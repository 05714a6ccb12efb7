#!/usr/bin/env python3
import argparse
import math
import random
import re
import sys
from collections import deque
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
ROM_PATH = ROOT / "rtl" / "fcg_twiddle_rom.sv"

# SIZES AND FORMATS
MASK64 = (1 << 64) - 1
PHASE_BITS = 48
PHASE_MASK = (1 << PHASE_BITS) - 1
BINS = 256
TABLE_WORDS = 128
OVERLAP = 32
ADVANCE = 224
RATIO_MIN = 8
RATIO_MAX = 1 << 20
BIN_LIMIT = 1 << 22                     # 23-bit signed working word
END_ADDRESS = 0xFFFFFFFF
EPOCH_MARK = 0xFFFFFFFE                 # divides the shadow writes of successive epochs
IDENTITY_MAP = 0xFAC688

# ENGINE REGISTER WORDS
RATIO, AMPLITUDE, PROFILE, SEED_LO, SEED_HI, STEP_LO, STEP_HI = range(7)
TABLE_BASE = 0x100

# TOP REGISTERS
MAP_OFFSET = 0x004
BROADCAST_REGION = 9


class Stats:
    def __init__(self):
        self.frame_samples = 0
        self.frame_clips = 0
        self.gains = 0
        self.gain_clips = 0
        self.largest_bin = 0


STATS = Stats()


def sat16(value):
    return max(-32768, min(32767, value))


def step_of(ratio):
    return (1 << PHASE_BITS) // ratio


# TWIDDLE FACTORS
COSINE = [math.floor(16384 * math.cos(2 * math.pi * k / BINS) + 0.5) for k in range(TABLE_WORDS)]
SINE = [math.floor(16384 * math.sin(2 * math.pi * k / BINS) + 0.5) for k in range(TABLE_WORDS)]


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


BITREV = np.array([bitrev8(b) for b in range(BINS)])
INDEX = np.arange(BINS)


# GAUSSIAN SOURCE
def xorshift(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def gaussian_bins(state):
    gauss_i = np.empty(BINS, dtype=np.int64)
    gauss_q = np.empty(BINS, dtype=np.int64)
    for b in range(BINS):
        state = xorshift(state)
        gauss_i[b] = sum((state >> shift) & 0xFF for shift in (0, 8, 16, 24)) - 510
        gauss_q[b] = sum((state >> shift) & 0xFF for shift in (32, 40, 48, 56)) - 510
    return gauss_i, gauss_q, state


# SPECTRAL SHAPER
def bin_weights(table, profile):
    weights = np.zeros(BINS, dtype=np.int64)
    for b in range(BINS):
        if b == 128:
            continue
        k = b if b < 128 else BINS - b
        weights[b] = (table[k] >> (16 * profile)) & 0xFFFF
    return weights


def shape(gauss_i, gauss_q, weights, amplitude):
    scale = (weights * amplitude) >> 16
    return (gauss_i * scale + 8) >> 4, (gauss_q * scale + 8) >> 4


# IFFT
def butterfly_stages(real, imag, cosine=COSINE, sine=SINE):
    real = real.copy()
    imag = imag.copy()
    cosine = np.array(cosine, dtype=np.int64)
    sine = np.array(sine, dtype=np.int64)
    for stage in range(1, 9):
        half = 1 << (stage - 1)
        top = INDEX[(INDEX & half) == 0]
        bottom = top + half
        k = (top % half) * (128 // half)
        a_i, a_q = real[top], imag[top]
        b_i, b_q = real[bottom], imag[bottom]
        t_i = (b_i * cosine[k] - b_q * sine[k] + 8192) >> 14
        t_q = (b_i * sine[k] + b_q * cosine[k] + 8192) >> 14
        real[top] = (a_i + t_i + 1) >> 1
        imag[top] = (a_q + t_q + 1) >> 1
        real[bottom] = (a_i - t_i + 1) >> 1
        imag[bottom] = (a_q - t_q + 1) >> 1
        for part in (real, imag):
            low, high = int(part.min()), int(part.max())
            assert -BIN_LIMIT <= low and high < BIN_LIMIT, f"butterfly result out of 23 bits in stage {stage}"
            STATS.largest_bin = max(STATS.largest_bin, -low, high)
    return real, imag


def to_samples(values):
    scaled = (values + 4) >> 3
    clipped = np.clip(scaled, -32768, 32767)
    STATS.frame_samples += len(values)
    STATS.frame_clips += int(np.count_nonzero(clipped != scaled))
    return [int(v) for v in clipped]


def make_frame(state, amplitude, profile, table):
    gauss_i, gauss_q, state = gaussian_bins(state)
    bins_i, bins_q = shape(gauss_i, gauss_q, bin_weights(table, profile), amplitude)
    store_i = np.empty(BINS, dtype=np.int64)
    store_q = np.empty(BINS, dtype=np.int64)
    store_i[BITREV] = bins_i
    store_q[BITREV] = bins_q
    out_i, out_q = butterfly_stages(store_i, store_q)
    return (to_samples(out_i), to_samples(out_q)), state


# PROCESS
class Frames:
    """Frames and effective samples of one fading process."""

    def __init__(self, table):
        self.table = table
        self.frames = []
        self.state = 0

    def request(self, amplitude, profile, reseed, seed):
        start = seed if reseed else self.state
        frame, self.state = make_frame(start, amplitude, profile, self.table)
        self.frames.append(frame)

    def effective(self, index):
        f, j = divmod(index, ADVANCE)
        current = self.frames[f]
        if f == 0 or j >= OVERLAP:
            return current[0][j], current[1][j]
        previous = self.frames[f - 1]
        parts = []
        for part in range(2):
            c = previous[part][ADVANCE + j]
            parts.append(c + (((current[part][j] - c) * (2 * j + 1) + 32) >> 6))
        return tuple(parts)


def interpolate(x0, x1, fraction):
    value = x0 + (((x1 - x0) * fraction + 32768) >> 16)
    clipped = sat16(value)
    if clipped != value:
        STATS.gain_clips += 1
    return clipped


def process_gains(table, start, epochs, process, processes, count):
    """Gains of one process for its first `count` updates.

    `start` holds the settings applied by the start. `epochs` lists a tuple
    (commit count, settings, seed written) for this process for each epoch,
    in commit order.
    """
    settings = dict(start)
    reseed = False
    epochs = list(epochs)
    frames = Frames(table)
    frames.request(settings["amplitude"], settings["profile"], True, settings["seed"])

    step = step_of(settings["ratio"])
    phase = 0
    wraps = 0
    gains = []
    for k in range(count):
        update = process + processes * k
        while epochs and update >= epochs[0][0]:
            _, committed, written = epochs.pop(0)
            settings = dict(committed)
            step = step_of(settings["ratio"])
            reseed = reseed or written

        total = phase + step
        phase = total & PHASE_MASK
        if total >> PHASE_BITS:
            wraps += 1
            if wraps == ADVANCE * (len(frames.frames) - 1) + OVERLAP - 2:
                frames.request(settings["amplitude"], settings["profile"], reseed, settings["seed"])
                reseed = False

        fraction = phase >> 32
        x0 = frames.effective(wraps)
        x1 = frames.effective(wraps + 1)
        gain_i = interpolate(x0[0], x1[0], fraction)
        gain_q = interpolate(x0[1], x1[1], fraction)
        gains.append((gain_i & 0xFFFF) | (gain_q & 0xFFFF) << 16)
    STATS.gains += 2 * count
    return gains


# ENGINE CONFIGURATION
class Engine:
    """Register file of one engine and its gain sequence."""

    def __init__(self, processes):
        self.processes = processes
        self.table = [0] * TABLE_WORDS
        self.staging = 0
        self.shadow = [dict(ratio=8, amplitude=0, profile=0, seed=0) for _ in range(processes)]
        self.seed_written = [False] * processes

    def write(self, address, data):
        """Returns True when the write is rejected."""
        if TABLE_BASE <= address < TABLE_BASE + 2 * TABLE_WORDS:
            word = (address - TABLE_BASE) >> 1
            if address & 1:
                self.table[word] = self.staging | data << 32
            else:
                self.staging = data
            return False
        process, field = divmod(address, 8)
        if address >= TABLE_BASE or process >= self.processes:
            return True
        shadow = self.shadow[process]
        if field == RATIO:
            ratio = data & 0x1FFFFF
            if data >> 21 or not RATIO_MIN <= ratio <= RATIO_MAX:
                return True
            shadow["ratio"] = ratio
        elif field == AMPLITUDE:
            shadow["amplitude"] = data & 0xFFFF
        elif field == PROFILE:
            shadow["profile"] = data & 0x3
        elif field == SEED_LO:
            shadow["seed"] = (shadow["seed"] & ~0xFFFFFFFF) | data
            self.seed_written[process] = True
        elif field == SEED_HI:
            shadow["seed"] = (shadow["seed"] & 0xFFFFFFFF) | data << 32
            self.seed_written[process] = True
        else:
            return True
        return False

    def settings(self):
        return [dict(shadow) for shadow in self.shadow]

    def start(self):
        self.seed_written = [False] * self.processes
        return self.settings()

    def epoch(self, commit):
        committed = [(commit, settings, written) for settings, written in zip(self.settings(), self.seed_written)]
        self.seed_written = [False] * self.processes
        return committed

    def run(self, active, epochs, count):
        """Gains of engine updates 0 to count-1, in update order, with the
        results of epoch() for each epoch in `epochs`."""
        per_process = -(-count // self.processes)
        columns = [process_gains(self.table, active[p], [epoch[p] for epoch in epochs], p, self.processes,
                                 per_process) for p in range(self.processes)]
        return [columns[n % self.processes][n // self.processes] for n in range(count)]


class Top:
    """APB view of the eight engines."""

    def __init__(self, processes, engines=8):
        self.engines = [Engine(processes) for _ in range(engines)]
        self.map = IDENTITY_MAP

    def write(self, paddr, data):
        region, word = paddr >> 12, (paddr >> 2) & 0x3FF
        if region == 0:
            if (paddr & 0xFFF) != MAP_OFFSET:
                return True
            sources = sorted((data >> (3 * lane)) & 7 for lane in range(8))
            if data >> 24 or sources != list(range(8)):
                return True
            self.map = data
            return False
        if 1 <= region <= len(self.engines):
            return self.engines[region - 1].write(word, data)
        if region == BROADCAST_REGION:
            return any([engine.write(word, data) for engine in self.engines])
        return True


# SPECTRAL PROFILES
def jakes_profile(doppler):
    weights = []
    for k in range(TABLE_WORDS):
        if k > doppler:
            weights.append(0.0)
        else:
            ratio = min(k, doppler - 0.5) / doppler
            weights.append((1.0 - ratio * ratio) ** -0.25)
    peak = max(weights)
    return [int(65535 * w / peak) for w in weights]


def flat_profile(width):
    return [65535 if k <= width else 0 for k in range(TABLE_WORDS)]


def spectral_table():
    profiles = [jakes_profile(4), jakes_profile(12), jakes_profile(30), flat_profile(40)]
    return [sum(profiles[q][k] << (16 * q) for q in range(4)) for k in range(TABLE_WORDS)]


def table_writes(table, address):
    writes = []
    for k, word in enumerate(table):
        writes.append((address(TABLE_BASE + 2 * k), word & 0xFFFFFFFF))
        writes.append((address(TABLE_BASE + 2 * k + 1), word >> 32))
    return writes


def process_writes(address, process, ratio, amplitude, profile, seed):
    base = 8 * process
    return [(address(base + RATIO), ratio), (address(base + AMPLITUDE), amplitude),
            (address(base + PROFILE), profile), (address(base + SEED_LO), seed & 0xFFFFFFFF),
            (address(base + SEED_HI), seed >> 32)]


def case_seed(*keys):
    value = 0x9E3779B97F4A7C15
    for key in keys:
        value = (value ^ key) * 0xBF58476D1CE4E5B9 & MASK64
        value ^= value >> 31
    return value or 1


# GOLDEN CASES
ENGINE_CASE_UPDATES = 16384
TOP_CASE_UPDATES = 4096
TOP_COMMIT = 2048 + 32
TOP_SEAM_COMMIT = 1024 + 32
FULL_SCALE = 0xFFFF
FLAT_PROFILE = 3


def engine_address(word):
    return word


def apb_address(engine):
    return lambda word: (engine + 1) << 12 | word << 2


def broadcast_address(word):
    return BROADCAST_REGION << 12 | word << 2


def engine_case(processes, ratios, epochs, full_scale=False, seed_flip=0):
    """`epochs` lists (shadow writes, commit count) in commit order. With
    `full_scale` every process runs at full amplitude on the flat profile, and
    `seed_flip` is XORed into every start seed."""
    table = spectral_table()
    writes = table_writes(table, engine_address)
    for p in range(processes):
        amplitude, profile = (FULL_SCALE, FLAT_PROFILE) if full_scale else (12000 + 4000 * p, p % 4)
        writes += process_writes(engine_address, p, ratios.get(p, 8), amplitude, profile,
                                 case_seed(0, p) ^ seed_flip)
    engine = Engine(processes)
    for address, data in writes:
        assert not engine.write(address, data)
    active = engine.start()
    committed = []
    epoch_writes = []
    for number, (shadow_writes, commit) in enumerate(epochs):
        for address, data in shadow_writes:
            assert not engine.write(address, data)
        committed.append(engine.epoch(commit))
        epoch_writes += ([(EPOCH_MARK, 0)] if number else []) + shadow_writes
    gains = engine.run(active, committed, ENGINE_CASE_UPDATES)
    commits = [commit for _, commit in epochs] or [END_ADDRESS]
    info = [ENGINE_CASE_UPDATES, commits[0], processes, 1, IDENTITY_MAP] + commits[1:]
    return writes, epoch_writes, info, gains


def engine_epoch_writes():
    return [(engine_address(8 * 0 + RATIO), 16), (engine_address(8 * 1 + RATIO), 9),
            (engine_address(8 * 2 + AMPLITUDE), 5000), (engine_address(8 * 3 + PROFILE), 1),
            (engine_address(8 * 4 + SEED_LO), 0x0BAD5EED), (engine_address(8 * 4 + SEED_HI), 0x600DF00D)]


# Ratios at which the phase lands close to a boundary. At 10 * 2^16 - 1 and
# 15 * 2^16 - 1 it passes every tenth or fifteenth fraction step by 6,544 or
# 4,364 LSB more each time, and at 9 and 10 it stops 1 or 6 LSB further short
# of 2^48 before each wrap.
def phase_ratios(processes):
    ratios = [655359, 9, 10, 983039, 9, 10, 8, 12]
    return {p: ratios[p] for p in range(processes)}


# Two epochs, both of which change every process. The first commits before
# frame 1 is requested and writes new amplitudes and seeds, whole, low half
# only or high half only. The second commits after the frame 1 requests at
# ratio 8 (process p at engine update 239 P + p) and before the update one
# effective sample later (247 P), and changes every shadow again, with ratio 9
# or 10.
def frame_epochs(processes):
    first = []
    second = []
    for p in range(processes):
        seed = case_seed(2, p)
        first.append((engine_address(8 * p + AMPLITUDE), 41000 - 3000 * p))
        if p % 3 != 1:
            first.append((engine_address(8 * p + SEED_LO), seed & 0xFFFFFFFF))
        if p % 3 != 0:
            first.append((engine_address(8 * p + SEED_HI), seed >> 32))
        seed = case_seed(4, p)
        second += [(engine_address(8 * p + RATIO), 9 + p % 2), (engine_address(8 * p + AMPLITUDE), 7000 + 5000 * p),
                   (engine_address(8 * p + PROFILE), (p + 2) % 4),
                   (engine_address(8 * p + SEED_LO), seed & 0xFFFFFFFF), (engine_address(8 * p + SEED_HI), seed >> 32)]
    return [(first, 1024), (second, 244 * processes)]


def top_map():
    return sum(((3 * lane + 1) % 8) << (3 * lane) for lane in range(8))


def top_epoch_writes(processes):
    last = processes - 1
    return [
        (broadcast_address(8 * last + RATIO), 12),
        (broadcast_address(8 * (last - 1) + AMPLITUDE), 30000),
        (broadcast_address(8 * (last - 2) + PROFILE), 3),
        (apb_address(0)(8 * 0 + RATIO), 16),
        (apb_address(3)(8 * 1 + RATIO), 9),
        (apb_address(5)(8 * 2 + RATIO), 1044525),
        (apb_address(2)(8 * 3 + AMPLITUDE), 7000),
        (apb_address(6)(8 * 4 + SEED_LO), 0x5EED0006),
        (apb_address(6)(8 * 4 + SEED_HI), 0x00C0FFEE),
    ]


# Ratio 8 throughout. The epoch changes amplitude and profile of every
# process, and the seed of one process in each engine and of the last process
# in all of them.
def seam_epoch_writes(processes):
    writes = []
    for p in range(processes):
        writes += [(broadcast_address(8 * p + AMPLITUDE), 36000 - 2500 * p),
                   (broadcast_address(8 * p + PROFILE), (p + 1) % 4)]
    for e in range(8):
        seed = case_seed(3, e)
        writes += [(apb_address(e)(8 * (e % processes) + SEED_LO), seed & 0xFFFFFFFF),
                   (apb_address(e)(8 * (e % processes) + SEED_HI), seed >> 32)]
    writes.append((broadcast_address(8 * (processes - 1) + SEED_LO), 0x5EA45EA4))
    return writes


def top_case(processes, epoch_writes, commit=TOP_COMMIT, updates=TOP_CASE_UPDATES):
    table = spectral_table()
    writes = table_writes(table, broadcast_address)
    for e in range(8):
        for p in range(processes):
            writes += process_writes(apb_address(e), p, 8, 12000 + 4000 * ((3 * e + p) % 8), (e + p) % 4,
                                     case_seed(1, e, p))
    writes.append((MAP_OFFSET, top_map()))
    top = Top(processes)
    for address, data in writes:
        assert not top.write(address, data)
    active = [engine.start() for engine in top.engines]
    for address, data in epoch_writes:
        assert not top.write(address, data)

    gains = []
    for engine, settings in zip(top.engines, active):
        epochs = [engine.epoch(commit)] if epoch_writes else []
        gains += engine.run(settings, epochs, updates)
    info = [updates, commit if epoch_writes else END_ADDRESS, processes, 8, top.map]
    return writes, epoch_writes, info, gains


def case_list(processes):
    mixed = {0: 128, 1: 1048576, 2: 1044525, 3: 10}
    return {
        "eng_aligned": lambda: engine_case(processes, {}, []),
        "eng_mixed": lambda: engine_case(processes, mixed, []),
        "eng_epoch": lambda: engine_case(processes, {}, [(engine_epoch_writes(), 4128)]),
        "eng_epoch_early": lambda: engine_case(processes, {}, [(engine_epoch_writes(), 1024)]),
        "eng_phase": lambda: engine_case(processes, phase_ratios(processes), [], full_scale=True, seed_flip=MASK64),
        "eng_epoch_frame": lambda: engine_case(processes, {}, frame_epochs(processes)),
        "top_aligned": lambda: top_case(processes, []),
        "top_epoch": lambda: top_case(processes, top_epoch_writes(processes)),
        # Through the seam of frame 1, whose crossfade ends at effective sample 256, with the epoch
        # committed before frame 1 is requested.
        "top_seam": lambda: top_case(processes, seam_epoch_writes(processes), TOP_SEAM_COMMIT,
                                     (2048 + 64) * processes),
    }


def hex_lines(words):
    return "".join(f"{w & 0xFFFFFFFF:08X}\n" for w in words)


def pair_lines(pairs):
    words = []
    for address, data in pairs + [(END_ADDRESS, 0)]:
        words += [address, data]
    return hex_lines(words)


def case_texts(name, build):
    writes, epoch_writes, info, gains = build()
    return {f"{name}.cfg.hex": pair_lines(writes), f"{name}.cfgb.hex": pair_lines(epoch_writes),
            f"{name}.info.hex": hex_lines(info), f"{name}.gain.hex": hex_lines(gains)}


def write_cases(processes, names):
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for name, build in case_list(processes).items():
        if names and name not in names:
            continue
        for file_name, text in case_texts(name, build).items():
            (CASE_DIR / file_name).write_text(text)
        print(f"{name}: written")
    print(f"frame conversion: {STATS.frame_clips} of {STATS.frame_samples} sample parts clipped, "
          f"largest butterfly magnitude {STATS.largest_bin} (limit {BIN_LIMIT})")
    print(f"gains: {STATS.gain_clips} of {STATS.gains} gain parts clipped")


# TWIDDLE ROM
def twiddle_text():
    def literal(value):
        return f"-16'sd{-value}" if value < 0 else f"16'sd{value}"

    lines = ["// Twiddle factors of the 256-point IFFT, generated by model/fcg_model.py.",
             "module fcg_twiddle_rom (input logic [6:0] index, output logic signed [15:0] cosine,"
             " output logic signed [15:0] sine);",
             "",
             "  always_comb begin",
             "    case (index)"]
    for k in range(TABLE_WORDS):
        lines.append(f"      7'd{k}: begin cosine = {literal(COSINE[k])}; sine = {literal(SINE[k])}; end")
    lines += ["      default: begin cosine = 16'sd0; sine = 16'sd0; end",
              "    endcase",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


# FRAME SCHEDULE CHECK
def wrap_update(wraps, step, ahead):
    """Per-process update index whose wrap brings the wrap count to `wraps`."""
    return -(-(wraps << PHASE_BITS) // step) - 1 - ahead


def frame_window(ratio, ahead, frame):
    """Updates whose wraps make frame `frame` eligible and set its deadline."""
    step = step_of(ratio)
    eligible = wrap_update(ADVANCE * (frame - 1) + OVERLAP - 2, step, ahead)
    deadline = wrap_update(ADVANCE * frame - 2, step, ahead)
    return eligible, deadline


def schedule(ratios, frame_cycles, ahead=None):
    """Worst margin in cycles of the frame producer, round robin from the last served.

    A request reaches the producer two cycles after the update slot of its
    eligibility. A frame meets its deadline when its last write is no later
    than the update slot whose wrap starts the prefetch from it.
    """
    processes = len(ratios)
    ahead = ahead or [0] * processes
    first = []
    for p, ratio in enumerate(ratios):
        frame = 1
        while frame_window(ratio, ahead[p], frame)[0] < 0:
            frame += 1
        first.append(frame)
    limit = max(processes * frame_window(ratio, ahead[p], first[p])[0] + p + 2
                for p, ratio in enumerate(ratios))
    limit += 3 * ADVANCE * min(ratios) * processes

    requests = []
    for p, ratio in enumerate(ratios):
        frame = first[p]
        while True:
            eligible, deadline = frame_window(ratio, ahead[p], frame)
            request = processes * eligible + p + 2
            if request > limit:
                break
            requests.append((request, p, processes * deadline + p))
            frame += 1
    requests.sort()

    pending = [deque() for _ in range(processes)]
    waiting = 0
    time = 0
    last = processes - 1
    position = 0
    worst = None
    while position < len(requests) or waiting:
        if not waiting:
            time = max(time, requests[position][0])
        while position < len(requests) and requests[position][0] <= time:
            pending[requests[position][1]].append(requests[position][2])
            position += 1
            waiting += 1
        for offset in range(1, processes + 1):
            p = (last + offset) % processes
            if pending[p]:
                break
        deadline = pending[p].popleft()
        waiting -= 1
        margin = deadline - (time + frame_cycles - 1)
        worst = margin if worst is None else min(worst, margin)
        time += frame_cycles
        last = p
    return worst, len(requests)


def check_schedule(processes, bad):
    frame_cycles = 1600 if bad else 1400
    ok = True
    aligned, served = schedule([8] * processes, frame_cycles)
    print(f"  aligned, ratio 8: worst margin {aligned} cycles ({served} frames)")
    ok &= aligned >= 0

    ahead = [1 if p == 1 else 0 for p in range(processes)]
    margin, served = schedule([8] * processes, frame_cycles, ahead)
    print(f"  staggered, process 1 one update ahead: worst margin {margin} cycles ({served} frames)")
    ok &= margin >= 0

    spread = [p * ADVANCE * 8 // processes for p in range(processes)]
    margin, served = schedule([8] * processes, frame_cycles, spread)
    print(f"  staggered by 1/{processes} frame: worst margin {margin} cycles ({served} frames)")
    ok &= margin >= 0

    generator = random.Random(7)
    worst = None
    for _ in range(300):
        ahead = [generator.randrange(ADVANCE * 8) for _ in range(processes)]
        margin, _ = schedule([8] * processes, frame_cycles, ahead)
        worst = margin if worst is None else min(worst, margin)
    print(f"  random staggers (300 sets): worst margin {worst} cycles")
    ok &= worst >= 0

    mixed = [128, RATIO_MAX] + [8] * (processes - 2)
    margin, served = schedule(mixed, frame_cycles)
    print(f"  mixed 128, 2^20, rest 8: worst margin {margin} cycles ({served} frames)")
    ok &= margin >= 0

    break_point = frame_cycles
    while schedule([8] * processes, break_point + 1)[0] >= 0:
        break_point += 1
    while schedule([8] * processes, break_point)[0] < 0:
        break_point -= 1
    print(f"  aligned: largest frame time with no late frame {break_point} cycles")
    return ok


# RATE CHECK
def check_rate(bad):
    ok = True
    worst_power = 0.0
    for ratio in [1044525] + [1 << shift for shift in range(3, 21)]:
        step = ((1 << 32) // ratio) << 16 if bad else step_of(ratio)
        error = 1.0 - step * ratio / (1 << PHASE_BITS)
        power = ratio & (ratio - 1) == 0
        if power:
            worst_power = max(worst_power, abs(error))
        passed = step < 1 << 46 and (error == 0.0 if power else 0.0 <= error < ratio / (1 << PHASE_BITS))
        if not power or not passed:
            print(f"  R = {ratio}: step {step}, relative rate error {error:.3e}{'' if passed else '  FAIL'}")
        ok &= passed
    print(f"  powers of two 8 to 2^20: largest relative rate error {worst_power:.3e}")
    return ok


# LANE FLOW CONTROL CHECK
def lane_run(ready, running, skid_depth, stall_delay=3):
    """One engine and its lane. Returns (largest skid occupancy, largest latency, failures)."""
    cycles = len(ready)
    stalls = []
    stages = [None] * 5                 # U+1 to U+5
    band = lane = None
    skid = deque()
    issued = []
    arrival = {}
    delivered = []
    largest = 0
    failures = []
    for t in range(cycles):
        hold = t >= stall_delay and stalls[t - stall_delay]
        if running[t] and not hold:
            slot = len(issued)
            issued.append(t)
        else:
            slot = None
        stall = bool(skid) and not ready[t]
        stalls.append(stall)
        if skid and skid[0] not in arrival:
            arrival[skid[0]] = t

        if skid and ready[t]:
            delivered.append(skid.popleft())
        if lane is not None:
            skid.append(lane)
        largest = max(largest, len(skid))
        if len(skid) > skid_depth:
            failures.append(f"skid overflow at cycle {t}")
            break
        lane = band
        if hold:
            band = None
        else:
            band = stages[4]
            stages = [slot] + stages[:4]

    if not failures and delivered != list(range(len(issued))):
        failures.append("gains lost, duplicated or out of order")
    latency = 0
    for gain, slot_cycle in enumerate(issued):
        if gain in arrival:
            window = range(slot_cycle, arrival[gain] + 1)
            latency = max(latency, sum(1 for c in window if not stalls[c]))
    return largest, latency, failures


def ready_pattern(generator, cycles):
    kind = generator.randrange(4)
    if kind == 0:
        level = generator.choice([0.1, 0.3, 0.5, 0.7, 0.9])
        return [generator.random() < level for _ in range(cycles)]
    pattern = []
    value = generator.random() < 0.5
    while len(pattern) < cycles:
        longest = 3 if kind == 1 else 30
        pattern += [value] * generator.randint(1, longest)
        value = not value
    return pattern[:cycles]


def check_lane(bad):
    skid_depth = 5 if bad == "lane" else 8 if bad == "latency" else 6
    stall_delay = 4 if bad == "latency" else 3
    generator = random.Random(11)
    largest = latency = 0
    failures = []
    cycles = 1500
    patterns = []
    fill = [False] * 40 + [True] * (cycles - 40)
    patterns.append((fill, [True] * cycles))
    patterns.append(([True] * cycles, [True] * cycles))
    for _ in range(400):
        ready = ready_pattern(generator, cycles)
        if generator.random() < 0.3:
            running = ready_pattern(generator, cycles)
        else:
            running = [True] * cycles
        patterns.append((ready, running))
    for ready, running in patterns:
        # drain at the end with ready high and the engine frozen
        tail = 60
        result = lane_run(ready + [True] * tail, running + [False] * tail, skid_depth, stall_delay)
        largest = max(largest, result[0])
        latency = max(latency, result[1])
        failures += result[2]
    print(f"  {len(patterns)} ready patterns, stall seen {stall_delay} cycles late: largest skid occupancy "
          f"{largest} (depth {skid_depth}), largest latency {latency} cycles")
    for failure in failures[:5]:
        print(f"  FAIL {failure}")
    if latency > 11:
        print("  FAIL latency above 11 cycles")
    return not failures and latency <= 11


# IFFT CHECK
def check_ifft(bad):
    generator = np.random.default_rng(5)
    sine = [-s for s in SINE] if bad else SINE
    worst = 0.0
    rms = 0.0
    for trial in range(40):
        if trial < 4:
            level = 2088911
            real = np.full(BINS, level, dtype=np.int64)
            imag = np.full(BINS, level if trial % 2 else -level, dtype=np.int64)
            if trial >= 2:
                real[1::2] *= -1
        else:
            real = generator.integers(-2088911, 2088912, BINS)
            imag = generator.integers(-2088911, 2088912, BINS)
        out_i, out_q = butterfly_stages(real[BITREV], imag[BITREV], COSINE, sine)
        exact = np.fft.ifft(real + 1j * imag)
        error = np.concatenate([out_i - exact.real, out_q - exact.imag])
        worst = max(worst, float(np.max(np.abs(error))))
        rms = max(rms, float(np.sqrt(np.mean(error * error))))
    print(f"  40 full-scale frames against a floating-point IFFT: largest error {worst:.2f} LSB, "
          f"largest RMS error {rms:.2f} LSB of the working word")
    return worst <= 32.0 and rms <= 4.0


def check_rom():
    if not ROM_PATH.exists() or ROM_PATH.read_text() != twiddle_text():
        print(f"  FAIL {ROM_PATH.relative_to(ROOT)} differs from the model, rerun the twiddle command")
        return False
    print(f"  {ROM_PATH.relative_to(ROOT)} matches the model")
    return True


def check_cases(processes):
    stale = []
    for name, build in case_list(processes).items():
        info = CASE_DIR / f"{name}.info.hex"
        if info.exists() and int(info.read_text().split()[2], 16) != processes:
            print(f"  {name} skipped, its files are made for another PROCESSES")
            continue
        for file_name, text in case_texts(name, build).items():
            path = CASE_DIR / file_name
            if not path.exists() or path.read_text() != text:
                stale.append(file_name)
    if stale:
        print(f"  FAIL stale or missing: {' '.join(stale)}")
        return False
    print("  case files match the model")
    return True


def run_checks(processes, bad):
    checks = [("frame schedule", lambda: check_schedule(processes, bad in ("schedule", "all"))),
              ("rate error of the step", lambda: check_rate(bad in ("rate", "all"))),
              ("lane flow control", lambda: check_lane(bad if bad in ("lane", "latency") else
                                                     "lane" if bad == "all" else None)),
              ("IFFT accuracy", lambda: check_ifft(bad in ("ifft", "all"))),
              ("twiddle ROM", check_rom),
              ("golden cases", lambda: check_cases(processes))]
    passed = failed = 0
    for name, check in checks:
        print(name)
        if check():
            passed += 1
        else:
            failed += 1
            print(f"  FAIL {name}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def package_processes():
    text = (ROOT / "rtl" / "fcg_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+PROCESSES\s*=\s*(\d+)", text)
    if not match:
        sys.exit("PROCESSES not found in rtl/fcg_pkg.sv")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Reference model of the fading coefficient generator.")
    parser.add_argument("--processes", type=int, default=package_processes(), choices=range(6, 9),
                        help="PROCESSES (default: the value in rtl/fcg_pkg.sv)")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the golden case files to tests/cases")
    cases.add_argument("names", nargs="*", help="cases to write (default all)")
    check = commands.add_parser("check", help="run the checks and compare the generated files")
    check.add_argument("--bad", choices=["schedule", "rate", "lane", "latency", "ifft", "all"],
                       help="feed a bad input to the named check, which must then fail")
    commands.add_parser("twiddle", help="write rtl/fcg_twiddle_rom.sv")
    arguments = parser.parse_args()

    if arguments.command == "cases":
        write_cases(arguments.processes, arguments.names)
    elif arguments.command == "twiddle":
        ROM_PATH.write_text(twiddle_text())
        print(f"{ROM_PATH.relative_to(ROOT)} written")
    else:
        sys.exit(0 if run_checks(arguments.processes, arguments.bad) else 1)


if __name__ == "__main__":
    main()
