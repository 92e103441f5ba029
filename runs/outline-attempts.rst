Outline attempts (runs outline-current, outline-a, outline-b)
=============================================================

The base outline of 2,926 by 2,090 um came from one estimate, three columns with every channel at least 100 um.
The die-area goal of at most 4,646,000 um2 (2,550 by 1,822 um, the 1.4:1 outline that 53% gives) asks whether a smaller outline routes.
Two further outlines were tried, each from the measured channel loads, and judged at placement, trial global route and placed timing before any detailed route.
Each run is ``make grt place-timing`` with the settings below on the command line, at the commit that added the settings (the row of this record in ``runs/runs.rst``), with 7 threads (outline-a and outline-b with 4).

What limits the outline
-----------------------

Column C sets the height.
Each channel between two group tables holds the 75 used pins of two macro faces (port 0's data, mask and low address on one face, port 1's read data and low address on the other), and the egress and forwarding ports, about 37 a channel, cross the column there.
In the current outline the west mouths of column C route 122 to 142 tracks at 100.7 um and are at the edge of overflow in every run.
Column B sets the width of its middle channel: every signal between the two bands at mid-height (registers, arbiter, engine, the read addresses of lanes 4 to 7) passes it, 265 to 286 routed tracks, and it needs about 142 um.
The width is set by band 2, which must hold a switchover table of 455 um with its gaps (about 535 um), and by band 1, which holds the lanes.
With the height fixed by column C and band 2 fixed by the switchover tables, a 1.4:1 outline cannot shrink much without narrowing the channels that already run full.

Attempts
--------

.. list-table:: Outline attempts (trial global route on the placed layout; WNS at ss_100C_1v60 after placement)
   :header-rows: 1
   :widths: 14 22 12 10 12 14 16

   * - Run
     - Outline and arrangement
     - Die (mm2)
     - Util.
     - Overflow (mouths)
     - Placed WNS (ns)
     - Settings
   * - outline-current
     - 2,926 x 2,090 um, core 2,886 x 2,048; three columns, switchover tables in band 2, column B's side pins to band 1, middle channel of column B 142 um, outer 80 um
     - 6.115
     - 16.4%
     - 22 (10)
     - +0.411
     - ``COLUMN_B_FACES=west PLACE_DENSITY=0.35 B_MIDDLE_SHIFT=20.7 MOUTH_DEPTH=342``
   * - outline-a
     - 2,869 x 2,049 um, core 2,829 x 2,005; channels from measured demand, 80 to 115 um (column C 80 to 87 um); band 1 245 um, band 2 535 um
     - 5.879
     - 18.2%
     - 1,956 (160)
     - +0.270
     - outline-current's and ``DIE_WIDTH=2869 DIE_HEIGHT=2049 BAND1_SHARE=0.314 B_MIDDLE_SHIFT=13.8 MIN_CHANNEL=60``
   * - outline-b
     - 2,869 x 2,049 um; switchover tables moved to band 1 beside the lanes (band 1 546 um), band 2 narrowed to 234 um for the engine and update unit
     - 5.879
     - 18.5%
     - 4,428 (87)
     - -0.017
     - outline-a's and ``BAND1_SHARE=0.70 SWITCH_BAND=1``

Utilization is the plan's figure (standard cells over the core less the macros) of the placed layout.

Outline-a, channels from demand
-------------------------------

The channels were cut to 80 to 87 um in columns A and C and to 74, 115 and 74 um in column B, which lets the die shrink by 3.9% at 1.4:1.
The placed timing stayed within the 5% goal, but the trial route overflowed by 1,956 tracks, most of it in column B's middle channel and on its east mouth:

.. code-block:: text

   openings: B east y 1492-1565      156       104     162        31
   openings: B west y 967-1075      249       154     258        11
   openings: B east y 967-1075      305       154     314       111
   openings: C west y 981-1061      137       114     146         3
   openings: overflow at the mouths 160 tracks

Column B's middle channel carries 258 to 314 routed tracks, which need about 140 um, and column C's mouths are over their estimate at 80 um.
No channel has room to give, so this outline does not route.

.. image:: attempt-a.png
   :width: 480

Outline-b, switchover tables beside the lanes
---------------------------------------------

Moving both switchover tables into band 1 frees band 2 of its 455 um macros, so that band 1 grows to 546 um and band 2 shrinks to 234 um in the same smaller die.
The lanes, the parser and the software side then share band 1 with the tables, and band 2 holds only the engine and the update unit.
The trial route overflowed by 4,428 tracks, almost all vertical in band 2 beside column C:

.. code-block:: text

   (2000, 1000) vertical  1,553 tracks
   (1800, 1000) vertical    693 tracks
   (2000, 1200) vertical    587 tracks

The engine reaches all four group tables, whose side pins lie on column C's west face, and now both switchover tables across column B as well, through a band a third as wide as before.
The narrow band has too few vertical tracks for that fan-out, so this arrangement does not route either.

.. image:: attempt-b.png
   :width: 480

Outcome
-------

Neither smaller outline routes at the trial global route, so the base outline stays at 2,926 by 2,090 um for both revisions.
The die-area goal (6,115,340 um2 against at most 4,646,000) and the 53% utilization target (16.4 to 16.7%) stay open in ``signoff/pending`` with these three attempts as their record.
What limits both is the macros: 3.821 mm2 of SRAMs whose four faces all carry pins, beside 0.34 mm2 of standard cells, so the channels and bands that the pins and the traffic between the bands need are most of the free core.
