Slew repair attempts after signoff-4
====================================

Signoff-4 left 14 pins over the 0.75 ns slew limit at ss_100C_1v60, all on long nets to the end macros' outer faces.
Four changes were tried on the same RTL, and none was better, so the flow stays as it was for signoff-4.
The worst nets run from buffers below SW0 round the macro into the 40 um strip above it, where port 0 of SW0 faces the core edge.

Run signoff-5: a 30% slew margin and a 10% load margin in every repair stage
-----------------------------------------------------------------------------

The layout was rebuilt from commit 698d090 with ``SLEW_MARGIN = 30`` and ``CAP_MARGIN = 10`` added to the flow settings, and the sign-off command run whole on it; it gave SIGNOFF FAIL with 25 checks passed.

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 26 pins over; worst load_slew14396/A 2.157 ns (at most 0.75), load_slew14395/X 1.554 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew14395/X 378 fF (at most 353.4)
   FAIL  slack        44 of 45 items passed
           fail setup/shift/ss_100C_1v60: -0.15233 ns (at least 0), scan_en to ANTENNA_74/DIODE; 3 of 21059 endpoints miss

The extra buffering before routing lengthened the routes instead of shortening them: the routed setup slack at the slow corner fell from +0.965 to -0.963 ns before the ECO, and one repair buffer ended up driving 378 fF.

Second attempt: the ECO alone, with a 20% slew margin and wires of at most 500 um
---------------------------------------------------------------------------------

The ECO added 812 cells and routed 1,904 nets again, and its own count of slew violations rose from 4 to 24, so no sign-off run was made on it.

.. table:: Slew attempts

   ====================  =========  ===============  ==============
   Attempt               Pins over  Worst slew (ns)  Setup, ss (ns)
   ====================  =========  ===============  ==============
   signoff-4             14         0.874            +0.903
   signoff-5             26         2.157            -0.152 (shift)
   ECO margin and wires  24 (ECO)   not run          +0.063 (ECO)
   ====================  =========  ===============  ==============

Third attempt: switchover tables turned back, port 0 facing the band
----------------------------------------------------------------------

SW0 and SW1 were turned so that their write ports face band 2, as the plan first had them, and their read ports face the core edge, where the 40 um strips now hold rows for the capture registers.
The layout was built in its own folder and checked with ``signoff run --only lock,parasitics,electrical,slack,clocks,macros``:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 14 pins over; worst load_slew13431/A 0.9012 ns (at most 0.75), antbuf13653/A 0.879 ns (at most 0.75)
   PASS  slack        45 of 45 items passed

The count stayed at 14 and the worst pin grew to 0.901 ns, so the tables keep the signoff-4 orientation.

Fourth attempt: write registers fenced beside the outer faces
-------------------------------------------------------------

Each end macro whose write port faces a core-edge strip had its wrapper's write registers (22 to 54 of them) fenced into that strip, in place of the strip's soft blockage, so that the nets from those registers to the pins stay short.
The nets from the engine and the lanes to the registers then ran the long way instead, and the routed layout was far worse before the ECO:

.. code-block:: text

   eco: routed slew violations 173, capacitance violations 25
   eco: routed slow setup WNS  -2.205 TNS   -13.292   hold WNS   0.229 TNS     0.000
   eco: eco slew violations 123, capacitance violations 4
   eco: eco    slow setup WNS  -1.608 TNS    -7.175   hold WNS   0.252 TNS     0.000

No sign-off run was made on it, and the fences were taken out again.

The miss stays in ``signoff/pending`` with the signoff-4 figure, as a target that four attempts have missed.
Its cause is the long way round SW0 from the engine to the switchover table's north face; a change that shortens that way, such as a wider gap beside SW0 for the wires, is the next thing to try.

The fifth change, a wider band 2 with room on both sides of each switchover table, cleared every slew miss (runs signoff-8 and signoff-9).
