slice-cts-1
===========

We built the slice's clock tree on the placed database of ``slice-place-2`` twice, to decide
how the eight bank macros join the tree. The slice has 17,931 flops, 194 clock gates and
the eight fakeram clock pins on one clock. Only 1,018 flops hang on the clock ahead of any
gate, and most of those sit in the south strip as port registers. Both trials used LVT
buffers (BUFx4, BUFx8 and BUFx12f, a BUFx16f root), a skew bound of 25 ps, the slow and
fast corners together, and repaired setup with a 10 ps margin and hold with a 10 ps margin,
with the hold delay cells freed. Four threads.

Trials
------

In the first trial the macro clock pins came off the clock net before the tree was built.
Afterwards each was hung on a copy of the ungated register leaf buffer nearest to it, with
the copy driving the wire to the macro. The nearest such leaves lay 8 to 92 um from the pins,
so the copies drove long wires, and the macros were clocked up to 110 ps after the latest
register. In the second trial the macro clock pins stayed on the net. The tree builder then
gave each macro a leaf buffer of its own on a branch that it shares with registers from the
root down, so the macros are part of the register tree, and their arrivals fell inside the
registers' own spread.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (before repair unless stated)
     - macro pins hung on copied leaves
     - macro pins kept on the net
   * - register latency, slow, by the tree builder
     - 308.0 to 329.7 ps
     - 303.3 to 325.1 ps
   * - macro clock arrival, slow (early to late)
     - 331.3 to 451.1 ps
     - 283.0 to 334.4 ps
   * - worst hold slack, slow / fast
     - -88.0 / -108.7 ps
     - -68.9 / -44.2 ps
   * - hold TNS
     - -68,856 ps
     - -25,253 ps
   * - hold buffers inserted in the stage
     - 9,980
     - 9,467
   * - after repair: setup slow, hold fast
     - +1.0 ps, +4.3 ps
     - +0.3 ps, +9.7 ps

The flow keeps the macro pins on the clock net (``flow/slice/cts.tcl``). The first trial
also showed that a leaf which drives only clock gates must not count as a register leaf,
since the gates sit about 150 ps earlier in the tree.

Tree of the routed run
----------------------

On the placement of ``slice-route-2`` (macro rows lowered by 72 nm), with the sink clusters
held to 45 um across (see ``slice-route-2``), the same settings gave 1,970 clock buffers in
9 levels, with 303.2 to 322.4 ps of latency and 19.1 ps of skew by the tree builder's own
estimate, and a largest slew of 37.6 ps at a register.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (placement parasitics, after the tree)
     - slow
     - fast
   * - arrival at every register and macro clock pin (early to late, derated)
     - 265.3 to 338.5 ps
     - 157.2 to 205.7 ps
   * - macro clock arrival (early to late)
     - 281.6 to 336.3 ps
     - 170.9 to 205.7 ps
   * - 661 port registers against their mean arrival
     - -5.2 to +7.0 ps
     - -3.7 to +6.4 ps

Most of the 9,669 hold buffers of the stage go to the scan chains. The chains are stitched by
location, so neighbouring flops often sit behind different clock gates. In the second trial,
of the endpoints under the 10 ps hold margin at the fast corner, 6,618 were SI pins, 891 were
fakeram inputs (which need 50 ps of hold), 354 were request inputs and 116 were other
register inputs. The scan enable's tree, which placement built and the stage repairs for
slew, ends with 1,024 buffers and inverters in 17 levels over 18,125 pins, with at most 70
loads a net.

Not checked
-----------

These trials are on placement parasitics. Sign-off's clock checks were not run on them, and
the fakeram timing views are typical only, so every figure that touches a macro is an
estimate.
