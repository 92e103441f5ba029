Owed outputs, the AHB bridge's resets and listed figures (release 1.4.2)
=========================================================================

Release 1.4.1 (commit 3844768) had three faults in the base RTL, and so in every configuration: an owed forwarding update waited for the egress link and an owed message for the forwarding link, a transfer that the master held on the bus through ``hresetn`` became the address of the access that the reset cut, and the core reset's assertion reached the bridge's next-state logic without an ``hclk`` register.
Its own checks also passed whole wherever ``signoff/pending`` named their key.
Release 1.4.2 mends the three faults at their causes, lays out all four configurations again from the mended RTL, and makes a listed own check pass only the figure that its row names, up to the value listed.

Faults and fixes
----------------

.. list-table:: Faults of release 1.4.1, their causes and the fixes
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause
     - Fix
   * - Owed updates stayed owed while ``egr_tready`` was low, and owed messages while ``fwd_ready`` was low
     - The event arbiter offered the owed-update scan only while both FIFOs had room
     - The scan offers while either FIFO has room (``rtl/oam_event_arb.sv``); the engine already sent the record that had room and kept the other owed, and ``CNT_OWED`` counts each decision that finds no room, retries included
   * - A transfer held on the bus during ``hresetn`` became the address of the cut access (``REFRESH_PASSES`` took ``WTR_TIME``'s data)
     - The bridge stays in its ready state during ``hresetn`` and loaded ``request_addr`` and ``req_write`` on every transfer, while the core could still be taking the cut request
     - The bridge loads the request fields only while ``hresetn`` is high (``rtl/oam_ahb_bridge.sv``)
   * - A read that the core answered ERROR could end OKAY when ``rst_n`` fell while the bridge's synchronized acknowledge was high, and ``core_ready``'s asynchronous fall fed five registers of the bridge directly
     - The core reset cleared ``ack_error`` and the bridge's initialization synchronizer asynchronously
     - The core reset clears neither ``ack_error`` nor any ``hclk`` register. The bridge takes the initialization flag's rise through its two-flop synchronizer and its fall in one register, ``core_live``, which every decision reads, and the response of an acknowledged access is decoded from the state and that register, so an access still open when ``rst_n`` falls ends in a two-cycle ERROR from the next ``hclk`` edge on

A two-flop synchronizer alone on the fall was tried first: the locked testbench's ``resets`` run failed it, with group writes that were open when ``rst_n`` fell answered OKAY 27 to 57 ns later (9 accesses), since the test allows one ``hclk`` period.
The single register is therefore the bridge's only sample of the flag's fall, and the crossing check takes it on its written reason (scheme ``other``), not as a verified synchronizer.

Tests
-----

``make interface-bench`` runs two benches beside the locked one, on every configuration, in ``make signoff`` and CI: ``tests/interface_tb.sv`` (12 groups owed with both links stalled, then one link opened, both ways, and the two cut transfers of ``hresetn``) and ``tests/bridge_reset_tb.sv`` (the bridge and the register unit, with the core reset reaching the register unit 0.2 ns before an ``hclk`` edge and the bridge's old clear 0.2 ns after it).
Each part failed on release 1.4.1's RTL and passes on the mended RTL:

.. code-block:: text

   release 1.4.1:
   83684 ns cycle 8368: ERROR CNT_UPDATES moved by 5, expected 12
   172804 ns cycle 17280: ERROR CNT_MESSAGES moved by 5, expected 12
   190044 ns cycle 19004: ERROR REFRESH_PASSES reads 5 after the cut, expected 4095
   202184 ns cycle 20218: ERROR REFRESH_PASSES reads 77 after the cut, expected 4095
   1084.0 ns: ERROR read of 0040 cut by rst_n got OKAY, expected ERROR
   release 1.4.2:
   53565 ns cycle 5356: 12 transfers since fwd_ready rose, the last of the groups 18 cycles after it (bound 3000)
   128325 ns cycle 12832: 12 transfers since egr_tready rose, the last of the groups 26 cycles after it (bound 3000)
   161244 ns cycle 16124: REFRESH_PASSES reads 4095
   173384 ns cycle 17338: REFRESH_PASSES reads 4095
   1104.0 ns: read of 0040 got ERROR (HREADYOUT, HRESP per cycle: 00 00 00 00 00 01 11)

The engine pipeline model has two more runs, one with each link stalled for good, which check that every record owed to the other link is sent.
With the old arbiter the run with the egress link stalled found the error; with the new one all six model runs find none (specification, Models).

Listed figures
--------------

Each own check (clock tree, spare cells, utilization) now prints one line for every figure beyond its limit, such as ``miss: clk/slow/mean 3.014 ns over 3.0``, ends with status 3 when such misses are its only failures and with 2 on any other, and ``scripts/listed.sh`` passes it only when every miss has a row ``KEY:FIGURE`` whose listed value bounds it and no row is left without its miss.
``make listed-fault`` runs 22 cases on stand-in checks and lists and fails if one verdict is wrong; run against release 1.4.1's ``listed.sh`` it found 15 wrong verdicts.
The checks now also judge each SRAM clock pin and the ``hclk`` figures as named misses, and the grade's clock tree and spare rows of release 1.4.1 no longer miss.

Result
------

Runs signoff-19, final-11, grade-11 and metal-5 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit 34f537c.
Trial layouts from the working copy at the same inputs gave the same figures below.

.. code-block:: text

   SIGNOFF OPEN sanaga_oam-base (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
   listed: clk/slow/mean 3.014 ns over 3.0, within its listed 3.014 ns
   listed: clk/slow/skew 0.425 ns over 0.25, within its listed 0.425 ns
   listed: utilization 18.0 % under 53, within its listed 18.0 %
   SIGNOFF OPEN sanaga_oam_final (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   listed: clk/slow/mean 3.159 ns over 3.0, within its listed 3.159 ns
   listed: clk/slow/skew 0.319 ns over 0.25, within its listed 0.319 ns
   listed: reach/u_engine.g_switch_bank[1].u_bank.rd_addr_q[3]$_DFF_P_ 213.6 um over 200, within its listed 213.6 um
   SIGNOFF OPEN sanaga_oam_125 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   listed: clk/slow/skew 0.338 ns over 0.25, within its listed 0.338 ns
   OPEN  electrical   17 of 19 items passed, 932 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst spare32_inva/A 1.338 ns (at most 0.75), _13066_/Y 1.338 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 4 pins over; worst spare32_inva/A 1.338 ns (at most 0.75), _13066_/Y 1.338 ns (at most 0.75)
   SIGNOFF OPEN sanaga_oam_final_m1 (not signed off): 28 passed; open: electrical, goals; not applicable: rebuilt, levels, faults, record
   listed: clk/slow/mean 3.164 ns over 3.0, within its listed 3.164 ns
   listed: clk/slow/skew 0.319 ns over 0.25, within its listed 0.319 ns
   listed: reach/u_engine.g_switch_bank[1].u_bank.rd_addr_q[3]$_DFF_P_ 213.6 um over 200, within its listed 213.6 um

Every other own check passed in all four: the interface bench, the scan shift, the four-state reset simulation, the port skew, the floorplan check, and the utilization of the final revision, the grade and metal revision 1.
The lock check was not applicable in the base's and the final revision's runs, because the clone had no specification lock beside it when they started; a run of the lock check alone on the base (``--only lock``) passed in the same clone, and the grade's, metal revision 1's and the release run's lock checks passed.
Metal revision 1's setup slack is +0.943 ns (mode ``shift``) and its hold slack +0.109 ns at ff.

.. list-table:: Figures against release 1.4.1 (release 1.4.2 / release 1.4.1)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Base
     - Final
     - Grade
   * - Setup at ss, func / shift (ns)
     - +0.836 / +1.287 (+1.219 / +1.178)
     - +1.058 / +0.947 (+0.629 / +0.712)
     - +0.490 / +0.282 (+0.285 / +0.153)
   * - Setup at tt, func (ns)
     - +3.118 (+3.037)
     - +3.048 (+3.081)
     - +1.941 (+1.946)
   * - Setup at ff, func (ns)
     - +3.535 (+3.435)
     - +3.469 (+3.402)
     - +2.493 (+2.445)
   * - Hold at ss / tt / ff (ns)
     - +0.480 / +0.204 / +0.106 (+0.453 / +0.221 / +0.110)
     - +0.411 / +0.193 / +0.109 (+0.358 / +0.197 / +0.102)
     - +0.475 / +0.222 / +0.108 (+0.300 / +0.148 / +0.086)
   * - Pins over the slew limit
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - clk mean register arrival at ss (ns)
     - 3.014 (2.95)
     - 3.159 (2.97)
     - 2.964 (3.03)
   * - clk skew at ss, own check (ns)
     - 0.425 (0.490)
     - 0.319 (0.363)
     - 0.338 (0.569)
   * - SRAM clock pins from the mean at ss (ns)
     - 0.239 (0.164)
     - 0.198 (0.223)
     - 0.196 (0.331)
   * - Global-route overflow after the tree (tracks)
     - 547 (331)
     - 1,706 (1,087)
     - 1,304 (2,575)
   * - Clock power / total on the workload at tt (mW)
     - 21.9 / 236.6 (22.1 / 236.8)
     - 22.6 / 240.3 (23.4 / 241.2)
     - 28.1 / 289.3 (27.1 / 288.3)
   * - Spare clusters and farthest register (um)
     - 36, 181.8 (36, 184.8)
     - 43, 213.6 (40, 183.0)
     - 41, 189.1 (44, 213.5)
   * - Synthesized cells
     - 16,299
     - 18,124
     - 18,238

The base's worst path is the statistics counter's carry (``u_regs.counter[4][1]`` to ``u_regs.counter[4][3]``, +0.836 ns) in mode ``func`` and the reset's recovery from ``rst_n`` in mode ``shift`` (+1.287 ns).
The final revision's worst are the arbiter's round-robin search (``u_arb.held[0]`` to ``u_arb.engine_event[4]``, +1.058 ns) and ``scan_en`` in mode ``shift`` (+0.947 ns), and the grade's the register unit's read data from lane 0 (+0.490 ns) and the reset's recovery from ``rst_n`` in mode ``shift`` (+0.282 ns), which moved from +0.153 ns with the layout and is still the grade's weakest margin.

Two figures that release 1.4.1 met are missed now, both from the new placement and not from the change itself.
The clock tree's balancing slows every spine to the latest, so the tree that the tree builder makes below the latest spine sets the mean register arrival: spine 2 south in the base (3.014 ns against 3.0 ns) and spine 1 south in the final revision (3.159 ns), whose earlier spines stand 0.13 to 0.22 ns ahead before the step.
The final revision's cover of spare clusters leaves one register of SW1, ``u_engine.g_switch_bank[1].u_bank.rd_addr_q[3]``, 213.6 um from the nearest cluster in the gap between column B and SW1, where the grade's SW0 register stood in release 1.4.1.
The grade's mean arrival, its SRAM pin and its spare reach are met now.
Overflow after the tree lies round the core's centre: 80%, 76% and 60% of it (base, final, grade) between 1,000 and 1,250 um up the die and 950 to 2,000 um across, and detailed routing ends with no violation in all three layouts.

Metal revision 1 again
----------------------

The net-function search on the final revision's new netlist found every term but one as before: no net carries the CSR decode, and one net carries its inverse (``_02285_``).
``eco/final_m1-eco.tcl`` therefore feeds ``status_csr``'s mux with the inverse on its select, the write term on ``A0`` and ``A1`` on the tie net, the same AND; the metal ECO stage had stopped on the missing net.
The read group took ``spare13``, 6.8 um from the centre of its sources, and the flag group ``spare32``, 53.0 um from its sources, 77 um from the read group.
The stage routed 30 nets on ``met1`` to ``met3`` with every other signal net held as an obstruction: 11 nets that only gained pins kept their wiring and were joined, and 19 were routed whole; none had ``met4`` wiring.
``scripts/gds_layer_diff.py`` found these masks changed and ``via3``, ``met4``, ``via4`` and ``met5`` equal:

.. code-block:: text

   gds layer diff: mcon      67/44  changed         1.329 um2
   gds layer diff: met1      68/20  changed        40.848 um2
   gds layer diff: via       68/44  changed         1.417 um2
   gds layer diff: met2      69/20  changed        74.117 um2
   gds layer diff: via2      69/44  changed         2.800 um2
   gds layer diff: met3      70/20  changed       179.550 um2

Four pins exceed the slew limit at ss in both modes, all on the ``STATUS`` index's net, which the ECO extends to the flag group's inverter 125 um from the index's ``nor2_1`` (``_13066_``): ``spare32_inva/A``, ``_13066_/Y``, ``_13067_/B1`` and ``_13270_/B1`` at 1.338 ns (release 1.4.1: 7 pins at ss up to 1.43 ns, and 3 at tt). No pin exceeds it at tt or ff.

.. image:: metal-revision-1-1.4.2.png
   :width: 560

The picture shows metal revision 1's 30 nets (magenta) and its two clusters (green) on the final revision's cell density, from 1,600 to 2,200 um across and 880 to 1,330 um up the die.

Not checked or still open
-------------------------

- The bridge's single sample of the initialization flag is not a two-flop synchronizer: it leaves a metastable state one ``hclk`` period to settle before any register or the bus samples what it feeds, and the sign-off command's crossing check takes it on its reason alone.
- Different registers taking different values at one edge (the second case of the third fault) cannot be shown in a zero-delay simulation; the bridge's structure, in which only ``core_live`` and the synchronizer sample the flag, is the fix, and no bench shows it.
- The bridge reset bench fails on release 1.4.1 through ``ack_error`` alone, so an old bridge with the mended register unit would pass it too.
- The owed-update bench does not place the scan a full pass away from the owed groups, so its 3,000-cycle bound is not met at the worst scan position in a run; it does not read ``CNT_OWED``, which counts a group whose message is owed on a stalled link again on each scan pass.
- The cut-transfer bench runs one clock phase, and its master leaves the bus before ``hresetn`` rises.
- The sign-off command takes a pending row for a whole item, so metal revision 1's two slew rows, which name their four pins, do not bound the count or the value of pins in those two items.
- Hand-off views of release 1.4.2 were not written in the record clone.
