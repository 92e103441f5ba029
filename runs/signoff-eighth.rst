Band 2 widened (runs signoff-8 and signoff-9)
=============================================

After four attempts that left 14 pins over the slew limit, the long way round SW0 was made shorter by giving band 2 more of the width between the columns.
The outline, the columns and the pins on the west and east edges stay where they were.

Run signoff-8: band 2 at 64%
----------------------------

``BAND1_SHARE`` went from 0.42 to 0.36, which made band 1 301.1 um and band 2 535.2 um wide, with 20 um west and 60 um east of each switchover table.
Commit 18c8b55, with the sign-off command run whole and ``--record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   FAIL  placement    3 of 4 items passed
           fail taps: 2 cells lie on a well with no tap cell (LEF class CORE WELLTAP): load_slew11774 at (1695.56, 51.68), rebuffer12480 at (1696.02, 484.16)
   SIGNOFF FAIL sanaga_oam-base (not signed off): 28 passed; failed: placement

Every slew miss was gone, but repair had put two buffers into the 20 um gap west of SW1, whose rows inside the two 8 um halos are too short for taps.
A build with the tables against column B (no west gap) was tried next and was abandoned: the router left 37 shorts between nets there, which extraction reported as faults.

Run signoff-9: 34 um west of each switchover table
--------------------------------------------------

With ``SWITCH_WEST_GAP = 34`` the rows west of the tables keep 18 um inside the halos and take taps, and 46 um stay on the east.
Commit a58d38a, with the sign-off command run whole and ``--record``, and the own scripts after it:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sanaga_oam-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   scan shift: PASS
   reset x: PASS
   port skew: PASS in mode func
   port skew: PASS in mode shift
   utilization: PASS, 16.7% is within the limit of 58%

The base revision is signed off by this run.
The record check had nothing to compare, because the run wrote ``runs/signoff.csv``; the next run compares against it.

.. table:: Before and after

   ============================  ==========  ==========  ==========
   Figure                        signoff-6   signoff-8   signoff-9
   ============================  ==========  ==========  ==========
   Slew pins over (ss)           14          0           0
   Cells without a tap           0           2           0
   Setup slack, worst (ns)       +0.903      +0.538      +0.900
   Hold slack, worst (ns)        +0.100      +0.097      +0.098
   Port skew (ns)                0.242       0.297       0.276
   Power (mW), IR drop           230, 0.42%  230, 0.42%  229, 0.42%
   Global-route overflow         5,037       5,444       2,872
   Utilization (plan's measure)  16.5%       16.6%       16.7%
   ============================  ==========  ==========  ==========
