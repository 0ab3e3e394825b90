Banks per slice
===============

The specification sets ``BANKS`` after the first synthesis, within 4 to 12, so that a slice
comes nearest 58,000 placed instances. We keep 8.

Counts
------

From runs ``slice-place-1`` and ``slice-place-2`` (RTL with 8 banks):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - slice-place-1
     - slice-place-2
   * - synthesized cells
     - 39,512
     - 39,512
   * - registers, of which in the banks
     - 17,931, 13,920
     - 17,931, 13,920
   * - placed instances (taps and end caps included)
     - 48,378
     - 48,309

No other bank count was synthesized. If placed instances grow with the banks as the
registers do, 10 banks would give about 57,700 and 12 about 67,000. These are linear
estimates from one count, not measurements.

Choice
------

We keep 8 banks, which places 48,300 instances, 17% under the estimate.

- A codeblock's word i lies in global bank i mod NB at row base + i div NB, with NB = 4 x
  ``BANKS``. With 8 banks NB is 32, and bank and row are bit fields of the word index in
  every unit that forms an address: the rate dematcher's cursors, the delivery engine, the
  encoder write engine, the rate matcher and the link. With 10 or 12 banks NB is 40 or 48,
  and each of those units needs a division by NB at every cursor start and a modulo
  counter at every step. The top is already far over its cell count (run ``top-synth-1``),
  so we don't add that logic.
- Of the counts whose NB is a power of two (4 and 8 banks), 8 comes nearest 58,000.
- The slice floorplan has two rows of four macros, as the plan draws it.

The store's capacity is unchanged by this choice: 32 macros of 256 words hold 8,192 words,
as the specification plans.
