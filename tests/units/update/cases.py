import random
from pathlib import Path

FRAMES = 4
ADVANCE = 224
OVERLAP = 32
NONE = 0xFFFFFFFF

# case.hex word offsets
START_SETTINGS = 16
EPOCH_SETTINGS = (80, 144)
CASE_WORDS = 208


def step_of(ratio):
    return (1 << 48) // ratio


def sat16(value):
    return max(-32768, min(32767, value))


class Settings:
    def __init__(self, ratio=8, amplitude=0, profile=0, seed=0):
        self.step = step_of(ratio)
        self.amplitude = amplitude
        self.profile = profile
        self.seed = seed

    def copy(self):
        other = Settings()
        other.__dict__.update(self.__dict__)
        return other


class Case:
    def __init__(self, name, processes, updates, seed):
        self.name = name
        self.processes = processes
        self.updates = updates
        self.seed = seed
        self.frame_time = 1400
        self.ready_low_permille = 0
        self.run_low_permille = 0
        self.restart_at = NONE
        self.exact_timing = False
        self.expect_late = False
        self.late_from = NONE     # update count from which missed slots are allowed
        self.start = [Settings(8, 12000 + 4000 * p, p % 4, 0x9E3779B97F4A7C15 * (p + 1) & (2**64 - 1))
                      for p in range(processes)]
        self.epochs = []          # (trigger count, target, shadows, seed_written)
        rng = random.Random(seed)
        self.frames = [[[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(256)]
                        for _ in range(FRAMES)] for _ in range(processes)]

    def add_epoch(self, trigger, target, changes):
        shadows = [s.copy() for s in (self.epochs[-1][2] if self.epochs else self.start)]
        written = 0
        for process, field, value in changes:
            if field == "ratio":
                shadows[process].step = step_of(value)
            elif field == "seed":
                shadows[process].seed = value
                written |= 1 << process
            else:
                setattr(shadows[process], field, value)
        self.epochs.append((trigger, target, shadows, written))

    # REFERENCE
    def effective(self, process, index):
        frame, j = divmod(index, ADVANCE)
        sample = self.frames[process][frame][j]
        if frame == 0 or j >= OVERLAP:
            return sample
        previous = self.frames[process][frame - 1][ADVANCE + j]
        return tuple(c + (((f - c) * (2 * j + 1) + 32) >> 6) for f, c in zip(sample, previous))

    def expected(self):
        count = self.processes
        settings = [s.copy() for s in self.start]
        phi = [0] * count
        wraps = [0] * count
        reseed = [False] * count
        requests = {(p, 0): (settings[p].amplitude, settings[p].profile, True, settings[p].seed, 0)
                    for p in range(count)}
        gains = []
        for n in range(self.updates):
            for _, target, shadows, written in self.epochs:
                if n == target:
                    for p in range(count):
                        settings[p].step = shadows[p].step
                        settings[p].amplitude = shadows[p].amplitude
                        settings[p].profile = shadows[p].profile
                        if written >> p & 1:
                            settings[p].seed = shadows[p].seed
                            reseed[p] = True
            p = n % count
            total = phi[p] + settings[p].step
            phi[p] = total & (2**48 - 1)
            if total >> 48:
                wraps[p] += 1
                fetched = wraps[p] + 2
                if fetched % ADVANCE == OVERLAP:
                    frame = fetched // ADVANCE + 1
                    requests[(p, frame)] = (settings[p].amplitude, settings[p].profile, reseed[p],
                                            settings[p].seed, frame % 2)
                    reseed[p] = False
            x0 = self.effective(p, wraps[p])
            x1 = self.effective(p, wraps[p] + 1)
            fraction = phi[p] >> 32
            gain = [sat16(a + (((b - a) * fraction + 32768) >> 16)) for a, b in zip(x0, x1)]
            gains.append((gain[0] & 0xFFFF) | (gain[1] & 0xFFFF) << 16)
        return gains, requests

    # FILES
    def write(self, directory):
        directory = Path(directory)
        directory.mkdir(parents=True, exist_ok=True)
        gains, requests = self.expected()
        flags = int(self.exact_timing) | int(self.expect_late) << 1
        words = [0] * CASE_WORDS
        words[0:4] = [self.updates, self.frame_time, self.ready_low_permille, self.run_low_permille]
        for slot, (trigger, target, _, _) in enumerate(self.epochs):
            words[4 + 2 * slot] = trigger
            words[5 + 2 * slot] = target
        for slot in range(len(self.epochs), 2):
            words[4 + 2 * slot] = NONE
            words[5 + 2 * slot] = NONE
        words[8] = self.restart_at
        words[9] = flags
        words[10] = self.seed
        words[11] = self.late_from
        blocks = [(START_SETTINGS, self.start, 0)]
        blocks += [(EPOCH_SETTINGS[i], e[2], e[3]) for i, e in enumerate(self.epochs)]
        for base, settings, written in blocks:
            for p, s in enumerate(settings):
                at = base + 8 * p
                words[at:at + 7] = [s.step & NONE, s.step >> 32, s.amplitude, s.profile,
                                    s.seed & NONE, s.seed >> 32, written >> p & 1]
        (directory / "case.hex").write_text("".join(f"{w:08x}\n" for w in words))

        lines = []
        for p in range(self.processes):
            for frame in self.frames[p]:
                for m in range(128):
                    low, high = frame[m], frame[m + 128]
                    word = 0
                    for shift, part in enumerate((low[0], low[1], high[0], high[1])):
                        word |= (part & 0xFFFF) << (16 * shift)
                    lines.append(f"{word:016x}\n")
        (directory / "frames.hex").write_text("".join(lines))

        (directory / "gains.hex").write_text("".join(f"{g:08x}\n" for g in gains))

        lines = []
        for p in range(self.processes):
            for frame in range(FRAMES):
                amplitude, profile, reseed, seed, slot = requests.get((p, frame), (0, 0, False, 0, 0))
                known = (p, frame) in requests
                lines.append(f"{amplitude | profile << 16 | reseed << 24 | known << 28:08x}\n")
                lines.append(f"{seed & NONE:08x}\n{seed >> 32:08x}\n{slot:08x}\n")
        (directory / "requests.hex").write_text("".join(lines))
        return len(gains)


def all_cases(processes):
    cases = []

    # Long enough to read frame 2, which overwrites frame 0 in slot 0.
    case = Case("aligned", processes, 30000, 1)
    case.exact_timing = True
    cases.append(case)

    case = Case("stalls", processes, 16384 + 64, 2)
    case.ready_low_permille = 200
    case.run_low_permille = 30
    cases.append(case)

    case = Case("late", processes, 16384 + 64, 3)
    case.frame_time = 1800
    case.expect_late = True
    case.late_from = 0
    cases.append(case)

    case = Case("epoch", processes, 16384 + 64, 4)
    case.add_epoch(4000, 4128, [(0, "ratio", 16), (1, "ratio", 9), (2, "amplitude", 777),
                                (3, "profile", 2), (4, "seed", 0x0123456789ABCDEF)])
    # The second epoch arrives two updates ahead of its target, which may
    # cost missed slots.
    case.add_epoch(9000, 9002, [(processes - 3, "ratio", 10), (processes - 2, "seed", 0xFEDCBA9876543210),
                                (processes - 1, "amplitude", 4242)])
    case.late_from = 9000
    case.exact_timing = True
    cases.append(case)

    case = Case("mixed", processes, 16384 + 64, 5)
    for p, ratio in enumerate([128, 2**20, 1044525, 10]):
        case.start[p].step = step_of(ratio)
    case.exact_timing = True
    cases.append(case)

    # Every process goes from ratio 9 to 8 while frame 1 of process 7 is
    # late. The target makes the first new-step update of process 7 a wrap
    # that the old step would not have made, so its hold depends on the wrap
    # flag seeing the new step. The second case sends the epoch two updates
    # ahead of the same target. The target is tuned for P = 8.
    for name, ahead in (("late_epoch", 200), ("short_epoch", 2)):
        case = Case(name, processes, 16384 + 64, 7)
        for settings in case.start:
            settings.step = step_of(9)
        case.frame_time = 1800
        case.expect_late = True
        case.late_from = 0
        case.add_epoch(16050 - ahead, 16050, [(p, "ratio", 8) for p in range(processes)])
        cases.append(case)

    case = Case("restart", processes, 6000, 6)
    case.restart_at = 3000
    case.ready_low_permille = 100
    cases.append(case)

    return cases
