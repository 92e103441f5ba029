Sixth sign-off run (run signoff-6)
==================================

``make signoff THREADS=8`` at commit 12637a6, after the bench sequences that answer the surviving mutants, rebuilt from a clean build folder.
The layout is the same as in signoff-4, since the RTL and the flow did not change.
The verdict was SIGNOFF OPEN: 28 checks passed, and only electrical and record are open, both listed in ``signoff/pending``.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 14 pins over; worst load_slew13464/A 0.8736 ns (at most 0.75), load_slew13380/A 0.8671 ns (at most 0.75)
   PASS  mutants      2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      20 of 20 items passed
   SIGNOFF OPEN sanaga_oam-base (not signed off): 28 passed; open: electrical, record

Mutants caught rose from 56.7% to 86.7% over all modules (bar 85%) and from 70% to 80% in control logic (bar 70%).
The own scripts all passed: the scan shift through 16 chains, the four-state reset test, skew at the port registers, and utilization at 16.5%.

.. table:: Figures of signoff-6

   ============================  =============================
   Figure                        Value
   ============================  =============================
   Setup slack, worst (ns)       +0.903 (shift), +1.174 (func)
   Hold slack, worst (ns)        +0.100
   Coverage, lines and branches  99.9%, 99.4%
   Mutants, all and control      86.7%, 80.0%
   Power (mW), IR drop           230, 0.42%
   Port skew (ns), clock slew    0.242, 106 ps
   Synthesized cells             16,301
   Wire length                   2.38 m
   ============================  =============================

Run signoff-7
-------------

The same layout was run again with ``--record`` at commit 1d78f43, after the reference-model fix for random seed 3.
It passed the same 28 checks with the same figures and wrote ``runs/signoff.csv``.
Its record check failed on the pending row of the record itself (``nothing fails under the pending row sanaga_oam:record: remove the row``), and the row was removed.
