Sign-off of the base revision on the settled outline (run signoff-10)
======================================================================

Run signoff-10 is ``make signoff-revision REV=base SIGNOFF_FLAGS=--record`` at 8 threads, from a clean build folder, on the layout that came out of the overflow work (run record of the global-route overflow).
Its scripts and settings are those of commit 9ac187d; the later commits of the same session change only the final revision, CI and documents.
It rebuilt the layout to GDS, ran the sign-off command whole with ``--record``, and then the project's own checks.

Verdict
-------

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sanaga_oam-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the die-area goal, 6,115,340 um2 against at most 4,646,000, which ``signoff/pending`` lists with the three outline attempts.
Every other check passed: bench, coverage, mutants, gate simulation, equivalence, structure, crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC and exceptions.
The base revision is therefore not signed off at every target: the die area and the utilization floor are missed.

Figures
-------

.. list-table:: Figures of run signoff-10 (from the report of the sign-off command)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-10
     - signoff-9
   * - Setup slack, worst over modes and corners
     - +0.892 ns (``shift`` at ss)
     - +0.900 ns
   * - Setup slack, mode ``func`` at ss_100C_1v60
     - +1.072 ns
     - not recorded
   * - Hold slack, worst (ff_n40C_1v95)
     - +0.092 ns
     - +0.098 ns
   * - Static IR drop
     - 7.58 mV (0.42%)
     - 7.5 mV (0.42%)
   * - Global-route overflow before detailed routing
     - 0
     - 2,872
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Standard-cell area (sign-off command)
     - 0.323 mm2
     - 0.316 mm2
   * - Wire length
     - 2.787 m
     - 2.428 m
   * - Power on the workload
     - 231.3 mW (189.0 mW of it the SRAMs)
     - 229.1 mW

The wire is 15% longer than signoff-9's, because the cells are spread at 35% and kept out of the channels and off the pin faces.

Own checks
----------

.. code-block:: text

   scan shift: PASS
   reset x: PASS
   port skew: PASS in mode func
   port skew: PASS in mode shift
   utilization: 17.0% of the core less the macros (target 53%); 70.7% with the macros counted
   utilization: FAIL, 17.0% is under the target of 53%
   listed: utilization fails and stands in signoff/pending
   check: all passed

The utilization check now judges the base against its 53% floor and fails, as listed; the floorplan check, which holds channels to the measured 75 um minimum and the pins, macros, keep-outs and chains to the plan, passes on the final layout.
Before this run the utilization check was seen to pass with a floor of 10% and fail with a ceiling of 10% on the same layout, and the floorplan check's base comparison was seen to fail on a copy of the base DEF with one macro moved by 6.9 um.
