import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import harq_ref as ref  # noqa: E402

FULL_BG1 = ref.Codeblock(ref.RECEIVE, 0, 25344, 384, 0, 448)


def receive(ncb, zc, graph, fillers, base=0):
    return ref.Codeblock(ref.RECEIVE, base, ncb, zc, graph, fillers)


def llr_packet(cb, values):
    return ref.pack_llrs(values, cb)


def run_combines(codeblock, cb, combines):
    """Open codeblock, run (rv, e, qm, llrs) combines, return the model and its outcome."""
    model = ref.HarqModel()
    descriptors = [ref.encode_open(cb, codeblock)]
    beats = []
    for rv, e, qm, values in combines:
        descriptors.append(ref.encode_rate(ref.COMBINE, cb, rv, e, qm))
        beats += llr_packet(cb, values)
    return model, model.run(descriptors, beats)


def spec_selection(ncb, k0, fillers, e):
    # bit selection loop of the NR rate matching, with filler positions as NULL
    selected = []
    j = 0
    while len(selected) < e:
        position = (k0 + j) % ncb
        if position not in fillers:
            selected.append(position)
        j += 1
    return selected


def spec_interleave(selected, qm):
    e = len(selected)
    out = [None] * e
    for j in range(e // qm):
        for i in range(qm):
            out[i + j * qm] = selected[i * (e // qm) + j]
    return out


# K0
def test_k0_full_buffer_bg1():
    assert [FULL_BG1.k0(rv) for rv in range(4)] == [0, 6528, 12672, 21504]


def test_k0_full_buffer_bg2():
    codeblock = receive(19200, 384, 1, 0)
    assert [codeblock.k0(rv) for rv in range(4)] == [0, 4992, 9600, 16512]


def test_k0_limited_buffer():
    # floor(17*10000/12672) = 13, floor(33*10000/12672) = 26, floor(56*10000/12672) = 44
    codeblock = receive(10000, 192, 0, 0)
    assert [codeblock.k0(rv) for rv in range(4)] == [0, 13 * 192, 26 * 192, 44 * 192]


def test_k0_inside_filler_range_starts_after_it():
    # BG2 Zc 16: fe 128; F 60 puts fillers at 68..127, and RV1's k0 of 64 is before them
    codeblock = receive(800, 16, 1, 60)
    assert codeblock.k0(1) == 13 * 16
    inside = receive(400, 16, 1, 60)
    assert inside.k0(1) == 96
    assert ref.selected_positions(inside, 1, 3) == (128, 129, 130)


# FILLER RANGE AND VALIDITY
def test_filler_range():
    assert (FULL_BG1.filler_start, FULL_BG1.filler_end) == (7232, 7680)
    small = receive(800, 16, 1, 40)
    assert (small.filler_start, small.filler_end) == (88, 128)
    assert small.index(87) == 87 and small.index(128) == 88 and small.position(88) == 128


def test_open_rules():
    assert FULL_BG1.error() is None
    assert receive(800, 17, 1, 0).error() == "lifting size"
    assert receive(800, 16, 1, 65).error() == "filler range"
    assert receive(191, 16, 1, 0).error() == "buffer length"
    assert receive(801, 16, 1, 0).error() == "buffer length"
    assert receive(25344, 384, 0, 0, base=231).error() is None
    assert receive(25344, 384, 0, 0, base=232).error() == "rows"
    send = ref.Codeblock(ref.SEND, 249, 25344, 384, 0, 0)
    assert send.rows == 7 and send.error() is None
    assert ref.Codeblock(ref.SEND, 250, 25344, 384, 0, 0).error() == "rows"


def test_rate_rules():
    assert ref.rate_error(9984, 8) is None
    assert ref.rate_error(9984, 3) == "modulation order"
    assert ref.rate_error(100, 6) == "length"
    assert ref.rate_error(0, 2) == "length"


def test_word_address():
    assert ref.word_address(10, 0) == (10, 0)
    assert ref.word_address(10, 33) == (11, 1)
    assert ref.word_address(10, 791) == (34, 23)


# ROW STARTS AND INTERLEAVING
def test_row_starts_workload():
    # rows of 1248, the last two past the 448 fillers at 7232
    assert FULL_BG1.row_starts(0, 9984, 8) == [0, 1248, 2496, 3744, 4992, 6240, 7936, 9184]


def test_row_starts_wrap():
    codeblock = receive(800, 16, 1, 40)
    # RV3 k0 = floor(43*800/800)*16 = 688; rows of 400 over 760 non-filler positions
    assert codeblock.row_starts(3, 800, 2) == [688, 688 - 40 + 400 - 760 + 40]


def test_interleaving_small():
    codeblock = receive(800, 16, 1, 40)
    selected = ref.selected_positions(codeblock, 0, 8)
    assert selected == tuple(range(8))
    assert ref.output_positions(codeblock, 0, 8, 2) == (0, 4, 1, 5, 2, 6, 3, 7)


@pytest.mark.parametrize("seed", range(40))
def test_selection_matches_spec_loop(seed):
    rng = random.Random(seed)
    graph = rng.randrange(2)
    zc = rng.choice([z for z in ref.LIFTING_SIZES if 8 <= z <= 64])
    k = (22 if graph == 0 else 10) * zc
    fe = k - 2 * zc
    fillers = rng.randrange(0, fe - 64 + 1)
    ncb = rng.randrange(fe + 64, (66 if graph == 0 else 50) * zc + 1)
    codeblock = receive(ncb, zc, graph, fillers)
    assert codeblock.error() is None
    qm = rng.choice(ref.QM_VALUES)
    e = qm * rng.randrange(1, 3 * ncb // qm)
    rv = rng.randrange(4)
    expected = spec_selection(ncb, codeblock.k0(rv), set(range(fe - fillers, fe)), e)
    assert list(ref.selected_positions(codeblock, rv, e)) == expected
    assert list(ref.output_positions(codeblock, rv, e, qm)) == spec_interleave(expected, qm)


# SATURATED COMBINE
def test_saturation_single_combine():
    codeblock = receive(800, 16, 1, 40)
    values = [31, -32, 16, -17, 15, -16, 7, -8] + [0] * 56
    model, outcome = run_combines(codeblock, 3, [(0, 64, 1, values)])
    got = [model.soft_value(codeblock, p) for p in range(8)]
    assert got == [7, -8, 7, -8, 7, -8, 7, -8]
    assert ref.unpack_llrs(outcome.dec, 8) == got


def test_saturation_two_combines():
    codeblock = receive(800, 16, 1, 40)
    first = [5, -5, 7, 3] + [0] * 60
    second = [5, -5, -15, -31] + [0] * 60
    model, _ = run_combines(codeblock, 3, [(0, 64, 1, first), (0, 64, 1, second)])
    assert [model.soft_value(codeblock, p) for p in range(4)] == [7, -8, -8, -8]


def test_repeat_order_follows_word_close():
    # Qm 2, Ncb 12672, E 28160: position 100 is e 100 (row 0, n 200), e 12772 (row 0,
    # n 25544) and e 25444 (row 1, n 22729). In e order 0, +15, -8 sums to -1; the row 1
    # word closes in beat 355, before the row 0 word of beat 399, so the store gives 7.
    codeblock = receive(12672, 192, 0, 0)
    values = [0] * 28160
    values[25544] = 15
    values[22729] = -8
    model, _ = run_combines(codeblock, 9, [(0, 28160, 2, values)])
    assert model.soft_value(codeblock, 100) == 7


def test_repeat_order_same_beat_rows():
    # Ncb 128, Qm 2, E 258. Position 1 gets n 2 (row 0), n 1 (row 1) and n 257 (row 1).
    # Row 0 leaves word 0 with its LLR n 62 of beat 0 and row 1 with n 61, so both words
    # close in beat 0 and row 0 goes first: +15 then -8 gives -1 (the other order, 7).
    codeblock = receive(128, 8, 1, 0)
    values = [0] * 258
    values[2] = 15
    values[1] = -8
    model, _ = run_combines(codeblock, 4, [(0, 258, 2, values)])
    assert model.soft_value(codeblock, 1) == -1


def test_repeat_order_within_row():
    # one row (Qm 1) laps the buffer: its own LLRs add in row order
    codeblock = receive(128, 8, 1, 0)
    values = [0] * 256
    values[5] = -16
    values[133] = 15
    model, _ = run_combines(codeblock, 4, [(0, 256, 1, values)])
    assert model.soft_value(codeblock, 5) == 7


# DELIVERY
def test_delivery_first_transmission_is_e():
    rng = random.Random(1)
    values = [rng.randrange(-32, 32) for _ in range(9984)]
    model, outcome = run_combines(FULL_BG1, 0, [(0, 9984, 8, values)])
    assert len(outcome.dec) == 156
    assert model.contexts[0].furthest == 9983
    delivered = ref.unpack_llrs(outcome.dec, 9984)
    positions = ref.output_positions(FULL_BG1, 0, 9984, 8)
    by_position = {p: ref.saturate(ref.saturate(v, -16, 15), -8, 7) for p, v in zip(positions, values)}
    order = [p for p in range(10432) if not FULL_BG1.is_filler(p)]
    assert delivered == [by_position[p] for p in order]


def test_delivery_prefix_grows_and_wraps():
    rng = random.Random(2)
    combines = [(rv, 9984, 8, [rng.randrange(-32, 32) for _ in range(9984)]) for rv in (0, 2, 3)]
    model, outcome = run_combines(FULL_BG1, 0, combines)
    sizes = [entry.get("out_beats") for entry in outcome.log[1:]]
    # RV2 ends at e 12672 + 9983 - 448 fillers before it, so position 22655
    assert sizes == [156, ref.ceil_div(22656 - 448, 64), ref.ceil_div(25344 - 448, 64)]
    # Receive values are stored in index order, so the wrap takes the index to Ncb - F - 1
    assert model.contexts[0].furthest == 25343 - 448


def test_delivery_beats_format():
    codeblock = receive(800, 16, 1, 40)
    values = [-1, 2, -3] + [0] * 61
    _, outcome = run_combines(codeblock, 77, [(0, 70, 2, values + [0] * 6)])
    beats = outcome.dec
    assert len(beats) == 2
    assert beats[0].user == (77 << 1) | 1 and beats[0].last == 0
    assert beats[1].user == 77 << 1 and beats[1].last == 1
    # 70 LLRs: lanes 6 to 63 of the second beat are 0
    assert beats[1].data >> 36 == 0
    assert beats[0].data & 0x3F == 0x3F


# STREAM CHECKS
def test_stream_checks():
    codeblock = receive(800, 16, 1, 40)
    model = ref.HarqModel()
    descriptors = [ref.encode_open(5, codeblock)] + [ref.encode_rate(ref.COMBINE, 5, 0, 128, 2)] * 3
    good = llr_packet(5, [1] * 128)
    stray = ref.Beat(123, 5 << 1, 1)
    wrong = llr_packet(6, [1] * 64)
    short = llr_packet(5, [1] * 64)
    long = llr_packet(5, [1] * 192)
    outcome = model.run(descriptors, [stray] + wrong + good + short + long)
    assert outcome.error == ref.DM_CB | ref.DM_LEN
    assert [entry.get("in_beats") for entry in outcome.log[1:]] == [2, 1, 2]
    assert outcome.done_count == 4
    assert model.soft_value(codeblock, 0) == 3 and model.soft_value(codeblock, codeblock.index(167)) == 2


def test_rejected_descriptors_keep_their_packets():
    codeblock = receive(800, 16, 1, 40)
    send = ref.Codeblock(ref.SEND, 8, 800, 16, 1, 40)
    model = ref.HarqModel()
    descriptors = [
        ref.encode_open(1, codeblock),
        ref.encode_rate(ref.COMBINE, 1, 0, 64, 3),
        ref.encode_open(2, ref.Codeblock(ref.SEND, 16, 800, 17, 1, 40)),
        ref.encode_open(3, send),
        ref.encode_rate(ref.TRANSMIT, 3, 0, 100, 6),
        ref.encode_rate(ref.TRANSMIT, 3, 0, 128, 2),
    ]
    dm = llr_packet(1, [1] * 64)
    enc = ref.pack_bits([0] * 800, 2) + ref.pack_bits([1] * 800, 3)
    outcome = model.run(descriptors, dm, enc)
    assert outcome.error == ref.BAD_DESC
    assert [entry["rejected"] is not None for entry in outcome.log] == [False, True, True, False, True, False]
    assert len(outcome.dec) == 0 and len(outcome.mod) == 1
    assert outcome.mod[0].data == (1 << 128) - 1


# SPILL AND FILL
def test_spill_fill_round_trip():
    rng = random.Random(3)
    codeblock = receive(800, 16, 1, 40)
    values = [rng.randrange(-32, 32) for _ in range(300)]
    model, outcome = run_combines(codeblock, 12, [(0, 300, 6, values)])
    spill = model.run([ref.encode_plain(ref.SPILL, 12)]).spill
    # 760 non-filler values make 24 words, two a beat
    assert len(spill) == 1 + 12
    assert spill[0] == 12 | 24 << 16 | (outcome_furthest(model, 12) + 1) << 32
    moved = receive(800, 16, 1, 40, base=100)
    second = ref.HarqModel()
    result = second.run([ref.encode_open(12, moved), ref.encode_plain(ref.FILL, 12),
                         ref.encode_plain(ref.SPILL, 12)], fill_beats=spill)
    assert result.spill == spill and result.error == 0


def outcome_furthest(model, cb):
    return model.contexts[cb].furthest


def test_fill_header_mismatch():
    codeblock = receive(800, 16, 1, 40)
    model = ref.HarqModel()
    header = ref.spill_header(13, 0, 25, 10)
    outcome = model.run([ref.encode_open(12, codeblock), ref.encode_plain(ref.FILL, 12)],
                        fill_beats=[header] + [0] * 13)
    assert outcome.error == ref.FILL_HDR and outcome.fill_left == 0
    assert model.contexts[12].furthest == -1


def test_descriptor_fields():
    word = ref.encode_open(200, ref.Codeblock(ref.SEND, 17, 25344, 384, 1, 448))
    fields = ref.decode_descriptor(word)
    assert fields == {"op": 1, "cb": 200, "direction": 1, "base": 17, "ncb": 25344, "zc": 384,
                      "graph": 1, "fillers": 448}
    fields = ref.decode_descriptor(ref.encode_rate(ref.TRANSMIT, 9, 3, 262143, 10))
    assert fields == {"op": 3, "cb": 9, "rv": 3, "e": 262143, "qm": 10}


# GENERATED CASES
GENERATOR = Path(__file__).resolve().parent / "gen_cases.py"
CASES = Path(__file__).resolve().parent / "cases"


def generate(*arguments):
    import subprocess

    return subprocess.run([sys.executable, str(GENERATOR), *arguments], capture_output=True, text=True)


def test_generator_is_reproducible(tmp_path):
    first, second = tmp_path / "first", tmp_path / "second"
    assert generate("--out", str(first)).returncode == 0
    assert generate("--out", str(second)).returncode == 0
    names = sorted(path.relative_to(first) for path in first.rglob("*") if path.is_file())
    assert names == sorted(path.relative_to(second) for path in second.rglob("*") if path.is_file())
    for name in names:
        assert (first / name).read_bytes() == (second / name).read_bytes(), name


def test_committed_cases_are_current():
    result = generate("--check", "--out", str(CASES))
    assert result.returncode == 0, result.stdout


def test_check_fails_on_a_changed_case(tmp_path):
    import shutil

    copy = tmp_path / "cases"
    shutil.copytree(CASES, copy)
    result_file = copy / "errors" / "result.hex"
    lines = result_file.read_text().splitlines()
    lines[0] = "0000001f"
    result_file.write_text("\n".join(lines) + "\n")
    (copy / "order" / "extra.hex").write_text("0\n")
    result = generate("--check", "--out", str(copy))
    assert result.returncode == 1
    assert "errors/result.hex: differs" in result.stdout
    assert "order/extra.hex: missing on one side" in result.stdout


def test_case_files_have_the_stated_widths():
    widths = {"desc": 32, "dm": 99, "enc": 35, "fill": 64, "dec": 99, "mod": 35, "spill": 64,
              "count": 8, "result": 8, "window": 8}
    for folder in sorted(path for path in CASES.iterdir() if (path / "count.hex").exists()):
        counts = [int(line, 16) for line in (folder / "count.hex").read_text().split()]
        for index, name in enumerate(("desc", "dm", "enc", "fill", "dec", "mod", "spill")):
            lines = (folder / f"{name}.hex").read_text().split()
            assert len(lines) == counts[index], (folder.name, name)
        for path in folder.glob("*.hex"):
            for line in path.read_text().split():
                assert len(line) == widths[path.stem], (folder.name, path.name)
                int(line, 16)


def test_positions_follow_word_address():
    model = ref.HarqModel()
    codeblock = ref.Codeblock(ref.SEND, 40, 25344, 384, 0, 0)
    model.write_word(40, 37, 1 << 77)
    row, bank = ref.word_address(40, 37)
    assert (row, bank) == (41, 5)
    assert model.coded_bit(codeblock, 37 * 128 + 77) == 1
    assert sum(model.coded_bit(codeblock, p) for p in range(36 * 128, 39 * 128)) == 1
