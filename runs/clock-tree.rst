Designed clock tree (runs ctree-1 to ctree-4, signoff-11 and final-3)
======================================================================

Release 1.0 used the router's stock tree builder on the whole of ``clk``.
In run signoff-10 that tree was 13 to 15 buffer levels deep, the mean register arrival of ``clk`` was 4.37 ns at ss_100C_1v60, and its skew was 0.36 ns.
The tree is now planned from the floorplan (specification, Clocks and resets, Clock tree): a trunk of inverters from the pin to a split in column B's middle channel, a spine down each logic band from its middle, and taps along the spines, with the tree builder making only the trees below the taps and behind the clock gates.
The runs below are ``make final REV=base`` at 8 threads with the setting changed on the command line, judged by the tree step's log, the ECO's slack and ``make clock-tree-check``, and then by the sign-off command's ``clocks`` and ``slack`` checks.

Insertion delay
---------------

A first trunk of ``buf_16`` stages put the taps' inputs at 1.9 to 2.1 ns at ss, because each stage cost 0.35 to 0.55 ns on its wire, and the mean came to 3.45 ns in the placed estimate.
Inverters (``clkinv_16``) drive the same wires in about 0.6 of the time, and the trunk of root, split and spine drivers came to 1.35 ns, for a mean of 2.7 ns.
The tree builder then padded every tap to its slowest load.
The slowest loads are the clock gates, which carry their own delay and a level of tree behind them, so the trees behind the gates are built first, the gates have taps of their own, and the two gates whose registers spread over more than 900 um hang from their spine driver.
An SRAM clock pin far from its band made its tap's tree deep, so each SRAM clock pin has a tap of its own.
With the flow's tree step, the trees built before it lost their shape: the step copies each clock inverter that is not ``dont_touch`` next to each of its loads, which raised the mean to 3.39 ns and slowed ``hclk`` from 0.60 to 1.48 ns.
The trees below the taps are therefore built after the step, and the trunk is ``dont_touch``.

The first sign-off of the new tree read a mean of 1.96 ns at ss where the router read 2.69 ns.
The trunk's inverters and their nets had been given the same names, and the sign-off's parasitics reader took the nets' nodes (``clk_root_2:27``) for pins of the cells and dropped the wires (STA-1652).
With the nets renamed, OpenROAD's own extraction reads 2.82 ns, and the sign-off 2.82 ns.

Skew
----

Within one tap the tree builder balances its loads to about 0.05 ns, so the skew comes from balancing the taps against each other.
Four ways were tried, each on the same placement.

.. list-table:: Balancing the taps (skew over registers and SRAM clock pins at ss, ns)
   :header-rows: 1
   :widths: 46 14 14 26

   * - Method
     - Placed estimate
     - Routed
     - Outcome
   * - Each tap's cell stepped down a ladder of buffers and clock delay cells by script, to the latest tap's mean
     - 0.40 to 0.50
     - not routed
     - The spine drivers' loads change with each cell, so the taps never settled; dropped
   * - The tree builder balances the taps of each spine (a delay buffer in front of each early tap)
     - 0.32
     - 0.49
     - The four spines' paces differ by up to 0.26 ns, each set by its own deepest tap
   * - As above, and the tree builder balances the four spines at the split
     - 0.39 to 0.48
     - not routed
     - The mean rose by 0.1 ns, and the builder's tree at the split was no better balanced
   * - As above without the split pass, 16 regions a band, and each early spine's driver stepped down to the latest spine's pace
     - 0.28
     - 0.28 (router), 0.32 (sign-off)
     - Kept: registers alone span 0.24 ns, and the SRAM clock pins add the rest
   * - As above, and each SRAM clock pin's tap sized by script to the registers' mean
     - 0.15
     - 0.31
     - The estimate at the tree step did not hold after routing; dropped

The skew target of 0.25 ns is therefore missed by about 0.07 ns, and it stays listed with that figure.
What limits it is the balance that the tree builder gives the taps of one spine, about 0.1 ns, and the step between two sizes of spine driver, up to 0.1 ns.

Global-route overflow
---------------------

The base layout of release 1.0 went to detailed routing with no overflow.
With the new tree, every variant left one to three tracks over the derated capacity on single gcell edges, at places that move with any change (column B's east face at the corner of its middle channel, band 1 beside the root, band 2 beside a spine), and detailed routing ends with no violation.
Taking the trunk's routing rule off, keeping it on the root alone, and placing the taps at their loads moved the track and did not remove it.
Below a few tracks the outcome of one change is within the spread of any small change of the placement, as the run record of the global-route overflow already found, so these tracks stay listed.

The final revision left 48 tracks at the east mouth of column B's top channel in release 1.0, and leaves 89 with the new tree, 48 of them at the same mouth.
The nets on the overflowing edges were traced: about 40% belong to the software access path between the bridge at the north end of band 1 and the register block in band 2, and most of the rest to the read and write ports of PB4, PB5 and SW0, whose wires climb the gap beside SW0.
In the base the register block's 81 registers that face the bridge sit between y 900 and 1,260 um, and the bus crosses column B through the middle channel as often as through the top one (27 and 33 crossings).
In the final revision's placement, which starts from the base's register places, those registers drift 343 um north, and all 48 of the bus's crossings take the top channel, whose east mouth SW0 narrows.
Routing the access path alone again gave no overflow, which confirms the cause.

.. list-table:: Attempts on the final revision's overflow (global route after the tree, tracks)
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - Base
     - Final
   * - None (release 1.0's stock tree)
     - 0
     - 48
   * - Register block fenced in band 2 at the middle channel
     - 216
     - not run
   * - Bridge and its facing registers fenced in band 1 between the top and middle channels
     - 6
     - 313
   * - The bridge's 37 read-data registers fenced just above the middle channel
     - 5
     - 18
   * - The same fence on the final revision alone
     - 0
     - 18
   * - The final revision's placement holding the 81 facing registers at their base places
     - 0
     - 43
   * - ``met1`` derated 0.2 instead of 0.45 in the channels, which hold no cells
     - 0
     - 885
   * - The designed tree, no other change
     - 1
     - 89

Every fence that lowered the final revision's count raised the base's, because column B's east mouths stand at 97 to 100% of their capacity in the final revision once its four fault bits join every bank port.
With the outline, the pins and the macro places frozen to the base, no placement change found here brings both revisions to zero, so the final revision's overflow stays listed as a weakness, with detailed routing clean.

Result
------

Run ctree-1 is the first whole flow with the designed tree (commit f8644d2): the router's extraction read a mean of 2.69 ns and a skew of 0.28 ns at ss, and the ECO's estimate gave setup +1.065 ns and hold +0.062 ns.
Run ctree-2 is the sign-off command's ``clocks``, ``slack``, ``electrical`` and ``parasitics`` checks on the layout of commit c417463, after the nets were renamed and hold was repaired to 0.12 ns: a mean of 2.82 ns, a skew of 0.32 ns, setup +1.675 ns and hold +0.102 ns.
Placing the register and gate taps at their loads (commit 318b73d) moved the mean to 2.93 ns and the skew to 0.31 ns.

Runs signoff-11 (base) and final-3 (final) are one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone at commit bf04cbf.
Both end SIGNOFF OPEN with the die-area goal alone open, as in release 1.0.
Of the own checks, the scan shift, the reset test, the port skew and the final revision's utilization passed, the base's utilization floor and the clock skew failed as listed, and the floorplan check failed on both: it read three chains as mixing clock edges, because its trace took the tree builder's ``bufinv`` cells for buffers.
Commit 9fe6657 counts them as inverting, and the floorplan check then passed on both layouts; the base layout rebuilt at that commit has the same DEF, byte for byte.
The release 1.0 column of the base is the sign-off command's ``slack`` and ``clocks`` checks run again on the routed layout of run signoff-10; the final revision's release 1.0 figures are those recorded in run final-2, which gave its worst slack only.

.. code-block:: text

   SIGNOFF OPEN sanaga_oam-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN sanaga_oam_final (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   clock tree: FAIL clk   slow    skew 0.310 ns (limit 0.250), 2.763 ns at g_lane[7].u_lane.u_bank.u_macro/clk0 to 3.073 ns at u_parser.record[5]$_DFF_P_/CLK
   listed: clock-tree-check fails and stands in signoff/pending

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Base, 1.0 (signoff-10)
     - Base, 1.1 (signoff-11)
     - Final, 1.0 (final-2)
     - Final, 1.1 (final-3)
   * - Levels from the pin to a register of ``clk``
     - 13 to 15
     - 8 to 12
     - 13 to 15
     - 8 to 12
   * - Mean register arrival of ``clk``, ss / tt / ff (ns)
     - 4.37 / 2.45 / 1.63
     - 2.93 / 1.67 / 1.13
     - not recorded
     - 2.83 / 1.62 / 1.11
   * - Skew of ``clk`` at ss, sign-off's ``clock_skew_ns`` (ns)
     - 0.361
     - 0.274
     - not recorded
     - 0.263
   * - Skew over registers and SRAM clock pins at ss, own check (ns)
     - 0.347
     - 0.310
     - not run
     - 0.263
   * - Worst SRAM clock pin from the mean at ss (ns)
     - 0.160
     - 0.163
     - not run
     - 0.102
   * - Mean arrival of ``hclk`` at ss (ns)
     - 0.77
     - 0.77
     - not recorded
     - 0.71
   * - Clock buffers and inverters
     - 984
     - about 1,030 (92 of them trunk and taps)
     - not recorded
     - about 1,030
   * - Clock power / total power on the workload (mW)
     - 17.2 / 231.3
     - 23.0 / 237.1
     - not recorded / 231.8
     - 24.6 / 241.0
   * - Clock-pin slew, worst at tt (ps)
     - 112
     - 94
     - not recorded
     - 93
   * - Setup slack, func at ss / tt / ff (ns)
     - 1.072 / 2.939 / 3.577
     - 1.788 / 3.289 / 3.558
     - 1.420 at ss
     - 1.535 / 3.305 / 3.578
   * - Setup slack, shift at ss / tt / ff (ns)
     - 0.892 / 4.671 / 6.281
     - 2.074 / 5.386 / 6.762
     - 1.111 at ss
     - 1.815 / 5.204 / 6.627
   * - Hold slack at ff / ss / tt, both modes (ns)
     - 0.092 / 0.426 / 0.190
     - 0.097 / 0.411 / 0.189
     - 0.061 at ff
     - 0.089 / 0.400 / 0.172
   * - Wire length (m)
     - 2.787
     - 2.784
     - 2.809
     - 2.817
   * - Global-route overflow (tracks)
     - 0
     - 1
     - 48
     - 89
   * - Router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The mean register arrival fell by a third at every corner, the skew by a quarter, and the worst setup slack in both modes rose by 0.6 to 1.2 ns, most of it from the setup margin that the repair keeps on the built tree.
The clock tree now takes 23 mW instead of 17 mW, because its inverter pairs and taps are large cells.
Three figures of the base are lower than in release 1.0 at corners where they do not bind: setup at ff in mode func by 0.019 ns (a group table's read data captured beside the macro), hold at ss by 0.015 ns (SW1's read address into the macro), and hold at tt by 0.002 ns (an ingress bit into the parser's first register).
Each follows from where the new tree puts one SRAM clock pin or one port register against its neighbour, and they stay listed in the README.

.. image:: layout.png
   :width: 560


The clock tree check
--------------------

``make clock-tree-check`` was first run on the routed layout of release 1.0, where it must fail, and it did, in both modes:

.. code-block:: text

   clock tree: FAIL clk   slow    mean register arrival 4.185 ns (limit 3.000), 6630 registers at 3.985 to 4.332 ns
   clock tree: FAIL clk   slow    skew 0.347 ns (limit 0.250), 3.985 ns at u_parser.beat_type[6]$_DFF_P_/CLK to 4.332 ns at u_engine.result_8[3]$_DFF_P_/CLK
   clock tree: FAIL, 2 figures over their limits in mode func

It also failed on a missing layout, on a limit that is no number, and on an SRAM clock pin that no clock reached, and it passed on the same layout with the limits raised.
With the router's extraction it read the mean 4% under the sign-off command's 4.37 ns, so it reads the sign-off run's parasitics where a run names them (``CLOCK_PARASITICS``), as ``make signoff`` and CI do; then it agrees with the command's ``clock_arrival`` figures to 1 ps.

Unchecked
---------

The SRAMs have typical timing views only, so every figure on a path through them is an estimate.
The tree was tuned at the slow corner; the other corners were measured, not tuned.
