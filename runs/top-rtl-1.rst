top-rtl-1
=========

The top's RTL check alone, ``signoff run signoff/harq_top.toml --only rtl -j 4``, with
nothing else running on the 47 GB machine, on the layout of commit dd1f787 (the top of run
top-route-7) and the RTL of commit bee2286. The four whole runs before it had all lost this
check to the kernel's memory killer while other jobs ran beside it, so this run was made to
learn whether the check fits the machine at all.

It does not. The check's elaborator reads the top's RTL with the slice as a black box,
flattens it and maps it to single-bit gates. Its resident size grew steadily for twenty
minutes and the kernel killed it at the machine's limit:

.. code-block:: text

   18:07  26.2 GB
   18:09  32.9 GB
   18:12  44.9 GB
   Out of memory: Killed process 6903 (yosys.bin) total-vm:52266544kB, anon-rss:47735484kB
   OPEN  rtl  0 of 1 items passed, 1258 s
         error run: read_slang: yosys exited with -9: no output

The reader's log is empty because the check runs it quietly, so the step that was running
when it was killed is not known.

Diagnosis
---------

The top synthesizes to 120,417 cells (run top-route-7), above the 110,000 synthesized cells
a level that the requirements give as what sign-off fits on this machine, and above the
size check's 105,000. The elaborator's growth is therefore a consequence of the top's size,
which is already open, and not a fault of the check. We did not try to find which unit's
elaboration takes the most memory.

The routed netlist's equivalence with the synthesized netlist (sign-off's equivalence
check) and with the RTL (the equivalence step in CI) both pass, so the netlist does carry
the RTL's function. Sign-off's own comparison of the layout with the RTL stays unrun.

Next
----

The check can only run once the top is smaller. The open size item lists what has been
tried on the two largest units. Every later whole run will report this check as failed for
the same reason until then.
