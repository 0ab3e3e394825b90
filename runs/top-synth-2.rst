Clock gates at the top only
===========================

The record "Top cell count by unit" found that inferred clock gating saves about 42,000 of
the top's 199,000 cells and 1.7% of the slice's, which instantiates its own gates where they
pay. We turned it on for the top only.

How it is set
-------------

Each level now names its clock gate cell in ``flow/flow.mk``, and the synthesis script
infers gates only where one is named. The top names ``ICGx1_ASAP7_75t_R``, which the script
frees from the cells that the flow bars. The slice names none.

A change to the synthesis script or to the flow file used to give the slice a new stage key,
because every key hashed the whole flow file and the tool include. Each stage's key now
hashes the files that the stage reads and its own settings, written out as it runs them
(the synthesis environment, or the layout tool's name). A change to the top's settings no
longer reaches the slice's keys.

Both changes gave the slice new keys once. We did not rebuild the slice, which others were
reading. Instead we synthesized it again in a scratch folder with the new script and its
empty gate setting: the netlist, the reports and the inner stages were the same byte for
byte as those in ``build/slice``. The later stages read that netlist and scripts that did not
change, so we wrote the stamps of the new keys beside the old ones. ``make -n slice-place``
then had nothing to do.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - top-synth-1
     - top-synth-2
     - top-synth-3
     - slice
   * - RTL commit
     - ``99611af``
     - ``b8ca5ff``
     - ``0616091``
     - unchanged
   * - clock gates inferred
     - none
     - 6,042
     - 6,074
     - none
   * - cells
     - 198,975
     - 153,101
     - 153,221
     - 39,512, as before
   * - registers
     - 42,937
     - 42,304
     - 42,555
     - as before
   * - standard cell area (um2)
     - 28,582
     - 26,418
     - 26,443
     - 18,408, as before
   * - WNS, synthesis's own timing (ps)
     - -857.8
     - -1,096.1
     - -706.9
     - as before
   * - TNS (ns)
     - -6,254.5
     - -6,616.0
     - -4,495.9
     - as before

Of the registers of top-synth-3, 35,184 bits sit behind the 6,074 gates. Synthesis left
2,595 bits in sets too small to gate and 1,620 whose enable is late or untimed, and 36 gates
keep a multiplexer beside them. The floorplan joined the test enable of all 6,074 gates to
``scan_en`` (6,042 in top-synth-2), and the floorplan check found the 41 chains whole.

A gated build also writes the gates' hints for the equivalence check, whose job then needs
``clock_gates: as_enables`` (record "Top equivalence").

What we concluded
-----------------

- Gating holds its gain on the later RTL: 153,221 cells against about 199,000 without it.
- The top is still 1.46 times the sign-off size check's 105,000 cells and 2.2 times the
  specification's 70,000. Gating cannot close that; the storage arrays named in the record
  "Top cell count by unit" must shrink.

Not run: synthesis of the ungated top on the later RTL, so the saving there is taken from
top-synth-1 and its flat gated build.
