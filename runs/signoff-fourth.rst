Fourth sign-off run (run signoff-4)
===================================

``make signoff THREADS=8`` at commit 698d090, with the layout rebuilt from a clean build folder.
The layout took about 90 s and the sign-off command 13.5 minutes.
The verdict was SIGNOFF FAIL with 27 checks passed, electrical failing, and mutants and record open.

Changes since signoff-3
-----------------------

- The end macros stand 40 um from the core edge instead of 20, and the die grew from 2,920 by 2,085 um to 2,926 by 2,090 um to keep every channel at 100 um or more. At 20 um the rows beside the outer faces were too short for taps, so repair had no place for a buffer there. The gaps beside the switchover tables became soft blockages, because the taps under them broke detailed placement.
- The crossings are listed: the bridge's request and acknowledge (synchronizer), its held address, direction and data, and the held read data and response (qualified), the resets, and, in scan shift, the functional inputs that the tester holds.
- The unread inputs are listed with their reason: payload bytes that the block does not act on, ``ahb_htrans[0]`` and ``ahb_hwdata[15]``.
- ``egr_tlast`` is reset with the other egress controls, which the four-state reset test had found unknown after reset.
- A frame is counted when its lane takes it, and the bench's reset run now passes.

Results
-------

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  structure    7 of 7 items passed
           note: unread inputs that are listed: 28
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 14 pins over; worst load_slew13464/A 0.8736 ns (at most 0.75), load_slew13380/A 0.8671 ns (at most 0.75)
   PASS  slack        45 of 45 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 56.667 % (at least 85), 17 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL sanaga_oam-base (not signed off): 27 passed; failed: electrical; open: mutants, record

The slew misses moved from the macro pins to the inputs of repair buffers on the long nets to the end macros' outer faces, and fell from 28 pins at ss and 2 at typical to 14 at ss alone.
The own scripts passed: the scan shift through all 16 chains (6,717 flops), the four-state reset test, skew at the port registers (at most 0.265 ns at ss in mode ``func``), and utilization at 16.5%.

.. table:: Sign-off figures

   ==============================  ===========  ===========
   Figure                          signoff-3    signoff-4
   ==============================  ===========  ===========
   Synthesized cells               16,319       16,301
   Setup slack, worst (ns)         +1.110       +0.903
   Hold slack, worst (ns)          +0.108       +0.100
   Slew pins over (ss, tt)         28, 2        14, 0
   Router violations, DRC          0, 0         0, 0
   Crossings unlisted              2,325        0
   Port skew (ns)                  0.140        0.242
   Power (mW), IR drop             229, 0.43%   230, 0.42%
   Utilization (plan's measure)    16.6%        16.5%
   Coverage, lines and branches    passed       99.9%, 99.4%
   ==============================  ===========  ===========

The final netlist was also proved equal to the RTL by ``make equivalence-final``, with scan held off.
The same check on the signoff-3 netlist, made before ``egr_tlast`` got its reset, reported NOT-EQUIVALENT at ``egr_tlast``, which is the change that the RTL had made since.

The global route after the clock tree left 5,037 tracks of overflow, 72 of them at the channel mouths, and detailed routing still closed with no violation.
