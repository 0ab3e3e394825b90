handoff-1
=========

The first ``make handoff`` at commit b0f7e61, 4 threads, on the final databases of runs
top-route-14 (both revisions of the slice and revision A of the top) and top-revb-route-4
(revision B of the top). The hand-off was written to a folder outside the build, and no flow
stage ran: ``make -n handoff`` listed only the hand-off's own rules beforehand, and every
stamp that the hand-off rests on was held with ``-o``.

The run was made from a clone whose ``build`` links to that build, with ``BUILD=build``.
Given the build's absolute path as ``BUILD``, ``make -n handoff`` lists every flow stage
from synthesis on, because the synthesis key holds the text of ``BUILD`` in the netlist's
path, and the stamps were made with ``BUILD=build``.

Time
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - wall time
     - of which
   * - revision A, slice
     - 11 s
     - copies, two constraint sessions of 5 s
   * - revision A, top
     - 1 min 47 s
     - three corner sessions of 23 to 29 s, two constraint sessions of 14 s, copies
   * - revision B, slice
     - 12 s
     - as revision A
   * - revision B, top
     - 1 min 44 s
     - as revision A
   * - manifest
     - 9 s
     - hashes of every file and of the databases it rests on

A top session peaked at 2.0 GB. The folder holds 4.1 GB, most of it three SPEF files a top.

Results
-------

The manifest lists 56 files, 8 of them estimates (the slow and fast timing views of each
level), and holds 18 slice views to the files that the top's sign-off configurations and the
flat timing name. It also warns that each level's ``final.gds`` in the build was written
after the stamp of its final stage (at 15:59 to 16:01 UTC, against 08:01 to 09:11 UTC), so
those GDS files were streamed again by a later run, not by the stage whose key the manifest
gives them.

The GDS has since been given a stage of its own, written without time stamps, and the hand-off
copies it from that stage's stamp. The same target on the same databases then gave 56 files
and no such warning.

Each top's timing views differ by corner, as one session a corner should give. The clock to
``dec_tvalid`` of revision A rises after 757.6 ps (slow), 573.0 ps (typical) and 467.0 ps
(fast) at the smallest load.

The functional SDC of each level, read back on its own final database and SPEF with the slow
and fast corners loaded, gives the final stage's figures to the tenth of a picosecond:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - revision A, slice
     - +13.0 ps
     - +18.5 ps
     - +148.4 ps
     - +9.6 ps
   * - revision A, top
     - -169.7 ps
     - +9.5 ps
     - +85.8 ps
     - +1.1 ps
   * - revision B, slice
     - +14.4 ps
     - +28.9 ps
     - +152.5 ps
     - +12.4 ps
   * - revision B, top
     - -85.6 ps
     - +9.8 ps
     - +130.1 ps
     - +1.6 ps

The shift-mode SDC files read back without an error. The flow times no shift mode, so their
figures have nothing of the same extraction to compare with:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level, shift mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - revision A, slice
     - +6971.2 ps
     - +18.5 ps
     - +7220.6 ps
     - +9.6 ps
   * - revision A, top
     - +115.7 ps
     - +9.5 ps
     - +389.2 ps
     - +1.1 ps
   * - revision B, slice
     - +6919.3 ps
     - +28.9 ps
     - +7186.9 ps
     - +12.4 ps
   * - revision B, top
     - +132.9 ps
     - +9.8 ps
     - +392.7 ps
     - +1.6 ps

Every figure at the slow and fast corners is an estimate, because the SRAMs have a typical
Liberty view only.

``make handoff-case`` passed: the manifest writer stopped with ``handoff manifest: missing
.../A/harq_top/harq_top_fast.lib`` and wrote no manifest. A hand-off whose revision B slice
LEF had one line added was refused too (``differs from its source
build/slice_revb/harq_slice.lef``).

The timing views warn that they leave out exceptions given with ``-through`` or ``-to``. The
top's also warn that the slices' tied pin ``wr_op[1]`` may make gates within the model switch
as one.

Not run
-------

- No design was timed on the top's timing views or placed on its LEF. OpenSTA read the six
  views (1,906 pins each) and OpenROAD read revision A's LEF without an error, and the LEF's
  size was checked (775.872 x 276.21 um, and 271.08 um high in revision B).
- ``make signoff`` was not run with the hand-off in it, and neither was a sign-off run that
  reads the hand-off's files.
