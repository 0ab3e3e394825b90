handoff-2
=========

``make handoff FLOW_THREADS=4`` on the final databases of runs top-route-19 and
top-revb-route-7 and the slices of runs slice-signoff-12 and slice-revb-signoff-6, after both
tops' sign-off runs, at commit 54f915c with five documents and ``signoff/pending`` changed
and not yet committed (the manifest says so). ``make -n handoff`` listed only the hand-off's
own sessions and copies beforehand; no flow stage ran. It took 2 minutes 40 seconds.

.. code-block:: text

   handoff manifest: WARNING 5 tracked files differ from commit 54f915cf1ab29438dac69faeb434a475d0f0f3e6
   handoff manifest: 56 files, 8 of them estimates, 18 slice views held to the files that the top reads

The hand-off itself is not committed.
