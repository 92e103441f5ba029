Slew bounds, metal revision 1 and the register unit's spares (release 1.4.1)
=============================================================================

Release 1.4 (commit 2c74048) held each unit's registers to its region, but its runs left misses that came from the release's own changes: four pins of the final revision over the 0.75 ns slew limit (run final-9), metal revision 1 with two ``met3``-to-``met4`` vias gone and 19 pins over the slew limit (run metal-3), and one register of the grade 218 um from the nearest spare cluster (run grade-9).
Release 1.4.1 removes the slew misses of the three layouts and metal revision 1's frozen miss at their causes, and brings metal revision 1's slew misses from 19 pins to 7 on the nets of two weak gates. The unit regions, the spares plan and the mapping of metal revision 1 stay as they were.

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
     - The sign-off command's extraction reads some nets' capacitance above the flow's: over the final revision's nets the ratio has a median of 0.94, a 99th percentile of 1.16 and a highest of 1.65, and in a trial layout a pin that the flow's extraction put at least 9% under the limit read 0.783 ns at sign-off
   * - Two spare clusters of the register unit before the cover: one at the centroid of the cells that drive the read-data registers' inputs within 100 um of them, one at that of the cells that drive all the unit's registers (``SPARE_UNIT_CLUSTERS``)
     - Metal revision 1's read group took a cluster 55.8 um from the centre of its sources in run metal-3, and the weak gates that drive its terms broke the slew limit over the new wire
   * - Once every cluster is placed, the cover runs again for the registers that the keep-outs left beyond 190 um, three rounds at most
     - The grade's SW0 read-address registers stood 218 um from the nearest cluster in run grade-9 (review finding U6). The result below shows that it does not reach them
   * - The metal ECO keeps the wiring of every net that only gains pins, and the router joins the new pins to it; where such a net has wiring on ``met4``, the router may use ``met4``, which obstructions cover but for 1 um round the touched nets' own shapes there (0.5 um on ``via3``)
     - The stage rerouted every touched net on ``met1`` to ``met3``, which took off the ``met3``-to-``met4`` vias of the clock leaf net and the reset net that the flag's flop joins, and brought weak gates' nets back longer than before

Attempts
--------

Each trial below was a layout flow from a working copy of the scripts at 8 threads, judged with the sign-off command's ``electrical`` and ``slack`` checks (``--only``) and, for metal revision 1, its ``frozen`` check. The metal attempts ran the metal ECO stage on run final-9's routed layout, and drive-1 on slew-5's.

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

Runs signoff-18, final-10, grade-10 and metal-4 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit 3844768.
A first such run at commit 28daab1 was stopped after the grade: the floorplan check had stopped with an error on the grade's layout, where antenna repair hangs a load buffer with an open output (``antload60``) on a net of ``scan_en``'s tree, and the check's trace of that tree took the open output for a net; commit 3844768 ends the trace there, and changes nothing that a layout reads.
The layouts of both runs and of trial slew-5 are the same, since the flow repeats exactly at 8 threads.

.. code-block:: text

   SIGNOFF OPEN sanaga_oam-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   listed: clock-tree-check fails and stands in signoff/pending
   listed: utilization fails and stands in signoff/pending
   SIGNOFF OPEN sanaga_oam_final (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   listed: clock-tree-check-final fails and stands in signoff/pending
   SIGNOFF OPEN sanaga_oam_125 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   listed: clock-tree-check-grade fails and stands in signoff/pending
   spare check: FAIL register u_engine.g_switch_bank\[0\].u_bank.rd_addr_q\[6\]$_DFF_P_ lies 213.5 um from the nearest cluster
   listed: spare-check-grade fails and stands in signoff/pending
   PASS  frozen       8 of 8 items passed, 229 s
   OPEN  electrical   15 of 19 items passed, 1013 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst spare15_inva/A 1.43 ns (at most 0.75)
   SIGNOFF OPEN sanaga_oam_final_m1 (not signed off): 28 passed; open: electrical, goals; not applicable: rebuilt, levels, faults, record
   listed: clock-tree-check-final_m1 fails and stands in signoff/pending

.. list-table:: Figures against release 1.4 (release 1.4.1 / release 1.4)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Base
     - Final
     - Grade
   * - Setup at ss, func / shift (ns)
     - +1.219 / +1.178 (+0.695 / +0.967)
     - +0.629 / +0.712 (+1.016 / +0.539)
     - +0.285 / +0.153 (+0.216 / +0.340)
   * - Setup at tt, func (ns)
     - +3.037 (+2.896)
     - +3.081 (+3.041)
     - +1.946 (+1.756)
   * - Setup at ff, func (ns)
     - +3.435 (+3.390)
     - +3.402 (+3.527)
     - +2.445 (+2.362)
   * - Hold at ss / tt / ff (ns)
     - +0.453 / +0.221 / +0.110 (+0.411 / +0.222 / +0.112)
     - +0.358 / +0.197 / +0.102 (+0.435 / +0.211 / +0.110)
     - +0.300 / +0.148 / +0.086 (+0.426 / +0.195 / +0.097)
   * - Pins over the slew limit
     - 0 (0)
     - 0 (4)
     - 0 (0)
   * - clk mean register arrival at ss (ns)
     - 2.95 (2.97)
     - 2.97 (3.03)
     - 3.03 (3.09)
   * - clk skew at ss, own check (ns)
     - 0.490 (0.385)
     - 0.363 (0.498)
     - 0.569 (0.465)
   * - SRAM clock pins from the mean at ss (ns)
     - 0.164 (0.125)
     - 0.223 (0.232)
     - 0.331 (0.275)
   * - Global-route overflow after the tree (tracks)
     - 331 (52)
     - 1,087 (1,407)
     - 2,575 (2,377)
   * - Clock power / total on the workload at tt (mW)
     - 22.1 / 236.8 (22.3 / 237.1)
     - 23.4 / 241.2 (23.3 / 240.9)
     - 27.1 / 288.3 (27.6 / 288.8)
   * - Spare clusters and farthest register (um)
     - 36, 184.8 (36, 190.0)
     - 40, 183.0 (40, 187.0)
     - 44, 213.5 (41, 218.0)

The worst path of the base is the reset's recovery in both modes: from the synchronizer to the time base's ``eighth_count[4]`` in mode ``func`` (+1.219 ns) and from ``rst_n`` through the bypass in mode ``shift`` (+1.178 ns); release 1.4's arbiter path, +0.695 ns there, is no longer the worst.
The final revision's worst is the arbiter's round-robin search from ``u_arb.held[2]`` to ``u_arb.engine_event[3]`` in mode ``func`` (+0.629 ns), and the grade's the engine's evaluation from ``u_engine.hit_1_5`` to ``u_engine.result_6[28]`` in mode ``func`` (+0.285 ns) and the reset's recovery from ``rst_n`` in mode ``shift`` (+0.153 ns).
That last path runs from the bypass at the core's centre through 13 buffers, 3.7 ns, to lane 0's lookup queue (20 buffers and 4.2 ns in trial slew-4), and its margin moved between -0.388 ns (slew-4) and +0.153 ns from one trial layout of this release to the next: it is the grade's weakest point, listed in the README, and a reset tree built for the distance is its fix.

The slew bound leaves the spine drivers coarser steps: the grade's spines stand up to 0.17 ns apart after the step (0.11 ns in release 1.4), so the grade's skew and its SRAM pins' spread grew, while the final revision's skew fell and its mean arrival came within 3.0 ns.
Overflow after the tree stays round column B's middle channel: 278 of the base's 331 tracks, 938 of the final revision's 1,087 and 2,350 of the grade's 2,575 lie in column B between 900 and 1,200 um up the die, and the channel holds 371, 198 and 464 cells, nearly all of them repeaters of the repairs. A smaller setup margin for the repair after the tree (slew-6) changed the final revision's overflow by 4%.

Metal revision 1 again
----------------------

``make metal REV=final_m1`` made metal revision 1 again on the routed layout of run final-10 with the same mapping rules.
The net-function search found the terms again (the ``STATUS`` index now has two nets, ``_02240_`` and the output of a buffer on it, ``net7319``, and the stage took the first), and the groups took these clusters:

.. list-table:: Spares taken by metal revision 1 (``metal_eco.rpt``)
   :header-rows: 1
   :widths: 14 20 66

   * - Group
     - Cluster
     - Gates
   * - read
     - ``spare14``, 17.5 um from the centre of its sources, the register unit's read-data cluster
     - ``read_data_n``, ``read_bit1``, ``status_write_n``, ``status_csr``, ``status_select_n``, ``status_select``, ``clear_n``
   * - flag
     - ``spare15``, 35.1 um from the centre of its sources, the register unit's own cluster
     - ``status_n``, ``drops_low``, ``drops_high_n``, ``hold_n``, ``seen_next``, the flag ``drop_seen`` on the spare flop, ``seen_n``

The stage routed 30 nets with every other signal net held as an obstruction: 11 nets that only gained pins kept their wiring and were joined, and 19 were routed whole; two of the joined nets, ``u_regs.drop_step[3]`` and the clock leaf of the flag's flop, had ``met4`` wiring, so the router took ``met1`` to ``met4`` with 42 obstructions over ``met4`` and ``via3`` round those nets' own shapes.
``scripts/gds_layer_diff.py`` found ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3`` changed and ``via3``, ``met4``, ``via4`` and ``met5`` equal, as the specification plans:

.. code-block:: text

   gds layer diff: mcon      67/44  changed         1.156 um2
   gds layer diff: met1      68/20  changed        35.586 um2
   gds layer diff: via       68/44  changed         1.980 um2
   gds layer diff: met2      69/20  changed       131.642 um2
   gds layer diff: via2      69/44  changed         2.840 um2
   gds layer diff: met3      70/20  changed       235.522 um2
   gds layer diff: via3      70/44  same            0.000 um2
   gds layer diff: met4      71/20  same            0.000 um2
   gds layer diff: via4      71/44  same            0.000 um2
   gds layer diff: met5      72/20  same            0.000 um2

.. list-table:: Timing of the changed paths, final-10 against metal-4 (ss setup, ff hold, mode func, read with the project's constraints on each run's sign-off parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint
     - Final-10
     - Metal-4
     - Change
   * - ``u_regs.ack_rdata[1]`` D, setup
     - +2.418
     - +1.953
     - -0.465
   * - ``u_regs.ack_rdata[1]`` D, hold
     - +0.466
     - +0.398
     - -0.068
   * - ``u_regs.drop_seen`` (``spare15_dff``) D, setup
     - none
     - +3.560
     - new
   * - ``u_regs.drop_seen`` D, hold
     - none
     - +0.270
     - new
   * - ``u_regs.drop_seen`` reset, recovery (ss) and removal (ff)
     - none
     - +2.730, +1.832
     - new
   * - ``u_regs.ack_rdata[0]`` D, setup (a neighbour, not changed)
     - +2.399
     - +2.399
     - 0.000

.. image:: metal-revision-1-1.4.1.png
   :width: 560

The picture shows the wiring of the 30 touched nets of metal revision 1 in magenta, old and new, over the cell density, with the two clusters in green, in a window of 450 by 420 um round the register unit.

The flag group's ``status_n`` inverter takes the ``STATUS`` index from a ``nor2_1`` about 150 um from its cluster, and that net's three pins read 1.43 ns at ss against the 0.75 ns limit; the other four pins over are on the CSR term's net, whose ``nor3_1`` reaches the read group's cluster at 0.77 ns. The mapping puts the inverter in the flag group with the drop-step terms, 200 um from the index in this layout, and stays as it is (``signoff/pending``).

What stays open
---------------

- Metal revision 1's 7 pins over the slew limit at ss (3 at tt), for the mapping's grouping above.
- Global-route overflow after the tree in every configuration (table above), for the cause given in ``runs/unit-regions.rst``.
- The clock skew over 0.25 ns in every configuration, the grade's mean register arrival (3.025 ns) and one SRAM pin of the grade 0.331 ns from the mean, for the coarser spine steps under the slew bound.
- The grade's spare reach: one register in the gap between column B and SW0 stands 213.5 um from the nearest cluster, and the second cover's three clusters for it add nothing there.
- The grade's reset recovery in mode ``shift``, whose margin moves with the layout.
