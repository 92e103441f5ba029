Sanaga-OAM integration guide
============================

Sanaga-OAM is the MPLS-TP OAM and protection engine of the packet-transport switch, delivered to you as one flat hard block, ``sanaga_oam``, for sky130hd.
Its outline is 2,926 by 2,090 um, it holds 14 SRAM macros in three columns, its signals are routed on ``met1`` to ``met4``, and its power grid uses ``met4`` and ``met5``.
The block comes in two revisions with the same outline, ports, pins and macro places.
The base revision is built from the frozen RTL, and the final revision adds reception of the fault-management messages AIS and LKR.
Both run at 104 MHz, and the final revision also comes as a 125 MHz grade in the same outline, with the same ports, pins and macro places (125 MHz grade below).
Every configuration carries spare cells for changes in metal, and metal revision 1 of the final revision is such a change (Spare cells and metal revision 1 below).
How the block behaves at its ports and registers is in the Sanaga-OAM interface guide, and how it is built is in the Sanaga-OAM specification.

Hand-off views
--------------

``make signoff`` rebuilds and signs off both revisions, the grade and metal revision 1, the base first, since the others take their pins and macro places from the base's routed layout, and metal revision 1 last, since it is made on the final revision's.
Each is then handed off on its own:

.. code-block:: text

   make signoff
   make handoff REV=base
   make handoff REV=final
   make handoff REV=grade
   make handoff REV=final_m1

``make handoff REV=REV`` puts the views of that revision into ``build/REV/handoff``, and fails if that revision has no sign-off run.
The layout stages are stamped by the content of their inputs, so the hand-off after a sign-off run reuses the layout that was signed off.
Only a revision whose sign-off run ended in SIGNOFF PASS is fit for your chip.
In the names below, CORNER is one of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, MODE is ``func`` or ``shift``, and RAIL is ``VDD`` or ``VSS``.

.. list-table:: Files in build/REV/handoff
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``6_final.gds``
     - Layout of the block, SRAM macros included
   * - ``6_final.v``
     - Final netlist, with the scan chains stitched and the port buffers in place
   * - ``6_final.def``
     - Final layout as DEF
   * - ``sanaga_oam.lef``
     - Abstract LEF: outline, signal and supply pins, and obstructions on all layers up to ``met5`` over the whole outline
   * - ``sanaga_oam_CORNER.lib``
     - Liberty timing view of mode ``func`` at that corner
   * - ``sanaga_oam_CORNER.spef``
     - Parasitics of the routed block at that corner
   * - ``sanaga_oam.MODE.sdc``
     - Constraints of mode ``func`` and of mode ``shift`` as the sign-off run read them, in one file each
   * - ``timing/MODE_CORNER_setup.rpt``, ``timing/MODE_CORNER_hold.rpt``
     - Setup and hold reports of the sign-off run, for each mode at each corner
   * - ``ir/RAIL.log``, ``ir/RAIL.voltage.csv``
     - Static IR-drop report and node voltages of the sign-off run, for each rail
   * - ``signoff_report.json``
     - Verdict, figures and every check's items of the sign-off run

The Liberty views already contain the block's own clock insertion delay in their arcs, and they were written without an input driving cell, so your driver is timed in your own session.

Pins
----

Each port has a buffer next to its pin, the first register of each input sits near its pin, and each output is driven straight from a register.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 52 12 24

   * - Edge
     - Ports
     - Layer
     - Place
   * - west
     - ``ing_tvalid``, ``ing_tdata[63:0]``, ``ing_tkeep[7:0]``, ``ing_tlast``, ``ing_tuser[11:0]`` (86 pins)
     - ``met3``
     - spread over the channels of column A
   * - east
     - ``fwd_valid``, ``fwd_ready``, ``fwd_data[39:0]``, ``egr_tvalid``, ``egr_tready``, ``egr_tdata[63:0]``, ``egr_tkeep[7:0]``, ``egr_tlast``, ``egr_tuser[11:0]`` (129 pins)
     - ``met3``
     - spread over the channels of column C
   * - north
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, the ``ahb_*`` ports, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]`` (128 pins)
     - ``met2``
     - above band 1, between columns A and B
   * - west and east
     - ``VDD`` and ``VSS`` (see Power)
     - ``met5``
     - strap ends at the die edges

The ingress budget below assumes that OAM extraction sits next to the west edge, and the forwarding-update link has the longer budget because the forwarding pipeline lies across the die.
The abstract obstructs all routing layers over the block, so route no wire of yours across it.
The final revision keeps the pin shapes and places of the base exactly, and its sign-off configuration holds it to them with the sign-off command's frozen check against the base's routed layout (ports, pins and outline).
You can therefore lay out your chip once for both revisions.

Clocks and constraints
----------------------

.. table:: Clocks

   =========  =====================  ==================  ==================================
   Clock      Mode ``func``          Mode ``shift``      Relation
   =========  =====================  ==================  ==================================
   ``clk``    9.615 ns (104 MHz)     40 ns (25 MHz)      asynchronous to ``hclk``
   ``hclk``   20 ns (50 MHz)         40 ns (25 MHz)      asynchronous to ``clk``
   =========  =====================  ==================  ==================================

Both clocks carry an uncertainty of 0.3 ns for setup and 0.05 ns for hold in both modes.
Cell and net delays are derated by 5% early and late for on-chip variation.
The two clocks may come from unrelated sources, because only the block's synchronizers and its request handshake cross between them.

Every port budget counts from the mean arrival of the block's clock at its own registers, not from the clock pin.
An input delay is the part of the period that your logic and wiring take before the pin, and an output delay is the part that they take after it.

.. list-table:: Port budgets in mode func
   :header-rows: 1
   :widths: 52 12 18 18

   * - Ports
     - Clock
     - Max (ns)
     - Min (ns)
   * - ``ing_*`` (inputs)
     - ``clk``
     - 3.8
     - 0.0
   * - ``fwd_ready`` (input), ``fwd_valid`` and ``fwd_data`` (outputs)
     - ``clk``
     - 4.3
     - 0.0
   * - ``egr_tready`` (input), the other ``egr_*`` ports (outputs)
     - ``clk``
     - 3.8
     - 0.0
   * - ``ahb_*`` (inputs and outputs)
     - ``hclk``
     - 9.0
     - 0.0

The minimum delays of 0 ns mean that your paths into the block must not change an input before the clock edge at the block's registers, and that your capture registers must need no hold time beyond that edge.
The resets, ``scan_en`` and the ports that a mode leaves idle get a bound of 9.6 ns inside the block instead of a budget (the scan ports in mode ``func``, the functional ports in mode ``shift``).
``rst_n`` and ``hresetn`` have no hold check, because their assertion is asynchronous.
The block uses at most 9.6 ns of the 20 ns ``hclk`` period after the ``hresetn`` pin, so your release of ``hresetn`` on an ``hclk`` edge must reach the pin within about 10 ns of that edge.

The block was timed with these conditions at its boundary, and you must keep to them:

- each input, the clock pins included, driven by ``sky130_fd_sc_hd__buf_4`` or a stronger driver
- 20 fF of load on each output, or a larger load that you time in your own session with the Liberty views
- a slew of at most 0.75 ns at each pin, which is the design's limit and the top of the views' tables

Your clock tree ends at the ``clk`` and ``hclk`` pins, and the block's own tree adds its insertion delay behind them.
Balance your port registers against the block's mean register arrival, which the Liberty views include and which the sign-off report gives for each clock, mode and corner (``clock_arrival`` figures).
The figures of release 1.4.2 are below, the same in both modes. Metal revision 1 keeps the final revision's tree.

.. list-table:: Mean register arrival behind the clock pins, release 1.4.2 (ns)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Clock
     - Configuration
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - base (run signoff-19)
     - 3.01
     - 1.71
     - 1.15
   * - ``clk``
     - final (run final-11)
     - 3.16
     - 1.79
     - 1.20
   * - ``clk``
     - grade (run grade-11)
     - 2.96
     - 1.69
     - 1.14
   * - ``hclk``
     - base (run signoff-19)
     - 0.65
     - 0.37
     - 0.25
   * - ``hclk``
     - final (run final-11)
     - 0.67
     - 0.37
     - 0.25
   * - ``hclk``
     - grade (run grade-11)
     - 0.63
     - 0.36
     - 0.24

The figures moved from release 1.4.1's (2.95, 2.97 and 3.03 ns at ss for ``clk``) with the new layouts of release 1.4.2, so a chip tree balanced to an earlier release must be rebalanced.
The registers and SRAM clock pins of ``clk`` span 0.425 ns at ss in the base revision, 0.319 ns in the final revision and 0.338 ns in the grade, more than the specification's 0.25 ns, and the mean arrival of the base and the final revision is over the specification's 3.0 ns; both stand among the open items of the README.

Port slack
~~~~~~~~~~

The worst slack over each group of ports in mode ``func``, with the budgets above, is below for each configuration of release 1.4.2 at each corner, from the sign-off run's timing facts (``scripts/port_slack.py``). The facts give each register's worst path, so an input group's figure is the worst over the registers whose worst path starts at one of its ports, and none means that no register's worst path of that kind does. Metal revision 1 changes no path to a port.

.. list-table:: Port slack of the base revision, setup / hold (ns, run signoff-19)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``ing_*`` (inputs)
     - +2.905 / +0.480
     - +4.123 / +0.228
     - +4.634 / +0.139
   * - ``fwd_ready`` (input)
     - +1.383 / +1.456
     - +3.131 / +0.828
     - +3.810 / +0.510
   * - ``fwd_valid``, ``fwd_data`` (outputs)
     - +1.429 / +1.384
     - +3.118 / +0.736
     - +3.814 / +0.472
   * - ``egr_tready`` (input)
     - +1.678 / +0.759
     - +3.447 / +0.366
     - +4.180 / +0.206
   * - the other ``egr_*`` ports (outputs)
     - +1.738 / +0.894
     - +3.508 / +0.471
     - +4.252 / +0.293
   * - ``ahb_*`` inputs
     - +8.089 / +0.512
     - +9.411 / +0.216
     - +9.917 / +0.106
   * - ``ahb_*`` outputs
     - +8.125 / +0.983
     - +9.389 / +0.480
     - +9.858 / +0.288

.. list-table:: Port slack of the final revision, setup / hold (ns, run final-11)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``ing_*`` (inputs)
     - +2.373 / +0.411
     - +3.870 / +0.193
     - +4.476 / +0.114
   * - ``fwd_ready`` (input)
     - +1.342 / +1.050
     - +3.048 / +0.536
     - +3.727 / none
   * - ``fwd_valid``, ``fwd_data`` (outputs)
     - +1.968 / +1.406
     - +3.410 / +0.737
     - +3.986 / +0.456
   * - ``egr_tready`` (input)
     - +1.418 / +1.095
     - +3.343 / +0.560
     - +4.079 / +0.347
   * - the other ``egr_*`` ports (outputs)
     - +2.470 / +1.006
     - +3.899 / +0.514
     - +4.469 / +0.311
   * - ``ahb_*`` inputs
     - +7.566 / +0.529
     - +9.170 / +0.225
     - +9.772 / +0.110
   * - ``ahb_*`` outputs
     - +8.251 / +0.937
     - +9.461 / +0.457
     - +9.905 / +0.276

.. list-table:: Port slack of the 125 MHz grade, setup / hold (ns, run grade-11)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``ing_*`` (inputs)
     - +1.445 / +0.513
     - +2.626 / +0.233
     - +3.101 / +0.108
   * - ``fwd_ready`` (input)
     - +0.669 / +1.065
     - +1.941 / +0.557
     - +2.493 / +0.334
   * - ``fwd_valid``, ``fwd_data`` (outputs)
     - +0.931 / +1.336
     - +2.089 / +0.727
     - +2.564 / +0.459
   * - ``egr_tready`` (input)
     - +0.589 / +0.914
     - +2.126 / +0.448
     - +2.762 / +0.276
   * - the other ``egr_*`` ports (outputs)
     - +1.077 / +1.037
     - +2.344 / +0.548
     - +2.892 / +0.338
   * - ``ahb_*`` inputs
     - +7.810 / +0.527
     - +9.315 / +0.222
     - +9.872 / +0.110
   * - ``ahb_*`` outputs
     - +8.113 / +0.957
     - +9.379 / +0.469
     - +9.843 / +0.283

The jitter and the skew between your port registers and the block's must fit inside the uncertainty given above.
In scan shift, both clocks run at 25 MHz.

Resets
------

``rst_n`` resets the core.
It is asserted asynchronously and released through a synchronizer, so you can release it at any time.
``hresetn`` resets the AHB bridge.
It must be released synchronously to ``hclk``, as AHB defines it.

.. table:: Reset lengths

   ===========  ============================  ====================================================
   Reset        Minimum length                What it clears
   ===========  ============================  ====================================================
   ``rst_n``    4 ``hclk`` cycles (80 ns)     core, tables (by the initialization pass), counters
   ``hresetn``  4 ``hclk`` cycles (80 ns)     AHB bridge
   ===========  ============================  ====================================================

Keep both clocks running while either reset is asserted, because the minimum lengths cover the cycles of the synchronizers and the handshake.
At power-up, assert both resets together for at least these lengths.

After ``rst_n`` is released, an initialization pass writes each table word to zero in 1,024 ``clk`` cycles (about 9.8 us at 104 MHz).
Until it ends, the bridge answers ERROR to all AHB accesses, and ingress frames are discarded and counted in ``CNT_DISCARDS``.
Poll ``STATUS`` (or any register) until an access gets OKAY, then provision groups before their paths.
During ``rst_n``, ``fwd_valid`` and ``egr_tvalid`` stay low.
During ``hresetn``, the bridge holds ``ahb_hreadyout`` high and ignores the bus, and the first transfer after the release is accepted.
A reset of one domain alone, and an access that a reset cuts short, behave as the interface guide describes under Resets.

Power
-----

The block's supply pins are the ends of its horizontal ``met5`` straps at the west and east die edges (3.2 um wide, each net at a pitch of 40.8 um, with ``VDD`` and ``VSS`` alternating every 20.4 um).
Inside the block, ``met4`` vertical straps and ``met1`` rails feed the cells, and the ``met5`` straps cross the macros and join their supply pins.
Connect your grid to the strap ends on both edges, at the positions given by the abstract LEF and listed as ``power.sources`` in the block's sign-off configuration.

The block's static IR drop is judged with only those strap ends as sources, against a limit of 3% per rail (54 mV at 1.8 V), with 8 mW assumed for each SRAM.
For the measured figure, see the README's targets table for the signed-off run.
The drop of the block adds to the drop of your grid at its strap ends, so your grid must keep its own share of the chip's budget and leave the block the figure that it measured.

Test mode and scan
------------------

All flops of the block are scan flops, in 16 chains between ``scan_in[N]`` and ``scan_out[N]``.
Chains 0 to 14 hold the ``clk`` registers and chain 15 the ``hclk`` registers, so no chain mixes the two clocks.

To shift, run both clocks at 25 MHz and assert ``test_mode`` and ``scan_en``.
``test_mode`` takes the reset synchronizer out of the path, so ``rst_n`` reaches each register directly and must be held inactive while you shift.
``scan_en`` also opens the clock gates, and it is timed as an input in mode ``shift``.
``scan_in`` and ``scan_out`` carry a budget of 10.0 ns in that mode (minimum 0 ns), on ``clk`` for chains 0 to 14 and on ``hclk`` for chain 15.
Hold the functional inputs still while you shift, and ignore the functional outputs.
In functional use, hold ``scan_en`` and ``test_mode`` low.

The chains are stitched by placement, so their order changes with each layout and differs between the revisions.
Take it from the scan chain report of the revision's build, ``build/REV/orfs/reports/sky130hd/sanaga_oam/base/scan_chains.rpt`` (the last folder is the flow's variant name, which is ``base`` for both revisions).
Each line gives a chain's number, clock, length and its first and last flop, and the order between them follows the final netlist from ``scan_in[N]``.
``make scan-shift REV=REV`` shifts a pattern through all 16 chains of the final netlist with these lengths and compares what leaves each chain.

SRAM timing
-----------

The kit gives its SRAMs a typical Liberty view only (1.8 V, 25 C).
The constraints use that view at every corner and derate the SRAMs' own delays by 10% early and late.
Every figure that rests on the SRAMs' timing is therefore an estimate, the setup and hold slack of the sign-off reports included.
No port path passes through an SRAM, because the first and last registers sit at the pins, so the port arcs of the Liberty views do not rest on the SRAM view.

The kit's view limits the SRAMs' address and mask pins to a slew of 0.04 ns, which no cell of the library can drive.
As the sign-off configuration states, those pins (``addr0``, ``addr1`` and ``wmask0`` of each macro) are held to the design's 0.75 ns limit instead, and the layout was repaired against a copy of the view without the 0.04 ns limit.
If your tools read the kit's SRAM view, expect these pins to be reported against 0.04 ns and waive them on the same grounds.

Differences between the revisions
---------------------------------

Both revisions ship because the carrier's interoperability approval of AIS and LKR is still pending.
Software tells them apart by ``ID``, and your chip needs no change to take either one.

.. list-table:: Base and final revision
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Base
     - Final
   * - Function
     - Continuity (BFD CC), PSC and RPS. Fault messages (channel type 0x0058) are discarded and counted.
     - Adds AIS and LKR reception: per-path fault state with a timeout, LOC hidden from software under AIS, signal fail from LKR or AIS with the L flag
   * - ``ID``
     - 0x5A0A_0100
     - 0x5A0A_0200
   * - Registers 0x0014 to 0x001C
     - answer ERROR
     - ``FAULT_PERIOD``, ``CNT_FAULTS``, ``CNT_FAULT_EXPIRIES``
   * - Path-entry bits 4:1
     - read 0
     - fault condition and age
   * - Utilization target
     - 53%
     - at most 58% (18,165 synthesized cells against the base's 16,301)
   * - Outline, ports, pins, macro places
     - 2,926 by 2,090 um
     - identical to the base
   * - Constraints and budgets
     - as above
     - identical to the base

In the final revision, software sets ``FAULT_PERIOD`` from the Refresh Timer that the far ends send, at 28/3 of it rounded up (its reset value of 10 suits a Refresh Timer of 1 s), and every far end on the block must use the same Refresh Timer.
Bit 8 of ``FAULT_PERIOD`` chooses whether AIS also holds off the switch on loss of continuity; it resets to 0, and the carrier's approval decides its setting.
Both are given in the interface guide under Fault management (final revision).
The README's targets table gives the measured utilization, timing and IR drop of each revision's signed-off run.

125 MHz grade
-------------

The final revision also comes as a speed grade that runs ``clk`` at 125 MHz (8.000 ns) in mode ``func``.
It has the final revision's function, register map, ports, pins, outline and macro places, and you can put it in place of the final revision without any change to your floorplan or power grid.
You build it with ``REV=grade`` and hand it off with ``make handoff REV=grade``, and its sign-off configuration is ``signoff/sanaga_oam_125.toml``.
The base and final revisions at 104 MHz stay the block's sign-off at the clock of the requirements.

``hclk`` stays at 20 ns, and both clocks run at 40 ns in mode ``shift``.
The port budgets in nanoseconds are those of the table above, because your blocks beside the ports do not get faster.
The resets, ``scan_en``, the clock crossings and the ports that a mode leaves idle get a bound of 8.0 ns instead of 9.6 ns, so your release of ``hresetn`` on an ``hclk`` edge must reach the pin within 12 ns of that edge.

Software must write 125 to ``PRESCALE`` before it enables any path, so that the microsecond tick comes every 125 cycles.
``PRESCALE`` resets to 104 in the grade as in the revisions, and left at 104 it makes every interval, timeout and timer run 1.20 times fast, so that loss of continuity can be declared after two lost frames.
At 104 MHz software leaves ``PRESCALE`` at its reset value.

The grade's slack at its ports is given with the other configurations' under Port slack above.

Balance your port registers against the grade's own mean register arrival, 2.96 ns at ss, 1.69 ns at tt and 1.14 ns at ff for ``clk`` (run grade-11), against the final revision's 3.16, 1.79 and 1.20 ns (run final-11).
The grade draws about 289 mW on the workload against 240 mW for the final revision, and its static IR drop is 9.4 mV (0.52%) with 9.6 mW for each SRAM.

Spare cells and metal revision 1
--------------------------------

Each layout carries 38 to 41 clusters of spare cells (two inverters, NAND2, NOR2, AOI21, OAI21, MUX2, a flop with asynchronous reset and a tie cell), fixed in the rows with every input tied, so that a later change can be made in metal.
They are standard cells like the others, so they are in the hand-off netlist and GDS, leak under 2 uW together, and need nothing from your chip.
The spare flops are not scan flops and hang on no clock, so the scan chains and the clock tree views are those of the function alone.

Metal revision 1 is the final revision changed in ``met1`` to ``met3`` and their vias on its spares: the base layers, fill, ``met4``, ``via3``, ``met5`` and ``via4``, the pins and the outline are the final revision's.
It has the final revision's ports, budgets and power grid, so you can put it in place of the final revision with no change to your floorplan, and you hand it off with ``make handoff REV=final_m1``.

.. table:: Registers that metal revision 1 changes

   =======  ==========  ===========  =====================================================================================
   Address  Name        Reset        Contents
   =======  ==========  ===========  =====================================================================================
   0x0000   ``ID``      0x5A0A_0201  Block identifier and revision: revision byte 0x01 on the final revision's 0x5A0A_0200
   0x0004   ``STATUS``  0x800        Bit 1 is ``DROP_SEEN``: set by every drop that ``CNT_DROPS`` counts, cleared by a read of ``STATUS`` that gets OKAY
   =======  ==========  ===========  =====================================================================================

Every read of ``STATUS`` clears ``DROP_SEEN``, the polls for initialization done included, so software that watches drops through it should read ``STATUS`` in one place only.
The interface guide (Metal revision 1) gives the bit's full behaviour.
Its register ``u_regs.drop_seen`` is not scanned.
The changed read path into ``u_regs.ack_rdata[1]`` keeps +1.198 ns of setup at ss and +0.406 ns of hold at ff (run metal-1), and every other timing figure of metal revision 1 is the final revision's within 2 ps, its mean register arrival and its port budgets included.

