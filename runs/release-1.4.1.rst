Slew bounds, metal revision 1 and the register unit's spares (release 1.4.1)
=============================================================================

Release 1.4 (commit 2c74048) held each unit's registers to its region, but its runs left misses that came from the release's own changes: four pins of the final revision over the 0.75 ns slew limit (run final-9), metal revision 1 with two ``met3``-to-``met4`` vias gone and 19 pins over the slew limit (run metal-3), and one register of the grade 218 um from the nearest spare cluster (run grade-9).
Release 1.4.1 removes the first two at their causes, brings metal revision 1's misses down to one weak gate's net, and keeps the unit regions, the spares plan and the mapping of metal revision 1 as they were.

Changes
-------

.. list-table:: Changes of release 1.4.1, each with the cause it answers
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - The clock tree's two steps, each early spine's driver to a weaker inverter and each SRAM clock pin's tap to a weaker buffer or delay buffer, pass over a cell that leaves any pin it drives, or any SRAM clock pin below it, over 0.5 ns at the placement's estimate (``CLOCK_STEP_SLEW``)
     - In run final-9, PB5's port-1 clock pin behind a ``clkdlybuf4s18_2`` read 0.756 ns routed (0.698 ns at the estimate); a trial layout of the grade, with the tap's bound alone, stepped the south spine of band 2 to an inverter whose balancing buffers read 0.836 ns routed
   * - The routed layout's ECO repairs slew to 15% under each limit (``ECO_SLEW_MARGIN``) and runs whenever a pin stands within that margin
     - The sign-off command's extraction reads some nets' capacitance above the flow's: over the final revision's nets the ratio has a median of 0.94, a 99th percentile of 1.16 and a highest of 1.65, and in a trial layout a pin that the flow's extraction put 9% under the limit read 0.783 ns at sign-off
   * - Two spare clusters of the register unit before the cover: one at the centroid of the cells that drive the read-data registers' inputs within 100 um of them, one at that of the cells that drive all the unit's registers (``SPARE_UNIT_CLUSTERS``)
     - Metal revision 1's read group took a cluster 55.8 um from the centre of its sources in run metal-3, and the weak gates that drive its terms broke the slew limit over the new wire
   * - Once every cluster is placed, the cover runs again for the registers that the keep-outs left beyond 190 um, three rounds at most
     - The grade's SW0 read-address registers stood 218 um from the nearest cluster in run grade-9 (review finding U6); see the result below, where it does not reach them
   * - The metal ECO keeps the wiring of every net that only gains pins, and the router joins the new pins to it; where such a net has wiring on ``met4``, the router may use ``met4``, which obstructions cover but for 1 um round the touched nets' own shapes there (0.5 um on ``via3``)
     - The stage rerouted every touched net on ``met1`` to ``met3``, which took off the ``met3``-to-``met4`` vias of the clock leaf net and the reset net that the flag's flop joins, and brought weak gates' nets back longer than before

Attempts
--------

Each trial below was a layout flow from a working copy of the scripts at 8 threads, judged with the sign-off command's ``electrical`` and ``slack`` checks (``--only``) and, for metal revision 1, its ``frozen`` check; the metal attempts ran the metal ECO stage on run final-9's routed layout, drive-1 on slew-5's.

.. list-table:: Trial layouts
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - Change
     - Result
   * - slew-1
     - The SRAM tap's slew bound, and the ECO's slew margin at 5%
     - Base and grade with no slew miss; the final revision with two pins at 0.783 ns, which the ECO's extraction had put at least 9% under the limit; its mean register arrival 2.970 ns
   * - slew-2
     - As slew-1, the register unit's two clusters at the k-means centres of all the cells that drive its registers' inputs
     - One centre landed in band 1, among the drivers of the unit's inputs from the lanes there, and metal revision 1's groups took clusters 88 and 126 um from the centres of their sources; the grade's balancing buffers of the south spine of band 2 read 0.836 ns, 26 pins over the limit
   * - slew-3
     - As slew-2, the k-means taken over the drivers within 100 um of the unit's region
     - The centres stood inside the register box, between the logic on its faces, and the read group's cluster 75 um from the centre of its sources
   * - slew-4
     - As slew-3, the spine step under the slew bound too, and the ECO's margin at 15%
     - No slew miss in the final revision or the grade; the grade missed reset recovery in mode ``shift`` by 0.388 ns
   * - slew-5 (the release)
     - As slew-4, the register unit's clusters at the centroid of the read-data registers' drivers and at that of all its registers' drivers
     - No slew miss in the base, the final revision or the grade, and every setup and hold positive; metal revision 1 passes the frozen check, with 7 pins over the slew limit at ss
   * - slew-6
     - As slew-5, the post-tree repair's setup margin at 0.3 ns instead of 0.6 ns, in the final revision
     - Overflow after the tree 1,043 tracks against 1,087: the margin is not what fills column B's middle channel
   * - slew-7
     - As slew-5, ``inv_12`` and ``inv_6`` between the spine inverters' sizes, for finer steps under the slew bound
     - The grade's spines within 0.149 ns instead of 0.173 ns, but its overflow after the tree 4,399 tracks and its routed setup -0.268 ns in the ECO's reading
   * - slew-8
     - As slew-5, without the second cover, in the grade
     - The grade missed reset recovery in mode ``shift`` by 0.101 ns
   * - densest
     - The register unit's clusters at the densest 60 um groups of its logic, worked out on slew-3's placement and not built
     - The densest groups lie at the north-west and the south-east of the register box, about 60 um from the centre of the read group's sources

.. list-table:: Metal ECO attempts
   :header-rows: 1
   :widths: 12 44 44

   * - Attempt
     - Change
     - Result
   * - branch-1
     - Each net that only gains pins keeps its wiring as an obstruction, and a branch net joins the new pins to the old pin nearest them
     - The old pins were walled in by their own net's access; the router broke spacing to reach them, and the final report's extraction found 7 nets touching others
   * - branch-2
     - As branch-1, the net's own shapes freed within 1 um of the old pin on every layer
     - Another touched net was routed over a freed shape: the final report's extraction found 2 nets touching
   * - branch-3
     - As branch-1, the nets routed whole first and the branches in a second pass
     - The branches' new pins were walled in by the first pass's wires: 2 nets touching
   * - join-1
     - The net keeps its wiring and the router joins the new pins to it, on ``met1`` to ``met3``
     - Clean routing, but the clock leaf and the reset net kept only 64 of 122 and 52 of 134 wire segments and lost their ``met3``-to-``met4`` vias
   * - join-2 (the release)
     - As join-1, with ``met4`` open to the router under obstructions everywhere but round the touched nets' own shapes
     - All held-layer shapes kept and none added: the frozen check passes on ``met4`` and ``via3``; with ``met1`` to ``met5`` open and no obstructions, the router kept every shape but added ``met4`` wires and ``met3``-to-``met4`` vias on 7 nets
   * - drive-1
     - The group's cluster chosen by the worst driver resistance times load over its sources, in place of the nearest to their centre
     - The flag group moved by column B, 137 um from the ``STATUS`` index, and the drop-step flops' longer wires took the misses to 28 pins, up to 1.43 ns

Result
------

RESULT_PLACEHOLDER
