"""Vectors for the receive-path unit benches (rx_dematch_tb, rx_deliver_tb).

Writes one folder per case under the output folder: jobs, beats, the expected store words
and request counts, the expected error pulses, and for delivery the expected decoder beats.
"""
import argparse
import os
import random

LLRS = 64
LANES = 32
QMS = (1, 2, 4, 6, 8, 10)

JOB_FIELDS = (  # rx job record, most significant field first, with widths
    ("cb", 8), ("slot", 2), ("discard", 1), ("base", 8), ("ncb", 15), ("fs", 15), ("fe", 15),
    ("qm", 4), ("e", 18), ("row_start", 150), ("deliver_len", 16))

DELIVER_FIELDS = (("cb", 8), ("slot", 2), ("discard", 1), ("base", 8), ("fs", 15), ("fe", 15),
                  ("deliver_len", 16), ("issued", 64))


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def sat(value, low, high):
    return max(low, min(high, value))


class Buffer:
    """A receive codeblock's circular buffer geometry."""

    def __init__(self, ncb, fs, fe, base):
        self.ncb, self.fs, self.fe, self.base = ncb, fs, fe, base

    @property
    def nonfiller(self):
        return self.ncb - (self.fe - self.fs)

    def position(self, index):
        return index if index < self.fs else index + self.fe - self.fs

    def index(self, position):
        if position < self.fs:
            return position
        if position < self.fe:
            return self.fs
        return position - (self.fe - self.fs)

    def address(self, word):
        return word % 4, ((self.base + word // 32) << 3) | ((word >> 2) & 7)


def rows_of(buf, k0, e, qm):
    """Positions of each interleaver row, from k0."""
    start = buf.index(k0)
    per_row = e // qm
    return [[buf.position((start + r * per_row + j) % buf.nonfiller) for j in range(per_row)]
            for r in range(qm)]


def combine_runs(buf, rows, qm, received):
    """Runs of one COMBINE in the order the store adds them: (beat, row, [(n, position)])."""
    per_row = len(rows[0])
    last_beat = (received - 1) // LLRS
    runs = []
    for r in range(qm):
        run = []
        for j in range(per_row):
            n = j * qm + r
            if n >= received:
                break
            p = rows[r][j]
            run.append((n, p))
            if j + 1 == per_row:
                continue
            q = rows[r][j + 1]
            if q == p + 1 and q // LANES == p // LANES:
                continue
            runs.append((n // LLRS, r, run))
            run = []
        if run:
            runs.append((last_beat, r, run))
    runs.sort(key=lambda item: (item[0], item[1]))
    return runs


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.jobs = []          # (record, delay)
        self.beats = []         # (delay, last, user, data)
        self.store = {}         # (slice, addr) -> 32 signed values
        self.touched = set()
        self.issued = []        # per delivered job: four counts
        self.deliveries = []    # (cb, slot, deliver_len)
        self.errors = []        # (kind, code): 1 err_len, 2 err_cb, 3 rx_skip
        self.full_rate = 0
        self.ready_percent = 100
        self.used_rows = 0
        self.slot = 0
        self.cb = 0
        self.trace = []

    def new_buffer(self, ncb, fillers, fs=None):
        rng = self.rng
        if fs is None:
            fs = rng.randint(64, max(64, ncb - fillers - 64))
        fe = fs + fillers
        assert fs >= 64 and ncb - fe >= 64
        rows = -(-ncb // 1024)
        assert self.used_rows + rows <= 256
        buf = Buffer(ncb, fs, fe, self.used_rows)
        self.used_rows += rows
        for word in range(-(-ncb // LANES)):
            key = buf.address(word)
            self.store.setdefault(key, [0] * LANES)
            self.touched.add(key)
        return buf

    def combine(self, buf, e, qm, k0=None, llrs=None, job_delay=0, beat_delay=None,
                discard=False, received_beats=None, extra_beats=0, cb=None):
        rng = self.rng
        if k0 is None:
            k0 = rng.randrange(buf.ncb)
        rows = rows_of(buf, k0, e, qm)
        if llrs is None:
            llrs = [rng.randint(-32, 31) for _ in range(e)]
        cb = self.cb if cb is None else cb
        self.cb = (self.cb + 1) % 256
        slot = self.slot
        self.slot = (self.slot + 1) % 4
        furthest = max(p for row in rows for p in row)
        record = dict(cb=cb, slot=slot, discard=int(discard), base=buf.base, ncb=buf.ncb,
                      fs=buf.fs, fe=buf.fe, qm=qm, e=e, deliver_len=furthest + 1, row_start=0)
        for r in range(10):
            start = rows[r][0] if r < qm else 0
            record["row_start"] |= start << (15 * r)
        self.jobs.append((pack(JOB_FIELDS, record), job_delay))

        expected = -(-e // LLRS)
        sent = expected if received_beats is None else received_beats
        total = sent + extra_beats
        for b in range(total):
            data = 0
            for k in range(LLRS):
                n = b * LLRS + k
                value = llrs[n] if n < e else rng.randint(-32, 31)
                data |= (value & 0x3F) << (6 * k)
            delay = beat_delay(b) if beat_delay else 0
            self.beats.append((delay, int(b == total - 1), (cb << 1) | int(b == 0), data))
        if sent != expected or extra_beats:
            self.errors.append((1, cb))

        if discard:
            self.errors.append((3, 0))
            return
        received = min(e, sent * LLRS)
        counts = [0, 0, 0, 0]
        for beat, row, run in combine_runs(buf, rows, qm, received):
            word = run[0][1] // LANES
            key = buf.address(word)
            self.trace.append((beat, row, key, [(p % LANES, sat(llrs[n], -16, 15)) for n, p in run]))
            counts[key[0]] += 1
            values = self.store[key]
            for n, p in run:
                lane = p % LANES
                values[lane] = sat(values[lane] + sat(llrs[n], -16, 15), -8, 7)
        self.issued.append(counts)
        self.deliveries.append((cb, slot, furthest + 1))

    def stray(self, count, cb=0xEE, first=False, last_at_end=True):
        """Beats of no job: before the first packet after reset, or a packet of another cb."""
        for b in range(count):
            last = int(last_at_end and b == count - 1)
            user = (cb << 1) | int(first and b == 0)
            self.beats.append((0, last, user, self.rng.getrandbits(384)))

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, "jobs.hex"), "w") as f:
            for record, delay in self.jobs:
                f.write(f"{delay:04x}{record:063x}\n")
        with open(os.path.join(path, "beats.hex"), "w") as f:
            for delay, last, user, data in self.beats:
                f.write(f"{delay:02x}{(last << 9 | user):03x}{data:096x}\n")
        keys = sorted(self.touched)
        with open(os.path.join(path, "store.hex"), "w") as f:
            for s, addr in keys:
                value = 0
                for m, v in enumerate(self.store[(s, addr)]):
                    value |= (v & 0xF) << (4 * m)
                f.write(f"{s:01x}{addr:03x}{value:032x}\n")
        with open(os.path.join(path, "issued.hex"), "w") as f:
            for (cb, slot, length), counts in zip(self.deliveries, self.issued):
                f.write(f"{cb:02x}{slot:01x}{length:04x}" + "".join(f"{c:04x}" for c in counts) + "\n")
        with open(os.path.join(path, "errors.hex"), "w") as f:
            for kind, code in self.errors:
                f.write(f"{kind:01x}{code:02x}\n")
        with open(os.path.join(path, "runs.txt"), "w") as f:
            for beat, row, key, lanes in self.trace:
                f.write(f"beat {beat} row {row} slice {key[0]} addr {key[1]:03x} lanes {lanes}\n")
        with open(os.path.join(path, "meta.hex"), "w") as f:
            for value in (len(self.jobs), len(self.beats), len(keys), len(self.deliveries),
                          len(self.errors), self.full_rate, self.ready_percent):
                f.write(f"{value:08x}\n")


def random_buffer(case, large=True):
    rng = case.rng
    if large:
        ncb = rng.randint(2000, 12000)
    else:
        ncb = rng.randint(200, 900)
    fillers = rng.choice([0, rng.randint(1, 40), rng.randint(40, 600)])
    fillers = min(fillers, ncb - 200)
    return case.new_buffer(ncb, fillers)


def build(folder):
    cases = []

    # every Qm, positions never repeat, full rate and back to back
    case = Case("qm_all", 1)
    case.full_rate = 1
    for qm in QMS:
        for _ in range(3):
            buf = random_buffer(case)
            top = buf.nonfiller // qm
            e = qm * case.rng.randint(max(1, 300 // qm), top)
            case.combine(buf, e, qm)
    cases.append(case)

    # all rows close in one slice in the same beat: E/Qm a multiple of 128, k0 = 0
    case = Case("aligned", 2)
    case.full_rate = 1
    for qm in (10, 8, 6, 4, 10, 10):
        ncb = 12800 + 64
        buf = case.new_buffer(ncb, 0, fs=6400)
        e = qm * 128 * (ncb // (qm * 128))
        case.combine(buf, e, qm, k0=0)
    cases.append(case)

    # positions repeat: order of the adds decides the saturated sums
    case = Case("repeat", 3)
    for qm in QMS + (10, 2, 1):
        buf = random_buffer(case, large=False)
        e = qm * case.rng.randint(buf.nonfiller // qm + 1, 3 * buf.nonfiller // qm + 2)
        case.combine(buf, e, qm)
    cases.append(case)

    # stream checks and discard jobs
    case = Case("errors", 4)
    case.stray(3)                                        # after reset, before any first beat
    buf = random_buffer(case)
    case.stray(2, cb=0x77, first=True)                   # packet of another codeblock
    case.combine(buf, 10 * 100, 10, job_delay=40)        # job offered late: first beat held
    case.errors.insert(0, (2, 0x77))
    buf = random_buffer(case)
    case.combine(buf, 6 * 300, 6, received_beats=10)     # short packet
    buf = random_buffer(case)
    case.combine(buf, 4 * 200, 4, extra_beats=3)         # long packet
    buf = random_buffer(case)
    case.combine(buf, 2 * 500, 2, discard=True)          # discarded job
    buf = random_buffer(case)
    case.combine(buf, 8 * 120, 8, beat_delay=lambda b: b % 3)
    buf = random_buffer(case)
    case.combine(buf, 64 * 5, 1)                          # last beat full
    cases.append(case)

    # slices not always ready
    case = Case("backpressure", 5)
    case.ready_percent = 40
    for qm in QMS:
        buf = random_buffer(case)
        e = qm * case.rng.randint(50, buf.nonfiller // qm)
        case.combine(buf, e, qm)
    buf = random_buffer(case, large=False)
    case.combine(buf, 10 * 400, 10)
    cases.append(case)

    # one job of each Qm, for tracing
    for qm in QMS:
        case = Case(f"single_q{qm}", 10 + qm)
        buf = random_buffer(case)
        e = qm * case.rng.randint(200 // qm, 900 // qm)
        case.combine(buf, e, qm)
        cases.append(case)

    for case in cases:
        case.write(folder)
    return [case.name for case in cases]


class DeliverCase:
    """Delivery jobs over a preloaded store, and the decoder packets they must give."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.jobs = []
        self.words = {}
        self.beats = []
        self.used_rows = 0
        self.full_rate = 0
        self.ready_percent = 100
        self.latency = 16        # largest read latency of the slice model
        self.early = 0           # reports sent before the job

    def job(self, ncb, fillers, length=None, fs=None):
        rng = self.rng
        if fs is None:
            fs = rng.randint(64, max(64, ncb - fillers - 64))
        fe = fs + fillers
        rows = -(-ncb // 1024)
        base = self.used_rows
        self.used_rows += rows
        if length is None:
            length = rng.choice([ncb, rng.randint(fe + 1, ncb), rng.randint(1, fs)])
        words = -(-length // LANES)
        buf = Buffer(ncb, fs, fe, base)
        counts = [0, 0, 0, 0]
        values = []
        for word in range(-(-ncb // LANES)):
            lanes = [rng.randint(-8, 7) for _ in range(LANES)]
            key = buf.address(word)
            self.words[key] = lanes
            if word < words:
                counts[key[0]] += rng.randint(1, 3)
        for p in range(length):
            if not fs <= p < fe:
                values.append(self.words[buf.address(p // LANES)][p % LANES])
        cb = len(self.jobs) % 256
        slot = len(self.jobs) % 4
        issued = 0
        for s_ in range(4):
            issued |= counts[s_] << (16 * s_)
        record = dict(cb=cb, slot=slot, discard=0, base=base, fs=fs, fe=fe, deliver_len=length,
                      issued=issued)
        self.jobs.append(pack(DELIVER_FIELDS, record))
        count = -(-len(values) // LLRS)
        for b in range(count):
            data = 0
            for k, v in enumerate(values[b * LLRS:(b + 1) * LLRS]):
                data |= (v & 0x3F) << (6 * k)
            self.beats.append((int(b == count - 1), (cb << 1) | int(b == 0), data))

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        with open(os.path.join(path, "jobs.hex"), "w") as f:
            for record in self.jobs:
                f.write(f"{record:033x}\n")
        with open(os.path.join(path, "store.hex"), "w") as f:
            for (s_, addr), lanes in sorted(self.words.items()):
                value = 0
                for m, v in enumerate(lanes):
                    value |= (v & 0xF) << (4 * m)
                f.write(f"{s_:01x}{addr:03x}{value:032x}\n")
        with open(os.path.join(path, "beats.hex"), "w") as f:
            for last, user, data in self.beats:
                f.write(f"{(last << 9 | user):03x}{data:096x}\n")
        with open(os.path.join(path, "meta.hex"), "w") as f:
            for value in (len(self.jobs), len(self.words), len(self.beats), self.full_rate,
                          self.ready_percent, self.latency, self.early):
                f.write(f"{value:08x}\n")


def build_deliver(folder):
    cases = []

    case = DeliverCase("deliver_rate", 21)
    case.full_rate = 1
    for _ in range(10):
        ncb = case.rng.randint(4000, 12000)
        case.job(ncb, case.rng.choice([0, 17, 40, 333]), length=ncb)
    cases.append(case)

    case = DeliverCase("deliver_lengths", 22)
    case.latency = 40
    case.early = 1
    for fillers in (0, 1, 5, 31, 32, 33, 64, 100, 517):
        for _ in range(2):
            case.job(case.rng.randint(300, 3000), fillers)
    case.job(1000, 10, length=37)
    case.job(1000, 10, length=64)
    case.job(1000, 10, fs=96, length=200)
    case.job(1000, 32, fs=96, length=129)
    cases.append(case)

    case = DeliverCase("deliver_backpressure", 23)
    case.ready_percent = 35
    case.latency = 30
    for _ in range(8):
        case.job(case.rng.randint(300, 5000), case.rng.choice([0, 9, 50, 200]))
    cases.append(case)

    for case in cases:
        case.write(folder)
    return [case.name for case in cases]


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/rx_unit")
    args = parser.parse_args()
    print(" ".join(build(args.out)))
    print(" ".join(build_deliver(args.out)))
