#!/usr/bin/env python3
import argparse
import filecmp
import random
import sys
import tempfile
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import harq_ref as ref  # noqa: E402

RX = ref.RECEIVE
TX = ref.SEND
BG1 = 0
BG2 = 1

FILES = ("desc", "dm", "enc", "fill", "dec", "mod", "spill")
SATURATING = (-32, -31, -17, -16, -9, -8, 8, 9, 15, 16, 31)


# HEX LINES
def stream_line(beat, data_bits):
    digits = (data_bits + 12) // 4
    word = beat.last << (data_bits + 9) | beat.user << data_bits | beat.data
    return format(word, f"0{digits}x")


# CASE BUILDER
class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.model = ref.HarqModel()
        self.descriptors = []
        self.dm = []
        self.enc = []
        self.fill = []
        self.dec = []
        self.mod = []
        self.spill = []
        self.spills = []
        self.log = []
        self.extra = {}

    def issue(self, word, dm=(), enc=(), fill=()):
        dm, enc, fill = list(dm), list(enc), list(fill)
        outcome = self.model.run([word], dm, enc, fill)
        self.descriptors.append(word)
        self.dm += dm
        self.enc += enc
        self.fill += fill
        self.dec += outcome.dec
        self.mod += outcome.mod
        self.spill += outcome.spill
        if outcome.spill:
            self.spills.append(outcome.spill)
        self.log += outcome.log
        return outcome.log[0]

    # stimulus
    def llrs(self, count, style="random"):
        if style == "saturating":
            return [self.rng.choice(SATURATING) for _ in range(count)]
        return [self.rng.randrange(-32, 32) for _ in range(count)]

    def llr_packet(self, cb, values, beats=None, junk=True):
        packet = ref.pack_llrs(values, cb)
        if junk and len(values) % ref.LLRS_PER_BEAT:
            # lanes past E carry noise, which the block ignores
            used = 6 * (len(values) % ref.LLRS_PER_BEAT)
            noise = self.rng.getrandbits(384 - used) << used
            last = packet[-1]
            packet[-1] = ref.Beat(last.data | noise, last.user, last.last)
        return self.resize(packet, cb, beats, 384)

    def bit_packet(self, cb, codeblock, beats=None, junk=True, bits=None):
        count = ref.beats_for(codeblock.ncb, ref.BITS_PER_BEAT) * ref.BITS_PER_BEAT
        if bits is None:
            bits = [self.rng.getrandbits(1) for _ in range(count)]
        bits = list(bits) + [0] * (count - len(bits))
        if not junk:
            for position in range(count):
                if position >= codeblock.ncb or codeblock.is_filler(position):
                    bits[position] = 0
        return self.resize(ref.pack_bits(bits, cb), cb, beats, 128)

    def resize(self, packet, cb, beats, width):
        if beats is None or beats == len(packet):
            return packet
        if beats < len(packet):
            packet = packet[:beats]
        else:
            packet = packet + [ref.Beat(self.rng.getrandbits(width), cb << 1, 0) for _ in range(beats - len(packet))]
        packet = [ref.Beat(beat.data, beat.user, 0) for beat in packet]
        last = packet[-1]
        packet[-1] = ref.Beat(last.data, last.user, 1)
        return packet

    def stray(self, cb, beats, width):
        # remainder of a packet cut by a reset: no first-beat flag, ends with tlast
        return [ref.Beat(self.rng.getrandbits(width), cb << 1, int(b == beats - 1)) for b in range(beats)]

    # descriptors
    def open(self, cb, direction, base, ncb, zc, graph=BG1, fillers=0, junk=True, enc=None, beats=None, bits=None):
        codeblock = ref.Codeblock(direction, base, ncb, zc, graph, fillers)
        packet = []
        if direction == TX:
            packet = enc if enc is not None else self.bit_packet(cb, codeblock, beats, junk, bits)
        self.issue(ref.encode_open(cb, codeblock), enc=packet)
        return codeblock

    def combine(self, cb, rv, e, qm, values=None, style="random", beats=None, before=(), packet_cb=None):
        if values is None:
            values = self.llrs(e, style)
        packet = self.llr_packet(cb if packet_cb is None else packet_cb, values, beats)
        return self.issue(ref.encode_rate(ref.COMBINE, cb, rv, e, qm), dm=list(before) + packet)

    def transmit(self, cb, rv, e, qm):
        return self.issue(ref.encode_rate(ref.TRANSMIT, cb, rv, e, qm))

    def spill_op(self, cb):
        self.issue(ref.encode_plain(ref.SPILL, cb))
        return self.spills[-1]

    def fill_op(self, cb, transfer):
        return self.issue(ref.encode_plain(ref.FILL, cb), fill=transfer)

    def release(self, cb):
        return self.issue(ref.encode_plain(ref.RELEASE, cb))

    def transfer(self, cb, codeblock, delivery):
        """A fill transfer made up here: random values up to the codeblock's length, 0 past it.

        A receive word holds 32 non-filler values in index order, a transmit word 128 bits.
        """
        words = codeblock.words
        receive = codeblock.direction == ref.RECEIVE
        length = codeblock.nonfiller if receive else codeblock.ncb
        data = []
        for index in range(words):
            word = 0
            for m in range(32):
                first = 32 * index + m if receive else 128 * index + 4 * m
                if first < length:
                    word |= self.rng.randrange(16) << (4 * m)
            data.append(word)
        data.append(0)
        beats = [ref.spill_header(cb, codeblock.direction, words, delivery)]
        beats += [data[2 * j] | data[2 * j + 1] << 128 for j in range(ref.ceil_div(words, 2))]
        return beats

    # results
    def check(self):
        if self.model.demapper.remaining() or self.model.encoder.remaining() or len(self.fill) != self.model.fill_next:
            raise ValueError(f"{self.name}: input beats left over")
        fresh = ref.HarqModel()
        outcome = fresh.run(self.descriptors, self.dm, self.enc, self.fill)
        if (outcome.dec, outcome.mod, outcome.spill) != (self.dec, self.mod, self.spill):
            raise ValueError(f"{self.name}: one run and step-by-step runs differ")
        if (outcome.error, outcome.done_count) != (self.model.error, self.model.done_count):
            raise ValueError(f"{self.name}: registers differ")

    def files(self):
        self.check()
        lines = {
            "desc": [format(word, "032x") for word in self.descriptors],
            "dm": [stream_line(beat, 384) for beat in self.dm],
            "enc": [stream_line(beat, 128) for beat in self.enc],
            "fill": [format(beat, "064x") for beat in self.fill],
            "dec": [stream_line(beat, 384) for beat in self.dec],
            "mod": [stream_line(beat, 128) for beat in self.mod],
            "spill": [format(beat, "064x") for beat in self.spill],
        }
        for name, limit in (("desc", 4096), ("dm", 32768), ("enc", 16384), ("fill", 4096),
                            ("dec", 32768), ("mod", 16384), ("spill", 4096)):
            if len(lines[name]) > limit:
                raise ValueError(f"{self.name}: {name} has {len(lines[name])} lines")
        files = {f"{name}.hex": lines[name] for name in FILES}
        files["count.hex"] = [format(len(lines[name]), "08x") for name in FILES]
        files["result.hex"] = [format(self.model.error, "08x"), format(self.model.done_count, "08x")]
        files.update(self.extra)
        return files

    def estimate(self):
        """Rough cycle count: context initialisation plus the busiest chain of streams."""
        receive = 0
        previous = None
        last_delivery = 0
        for entry in self.log:
            if entry["op"] == ref.COMBINE:
                taken = entry.get("in_beats", 0)
                last_delivery = entry.get("out_beats", 0)
                receive += max(taken, last_delivery) + (last_delivery + 20 if entry["cb"] == previous else 0)
                previous = entry["cb"]
        transmits = sum(1 for entry in self.log if entry["op"] == ref.TRANSMIT)
        first_write = next((entry["in_beats"] for entry in self.log if entry["op"] == ref.OPEN and "in_beats" in entry), 0)
        send = first_write + max(len(self.enc), len(self.mod) + 10 * transmits)
        link = len(self.spill) + len(self.fill)
        return 300 + max(receive + last_delivery, send, link) + 4 * len(self.descriptors)


# CASES
def workload():
    case = Case("workload", "30 COMBINEs at RV 0 (E 9984, Qm 8, BG1 Zc 384 Ncb 25344 F 448) over 8 row ranges, "
                "29 TRANSMITs of E 19968 at Qm 8 and 9 transmit OPENs")
    rx_base = [25 * k for k in range(8)]
    tx_base = [200 + 7 * k for k in range(8)]
    full = dict(ncb=25344, zc=384, graph=BG1, fillers=448)
    receive_count = 30
    opened = {}
    released = set()
    tx_next = 100

    def open_transmit(iteration):
        nonlocal tx_next
        if tx_next - 8 in opened:
            case.release(tx_next - 8)
            released.add(tx_next - 8)
        case.open(tx_next, TX, tx_base[(tx_next - 100) % 8], **full)
        opened[tx_next] = iteration
        tx_next += 1

    def open_receive(cb):
        if cb >= 8:
            case.release(cb - 8)
        case.open(cb, RX, rx_base[cb % 8], **full)

    # A TRANSMIT of 156 beats follows each COMBINE of 156 beats from the second on, so the
    # modulator starts once the first encoder packet is in and the table of eight
    # unfinished descriptors never fills.
    open_transmit(-2)
    open_transmit(-2)
    open_receive(0)
    open_receive(1)
    for c in range(receive_count):
        if c + 2 < receive_count:
            open_receive(c + 2)
        case.combine(c, 0, 9984, 8)
        if c > 0:
            ready = [cb for cb, at in sorted(opened.items()) if at <= c - 2 and cb not in released]
            case.transmit(ready[c % len(ready)], (0, 2, 3, 1)[c % 4], 19968, 8)
        if c % 4 == 1 and c < receive_count - 4:
            open_transmit(c)

    first, last = 3, receive_count - 4
    case.extra["window.hex"] = [format(v, "08x") for v in (first, last, first - 1, last - 1)]
    return case


def retx():
    case = Case("retx", "3 codeblocks of the workload size combined at RV 0, 2, 3 and 1 (E 9984, Qm 4); "
                "the later deliveries are longer than E")
    full = dict(ncb=25344, zc=384, graph=BG1, fillers=448)
    codeblocks = (3, 4, 5)
    for index, cb in enumerate(codeblocks):
        case.open(cb, RX, 25 * index, **full)
    for rv in (0, 2, 3, 1):
        for cb in codeblocks:
            case.combine(cb, rv, 9984, 4)
    return case


def slots():
    case = Case("slots", "8 codeblocks (BG1 Zc 128 Ncb 8448 F 0, 9 rows each) and 24 COMBINEs over them in turn, "
                "RV 0, E 2560 (40 beats), Qm 10")
    for cb in range(8):
        case.open(cb, RX, 9 * cb, 8448, 128, BG1, 0)
    for k in range(24):
        case.combine(k % 8, 0, 2560, 10)
    return case


def both_kinds():
    case = Case("both_kinds", "8 receive and 4 transmit codeblocks (BG1 Zc 128 Ncb 8448 F 0), 24 COMBINEs at RV 0 "
                "and 48 TRANSMITs at random RV, all E 4090 and Qm 10 (64 and 32 beats), two TRANSMITs "
                "for each COMBINE; the bench keeps up to 8 of each kind waiting")
    for k in range(8):
        case.open(10 + k, RX, 9 * k, 8448, 128, BG1, 0)
    for k in range(4):
        case.open(100 + k, TX, 72 + 9 * k, 8448, 128, BG1, 0)
    for k in range(24):
        case.combine(10 + k % 8, 0, 4090, 10)
        for t in (2 * k, 2 * k + 1):
            case.transmit(100 + t % 4, case.rng.randrange(4), 4090, 10)
    return case


def short_combines(tx_qm=2):
    case = Case("short_combines", "8 receive and 4 transmit codeblocks (BG1 Zc 128 Ncb 8448 F 0), 72 COMBINEs at "
                "RV 0, E 2560 and Qm 10 (40 beats) and 24 TRANSMITs at random RV, E 15360 and Qm 2 (120 beats), "
                "three COMBINEs for each TRANSMIT; the bench keeps up to 6 of each kind waiting")
    for k in range(8):
        case.open(10 + k, RX, 9 * k, 8448, 128, BG1, 0)
    for k in range(4):
        case.open(100 + k, TX, 72 + 9 * k, 8448, 128, BG1, 0)
    for k in range(24):
        for c in range(3 * k, 3 * k + 3):
            case.combine(10 + c % 8, 0, 2560, 10)
        case.transmit(100 + k % 4, case.rng.randrange(4), 15360, tx_qm)
    return case


def txqm():
    case = Case("txqm", "TRANSMITs at Qm 1, 2, 8 and 10; E/Qm of 4096 puts every row cursor on one bank, "
                "2048 on one slice")
    aligned = case.open(1, TX, 0, 24576, 384, BG1, 0)
    case.open(2, TX, 8, 25344, 384, BG1, 448)
    case.open(3, TX, 16, 12800, 256, BG2, 96)
    assert {p // 128 % 32 for p in aligned.row_starts(0, 32768, 8)} == {0}
    case.transmit(2, 0, 12800, 1)
    case.transmit(2, 2, 12800, 2)
    case.transmit(1, 0, 32768, 8)
    case.transmit(1, 0, 16384, 8)
    case.transmit(2, 1, 12800, 10)
    case.transmit(1, 0, 8192, 2)
    case.transmit(3, 3, 12800, 1)
    case.transmit(3, 2, 12800, 10)
    case.transmit(1, 0, 40960, 10)
    case.transmit(2, 3, 12800, 8)
    return case


def repeat():
    case = Case("repeat", "E above Ncb - F with saturating LLRs: the review's Qm 2, Ncb 12672, E 28160 case "
                "and ten COMBINEs on three small codeblocks at every Qm")
    # the review's case: position 100 takes 0, +15, -8 and ends at 7
    case.open(9, RX, 0, 12672, 192, BG1, 0)
    values = case.llrs(28160, "saturating")
    values[200], values[25544], values[22729] = 0, 15, -8
    case.combine(9, 0, 28160, 2, values=values)
    assert case.model.soft_value(case.model.contexts[9].codeblock, 100) == 7

    small = [(20, 13, 800, 16, BG2, 40), (21, 14, 528, 8, BG1, 20), (22, 15, 1200, 24, BG2, 100)]
    for cb, base, ncb, zc, graph, fillers in small:
        case.open(cb, RX, base, ncb, zc, graph, fillers)
    plan = [(20, 0, 2, 1600), (21, 2, 4, 1600), (22, 3, 6, 2400), (20, 1, 8, 3200), (21, 3, 10, 1500),
            (22, 0, 1, 1200), (20, 2, 6, 1998), (21, 0, 2, 1018), (22, 1, 10, 2200), (20, 3, 4, 1524)]
    for cb, rv, qm, e in plan:
        case.combine(cb, rv, e, qm, style="saturating")
    return case

def short_word():
    case = Case("short_word", "repeating COMBINEs on codeblocks whose last word holds a few values, where a row "
                "closes two words before the wrap and word 0 after it: cb 78 (Ncb 399, F 46, RV 3, E 560, "
                "Qm 8), then seven more at Qm 2 to 10 and a COMBINE without repeats")
    case.open(78, RX, 14, 399, 10, BG1, 46)
    case.combine(78, 3, 560, 8, style="saturating")
    # In the last beat of cb 79, 82 and 83 two rows close two words before the wrap and word 0
    # after it, and in that of cb 79 rows 1 to 3 close words 0 to 4 between them.
    small = [(79, 15, 129, 8, BG2, 0, 3, 192, 6), (80, 16, 640, 22, BG1, 319, 1, 670, 10),
             (81, 17, 589, 13, BG2, 11, 2, 1216, 4), (82, 18, 174, 12, BG2, 12, 2, 246, 6),
             (83, 19, 615, 40, BG2, 166, 2, 1200, 4)]
    for cb, base, ncb, zc, graph, fillers, rv, e, qm in small:
        case.open(cb, RX, base, ncb, zc, graph, fillers)
        case.combine(cb, rv, e, qm, style="saturating")
    case.combine(79, 0, 400, 2, style="saturating")
    case.combine(78, 0, 800, 10, style="saturating")
    case.open(84, RX, 20, 3200, 64, BG2, 0)
    case.combine(84, 0, 1504, 8)
    return case


def qmall():
    case = Case("qmall", "every Qm and RV, both base graphs, both directions")
    configs = [(528, 8, BG1, 20), (1000, 24, BG2, 100), (2000, 40, BG1, 300),
               (3200, 64, BG2, 0), (4224, 64, BG1, 1000), (1500, 36, BG2, 224)]
    rx_cbs, tx_cbs = [], []
    base = 0
    for index, (ncb, zc, graph, fillers) in enumerate(configs):
        codeblock = case.open(10 + index, RX, base, ncb, zc, graph, fillers)
        rx_cbs.append((10 + index, codeblock))
        base += codeblock.rows
    for index, (ncb, zc, graph, fillers) in enumerate(configs):
        codeblock = case.open(30 + index, TX, base, ncb, zc, graph, fillers)
        tx_cbs.append((30 + index, codeblock))
        base += codeblock.rows

    step = 0
    for qm in ref.QM_VALUES:
        for rv in range(4):
            for direction, codeblocks in ((RX, rx_cbs), (TX, tx_cbs)):
                turn = step // 2
                cb, codeblock = codeblocks[turn % len(codeblocks)]
                # short, filler-crossing and wrapping lengths in turn
                share = (0.3, 0.8, 1.3)[(turn + turn // len(codeblocks)) % 3]
                e = max(qm, int(codeblock.nonfiller * share) // qm * qm)
                if direction == RX:
                    case.combine(cb, rv, e, qm)
                else:
                    case.transmit(cb, rv, e, qm)
                step += 1

    # a row start past position 16,383 at Qm 10
    codeblock = case.open(16, RX, base, 25344, 384, BG1, 0)
    case.combine(16, 0, 20000, 10)
    return case


def order():
    case = Case("order", "ordering and hazards of the specification's order rules")
    small = dict(ncb=2000, zc=40, graph=BG1, fillers=300)

    # FILL 7, COMBINE 7, COMBINE 8
    seven = case.open(7, RX, 0, **small)
    case.open(8, RX, 2, **small)
    case.fill_op(7, case.transfer(7, seven, 1200))
    case.combine(7, 0, 600, 2)
    case.combine(8, 0, 600, 2)

    # COMBINE A twice back to back
    case.combine(7, 2, 900, 6)
    case.combine(7, 2, 900, 6)

    # TRANSMIT A, RELEASE A, receive OPEN B on A's rows, COMBINE B
    case.open(40, TX, 10, 4224, 64, BG1, 1000)
    case.transmit(40, 0, 3000, 2)
    case.release(40)
    case.open(41, RX, 10, 1000, 24, BG2, 100)
    case.combine(41, 2, 300, 4)

    # OPEN then COMBINE at once on released rows
    case.open(42, RX, 12, **small)
    case.combine(42, 0, 1700, 1, style="saturating")
    case.release(42)
    case.open(43, RX, 12, **small)
    case.combine(43, 3, 400, 8)

    # TRANSMITs and transmit OPENs interleaved, one TRANSMIT waiting on its encoder writes
    case.open(50, TX, 20, 4224, 64, BG1, 1000)
    case.open(51, TX, 22, 12800, 256, BG2, 96)
    case.transmit(50, 1, 2560, 4)
    case.open(52, TX, 26, 2000, 40, BG1, 300)
    case.transmit(52, 0, 1536, 6)
    case.transmit(51, 3, 6400, 10)
    case.transmit(50, 2, 1280, 8)
    case.release(50)
    case.open(53, TX, 20, 3200, 64, BG2, 0)
    case.transmit(53, 0, 3200, 2)
    case.transmit(51, 0, 2560, 1)
    return case


def link():
    case = Case("link", "SPILL and FILL of receive and transmit codeblocks")

    # receive, odd word count
    case.open(60, RX, 0, 2000, 40, BG1, 300)
    case.combine(60, 0, 900, 4)
    case.combine(60, 2, 900, 4)
    saved = case.spill_op(60)
    case.release(60)
    case.open(60, RX, 100, 2000, 40, BG1, 300)
    case.fill_op(60, saved)
    case.combine(60, 3, 800, 2)
    case.spill_op(60)

    # receive, even word count and full size
    case.open(61, RX, 2, 25344, 384, BG1, 448)
    case.combine(61, 0, 9984, 8)
    saved = case.spill_op(61)
    case.release(61)
    case.open(61, RX, 130, 25344, 384, BG1, 448)
    case.fill_op(61, saved)
    case.combine(61, 1, 4992, 6)

    # receive, spilled before any combine
    case.open(62, RX, 27, 4224, 64, BG1, 0)
    saved = case.spill_op(62)
    case.release(62)
    case.open(62, RX, 28, 4224, 64, BG1, 0)
    case.fill_op(62, saved)
    case.combine(62, 2, 1000, 10)

    # transmit, odd and even word counts; the new OPEN takes a throw-away encoder packet
    for cb, base, moved, ncb, zc, fillers in ((70, 40, 160, 4224, 64, 1000), (71, 50, 170, 25344, 384, 448)):
        case.open(cb, TX, base, ncb, zc, BG1, fillers, junk=False)
        case.transmit(cb, 2, 3840, 6)
        saved = case.spill_op(cb)
        case.release(cb)
        case.open(cb, TX, moved, ncb, zc, BG1, fillers, junk=False)
        case.fill_op(cb, saved)
        case.transmit(cb, 2, 3840, 6)
        case.spill_op(cb)
    sent = case.mod
    assert sent[0:30] == sent[30:60]
    return case


def errors():
    case = Case("errors", "rejected descriptors and stream errors with their ERROR bits")
    small = dict(ncb=2000, zc=40, graph=BG1, fillers=300)
    case.open(80, RX, 0, **small)
    case.open(81, TX, 2, **small)
    case.combine(80, 3, 1800, 2)

    # bad descriptors: Qm, E, lifting size, rows, direction
    case.combine(80, 0, 300, 3)
    case.transmit(81, 0, 100, 6)
    case.transmit(81, 0, 1002, 10)
    case.open(82, RX, 4, 2000, 17, BG1, 0)
    case.open(83, TX, 4, 2000, 17, BG1, 0)
    case.open(84, RX, 250, 25344, 384, BG1, 448)
    case.open(85, TX, 254, 9000, 384, BG1, 0)
    case.combine(81, 0, 256, 2)
    case.transmit(81, 1, 1024, 4)

    # demapper: wrong codeblock, short packet, long packet
    stray = case.llr_packet(99, case.llrs(150))
    case.combine(80, 0, 640, 4, before=stray)
    case.combine(80, 2, 640, 8, beats=4)
    case.combine(80, 1, 320, 10, beats=7)

    # encoder: wrong codeblock, short packet, long packet
    stray = case.bit_packet(99, ref.Codeblock(TX, 0, 1000, 24, BG2, 0))
    case.issue(ref.encode_open(86, ref.Codeblock(TX, 6, 2000, 40, BG1, 300)),
               enc=stray + case.bit_packet(86, ref.Codeblock(TX, 6, 2000, 40, BG1, 300)))
    case.transmit(86, 3, 1024, 2)
    case.open(87, TX, 8, 2000, 40, BG1, 300, beats=5)
    case.transmit(87, 0, 384, 2)
    case.open(88, TX, 10, 2000, 40, BG1, 300, beats=19)
    case.transmit(88, 1, 2048, 8)

    # fill header of another codeblock: discarded, codeblock unchanged
    case.fill_op(80, case.transfer(79, case.model.contexts[80].codeblock, 100))
    case.combine(80, 0, 600, 6)
    assert case.model.error == 0x3F
    return case


def stalls():
    case = Case("stalls", "mixed traffic for random valid and ready backpressure")
    case.open(1, RX, 0, 2000, 40, BG1, 300)
    case.open(2, RX, 2, 4224, 64, BG1, 1000)
    case.open(3, TX, 7, 3200, 64, BG2, 0)
    case.open(4, TX, 8, 2000, 40, BG1, 300)
    case.combine(1, 0, 1200, 6)
    case.transmit(3, 0, 2560, 4)
    case.combine(2, 0, 2400, 8)
    case.transmit(4, 2, 1600, 10)
    case.combine(1, 2, 1000, 2)
    case.transmit(3, 3, 1920, 1)
    saved = case.spill_op(2)
    case.release(2)
    case.open(2, RX, 10, 4224, 64, BG1, 1000)
    case.fill_op(2, saved)
    case.combine(2, 3, 2000, 4)
    case.transmit(4, 1, 1280, 8)
    case.combine(1, 1, 1500, 10)
    case.transmit(3, 0, 1024, 2)
    case.spill_op(4)
    return case


def after_reset():
    case = Case("after_reset", "short mixed traffic led by packet remainders that must be dropped")
    case.open(5, RX, 0, 2000, 40, BG1, 300)
    case.issue(ref.encode_open(6, ref.Codeblock(TX, 2, 3200, 64, BG2, 0)),
               enc=case.stray(6, 3, 128) + case.bit_packet(6, ref.Codeblock(TX, 2, 3200, 64, BG2, 0)))
    case.combine(5, 0, 1000, 4, before=case.stray(5, 4, 384))
    case.transmit(6, 0, 1536, 6)
    case.combine(5, 2, 800, 2)
    case.transmit(6, 2, 1024, 8)
    case.spill_op(5)
    return case


CASES = {
    "workload": workload,
    "retx": retx,
    "slots": slots,
    "both_kinds": both_kinds,
    "short_combines": short_combines,
    "txqm": txqm,
    "repeat": repeat,
    "short_word": short_word,
    "qmall": qmall,
    "order": order,
    "link": link,
    "errors": errors,
    "stalls": stalls,
    "after_reset": after_reset,
}


# README
def readme(built):
    rows = []
    for case, files in built:
        counts = [str(len(files[f"{name}.hex"])) for name in FILES]
        rows.append([case.name] + counts + [str(case.estimate()), case.summary])
    header = ["case"] + list(FILES) + ["cycles", "contents"]
    table = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        table.append("   * - " + row[0])
        table += ["     - " + cell for cell in row[1:]]
    text = README_HEAD + "\n".join(table) + "\n" + README_TAIL
    return text.splitlines()


README_HEAD = """Test cases
==========

Every file in these folders is generated by ``tests/gen_cases.py`` from the reference model
(``model/harq_ref.py``) and is not edited by hand. To regenerate them::

    python3 tests/gen_cases.py --out tests/cases

``python3 tests/gen_cases.py --check`` regenerates them into a temporary folder and fails
when the committed files differ.

Each case folder holds ``desc.hex``, ``dm.hex``, ``enc.hex`` and ``fill.hex`` to drive,
``dec.hex``, ``mod.hex`` and ``spill.hex`` to expect, ``count.hex`` with their line counts and
``result.hex`` with the expected ``ERROR`` register and ``DONE_COUNT`` at the end.
``workload/window.hex`` gives the steady window of the workload run in four lines: first and
last ``COMBINE``, first and last ``TRANSMIT``. Each is the 0-based number of that descriptor
among the case's descriptors of its kind, which is also its packet's number on the demapper
and decoder streams (``COMBINE``) or on the modulator stream (``TRANSMIT``).

The table gives the line counts of each file and a rough cycle estimate at full rate with no
backpressure (context initialisation, then the busiest chain of streams).

"""

README_TAIL = """
The expected files rest on these readings of the interface note:

- ``DONE_COUNT`` counts every accepted descriptor once it finishes, rejected ones included.
- A dematcher word closes in the beat of the row's last LLR in it when the row's next LLR
  lies in another word or after a filler jump or the wrap. The word holding a row's last LLR
  closes with the packet's last beat.
- The upper half of the last spill or fill data beat is 0 when W is odd.
- A ``FILL`` whose header is rejected discards the transfer (1 + ceil(W/2) beats of the
  header's W) and finishes, leaving the codeblock as it was.
- The packet of a rejected ``COMBINE`` or transmit ``OPEN`` has the length that its E or
  Ncb field gives.
- The cases drive 0 at filler positions and past Ncb in the encoder packets of codeblocks
  that are spilled, and random bits in the others. Demapper lanes past E carry random values.
- No case needs unwritten words or the delivery after a short packet to be defined further:
  the short ``COMBINE`` in ``errors`` is on a codeblock whose furthest position is already
  Ncb - 1, and the ``TRANSMIT`` after the short encoder packet reads written words only.
"""


# OUTPUT
def build(names):
    built = []
    for name in names:
        case = CASES[name]()
        built.append((case, case.files()))
    return built


def write(out, built, with_readme):
    out.mkdir(parents=True, exist_ok=True)
    for case, files in built:
        folder = out / case.name
        folder.mkdir(exist_ok=True)
        for stale in folder.glob("*.hex"):
            if stale.name not in files:
                stale.unlink()
        for filename, lines in files.items():
            (folder / filename).write_text("".join(line + "\n" for line in lines))
    if with_readme:
        (out / "README.rst").write_text("\n".join(readme(built)) + "\n")


def compare(expected, actual, names, with_readme):
    problems = []
    paths = [Path("README.rst")] if with_readme else []
    for name in names:
        for folder in (expected / name, actual / name):
            paths += [path.relative_to(folder.parent) for path in folder.glob("*")] if folder.exists() else []
    for path in sorted(set(paths)):
        left, right = expected / path, actual / path
        if not left.exists() or not right.exists():
            problems.append(f"{path}: missing on one side")
        elif not filecmp.cmp(left, right, shallow=False):
            problems.append(f"{path}: differs")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent / "cases")
    parser.add_argument("--check", action="store_true", help="compare --out with a fresh copy")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="only these cases")
    arguments = parser.parse_args()
    names = arguments.case or list(CASES)
    with_readme = arguments.case is None
    built = build(names)

    if not arguments.check:
        write(arguments.out, built, with_readme)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        write(fresh, built, with_readme)
        problems = compare(fresh, arguments.out, names, with_readme)
    for problem in problems:
        print(problem)
    print(f"{len(names)} cases checked, {len(problems)} files differ")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
