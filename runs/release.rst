Release 1.0 (runs release-base and release-final)
=================================================

Release 1.0 holds both revisions.
Each release run is the sign-off command with ``--release`` on the layout of the revision's last whole ``make signoff`` run, without a rebuild: ``signoff run signoff/sanaga_oam.toml -D rev=base -D build=build/base --release -j 6`` and ``signoff run signoff/sanaga_oam_final.toml -D build=build/final -D base=build/base --release -j 6``.
At a release nothing may be open, so the pending die-area goal fails both.
Between run final-2 and the release run, a hand-off call rebuilt the final revision's layout once at the same settings and thread count; the flow's reports gave the same slack and overflow, and the release run's recorded figures matched final-2's.

Base revision (run release-base, layout of run signoff-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam-base (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Every other check passed, and the recorded figures of run signoff-10 were met within their 2%.

Final revision (run release-final, layout of run final-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_final (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every other check passed, the frozen check among them, and the recorded figures of run final-2 were met within their 2%.

Outcome
~~~~~~~

Release 1.0 is delivered with both revisions not signed off at every target: the die-area goal fails at the release bars on both, and the base revision's utilization is under its floor.
Everything else that the sign-off command judges passes on both revisions, and the hand-off views of both are made by ``make handoff``.

Release 1.1 (runs rel11-base and rel11-final)
---------------------------------------------

Release 1.1 holds both revisions with the designed clock tree.
Each release run is the sign-off command with ``--release`` on the layout of run signoff-11 or final-3, in the same clean clone, without a rebuild: ``signoff run signoff/sanaga_oam.toml -D rev=base -D build=build/base --release -j 7`` and ``signoff run signoff/sanaga_oam_final.toml -D build=build/final -D base=build/base --release -j 7``.
The clone had moved on to commit 9fe6657, whose only change to the flow is the scan trace's reading of ``bufinv`` cells; the base layout rebuilt at that commit has the same DEF, byte for byte.

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam-base (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       3 of 3 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 1636 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_final (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

As in release 1.0, the die-area goal alone fails at the release bars, every other check of the command passes on both revisions, and the recorded figures of runs signoff-11 and final-3 were met.
The own checks of ``make signoff`` passed on both revisions apart from the listed utilization floor and the listed clock skew; the floorplan check's chain reading, which failed in that run on the new tree's ``bufinv`` cells, passed on the same layouts once commit 9fe6657 fixed it.
Release 1.1 is therefore delivered with both revisions not signed off at every target, for the die area, the base's utilization floor and the clock skew.

A whole ``make signoff`` (without ``--record``) from a clean clone at commit c239ce6 repeated both runs as signoff-12 and final-4 in 54 minutes.
Both end SIGNOFF OPEN with the die-area goal alone open, the record check finds every recorded figure of signoff-11 and final-3 again, and every own check passes apart from the listed utilization floor of the base and the listed clock skew of both revisions:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam-base (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   scan shift: PASS
   reset x: PASS
   port skew: PASS in mode func
   port skew: PASS in mode shift
   listed: clock-tree-check fails and stands in signoff/pending
   listed: utilization fails and stands in signoff/pending
   check: all passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam_final (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   listed: clock-tree-check-final fails and stands in signoff/pending
   check: all passed

Release 1.2 (run rel12-grade)
=============================

Release 1.2 adds the 125 MHz grade and leaves both revisions as in release 1.1.
The grade's release run is the sign-off command with ``--release`` on the layout of run grade-5, without a rebuild: ``signoff run signoff/sanaga_oam_125.toml -D build=build/grade -D base=build/base --release -j 8``.
It ran at commit f3344d5 with that run's recorded figures.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed, 1509 s
   PASS  mutants      2 of 2 items passed, 1802 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_125 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

As for both revisions, the die-area goal alone fails at the release bars, and every other check passes, the record check among them.
A release run counts the locked testbench alone, so its mutant figure is the 75.0% of control mutants of run grade-5 (the bar is 70%); the grade's added testbench, which catches the lookup-queue mutant, counts in ``make signoff`` and CI only.
The grade's hand-off views (``make handoff REV=grade``) were written from the layout of run grade-5, one corner a session.
Release 1.2 is delivered with both revisions and the grade not signed off at every target, for the die area, the base's utilization floor and the clock skew.

A whole ``make signoff`` (without ``--record``) from a clean clone at commit 02234c8, which added the grade's testbench for the lookup queue, repeated all three runs as signoff-14, final-6 and grade-6 in 76 minutes.
All three end SIGNOFF OPEN with the die-area goal alone open, the record check finds every recorded figure again, and every own check passes apart from the listed utilization floor of the base and the listed clock skew of all three:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam-base (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam_final (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1336 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam_125 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   listed: clock-tree-check-grade fails and stands in signoff/pending

The grade's control mutants are 80.0% there, with the added testbench counted.

Release 1.3 (run rel13-m1)
==========================

Release 1.3 adds spare cells and the revision byte's tie cells to the base revision, the final revision and the grade, and metal revision 1 of the final revision.
Its commit, d93e66c, is the one at which a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone made runs signoff-15, final-7, grade-7 and metal-1 in 103 minutes, while a CI run went on beside it.
All four end SIGNOFF OPEN with the die-area goal alone open, and every own check passes apart from the listed utilization floor of the base and the listed clock tree figures of all four.

.. code-block:: text

   SIGNOFF OPEN sanaga_oam-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   listed: clock-tree-check fails and stands in signoff/pending
   listed: utilization fails and stands in signoff/pending
   SIGNOFF OPEN sanaga_oam_final (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   listed: clock-tree-check-final fails and stands in signoff/pending
   SIGNOFF OPEN sanaga_oam_125 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   listed: clock-tree-check-grade fails and stands in signoff/pending
   SIGNOFF OPEN sanaga_oam_final_m1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   listed: clock-tree-check-final_m1 fails and stands in signoff/pending

Metal revision 1's release run is the sign-off command with ``--release`` on the layout of run metal-1, without a rebuild: ``signoff run signoff/sanaga_oam_final_m1.toml -D build=build/final_m1 -D base=build/base -D final=build/final --release -j 8``, with the figures that run metal-1 recorded.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 171 s
   PASS  gatesim      24 of 24 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1949 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_final_m1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

As for every configuration before it, the die-area goal alone fails at the release bars, and every other check passes, the frozen check, equivalence, the RTL check and the record check among them.
The hand-off views of all four configurations (``make handoff REV=...``) were written from the layouts of that ``make signoff``, one corner a session.
Release 1.3 is delivered with no configuration signed off at every target, for the die area, the base's utilization floor and the clock tree.

A second ``make signoff`` (without ``--record``) from a clean clone at commit 333e566, which holds the records of that run, repeated the base revision, the final revision and the grade as signoff-16, final-8 and grade-8.
Its part for metal revision 1 stopped when the build machine's disk filled up, and ``make signoff-revision REV=final_m1`` in the same clone repeated it as metal-2.
All four end SIGNOFF OPEN with the die-area goal alone open, the record check finds every recorded figure again, and every own check passes apart from the listed ones:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam-base (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam_final (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam_125 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sanaga_oam_final_m1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Release 1.4 (run rel14-final)
=============================

The final revision's release run is the sign-off command with ``--release`` on the layout of run final-9, in the same clean clone at commit 2c74048, without a rebuild: ``signoff run signoff/sanaga_oam_final.toml -D build=build/final -D base=build/base --release -j 6``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 200 s
   FAIL  electrical   17 of 19 items passed, 545 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer12005/A 0.7649 ns (at most 0.75), g_lane[5].u_lane.u_bank.u_macro/clk1 0.7556 ns (at most 0.75)
   PASS  gatesim      24 of 24 items passed, 1905 s
   PASS  mutants      2 of 2 items passed, 2223 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_final (not signed off): 29 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults

The die-area goal fails at the release bars as in every release, and the slew limit fails on the four pins that run final-9 found, which ``signoff/pending`` now lists; every other check passes, the frozen check, equivalence and the record check among them.
Release 1.4 is delivered with no configuration signed off at every target, for the die area, the base's utilization floor, the clock tree, the final revision's slew limit and metal revision 1's frozen and slew checks (``runs/unit-regions.rst``).
The hand-off views of release 1.4 were not written in this release.

Release 1.4.1 (run rel141-final)
================================

The final revision's release run is the sign-off command with ``--release`` on the layout of run final-10, in the same clean clone at commit 3844768, without a rebuild: ``signoff run signoff/sanaga_oam_final.toml -D build=build/final -D base=build/base --release -j 6 --out build/final/signoff/release``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  electrical   19 of 19 items passed, 977 s
   PASS  slack        45 of 45 items passed, 980 s
   PASS  lvs          11 of 11 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  gatesim      24 of 24 items passed, 2370 s
   PASS  mutants      2 of 2 items passed, 2874 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_final (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The die-area goal fails at the release bars as in every release, and every other check passes, the slew limit among them, which failed in release 1.4's release run.
Release 1.4.1 is delivered with no configuration signed off at every target, for the die area, the base's utilization floor, the clock tree, the grade's spare reach and metal revision 1's slew limit (``runs/release-1.4.1.rst``).

Release 1.4.2 (run rel142-final)
================================

The final revision's release run is the sign-off command with ``--release`` on the layout of run final-11, in the same clean clone at commit 34f537c, without a rebuild: ``signoff run signoff/sanaga_oam_final.toml -D build=build/final -D base=build/base --release -j 6 --out build/final/signoff/release``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  crossings    12 of 12 items passed, 195 s
   PASS  frozen       3 of 3 items passed, 256 s
   PASS  electrical   19 of 19 items passed, 1196 s
   PASS  slack        45 of 45 items passed, 1198 s
   PASS  lvs          11 of 11 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  gatesim      24 of 24 items passed, 2297 s
   PASS  mutants      2 of 2 items passed, 2918 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_final (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The die-area goal fails at the release bars as in every release, and every other check passes, the crossings of the mended bridge and the record check among them.
Release 1.4.2 is delivered with no configuration signed off at every target, for the die area, the base's utilization floor, the clock tree's skew and mean arrival, the final revision's spare reach and metal revision 1's slew limit (``runs/release-1.4.2.rst``).
