"""Expected bit-selection results of the descriptor unit for the unit bench's cases.

Prints one SystemVerilog initialiser line a case; tests/unit/desc_tb.sv holds these lines.
"""

CASES = [
    # name, dir (0 rx, 1 tx), bg, zc, ncb, f, rv, e, qm, old delivery length
    ("rx_bg1_rv2", 0, 0, 384, 25344, 448, 2, 9984, 2, 0),
    ("tx_bg2_rv1", 1, 1, 208, 10400, 120, 1, 6000, 6, 0),
    ("rx_k0_in_fillers", 0, 0, 64, 4224, 300, 1, 1000, 4, 0),
    ("tx_k0_in_fillers", 1, 0, 64, 4224, 300, 1, 1000, 4, 0),
    ("rx_wrap_qm10", 0, 0, 96, 6336, 40, 3, 8000, 10, 0),
    ("rx_retransmit", 0, 1, 384, 19200, 0, 0, 3000, 8, 5000),
    ("tx_repeat_qm1", 1, 0, 32, 2112, 20, 2, 5000, 1, 0),
]

C = {0: (66, [0, 17, 33, 56]), 1: (50, [0, 13, 25, 43])}


def expected(direction, bg, zc, ncb, f, rv, e, qm, old_len):
    n, c = C[bg]
    fe = (8 if bg else 20) * zc
    fs = fe - f
    length = ncb - f
    k0 = (c[rv] * ncb // (n * zc)) * zc
    if k0 < fs:
        u0 = k0
    elif k0 < fe:
        u0 = fs
    else:
        u0 = k0 - f
    rows = []
    for r in range(10):
        if r < qm:
            u = (u0 + r * (e // qm)) % length
            rows.append(u if direction == 0 or u < fs else u + f)
        else:
            rows.append(0)
    reach = u0 + e
    new_len = length if e >= length or reach > length else reach
    return k0, u0, rows, max(old_len, new_len), fs, fe, length


for name, direction, bg, zc, ncb, f, rv, e, qm, old in CASES:
    k0, u0, rows, dlen, fs, fe, length = expected(direction, bg, zc, ncb, f, rv, e, qm, old)
    packed = " ".join(str(x) for x in rows)
    print(f"// {name}: k0 {k0}, first index {u0}, fs {fs}, fe {fe}, L {length}")
    print(f"'{{{direction}, {bg}, {zc}, {ncb}, {f}, {rv}, {e}, {qm}, {old}, {dlen}, "
          f"'{{{', '.join(str(x) for x in reversed(rows))}}}}},")
