First sign-off runs of the final revision (runs final-1 and final-2)
====================================================================

Both runs are ``make signoff-revision REV=final SIGNOFF_FLAGS=--record`` at 8 threads from a clean build folder, on the sources that ``make sources REV=final`` writes (the base with ``eco/final-rtl.patch`` and ``eco/final-bench.patch`` applied).
The layout copies the base's pin shapes from the routed layout of run signoff-10, uses the same macro places, and starts its placement from the base's register places.

Layout
------

The final revision synthesizes to 18,165 cells against the base's 16,301 (11% more, where the specification estimated 8%), and its utilization is 17.9%, under its 58% ceiling.
The global route leaves 48 tracks of overflow, all at the corner of column B's top channel under SW0, where the traffic leaving the channel eastward passes below the switchover table:

.. code-block:: text

   [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
   openings: B east y 1533-1613      166       114     166        23
   openings: overflow at the mouths 24 tracks
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed slow setup WNS   1.273 TNS     0.000   hold WNS   0.364 TNS     0.000
   eco: routed fast setup WNS   3.616 TNS     0.000   hold WNS   0.076 TNS     0.000

Placed without the base's register places, the same netlist left 224 tracks there, and the lanes of column B came to lie on both sides of the column.
Changes of the macro places or the channel widths would move the base's pins and places, which the final revision must keep, and the settings that leave them alone (blockages beside the mouths, the density, the pin-face strips) moved the count only within the spread of small placement changes.
Detailed routing ends with no violation, so the overflow stays listed as a weakness of the final revision's layout and not as a sign-off miss.

Run final-1
-----------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 134 s
   FAIL  mutants      1 of 2 items passed, 1331 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL sanaga_oam_final (not signed off): 28 passed; failed: mutants; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check holds the ports, the pin shapes and the outline equal to the base's routed layout, and the floorplan check holds the 14 macro places equal to the base's.
Every other check passed, and the own checks passed: scan shift through the 16 chains, the four-state reset test, port skew in both modes, utilization 17.9% against the 58% ceiling, and the floorplan check with the base comparison.

Six mutants of the draw survived.
One of them (``fault_end`` with its condition term stuck at 1) changes nothing that the ports can see, because the fault age is 0 whenever no condition is in force.
The others sit in the base's units (an interval code's decode in the lane and its counter in the time base, a register of the register block that is never reset, the lookup queue's full flag, and the arbiter's grant with only lane 7 left), where the final bench had no check that reaches them.
The bench gained such checks before run final-2, without changing the design or the draw.

Run final-2
-----------

Run final-2 is the same command at commit 6dcb990, with two more checks in the bench: loss of continuity at the 10 ms interval code in the random runs, and lane 7 served within the arbiter's bound of ``NUM_LANES`` + 2 cycles while lanes 0 to 6 flood it, in the provision run.
The layout is the same as final-1's, since only the bench changed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  frozen       3 of 3 items passed
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN sanaga_oam_final (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The mutants now reach 26 of 30 (86.7%, bar 85%) and 16 of 20 in control logic (80%, bar 70%).
Of the four survivors, two cannot be told apart from the ports: ``fault_end`` with its condition term stuck at 1, and the lookup queue's full flag with ``head_valid`` stuck at 1, which a k-induction proof of the queue alone showed equal to the real flag after reset.
The other two need a run far longer than the bench allows (the decode of the 10-minute interval code, which the real design leaves at 0 for 75 million cycles) or a clock stopped in reset (a register of the register block without its reset, which the reset synchronizer's two stages always clear).

.. list-table:: Figures of run final-2
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +1.111 ns (``shift`` at ss), +1.420 ns in ``func`` at ss
   * - Hold slack, worst (ff_n40C_1v95)
     - +0.061 ns
   * - Static IR drop
     - 7.62 mV (0.42%)
   * - Synthesized cells
     - 18,165
   * - Utilization (own check)
     - 17.9%, under the 58% ceiling
   * - Coverage, lines and branches
     - 99.8%, 99.0%
   * - Mutants, all and control
     - 86.7%, 80.0%
   * - Switch time (LOC, and LKR as the bench measures it)
     - 12,487 us and 21 us
   * - Power on the workload
     - 231.8 mW

The own checks passed as in final-1.
The final revision therefore meets every target but the die-area goal, and it is not signed off while that goal stays open.
