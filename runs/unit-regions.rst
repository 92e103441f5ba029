Unit regions (release 1.4)
==========================

Release 1.3 made every layout a new one: the spares come after global placement, but the revision byte's tie cells changed the netlist that placement starts from, and the placer put the units elsewhere.
The parser's gated record registers spread over 2,957 um, spine 2 north ended 0.34 ns later than spine 2 south, and the register unit's access bus and the read data of PB4 and PB5 crowded column B's top channel beside SW0.
Release 1.4 holds each unit's registers to a region of the floorplan (specification, Unit regions) and checks the result in every configuration.

Attempts
--------

Each attempt below was a layout flow from a working copy of the release's scripts, judged first at the trial global route before the clock tree and, where that was clean, after the clock tree.
Column B's mouths carried 268 and 279 nets in the middle channel and 41 tracks of overflow at the trial route in release 1.3's base, for 103 tracks after the tree.

.. list-table:: Attempts at the unit regions (overflow in global-route tracks, base unless named)
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Change
     - Trial route, at the mouths
     - After the tree
   * - regions-1
     - Every cell of a unit fenced in its region (registers by name, gates by a search from the registers), the channels open
     - 2,415
     - not run
   * - regions-2
     - As regions-1, the channels blocked end to end again, column B turned to face band 2 (``MY``)
     - 1,850
     - not run
   * - regions-3
     - As regions-2, each gate given to the unit whose register takes its result
     - 1,079
     - not run
   * - regions-4
     - As regions-3, the arbiter, the register unit and the time base in a region of two boxes either side of column B's middle channel
     - 939
     - not run
   * - regions-5
     - As regions-4, hard blockages inside column B's channels beyond 15 um from the macro faces
     - 888
     - not run
   * - regions-6
     - Registers alone held, each unit's in a box at 50% density at its region's centre, the logic left to the placer; column B as in release 1.3
     - 0
     - 24
   * - regions-7
     - As regions-6 with the central region of regions-4; the final revision and the grade
     - 4 (base)
     - 100, final 10,700, grade 4,406
   * - regions-8
     - As regions-7, the register unit in a region of its own in band 2, the arbiter and the time base free, the reset synchronizer fixed at the centre of the core, no seeding of the final revision from the base's places
     - 18 (base)
     - 133, final 376, grade 1,953
   * - regions-9
     - As regions-8, the register unit free as well
     - 10 (base)
     - 16 to 33, final 280 to 492, grade 481 to 3,195
   * - regions-10
     - As regions-8, the arbiter with the engine; or the arbiter and the time base with the register unit
     - not read
     - 793, final 5,588; or 3,449
   * - regions-11
     - As regions-8, the register unit in band 1 along column B
     - not read
     - 90, final 19,434
   * - regions-12
     - As regions-8, column B turned to face band 2
     - 936
     - 12,222

Holding every cell (regions-1 to regions-5) fixed the logic between two units to one side of column B.
The nets through column B's middle channel rose from about 270 to 430 to 660 at each mouth, while the nets that cross the column without a pin in it stayed at 288.
The extra nets were the repair's buffers on those crossings: a buffer in a channel ties its net to that channel, so the router can no longer spread the crossings over the three channels.
Holding the registers alone (regions-6) brought the trial route to no overflow, because the logic between units goes where the wires are shortest, as it did without regions.

After the tree the final revision and the grade overflowed where the base did not (regions-7).
The post-tree repair, which asks 0.6 ns of setup margin, found 1,456 endpoints under it in the final revision against 382 in release 1.3, and put most of its 1,900 buffers into column B's middle channel.
The worst were the reset's recovery paths from the synchronizer, which the placer had left 1,100 um from the centre of the core; fixed at the centre, as the grade already did, the final revision's post-tree repair found 276 endpoints.
The final revision also lost the base's arrangement in one way: with the register unit free, its registers stood in band 2 in the base and in band 1 in the final revision, so the register unit got a region of its own in band 2 (regions-8).
Holding the arbiter anywhere (regions-10) filled the middle channel with the buffers of both bands' events, and column B turned to face band 2 (regions-12) brought the write ports of lanes 4 to 7 into band 2 at the cost of their read addresses and overflowed everywhere.
The seeding of the final revision's registers from the base's places, which release 1.1 added to keep the base's arrangement, is gone: the regions do that now, and with the seed the final revision overflowed by 647 tracks against 376.

What limits the overflow is column B's middle channel: with the units held, the events, records, ticks and the access bus between the bands all cross column B near its middle, where the channel is 142 um tall, and the post-tree repair buffers them inside it.

Two more changes came from the runs.
Each SRAM clock pin's tap is stepped down to the weaker buffer or delay buffer that brings the pin nearest the registers' mean arrival, which left no SRAM pin of the base more than 0.15 ns from the mean in regions-8, against 0.19 ns before it.
The first sign-off of the release settings read three record inputs of lanes 4 and 5 in the final revision at 0.767 ns against the 0.75 ns slew limit, which the router's own extraction had met, so the repair after the global route now works 10% under the limit.

Result
------

Runs signoff-17, final-9, grade-9 and metal-3 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit 2c74048.

.. code-block:: text

   SIGNOFF OPEN sanaga_oam-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 545 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer12005/A 0.7649 ns (at most 0.75), g_lane[5].u_lane.u_bank.u_macro/clk1 0.7556 ns (at most 0.75)
   SIGNOFF FAIL sanaga_oam_final (not signed off): 28 passed; failed: electrical; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN sanaga_oam_125 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   check: regions      ok   5128 registers in 13 of 13 regions, 0 more than 10 um outside ()
   check: gates        ok   130 clock gates, widest spread 331 um, 0 further than their region allows ()
   spare check: FAIL register u_engine.g_switch_bank\[0\].u_bank.rd_addr_q\[6\]$_DFF_P_ lies 218.0 um from the nearest cluster

.. image:: regions-base.png
   :width: 480

.. image:: regions-grade.png
   :width: 480

The pictures show the routed layouts of the base (run signoff-17) and the grade (run grade-9) with each unit's register box in green; the final revision's is at the head of the README.
The boxes and the placed registers are the same in all three, since the boxes follow the macro places and the register counts, and ``make floorplan-check`` found no register more than 10 um outside its box in any of them.

.. list-table:: Figures against releases 1.3 and 1.2 (release 1.4 / 1.3 / 1.2)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Base
     - Final
     - Grade
   * - Setup at ss, func / shift (ns)
     - +0.695 / +0.967 (+1.093 / +1.076, +1.788 / +2.074)
     - +1.016 / +0.539 (+1.490 / +1.597, +1.535 / +1.815)
     - +0.216 / +0.340 (+0.772 / +0.614, +0.741 / +0.599)
   * - Setup at tt, func (ns)
     - +2.896 (+3.051, +3.289)
     - +3.041 (+3.272, +3.305)
     - +1.756 (+2.094, +1.959)
   * - Setup at ff, func (ns)
     - +3.390 (+3.550, +3.558)
     - +3.527 (+3.585, +3.578)
     - +2.362 (+2.575, +2.483)
   * - Hold at ss / tt / ff (ns)
     - +0.411 / +0.222 / +0.112 (+0.350 / +0.180 / +0.113)
     - +0.435 / +0.211 / +0.110 (+0.323 / +0.140 / +0.060)
     - +0.426 / +0.195 / +0.097 (+0.405 / +0.183 / +0.079)
   * - clk mean register arrival at ss (ns)
     - 2.97 (2.85, 2.93)
     - 3.03 (3.08, 2.83)
     - 3.09 (2.95, 2.74)
   * - clk skew at ss, own check (ns)
     - 0.385 (0.410, 0.310)
     - 0.498 (0.440, 0.263)
     - 0.465 (0.350, 0.312)
   * - SRAM clock pins from the mean at ss (ns)
     - 0.125 (0.120)
     - 0.232 (0.290)
     - 0.275 (0.184)
   * - Global-route overflow after the tree (tracks)
     - 52 (103, 1)
     - 1,407 (138, 89)
     - 2,377 (122, 53)
   * - Clock power / total on the workload at tt (mW)
     - 22.3 / 237.1 (23.5 / 237.8)
     - 23.3 / 240.9 (24.8 / 241.6)
     - 27.6 / 288.8 (30.2 / 290.2)
   * - Widest clock gate spread (um)
     - 331 (2,957 in the final revision of 1.3)
     - 405
     - 404
   * - Standard-cell area (um2)
     - 349,622 (337,514)
     - 374,731 (361,754)
     - 386,479 (364,216)

.. list-table:: Global-route overflow after the tree, release 1.4 (release 1.3), in tracks, by region from the congestion markers of the global route and for the whole layout from its first pass
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Base
     - Final
     - Grade
   * - Column B middle channel, inside
     - 1 (0)
     - 1,139 (0)
     - 1,999 (0)
   * - Column B middle channel, mouths
     - 2 (0)
     - 156 (0)
     - 238 (0)
   * - Column B top channel, east mouth
     - 6 (41)
     - 0 (53)
     - 24 (48)
   * - Column B bottom channel
     - 0 (0)
     - 45 (0)
     - 0 (0)
   * - Band 2
     - 38 (25)
     - 112 (75)
     - 100 (64)
   * - Whole layout
     - 52 (103)
     - 1,407 (138)
     - 2,377 (122)

The base's worst setup path is the arbiter's round-robin search: from ``u_arb.held[1]`` (lane 1's held event, x 924 um in band 1) across column B to ``u_arb.scan_group[10]`` (x 1,704 um in band 2) through ten gates, at +0.695 ns, where release 1.3's was also in the arbiter (+1.093 ns).
The final revision's worst is the reset's recovery in mode ``shift``, from ``rst_n`` through the synchronizer's bypass to lane 7 (+0.539 ns), and the grade's the ``fwd_ready`` input into the update unit's ``update_head`` (+0.216 ns), whose region stands 700 um from the east pins.
Every configuration keeps positive slack at every corner and mode, but each is below release 1.2's figure, for the paths above.
The overflow has left column B's top channel east mouth, where release 1.3 had most of it, and the final revision and the grade now carry most of theirs inside the middle channel.

Metal revision 1 again
----------------------

``make metal REV=final_m1`` made metal revision 1 again on the routed layout of run final-9 with the same ECO stage and mapping rules.
The net-function search found the terms again (the CSR term is now ``net7054``; the decode state ``_02115_``, the ``STATUS`` index ``_02240_`` and the answer ``_10613_`` kept their names), and the ECO took its two groups from clusters nearer their sources than in release 1.3, which the regions put beside the register unit.

.. list-table:: Spares taken by metal revision 1 (``metal_eco.rpt``)
   :header-rows: 1
   :widths: 14 20 66

   * - Group
     - Cluster
     - Gates
   * - read
     - ``spare17``, 55.8 um from its sources
     - ``read_data_n``, ``read_bit1``, ``status_write_n``, ``status_csr``, ``status_select_n``, ``status_select``, ``clear_n``
   * - flag
     - ``spare33``, 44.7 um from its sources
     - ``status_n``, ``drops_low``, ``drops_high_n``, ``hold_n``, ``seen_next``, the flag ``drop_seen`` on the spare flop, ``seen_n``

The stage routed 30 nets with 30,797 held nets as obstructions and spliced them in.
``scripts/gds_layer_diff.py`` found ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3`` changed, as in release 1.3, but also ``via3`` (0.24 um2) and ``met4`` (26.1 um2), with ``via4`` and ``met5`` unchanged.

.. code-block:: text

   FAIL  frozen       6 of 8 items passed, 187 s
           fail layer/met4: 2 changes: clknet_leaf_5_clk_tap_2_614297 (M3M4_PR gone from 2053.9 1139.34), net10317 (M3M4_PR gone from 2008.82 1174.02)
   PASS  equiv        6 of 6 items passed, 199 s
   FAIL  electrical   17 of 19 items passed, 457 s
           fail slew/func/ss_100C_1v60: 19 pins over; worst spare17_nand2/B 1.109 ns (at most 0.75), _21421_/B 1.109 ns (at most 0.75)
   PASS  bench        16 of 16 items passed, 477 s

The clock leaf net and the reset net that the ECO joins to the flag's spare flop had a via to ``met4`` in the final revision's wiring, and the stage reroutes every touched net on ``met1`` to ``met3`` alone, so those two vias went.
In release 1.3 those nets had no such via.
The slew misses are the final revision's four and the inputs that the ECO joined to terms driven over long wires.
Run metal-3, the part of ``make signoff`` for metal revision 1, had not ended when the release was landed: equivalence, the RTL check, LVS, IR drop, routing, the bench and coverage had passed, and its gate simulation, mutants, DRC and own checks are not read here; the rows of ``signoff/pending`` list the two misses.
The testbench of metal revision 1 now catches both testable mutants of its new lines; the one without ``!abandoned`` stays, since it is equivalent.

What stays open
---------------

- Global-route overflow is worse than in releases 1.2 and 1.3 in every configuration (table above), after the twelve attempts listed: the held units send the traffic between the bands through column B's middle channel, and the repair after the tree buffers it there. Detailed routing ends with no violation in all three.
- Four pins of the final revision break the 0.75 ns slew limit (up to 0.765 ns), and metal revision 1 keeps them: the step that brings each SRAM clock pin to the registers' mean arrival picks a weaker tap or a delay buffer without a bound on the pin's slew (PB5's ``clk1`` at 0.756 ns), and the repair after the global route read the worst data net under the limit with the router's extraction. They stand in ``signoff/pending``; the step needs a slew bound on the cells it tries.
- The clock skew stays over 0.25 ns in every configuration, and the final revision's mean register arrival is 3.025 ns against 3.0 ns: the latest sinks are gated registers of lane 2 and the earliest an SRAM pin of the engine, and the regions did not change what limits the tree's balance.
- The base's worst setup path is now the arbiter's round-robin search from lane 1's held event in band 1 to a scan-group register in band 2, 780 um across column B ahead of ten gates, at +0.695 ns (release 1.2: +1.788 ns); the arbiter has no region, and its registers settle on both sides of column B.
- The arbiter and the time base have no region, after three ways of holding them (regions-4, regions-10).
