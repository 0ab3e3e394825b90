// Beat groups of the rate matcher: the Qm, beat and row shares of each interleave combo.
package harq_tx_pkg;

  // A group is the beats in which every row gives 64 bits (128 at Qm 1), and combo c is one
  // beat of a group: Qm 1 and 2 have one each, Qm 4, 6, 8 and 10 have Qm / 2.
  localparam int COMBOS = 16;
  localparam int COMBO_W = $clog2(COMBOS);

  function automatic int harq_tx_qm_of(int c);
    if (c == 0)
      return 1;
    if (c == 1)
      return 2;
    if (c < 4)
      return 4;
    if (c < 7)
      return 6;
    if (c < 11)
      return 8;
    return 10;
  endfunction

  function automatic int harq_tx_first_of(int q);
    case (q)
      1: return 0;
      2: return 1;
      4: return 2;
      6: return 4;
      8: return 7;
      default: return 11;
    endcase
  endfunction

  function automatic int harq_tx_beat_of(int c);
    return c - harq_tx_first_of(harq_tx_qm_of(c));
  endfunction

  // Bits of row r in a beat whose first output bit belongs to row o.
  function automatic int harq_tx_share_of(int q, int o, int r);
    if (q == 6)
      return (r - o + 6) % 6 < 2 ? 22 : 21;
    if (q == 10)
      return (r - o + 10) % 10 < 8 ? 13 : 12;
    return 128 / q;
  endfunction

  // Bits of row r that the group's earlier beats have taken.
  function automatic int harq_tx_start_of(int c, int r);
    int q = harq_tx_qm_of(c);
    int sum = 0;
    for (int m = 0; m < harq_tx_beat_of(c); m++)
      sum += harq_tx_share_of(q, (128 * m) % q, r);
    return sum;
  endfunction

  // Bits of row r that the group's beats up to and including this one take (0 for unused rows).
  function automatic int harq_tx_through_of(int c, int r);
    int q = harq_tx_qm_of(c);
    if (r >= q)
      return 0;
    return harq_tx_start_of(c, r) + harq_tx_share_of(q, (128 * harq_tx_beat_of(c)) % q, r);
  endfunction

endpackage
