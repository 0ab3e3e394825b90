import functools
from dataclasses import dataclass, field

# DESCRIPTOR CODES
OPEN = 1
COMBINE = 2
TRANSMIT = 3
SPILL = 4
FILL = 5
RELEASE = 6

RECEIVE = 0
SEND = 1

# ERROR REGISTER BITS
BAD_DESC = 1 << 0
DM_LEN = 1 << 1
DM_CB = 1 << 2
ENC_LEN = 1 << 3
ENC_CB = 1 << 4
FILL_HDR = 1 << 5
FILL_CUT = 1 << 6
INVALID_CB = 1 << 7

# STORE GEOMETRY
ROWS = 256
BANKS = 32
VALUES_PER_WORD = 32
BITS_PER_WORD = 128
LLRS_PER_BEAT = 64
BITS_PER_BEAT = 128

QM_VALUES = (1, 2, 4, 6, 8, 10)
LIFTING_SIZES = tuple(sorted({a << j for a in (2, 3, 5, 7, 9, 11, 13, 15) for j in range(8) if a << j <= 384}))

# k0 numerators per base graph, and the buffer divisor n
K0_TABLE = {0: (66, (0, 17, 33, 56)), 1: (50, (0, 13, 25, 43))}


def ceil_div(a, b):
    return -(-a // b)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def beats_for(length, per_beat):
    return ceil_div(length, per_beat)


# CODEBLOCK PARAMETERS
@dataclass(frozen=True)
class Codeblock:
    direction: int
    base: int
    ncb: int
    zc: int
    graph: int
    fillers: int

    @property
    def k(self):
        return (22 if self.graph == 0 else 10) * self.zc

    @property
    def filler_end(self):
        return self.k - 2 * self.zc

    @property
    def filler_start(self):
        return self.filler_end - self.fillers

    @property
    def nonfiller(self):
        return self.ncb - self.fillers

    @property
    def words(self):
        # A receive codeblock stores only its non-filler values, in index order.
        if self.direction == RECEIVE:
            return ceil_div(self.nonfiller, VALUES_PER_WORD)
        return ceil_div(self.ncb, BITS_PER_WORD)

    @property
    def rows(self):
        return ceil_div(self.words, BANKS)

    def is_filler(self, position):
        return self.filler_start <= position < self.filler_end

    def position(self, index):
        return index if index < self.filler_start else index + self.fillers

    def index(self, position):
        if position < self.filler_start:
            return position
        if position < self.filler_end:
            return self.filler_start
        return position - self.fillers

    def k0(self, rv):
        divisor, numerators = K0_TABLE[self.graph]
        return (numerators[rv] * self.ncb) // (divisor * self.zc) * self.zc

    def first_index(self, rv):
        return self.index(self.k0(rv))

    def row_starts(self, rv, e, qm):
        start = self.first_index(rv)
        return [self.position((start + row * (e // qm)) % self.nonfiller) for row in range(qm)]

    def error(self):
        if self.zc not in LIFTING_SIZES:
            return "lifting size"
        if self.filler_start < 64:
            return "filler range"
        limit = (66 if self.graph == 0 else 50) * self.zc
        if not self.filler_end + 64 <= self.ncb <= limit:
            return "buffer length"
        if self.base + self.rows > ROWS:
            return "rows"
        return None


def word_address(base, word):
    return base + word // BANKS, word % BANKS


def rate_error(e, qm):
    if qm not in QM_VALUES:
        return "modulation order"
    if e == 0 or e % qm or e >= 1 << 18:
        return "length"
    return None


# BIT SELECTION AND INTERLEAVING
@functools.lru_cache(maxsize=64)
def selected_positions(codeblock, rv, e):
    start = codeblock.first_index(rv)
    total = codeblock.nonfiller
    return tuple(codeblock.position((start + k) % total) for k in range(e))


@functools.lru_cache(maxsize=64)
def output_positions(codeblock, rv, e, qm):
    selected = selected_positions(codeblock, rv, e)
    per_row = e // qm
    return tuple(selected[(n % qm) * per_row + n // qm] for n in range(e))


# COMBINE ORDER
@functools.lru_cache(maxsize=64)
def combine_order(codeblock, rv, e, qm, available):
    """(n, position) pairs of one COMBINE in the order the store adds them.

    A receive word holds 32 consecutive non-filler values, so a row's run of LLRs in one word
    ends where the row's next LLR lies in another word or after the wrap, and is added in the
    beat of its last LLR. A row's last
    run, and every run cut off by a short packet, is added in the packet's last beat. Runs
    added in one beat go in row order.
    """
    selected = selected_positions(codeblock, rv, e)
    per_row = e // qm
    last_beat = ceil_div(available, LLRS_PER_BEAT) - 1
    runs = []
    for row in range(qm):
        run = []
        for j in range(per_row):
            n = j * qm + row
            if n >= available:
                break
            position = selected[row * per_row + j]
            run.append((n, position))
            if j + 1 == per_row:
                continue
            index = codeblock.index(position)
            following = codeblock.index(selected[row * per_row + j + 1])
            if following == index + 1 and following // VALUES_PER_WORD == index // VALUES_PER_WORD:
                continue
            runs.append((n // LLRS_PER_BEAT, row, run))
            run = []
        if run:
            runs.append((last_beat, row, run))
    runs.sort(key=lambda item: (item[0], item[1]))
    return tuple(pair for _, _, run in runs for pair in run)


# STREAM BEATS
@dataclass(frozen=True)
class Beat:
    data: int
    user: int
    last: int

    @property
    def first(self):
        return self.user & 1

    @property
    def codeblock(self):
        return (self.user >> 1) & 0xFF


def stream_user(cb, first):
    return (cb << 1) | (1 if first else 0)


def pack_llrs(values, cb):
    beats = []
    count = beats_for(len(values), LLRS_PER_BEAT)
    for b in range(count):
        data = 0
        for k, value in enumerate(values[b * LLRS_PER_BEAT:(b + 1) * LLRS_PER_BEAT]):
            data |= (value & 0x3F) << (6 * k)
        beats.append(Beat(data, stream_user(cb, b == 0), int(b == count - 1)))
    return beats


def pack_bits(bits, cb):
    beats = []
    count = beats_for(len(bits), BITS_PER_BEAT)
    for b in range(count):
        data = 0
        for j, bit in enumerate(bits[b * BITS_PER_BEAT:(b + 1) * BITS_PER_BEAT]):
            data |= (bit & 1) << j
        beats.append(Beat(data, stream_user(cb, b == 0), int(b == count - 1)))
    return beats


def unpack_llrs(beats, count):
    values = []
    for beat in beats:
        for k in range(LLRS_PER_BEAT):
            values.append(signed(beat.data >> (6 * k), 6))
    return values[:count]


class StreamInput:
    """One input stream with the block's alignment, codeblock and length checks."""

    def __init__(self, beats, cb_error, len_error):
        self.beats = list(beats)
        self.next = 0
        self.aligned = False
        self.cb_error = cb_error
        self.len_error = len_error

    def remaining(self):
        return len(self.beats) - self.next

    def _pop(self):
        if self.next >= len(self.beats):
            raise ValueError("stream ran out of beats")
        beat = self.beats[self.next]
        self.next += 1
        return beat

    def take(self, cb, length, errors):
        """Return the beats of the packet for codeblock cb, at most length of them."""
        while True:
            # realign after reset
            while not self.aligned:
                if self.next >= len(self.beats):
                    raise ValueError("stream ran out of beats")
                if self.beats[self.next].first:
                    self.aligned = True
                else:
                    self.next += 1

            packet = [self._pop()]
            while not packet[-1].last:
                packet.append(self._pop())

            if packet[0].codeblock != cb:
                errors.append((self.cb_error, packet[0].codeblock))
                continue
            if len(packet) != length:
                errors.append((self.len_error, cb))
            return packet[:length]


# REFERENCE MODEL
@dataclass
class Context:
    codeblock: Codeblock
    furthest: int = -1
    invalid: bool = False


@dataclass
class Outcome:
    dec: list = field(default_factory=list)
    mod: list = field(default_factory=list)
    spill: list = field(default_factory=list)
    error: int = 0
    error_cb: int = 0
    done_count: int = 0
    log: list = field(default_factory=list)
    dm_left: int = 0
    enc_left: int = 0
    fill_left: int = 0


def decode_descriptor(word):
    op = word & 0xF
    cb = (word >> 4) & 0xFF
    fields = {"op": op, "cb": cb}
    if op == OPEN:
        fields.update(
            direction=(word >> 12) & 1,
            base=(word >> 13) & 0xFF,
            ncb=(word >> 21) & 0x7FFF,
            zc=(word >> 36) & 0x1FF,
            graph=(word >> 45) & 1,
            fillers=(word >> 46) & 0x3FFF,
        )
    elif op in (COMBINE, TRANSMIT):
        fields.update(rv=(word >> 12) & 3, e=(word >> 14) & 0x3FFFF, qm=(word >> 32) & 0xF)
    return fields


def encode_open(cb, codeblock):
    return (OPEN | cb << 4 | codeblock.direction << 12 | codeblock.base << 13 | codeblock.ncb << 21
            | codeblock.zc << 36 | codeblock.graph << 45 | codeblock.fillers << 46)


def encode_rate(op, cb, rv, e, qm):
    return op | cb << 4 | rv << 12 | e << 14 | qm << 32


def encode_plain(op, cb):
    return op | cb << 4


def spill_header(cb, direction, words, delivery):
    return cb | direction << 8 | words << 16 | delivery << 32


class HarqModel:
    """Executes descriptors one after another in issue order, from a core reset."""

    def __init__(self):
        self.values = bytearray(ROWS * BANKS * VALUES_PER_WORD)
        self.known = bytearray(ROWS * BANKS)
        self.contexts = {}
        self.demapper = StreamInput((), DM_CB, DM_LEN)
        self.encoder = StreamInput((), ENC_CB, ENC_LEN)
        self.fill = []
        self.fill_next = 0
        self.error = 0
        self.error_cb = 0
        self.done_count = 0
        self.descriptors = 0

    # store access
    def _require_written(self, base, words):
        for word in words:
            row, bank = word_address(base, word)
            if not self.known[row * BANKS + bank]:
                raise ValueError("read of a word that was never written since reset")

    def _clear_rows(self, base, rows):
        start = base * BANKS * VALUES_PER_WORD
        stop = (base + rows) * BANKS * VALUES_PER_WORD
        self.values[start:stop] = bytes(stop - start)
        self.known[base * BANKS:(base + rows) * BANKS] = b"\x01" * (rows * BANKS)

    def write_word(self, base, word, data):
        row, bank = word_address(base, word)
        cell = row * BANKS + bank
        offset = cell * VALUES_PER_WORD
        for m in range(VALUES_PER_WORD):
            self.values[offset + m] = (data >> (4 * m)) & 0xF
        self.known[cell] = 1

    def read_word(self, base, word):
        row, bank = word_address(base, word)
        cell = row * BANKS + bank
        if not self.known[cell]:
            raise ValueError("read of a word that was never written since reset")
        offset = cell * VALUES_PER_WORD
        data = 0
        for m in range(VALUES_PER_WORD):
            data |= self.values[offset + m] << (4 * m)
        return data

    # Word i lies at cell (base + i div 32) * 32 + i mod 32 = base * 32 + i, so a codeblock's
    # positions are consecutive nibbles from its base row.
    def soft_value(self, codeblock, index):
        return signed(self.values[codeblock.base * BANKS * VALUES_PER_WORD + index], 4)

    def coded_bit(self, codeblock, position):
        nibble = self.values[codeblock.base * BANKS * VALUES_PER_WORD + position // 4]
        return (nibble >> (position % 4)) & 1

    # execution
    def run(self, descriptors, dm_beats=(), enc_beats=(), fill_beats=()):
        """Append the beats to the input streams and execute the descriptors.

        The outcome holds the output beats of this call and the registers so far.
        """
        outcome = Outcome()
        errors = []
        demapper = self.demapper
        encoder = self.encoder
        demapper.beats.extend(dm_beats)
        encoder.beats.extend(enc_beats)
        fill = self.fill
        fill.extend(fill_beats)

        for word in descriptors:
            number = self.descriptors
            self.descriptors += 1
            fields = decode_descriptor(word)
            op = fields["op"]
            cb = fields["cb"]
            context = self.contexts.get(cb)
            entry = {"number": number, "op": op, "cb": cb, "rejected": None}

            if op == OPEN:
                codeblock = Codeblock(fields["direction"], fields["base"], fields["ncb"],
                                      fields["zc"], fields["graph"], fields["fillers"])
                reason = codeblock.error()
                if codeblock.direction == SEND:
                    packet = encoder.take(cb, beats_for(codeblock.ncb, BITS_PER_BEAT), errors)
                    entry["in_beats"] = len(packet)
                if reason:
                    entry["rejected"] = reason
                else:
                    self.contexts[cb] = Context(codeblock)
                    if codeblock.direction == RECEIVE:
                        self._clear_rows(codeblock.base, codeblock.rows)
                    else:
                        for index, beat in enumerate(packet):
                            self.write_word(codeblock.base, index, beat.data)

            elif op == COMBINE:
                e, qm, rv = fields["e"], fields["qm"], fields["rv"]
                reason = rate_error(e, qm)
                if context is None or context.codeblock.direction != RECEIVE:
                    reason = reason or "not open for receive"
                packet = demapper.take(cb, beats_for(e, LLRS_PER_BEAT), errors)
                entry["in_beats"] = len(packet)
                if reason is None and context.invalid:
                    entry["invalid"] = True
                    errors.append((INVALID_CB, cb))
                elif reason:
                    entry["rejected"] = reason
                else:
                    available = min(e, len(packet) * LLRS_PER_BEAT)
                    llrs = unpack_llrs(packet, available)
                    codeblock = context.codeblock
                    origin = codeblock.base * BANKS * VALUES_PER_WORD
                    for n, position in combine_order(codeblock, rv, e, qm, available):
                        addend = saturate(llrs[n], -16, 15)
                        cell = origin + codeblock.index(position)
                        total = saturate(signed(self.values[cell], 4) + addend, -8, 7)
                        self.values[cell] = total & 0xF
                    # The block moves the delivery length at dispatch, from the descriptor's E.
                    reached = max(output_positions(codeblock, rv, e, qm))
                    context.furthest = max(context.furthest, codeblock.index(reached))
                    delivered = self._deliver(cb, context)
                    outcome.dec.extend(delivered)
                    entry["out_beats"] = len(delivered)

            elif op == TRANSMIT:
                e, qm, rv = fields["e"], fields["qm"], fields["rv"]
                reason = rate_error(e, qm)
                if context is None or context.codeblock.direction != SEND:
                    reason = reason or "not open for transmit"
                if reason:
                    entry["rejected"] = reason
                else:
                    codeblock = context.codeblock
                    positions = output_positions(codeblock, rv, e, qm)
                    self._require_written(codeblock.base, {p // BITS_PER_WORD for p in positions})
                    bits = [self.coded_bit(codeblock, p) for p in positions]
                    sent = pack_bits(bits, cb)
                    outcome.mod.extend(sent)
                    entry["out_beats"] = len(sent)

            elif op == SPILL:
                if context is None:
                    entry["rejected"] = "not open"
                else:
                    transfer = self._spill(cb, context)
                    outcome.spill.extend(transfer)
                    entry["out_beats"] = len(transfer)

            elif op == FILL:
                if context is None:
                    entry["rejected"] = "not open"
                else:
                    codeblock = context.codeblock
                    fill_next = self.fill_next
                    if fill_next >= len(fill):
                        raise ValueError("fill link ran out of beats")
                    header = fill[fill_next]
                    words = (header >> 16) & 0xFFFF
                    count = 1 + ceil_div(words, 2)
                    transfer = fill[fill_next:fill_next + count]
                    if len(transfer) != count:
                        raise ValueError("fill link ran out of beats")
                    self.fill_next = fill_next + count
                    entry["in_beats"] = count
                    if (header & 0xFF) != cb or (header >> 8) & 1 != codeblock.direction or words != codeblock.words:
                        errors.append((FILL_HDR, cb))
                        entry["discarded"] = True
                    else:
                        for index in range(words):
                            beat = transfer[1 + index // 2]
                            data = (beat >> (128 * (index % 2))) & ((1 << 128) - 1)
                            self.write_word(codeblock.base, index, data)
                        if codeblock.direction == RECEIVE:
                            context.furthest = ((header >> 32) & 0xFFFF) - 1
                        context.invalid = False

            elif op == RELEASE:
                if context is None:
                    entry["rejected"] = "not open"
                else:
                    del self.contexts[cb]

            else:
                entry["rejected"] = "op"

            if entry["rejected"]:
                errors.append((BAD_DESC, cb))
            self.done_count = (self.done_count + 1) & 0xFFFFFFFF
            outcome.log.append(entry)

            for bit, error_cb in errors:
                self.error |= bit
                self.error_cb = error_cb
            errors.clear()

        outcome.error = self.error
        outcome.error_cb = self.error_cb
        outcome.done_count = self.done_count
        outcome.dm_left = demapper.remaining()
        outcome.enc_left = encoder.remaining()
        outcome.fill_left = len(fill) - self.fill_next
        return outcome

    def _deliver(self, cb, context):
        codeblock = context.codeblock
        self._require_written(codeblock.base, range(context.furthest // VALUES_PER_WORD + 1))
        values = [self.soft_value(codeblock, index) for index in range(context.furthest + 1)]
        return pack_llrs(values, cb)

    def _spill(self, cb, context):
        codeblock = context.codeblock
        words = codeblock.words
        self._require_written(codeblock.base, range(words))
        delivery = context.furthest + 1 if codeblock.direction == RECEIVE else 0
        transfer = [spill_header(cb, codeblock.direction, words, delivery)]
        for j in range(ceil_div(words, 2)):
            data = self.read_word(codeblock.base, 2 * j)
            if 2 * j + 1 < words:
                data |= self.read_word(codeblock.base, 2 * j + 1) << 128
            transfer.append(data)
        return transfer
