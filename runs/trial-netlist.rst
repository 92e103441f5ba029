Trial netlist (run trial-1)
===========================

The first full-size netlist was synthesized with ``NUM_LANES`` at 8 and placed on the planned floorplan, a 2,920 by 2,085 um die with three macro columns.
Commands: ``make place grt``, then ``make place-timing utilization floorplan-check early equivalence``, at commit 90b09de with 8 threads.

Size
----

Synthesis gave 18,516 cells, 8,044 of them registers, and 0.238 mm2 of standard cells beside 3.821 mm2 of macros.
The plan estimated about 85,000 cells.
``NUM_LANES`` is already at its maximum of 8, so no setting of it comes nearer the estimate, and the design is reported as it is, about 22% of the planned cell count.
Each lane is about 1,850 cells, and the engine, arbiter, update unit, registers, parser and time base together about 5,700.
The tables hold all per-path and per-group state, which is why the logic is small beside the macros.

Utilization
-----------

.. code-block:: text

   utilization: die 2920.0 x 2085.0 um, core 5.882 mm2, macros 3.821 mm2, free 2.061 mm2
   utilization: 52022 standard cells of 0.377 mm2, taps 0.030 mm2
   utilization: 18.3% of the core less the macros (target 53%); 71.4% with the macros counted
   utilization: 53% would give a die of 2567 x 1834 um

A 2,567 by 1,834 um die cannot hold a column of four 416.5 um macros with the 100 um channels that the first review asked for (about 2,000 um with margins).
The smallest outline that the three-column arrangement allows is about 2,865 by 2,047 um, which gives about 20%.
The 53% target therefore stays open, and the outline is fixed at RTL freeze.

Timing and routing
------------------

Placed setup slack at ss_100C_1v60 is +0.004 ns with no failing endpoint, within the 5% of the period asked for at this stage.
The trial global route left 3,274 tracks of overflow, 420 of them at the channel mouths:

.. code-block:: text

   openings: mouth            estimate  capacity  routed  overflow
   openings: B west y 1512-1627      215       163     255         9
   openings: B west y 981-1096       338       163     384       339
   openings: B east y 981-1096       284       163     310        35
   openings: B west y 457-564        186       154     230         9
   openings: overflow at the mouths 420 tracks

The second column's channels carry every signal between band 1 (parser, lanes 0 to 3, bridge and registers) and band 2 (lanes 4 to 7, arbiter, engine and update unit).
The largest groups were the four lanes' 49-bit event records, the 44-bit frame record, and eight separate 32-bit path read-data buses converging on the registers.
Most of those bits carry nothing that the receiver reads.
The next change narrows the records to the fields that are used and merges the read data into one bus.

Other checks
------------

``make floorplan-check`` passed (14 macros, 9 channels of at least 100 um, mouths covered, no cell in a halo, engine cells 608 of 809 in the engine's area, pins on their edges, 8,044 flops in 16 chains with the ``hclk`` domain alone in chain 15, ``scan_en`` tree at most 130 loads a net).
``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing.
The equivalence check proved the synthesized netlist equal to the RTL.
