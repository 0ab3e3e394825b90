"""Vectors for the receive-path unit benches (rx_dematch_tb, rx_deliver_tb).

Writes one folder per case under the output folder: jobs, beats, the expected store words
and request counts, the expected error pulses, and for delivery the expected decoder beats.
A receive codeblock is addressed by index (its position with the fillers taken out), so a
job gives L = Ncb - F, the row starts as indices and the number of values to deliver.
"""
import argparse
import os
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import harq_ref as ref  # noqa: E402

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


def address(base, word):
    return word % 4, ((base + word // 32) << 3) | ((word >> 2) & 7)


def row_indices(length, start, e, qm):
    """Indices of each interleaver row from the first index start."""
    per_row = e // qm
    return [[(start + r * per_row + j) % length for j in range(per_row)] for r in range(qm)]


def combine_runs(rows, qm, received):
    """Runs of one COMBINE in the store's order: (beat, row, [(n, index)]).

    A run ends where the row's next LLR lies in another word or after the wrap, and is added
    in the beat of its last LLR; a row's last run, and any run cut off by a short packet, in
    the packet's last beat; runs of one beat in row order.
    """
    per_row = len(rows[0])
    last_beat = (received - 1) // LLRS
    runs = []
    for r in range(qm):
        run = []
        for j in range(per_row):
            n = j * qm + r
            if n >= received:
                break
            u = rows[r][j]
            run.append((n, u))
            if j + 1 == per_row:
                continue
            following = rows[r][j + 1]
            if following == u + 1 and following // LANES == u // LANES:
                continue
            runs.append((n // LLRS, r, run))
            run = []
        if run:
            runs.append((last_beat, r, run))
    runs.sort(key=lambda item: (item[0], item[1]))
    return runs


def check_against_model():
    """combine_runs in index space gives the reference model's order on real codeblocks."""
    rng = random.Random(7)
    codeblocks = [ref.Codeblock(ref.RECEIVE, 0, 25344, 384, 0, 448),
                  ref.Codeblock(ref.RECEIVE, 0, 3000, 64, 0, 100),
                  ref.Codeblock(ref.RECEIVE, 0, 1000, 40, 1, 60)]
    for codeblock in codeblocks:
        for rv in range(4):
            for qm in QMS:
                e = qm * rng.randint(1, 2 * codeblock.nonfiller // qm)
                available = rng.choice([e, min(e, LLRS * rng.randint(1, -(-e // LLRS)))])
                expected = [(n, codeblock.index(p))
                            for n, p in ref.combine_order(codeblock, rv, e, qm, available)]
                rows = row_indices(codeblock.nonfiller, codeblock.first_index(rv), e, qm)
                got = [pair for _, _, run in combine_runs(rows, qm, available) for pair in run]
                assert got == expected, (codeblock, rv, e, qm)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.jobs = []          # (record, delay)
        self.beats = []         # (delay, last, user, data)
        self.store = {}         # (slice, addr) -> 32 signed values
        self.issued = []        # per delivered job: four counts
        self.deliveries = []    # (cb, slot, deliver_len)
        self.errors = []        # (kind, code): 1 err_len, 2 err_cb, 3 rx_skip
        self.full_rate = 0
        self.ready_percent = 100
        self.used_rows = 0
        self.slot = 0
        self.cb = 0
        self.trace = []

    def new_buffer(self, length):
        rows = -(-length // 1024)
        assert self.used_rows + rows <= 256
        base = self.used_rows
        self.used_rows += rows
        for word in range(-(-length // LANES)):
            self.store.setdefault(address(base, word), [0] * LANES)
        return base, length

    def combine(self, buf, e, qm, start=None, llrs=None, job_delay=0, beat_delay=None,
                discard=False, received_beats=None, extra_beats=0, cb=None, deliver_len=None):
        rng = self.rng
        base, length = buf
        if start is None:
            start = rng.randrange(length)
        rows = row_indices(length, start, e, qm)
        if llrs is None:
            llrs = [rng.randint(-32, 31) for _ in range(e)]
        cb = self.cb if cb is None else cb
        self.cb = (self.cb + 1) % 256
        slot = self.slot
        self.slot = (self.slot + 1) % 4
        if deliver_len is None:
            deliver_len = max(u for row in rows for u in row) + 1
        record = dict(cb=cb, slot=slot, discard=int(discard), base=base, ncb=length,
                      fs=length, fe=length, qm=qm, e=e, deliver_len=deliver_len, row_start=0)
        for r in range(10):
            record["row_start"] |= (rows[r][0] if r < qm else 0) << (15 * r)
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
        for beat, row, run in combine_runs(rows, qm, received):
            key = address(base, run[0][1] // LANES)
            self.trace.append((beat, row, key, [(u % LANES, sat(llrs[n], -16, 15)) for n, u in run]))
            counts[key[0]] += 1
            values = self.store[key]
            for n, u in run:
                lane = u % LANES
                values[lane] = sat(values[lane] + sat(llrs[n], -16, 15), -8, 7)
        self.issued.append(counts)
        self.deliveries.append((cb, slot, deliver_len))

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
        keys = sorted(self.store)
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
    length = rng.randint(2000, 12000) if large else rng.randint(128, 900)
    return case.new_buffer(length)


def build(folder):
    cases = []

    # every Qm from index 0 as at RV 0, indices never repeat, full rate and back to back
    case = Case("qm_all", 1)
    case.full_rate = 1
    for qm in QMS:
        for _ in range(3):
            buf = random_buffer(case)
            top = buf[1] // qm
            e = qm * case.rng.randint(max(1, 300 // qm), top)
            case.combine(buf, e, qm, start=0)
    cases.append(case)

    # the same from any index: rows may wrap, each wrap costs a cycle
    case = Case("qm_any", 7)
    for qm in QMS:
        for _ in range(3):
            buf = random_buffer(case)
            top = buf[1] // qm
            e = qm * case.rng.randint(max(1, 300 // qm), top)
            case.combine(buf, e, qm)
    cases.append(case)

    # all rows close in one slice in the same beat: E/Qm a multiple of 128 from index 0
    case = Case("aligned", 2)
    case.full_rate = 1
    for qm in (10, 8, 6, 4, 2, 1, 10, 10):
        buf = case.new_buffer(12800 + 64)
        e = qm * 128 * (buf[1] // (qm * 128))
        case.combine(buf, e, qm, start=0)
    cases.append(case)

    # indices repeat: the order of the adds decides the saturated sums
    case = Case("repeat", 3)
    for qm in QMS + (10, 2, 1):
        buf = random_buffer(case, large=False)
        e = qm * case.rng.randint(buf[1] // qm + 1, 3 * buf[1] // qm + 2)
        case.combine(buf, e, qm, deliver_len=buf[1])
    for qm in (4, 10):
        buf = random_buffer(case, large=False)
        llrs = [case.rng.choice([-32, -20, 31, 25]) for _ in range(qm * (2 * buf[1] // qm))]
        case.combine(buf, len(llrs), qm, llrs=llrs, deliver_len=buf[1])
    cases.append(case)

    # indices repeat on codeblocks whose last word holds 1 to 7 values; in most jobs a row's
    # last LLRs run from the word before it across the short word and wrap, so that the row
    # closes two words before the wrap and word 0 after it, and rows may lie a few indices apart
    case = Case("short_word", 8)
    for k in range(60):
        rng = case.rng
        qm = (2, 4, 6, 8, 10)[k % 5]
        length = 32 * rng.randint(4, 11) + rng.randint(1, 7)
        buf = case.new_buffer(length)
        if rng.random() < 0.4:
            per_row = length * rng.randint(1, 2) + rng.randint(1, 40)
        else:
            per_row = rng.randint(length // qm + 1, 5 * length // (2 * qm))
        e = qm * per_row
        start = None
        row = rng.randrange(qm)
        final = [n // qm for n in range(LLRS * ((e - 1) // LLRS), e) if n % qm == row]
        short = length % LANES
        if rng.random() < 0.8 and len(final) >= short + 2:
            first = rng.randint(length - len(final) + 1, length - short - 1)
            start = (first - row * per_row - final[0]) % length
        case.combine(buf, e, qm, start=start, deliver_len=length)
    cases.append(case)

    # rows that wrap inside a beat, without repeats
    case = Case("wrap", 6)
    for qm in QMS:
        for _ in range(2):
            buf = case.new_buffer(case.rng.randint(300, 900))
            e = qm * case.rng.randint(max(1, 200 // qm), buf[1] // qm)
            case.combine(buf, e, qm, start=case.rng.randrange(buf[1] - 80, buf[1]))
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
    buf = random_buffer(case)
    case.combine(buf, 10 * 7, 10)                         # two beats, rows ending in the first
    buf = random_buffer(case)
    case.combine(buf, 6, 6)                               # one beat of six LLRs
    cases.append(case)

    # slices not always ready
    case = Case("backpressure", 5)
    case.ready_percent = 40
    for qm in QMS:
        buf = random_buffer(case)
        e = qm * case.rng.randint(50, buf[1] // qm)
        case.combine(buf, e, qm)
    buf = random_buffer(case, large=False)
    case.combine(buf, 10 * 400, 10, deliver_len=buf[1])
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

    def job(self, length, deliver_len=None):
        rng = self.rng
        rows = -(-length // 1024)
        base = self.used_rows
        self.used_rows += rows
        if deliver_len is None:
            deliver_len = rng.choice([length, rng.randint(1, length)])
        words = -(-deliver_len // LANES)
        counts = [0, 0, 0, 0]
        for word in range(-(-length // LANES)):
            lanes = [rng.randint(-8, 7) for _ in range(LANES)]
            if word == length // LANES:
                lanes = [v if word * LANES + m < length else 0 for m, v in enumerate(lanes)]
            key = address(base, word)
            self.words[key] = lanes
            if word < words:
                counts[key[0]] += rng.randint(1, 3)
        values = [self.words[address(base, u // LANES)][u % LANES] for u in range(deliver_len)]
        cb = len(self.jobs) % 256
        slot = len(self.jobs) % 4
        issued = 0
        for s in range(4):
            issued |= counts[s] << (16 * s)
        record = dict(cb=cb, slot=slot, discard=0, base=base, fs=0, fe=0,
                      deliver_len=deliver_len, issued=issued)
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
            for (s, addr), lanes in sorted(self.words.items()):
                value = 0
                for m, v in enumerate(lanes):
                    value |= (v & 0xF) << (4 * m)
                f.write(f"{s:01x}{addr:03x}{value:032x}\n")
        with open(os.path.join(path, "beats.hex"), "w") as f:
            for last, user, data in self.beats:
                f.write(f"{(last << 9 | user):03x}{data:096x}\n")
        with open(os.path.join(path, "meta.hex"), "w") as f:
            for value in (len(self.jobs), len(self.words), len(self.beats), self.full_rate,
                          self.ready_percent, self.latency, self.early):
                f.write(f"{value:08x}\n")


def build_deliver(folder):
    cases = []

    # back-to-back packets at the round trip of the slowest slice: the model answers slice 3
    # in 14 cycles from the request register, as slice 3 does through its band stages
    case = DeliverCase("deliver_rate", 21)
    case.full_rate = 1
    case.latency = 12
    for _ in range(10):
        length = case.rng.randint(4000, 12000)
        case.job(length, deliver_len=case.rng.choice([length, case.rng.randint(2000, length)]))
    cases.append(case)

    # the same packets over a round trip longer than the rings cover
    case = DeliverCase("deliver_far", 21)
    case.latency = 20
    for _ in range(10):
        length = case.rng.randint(4000, 12000)
        case.job(length, deliver_len=case.rng.choice([length, case.rng.randint(2000, length)]))
    cases.append(case)

    case = DeliverCase("deliver_lengths", 22)
    case.latency = 40
    case.early = 1
    for length in (1, 31, 32, 33, 63, 64, 65, 95, 96, 127, 128, 129, 1000, 3001):
        case.job(max(length, 200), deliver_len=length)
    for _ in range(6):
        case.job(case.rng.randint(300, 3000))
    cases.append(case)

    # packets of three words end with a pair of one word and send no read to slice 3, so
    # their first beat must not wait for slice 3
    case = DeliverCase("deliver_short", 24)
    case.latency = 11
    for length in (96, 65):
        case.job(200, deliver_len=length)
    cases.append(case)

    case = DeliverCase("deliver_backpressure", 23)
    case.ready_percent = 35
    case.latency = 30
    for _ in range(8):
        case.job(case.rng.randint(300, 5000))
    cases.append(case)

    for case in cases:
        case.write(folder)
    return [case.name for case in cases]


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/rx_unit")
    args = parser.parse_args()
    check_against_model()
    print(" ".join(build(args.out)))
    print(" ".join(build_deliver(args.out)))
