Global-route overflow of the base layout (runs overflow-1 to overflow-4)
=========================================================================

Run signoff-9 went to detailed routing with 2,872 tracks of global-route overflow and routed clean.
Detailed routing now starts only from a global route without overflow, so the overflow was traced to its cause and removed.
The runs below are ``make grt place-timing`` (trial route on the placed layout) or ``make route-grt`` (the flow's global route after the clock tree, timing repair included), with the settings on the command line, at 7 or 8 threads.

Where it was
------------

The congestion report of signoff-9's global route, summed by region, put four fifths of the overflow in one place:

.. list-table:: Overflow of signoff-9's global route by region (5,287 tracks before repair)
   :header-rows: 1
   :widths: 50 20 30

   * - Region
     - Tracks
     - Direction
   * - Column B, middle channel (y 995 to 1096)
     - 4,310
     - horizontal
   * - Beside column B's side faces
     - 379
     - vertical
   * - Band 2
     - 341
     - vertical
   * - Band 1
     - 237
     - both
   * - Other channels
     - 20
     - both

The trial route of the same placement gave 4,483 tracks, 316 of them at the channel mouths, 306 at the two mouths of column B's middle channel.
Every signal between the bands crossed there, because the parser, the registers, the arbiter and the engine all sat at mid-height, and the placer had filled the channel's middle with the logic of lanes 4 to 7 and the registers, which joined both bands through the channel.
With column B's side pins facing band 2, the lanes of column B were split between the bands.

What changed it
---------------

.. list-table:: Overflow by change (tracks; trial route unless marked)
   :header-rows: 1
   :widths: 46 14 12 28

   * - Change
     - Overflow
     - Mouths
     - Placed WNS (ns)
   * - signoff-9's placement (column B facing band 2, density 0.60, mouths blocked 200 um deep)
     - 4,483
     - 316
     - not timed
   * - column B's side pins facing band 1 (``COLUMN_B_FACES=west``)
     - 2,932
     - 244
     - -0.563
   * - and channels blocked end to end (``MOUTH_DEPTH=342``)
     - 7,143
     - 523
     - +0.160
   * - cells spread at 35% instead (``PLACE_DENSITY=0.35``)
     - 1,906
     - 110
     - +0.031
   * - and column B's middle channel 27.6 um wider (``B_MIDDLE_SHIFT=13.8``)
     - 403
     - 5
     - +0.563
   * - and channels blocked end to end
     - 54
     - 19
     - +0.395
   * - with the middle channel 41.4 um wider (``B_MIDDLE_SHIFT=20.7``)
     - 22
     - 10
     - +0.411
   * - the same, flow global route after the tree and repair (overflow-1)
     - 19
     - 8
     - after the tree
   * - and met2 derated 0.30 instead of 0.35 (overflow-2)
     - 5
     - 3
     -
   * - and 60 um kept free along every pin face (``FACE_STRIP=60``) (overflow-3)
     - 3
     - 2
     -
   * - and nets routed without ranking by slack, met2 derated 0.25 (overflow-4, the base layout)
     - 0
     - 0
     - +0.910 after the ECO

Blocking the channels end to end hurt at first, while cells still packed at 60% round mid-height, and helped once they were spread.
Tried and not kept: halos of 10 um (26 tracks), column edges on the 6.9 um routing grid (27 with column A, B and C, 34 with column B alone), blockages beside the channel mouths (13 and 14), a wider gap west of the switchover tables (5 and 23), a 156 um middle channel (29), and not driving placement by timing (12 tracks, but -3.7 ns placed).
Below about 30 tracks the outcome of one change was within the spread that any small change of the placement gives, so the last steps were chosen by where the overflow stood and not by count alone.
A fence of the arbiter, the registers and the time base beside column B (``FENCE_MODULES``) spread them along the band and missed timing by 0.4 ns with 151 tracks of overflow.

The last tracks
---------------

The last single tracks stood on gcells beside the macro faces and at the corners of column B's middle channel, each one track over, with free tracks left in every case (``all have free tracks``).
The met2 derate of the global route stands for the vias that the cells' pins take, and it was also applied inside the halos beside the macro faces, where no cell stands; a derate of 0.25 instead of 0.35 gives back those tracks.
Routing the nets without ranking them by slack lets the router detour the last ones; timing after the route kept its margin.

Result
------

The base layout now goes to detailed routing with no overflow, and detailed routing ends with no violation:

.. code-block:: text

   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   openings: overflow at the mouths 0 tracks
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed slow setup WNS   0.910 TNS     0.000   hold WNS   0.411 TNS     0.000
   eco: routed fast setup WNS   3.576 TNS     0.000   hold WNS   0.093 TNS     0.000

(The first line is a pass of the router's own iterations, which end at zero; the flow's log has no ``GRT-9010`` line, which the router prints only for overflow that remains.)
The final revision, with about 11% more cells, is reported in its own run record.
