handoff-3
=========

``make handoff FLOW_THREADS=4`` on the final databases of runs top-route-20 and
top-revb-route-8 and the slices of runs slice-signoff-13 and slice-revb-signoff-7, during
revision A's sign-off (top-partial-7), at commit 1eaa316 with ``runs/signoff.csv`` and
``doc/layout.png`` changed and not yet committed (the manifest says so). No flow stage ran.

.. code-block:: text

   handoff manifest: WARNING 2 tracked files differ from commit 1eaa3161ec1ec61fb02ad3d5964e4ffe42f2fed1
   handoff manifest: 56 files, 8 of them estimates, 18 slice views held to the files that the top reads

The hand-off itself is not committed.
