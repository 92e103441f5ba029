Release 1.0 (runs release-base and release-final)
=================================================

Release 1.0 holds both revisions.
Each release run is the sign-off command with ``--release`` on the layout of the revision's last whole ``make signoff`` run, without a rebuild: ``signoff run signoff/sanaga_oam.toml -D rev=base -D build=build/base --release -j 6`` and ``signoff run signoff/sanaga_oam_final.toml -D build=build/final -D base=build/base --release -j 6``.
At a release nothing may be open, so the pending die-area goal fails both.
Between run final-2 and the release run, a hand-off call rebuilt the final revision's layout once at the same settings and thread count; the flow's reports gave the same slack and overflow, and the release run's recorded figures matched final-2's.

Base revision (run release-base, layout of run signoff-10)
----------------------------------------------------------

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam-base (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Every other check passed, and the recorded figures of run signoff-10 were met within their 2%.

Final revision (run release-final, layout of run final-2)
---------------------------------------------------------

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_final (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every other check passed, the frozen check among them, and the recorded figures of run final-2 were met within their 2%.

Outcome
-------

Release 1.0 is delivered with both revisions not signed off at every target: the die-area goal fails at the release bars on both, and the base revision's utilization is under its floor.
Everything else that the sign-off command judges passes on both revisions, and the hand-off views of both are made by ``make handoff``.
