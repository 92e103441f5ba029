Spare cells and metal revision 1 (release 1.3)
==============================================

Release 1.3 puts spare cells and a metal-programmable revision byte into the base layers of the base revision, the final revision and the 125 MHz grade, and proves them with metal revision 1 of the final revision, a change made on the final revision's routed layout in ``met1`` to ``met3`` alone.
The figures below come from one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit d93e66c (runs signoff-15, final-7, grade-7 and metal-1), whose layouts equal the working layouts that the runs before it were judged on, DEF for DEF.

Spare plan as built
-------------------

Each cluster holds two ``inv_2``, a ``nand2_2``, a ``nor2_2``, an ``a21oi_2``, an ``o21ai_2``, a ``mux2_2``, a ``dfrtp_1`` and a ``conb_1`` on two neighbouring rows (specification, Spare cells and metal revisions).
``make spare-check`` measured the routed layouts.

.. list-table:: Spare clusters (``make spare-check`` in runs signoff-15, final-7, grade-7 and metal-1)
   :header-rows: 1
   :widths: 16 14 12 12 12 16 18

   * - Configuration
     - Synthesized cells
     - 2% count
     - Clusters
     - Spare cells
     - Share
     - Farthest register
   * - Base
     - 16,308
     - 36
     - 38
     - 342
     - 2.10%
     - 183.3 um
   * - Final
     - 18,184
     - 40
     - 40
     - 360
     - 1.98%
     - 188.0 um
   * - Grade
     - 18,276
     - 41
     - 41
     - 369
     - 2.02%
     - 191.8 um
   * - Metal revision 1
     - 18,221
     - 40
     - 40 (14 cells in use)
     - 360
     - 1.98%
     - 188.0 um

The cover sets the count: 31 to 38 clusters cover the registers within the plan's 190 um, and the bands alone would need about 15.
The rest of the 2% count goes to the regions by their registers, which adds none in the base, three in the grade and nine in the final revision.
Earlier plans were judged on the base's placed layout.
Clusters by share, placed by k-means in each region, with more added where a register stayed beyond reach, needed 53 to 114 clusters of eleven cells (3.6% to 7.7%), since the channel registers lie up to 680 um from a band.
A cover of each region on its own needed 46 clusters of nine (2.5%).
A cover with its centres at the centroids of the uncovered registers put some centres over macros, and the clusters then stood 226 to 264 um from some registers.
Centres on registers, with the registers that global placement left over a macro taken at the edge of its halo, give the counts above.

.. image:: spares-final.png
   :width: 560

The picture shows the final revision's routed layout with each cluster as a green square.
Clusters stand in both bands, in the channels where the port-1 capture registers are, and in the end strips.

A keep-out of 60 um round each channel mouth was tried against the global-route overflow below (run spare-ko).
It lowered the overflow from 103, 138 and 122 tracks to 80, 107 and 120, but it moved the final revision's clusters away from the register unit, and metal revision 1 then left four weak drivers of its terms and a clock spine over the slew limit, and changed a ``met4`` via of ``u_regs.drop_step[3]``.
The plan without the keep-out stays, and the overflow stays listed.

Sign-off figures against release 1.2
------------------------------------

All four runs end SIGNOFF OPEN with the die-area goal alone open.
The spares and the revision byte change the netlist that placement starts from, so every layout is a new one.

.. list-table:: Slack by mode and corner, release 1.3 (release 1.2), in ns
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner, check
     - Base (signoff-15 / signoff-14)
     - Final (final-7 / final-6)
     - Grade (grade-7 / grade-6)
   * - func, ss, setup
     - +1.093 (+1.788)
     - +1.490 (+1.535)
     - +0.772 (+0.741)
   * - func, tt, setup
     - +3.051 (+3.289)
     - +3.272 (+3.305)
     - +2.094 (+1.959)
   * - func, ff, setup
     - +3.550 (+3.558)
     - +3.585 (+3.578)
     - +2.575 (+2.483)
   * - shift, ss, setup
     - +1.076 (+2.074)
     - +1.597 (+1.815)
     - +0.614 (+0.599)
   * - func, ss, hold
     - +0.350 (+0.411)
     - +0.323 (+0.400)
     - +0.405 (+0.380)
   * - func, tt, hold
     - +0.180 (+0.189)
     - +0.140 (+0.172)
     - +0.183 (+0.150)
   * - func, ff, hold
     - +0.113 (+0.097)
     - +0.060 (+0.089)
     - +0.079 (+0.065)

The base lost 0.7 ns of setup at ss in mode func and 1.0 ns in mode shift.
Its worst path in func is now in the arbiter (``u_arb.last[1]`` to ``u_arb.engine_event[8]``) and in shift the reset recovery from ``rst_n`` through the synchronizer's bypass to ``u_arb.held[2]``; both keep more than 1 ns.
The grade still closes at 8.0 ns, by +0.614 ns in mode shift and +0.772 ns in func.

.. list-table:: Global-route overflow by region after the tree, release 1.3 (release 1.2), in tracks
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Base
     - Final
     - Grade
   * - Column B top channel, east mouth
     - 41 (0)
     - 53 (48)
     - 48 (25)
   * - Column B top channel, inside
     - 31 (0)
     - 0 (4)
     - 0 (0)
   * - Band 2 beside SW0
     - 25 (0)
     - 75 (34)
     - 64 (23)
   * - Elsewhere
     - 3 (1)
     - 5 (3)
     - 4 (3)
   * - Whole layout
     - 103 (2)
     - 138 (89)
     - 122 (53)

Every region that overflows lies round column B's top channel east mouth beside SW0, where the read data of PB4 and PB5 leave for their lanes in band 2, as in release 1.2.
In the base and the grade a cluster stands in band 2 within 40 um of that mouth, which the keep-out above moved away; in the final revision none does.
Detailed routing ends with no violation in all three.

.. list-table:: Power, leakage and the clock tree, release 1.3 (release 1.2)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - Final
     - Grade
   * - Power on the workload at tt (mW)
     - 237.8 (237.1)
     - 241.6 (241.0)
     - 290.2 (289.4)
   * - Clock power (mW)
     - 23.5 (23.0)
     - 24.8 (24.6)
     - 30.2 (29.8)
   * - Leakage at tt (mW)
     - 0.2319 (0.2319)
     - 0.2319 (0.2319)
     - 0.2319 (0.2319)
   * - Static IR drop (mV)
     - 7.8 (7.7)
     - 7.8 (7.8)
     - 9.4 (9.4)
   * - clk mean register arrival at ss (ns)
     - 2.85 (2.93)
     - 3.08 (2.83)
     - 2.95 (2.74)
   * - clk skew at ss, own check (ns)
     - 0.410 (0.310)
     - 0.440 (0.263)
     - 0.350 (0.312)
   * - Standard-cell area (um2)
     - 337,514 (333,969)
     - 361,754 (356,252)
     - 364,216 (356,838)

The spares themselves are 2,949 to 3,182 um2 of cells and leak 0.036 nW a cluster at tt, which does not show in the leakage figure's four digits.
The final revision's mean register arrival is now 3.08 ns against the specification's 3.0 ns.
Its parser's gated record registers spread over 2,957 um in this layout (1,113 um in release 1.2), and the taps of spine 2 north came out 0.34 ns later than those of spine 2 south, which the tree's balancing then delayed to match; the skew and the mean stay listed under the clock tree check.

Metal revision 1
----------------

Run metal-1 signs off configuration ``sanaga_oam_final_m1``, built with ``REV=final_m1`` from the routed layout of run final-7.

Mapping
~~~~~~~

``scripts/net_functions.py`` found each term of the change in the final netlist by simulating the logic on 8,192 register states biased toward the terms: ``_02156_`` is CSR space, ``_02240_`` the ``STATUS`` index, ``_02115_`` the decode state (from an ``inv_1``; the ``nand3_1`` before it, ``_02114_``, is the inverse) and ``_10613_`` the request still present and not abandoned.
The ECO took 14 spares from two clusters, 200 um apart.

.. list-table:: Spares taken by metal revision 1 (``metal_eco.rpt`` of run metal-1)
   :header-rows: 1
   :widths: 18 20 34 28

   * - Gate
     - Spare
     - Inputs joined (cut from the cluster's ``LO``)
     - Output net
   * - ``read_data_n``
     - ``spare17_inva``
     - A: ``_02266_``
     - ``metal1_read_data_n``
   * - ``read_bit1``
     - ``spare17_oai21``
     - A1: ``metal1_status_select_n``, A2: ``metal1_seen_n``, B1: ``metal1_read_data_n``
     - ``metal1_read_bit1``
   * - ``status_write_n``
     - ``spare17_nor2``
     - A: ``u_regs.access_write``, B: ``metal1_status_n``
     - ``metal1_status_write_n``
   * - ``status_csr``
     - ``spare17_mux2``
     - A1: ``_02156_``, S: ``metal1_status_write_n``
     - ``metal1_status_csr``
   * - ``status_select_n``
     - ``spare17_aoi21``
     - A1: ``_02115_``, A2: ``metal1_status_csr``
     - ``metal1_status_select_n``
   * - ``status_select``
     - ``spare17_invb``
     - A: ``metal1_status_select_n``
     - ``metal1_status_select``
   * - ``clear_n``
     - ``spare17_nand2``
     - A: ``metal1_status_select``, B: ``_10613_``
     - ``metal1_clear_n``
   * - ``status_n``
     - ``spare24_inva``
     - A: ``_02240_``
     - ``metal1_status_n``
   * - ``drops_low``
     - ``spare24_mux2``
     - A0: ``u_regs.drop_step[0]``, S: ``u_regs.drop_step[1]``, A1: ``spare24_hi``
     - ``metal1_drops_low``
   * - ``drops_high_n``
     - ``spare24_nor2``
     - A: ``u_regs.drop_step[2]``, B: ``u_regs.drop_step[3]``
     - ``metal1_drops_high_n``
   * - ``hold_n``
     - ``spare24_aoi21``
     - A1: ``u_regs.drop_seen``, A2: ``metal1_clear_n``, B1: ``metal1_drops_low``
     - ``metal1_hold_n``
   * - ``seen_next``
     - ``spare24_nand2``
     - A: ``metal1_hold_n``, B: ``metal1_drops_high_n``
     - ``metal1_seen_next``
   * - ``drop_seen``
     - ``spare24_dff``
     - D: ``metal1_seen_next``, CLK: ``clknet_leaf_6_clk_tap_2_515873``, RESET_B: ``net9664`` (cut from ``spare24_hi``)
     - ``u_regs.drop_seen``
   * - ``seen_n``
     - ``spare24_invb``
     - A: ``u_regs.drop_seen``
     - ``metal1_seen_n``

Two more connections change: ``u_regs.ack_rdata[1]``'s D pin leaves ``_02266_`` for ``metal1_read_bit1``, and net ``_00001_`` (bit 0 of the revision byte) leaves the ``LO`` pin of ``u_regs.u_revision.tie0`` for its ``HI`` pin.
The ECO touched 30 nets: the 14 new outputs, 13 nets of the final revision that gained or lost a pin, and three tie nets of the two clusters.
The clock leaf and the reset net are those of ``u_regs.drop_step[0]``.

Attempts
~~~~~~~~

Four placements of the gates failed the slew limit at ss before this one, each on a wire that a weak gate had to drive to another cluster.
The runs after metal-a1 ran only the checks that a gate placement can change: frozen, equivalence, RTL, slack, electrical, routing and antennas.

.. list-table:: ECO attempts on the same final layout (runs metal-a1 to metal-a4, then metal-1)
   :header-rows: 1
   :widths: 40 60

   * - Placement
     - Result
   * - Each gate from the spare nearest the centre of all sources (metal-a1, a whole run)
     - Three clusters; the read-data bit's ``o21ai_0`` drove 160 um to the next cluster, 3.0 ns of slew and setup missed by 0.93 ns
   * - Each gate from the spare nearest the centre of its own sources (metal-a2)
     - Four clusters; a ``nor2_2`` between clusters at 1.35 ns
   * - Two groups of one cluster each, the ``STATUS`` index's ``nor2_1`` joined to the read cluster (metal-a3)
     - That net at 2.11 ns, and an ``o21ai_2`` and the flag's own ``dfrtp_1`` output between the clusters at 0.97 and 0.87 ns
   * - As above with inverters and NAND gates between the clusters, the decode term from its ``nand3_1`` (metal-a4)
     - That net at 1.02 ns
   * - As above, the decode term from its ``inv_1`` (metal-1)
     - All checks pass

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  rtl          6 of 6 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 1858 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   SIGNOFF OPEN sanaga_oam_final_m1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   figures (frozen): cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

The frozen check compared the layout with the routed layout of run final-7: no cell added, removed or moved, the base layers and fill unchanged, and ``met4``, ``via3``, ``met5`` and ``via4`` unchanged, with the ports, pins and outline.
The equivalence check proved the layout's netlist equal to metal revision 1's synthesized RTL, and the RTL check matched it to the RTL, with the flag paired by its output net ``u_regs.drop_seen``.

``scripts/gds_layer_diff.py`` compared the two GDS files layer by layer:

.. code-block:: text

   gds layer diff: diff      65/20  same            0.000 um2
   gds layer diff: poly      66/20  same            0.000 um2
   gds layer diff: licon     66/44  same            0.000 um2
   gds layer diff: li1       67/20  same            0.000 um2
   gds layer diff: mcon      67/44  changed         1.894 um2
   gds layer diff: met1      68/20  changed        56.371 um2
   gds layer diff: via       68/44  changed         2.543 um2
   gds layer diff: met2      69/20  changed       277.303 um2
   gds layer diff: via2      69/44  changed         3.480 um2
   gds layer diff: met3      70/20  changed       200.561 um2
   gds layer diff: via3      70/44  same            0.000 um2
   gds layer diff: met4      71/20  same            0.000 um2
   gds layer diff: via4      71/44  same            0.000 um2
   gds layer diff: met5      72/20  same            0.000 um2

The other 38 layers of the two files, the cells' own layers and the pin and label layers among them, are equal.
Run on the final revision's and the grade's GDS files, whose routing differs everywhere, with the same four layers held, the comparison fails as it should (exit 1, ``FAIL held layer via3 changed`` and ``FAIL held layer met4 changed``).

.. list-table:: Timing of the changed paths, final-7 against metal-1 (ss setup, ff hold, mode func)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint
     - Final-7
     - Metal-1
     - Change
   * - ``u_regs.ack_rdata[1]`` D, setup
     - +1.723
     - +1.198
     - -0.525
   * - ``u_regs.ack_rdata[1]`` D, hold
     - +0.323
     - +0.406
     - +0.084
   * - ``u_regs.drop_seen`` (``spare24_dff``) D, setup
     - none
     - +3.388
     - new
   * - ``u_regs.drop_seen`` D, hold
     - none
     - +0.236
     - new
   * - ``u_regs.drop_seen`` reset, recovery and removal
     - none
     - +5.367, +0.955
     - new
   * - ``u_regs.ack_rdata[0]`` D, setup (a neighbour, not changed)
     - +2.138
     - +2.140
     - +0.002

.. image:: metal-revision-1.png
   :width: 560

The picture shows the changed nets of metal revision 1 in magenta over the cell density, with the two clusters in green, in a window of 450 by 420 um round the register unit; the wires that run south reach the drop step.

Testbench
~~~~~~~~~

The testbench and the reference model of metal revision 1 were written from the specification by an engineer who had not written its RTL, as a patch on the final revision's bench patch, and extended after a mutant run over the new lines.
The reference model checks ``STATUS`` bit 1 on every read against ``CNT_DROPS``, and the ``drop_seen`` part of the ``fault_timing`` run checks each sentence of the change.

.. list-table:: Mutants of the new lines (the whole testbench, 12 runs each)
   :header-rows: 1
   :widths: 52 48

   * - Mutant
     - Result
   * - The clear term removed; the hold term removed; the set from ``drop_step[0]`` alone; without the ``STATUS`` index, ``is_csr``, the decode state or the read term; the bit read in bit 2; ``ID`` byte 0x00; reset to 1; clear over a same-cycle drop; the bit inverted; clear in the acknowledge state; clear on a write; ``INDEX_ID`` for ``INDEX_STATUS``
     - Caught (15)
   * - Without ``!abandoned``
     - Survives; equivalent, since ``abandoned`` is always 0 in the decode state
   * - Without ``request``
     - Survives; differs only for a read cut by ``hresetn`` in one clock cycle that no port shows, where the documents allow either outcome
   * - The set from ``drop_step[1:0]`` alone
     - Survives; needs four lanes to drop in one cycle, which one AHB master cannot line up

The mutants without the ``is_csr`` term and without the read term were caught with a draft of the added tests, identical in the part that catches them, and were not run again on the final patch.
The sign-off command's own mutant draw (run metal-1) caught 86.7% of all mutants and 80.0% of control mutants, as in the final revision, and drew none on the new lines.

What stays open
---------------

- The die-area goal and the base's utilization floor, as in release 1.2.
- The clock skew in all four configurations (0.350 to 0.440 ns against 0.25 ns), and the final revision's and metal revision 1's mean register arrival at ss (3.08 ns against 3.0 ns).
- The global-route overflow of 103, 138 and 122 tracks round column B's top channel; detailed routing is clean.
- Two mutants of metal revision 1's new lines that the testbench cannot tell apart from the documents, and one that needs four lanes to drop in one cycle.
