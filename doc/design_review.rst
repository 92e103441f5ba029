Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it.
Each finding below has its failing case, its severity, the fix taken into the design, and the test or run that covers it.

First review of the plan
------------------------

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Rows of three macros with 20 um gaps needed about 150% of the vertical tracks in the gaps, because the macros block met1 to met4 and have pins on all edges
     - Three columns of four macros, every north and south face opening into a channel (100.7 um in columns A and C, and 80, 142 and 80 um in column B, from the measured loads); crossings counted per opening before routing
     - Per-opening crossing count in the floorplan log, then the trial global route with overflow per opening
   * - R2
     - high
     - 53% utilization beside 3.82 mm2 of macros needs 1.47 mm2 of cells in the first outline, against about 1.2 mm2 estimated
     - The outline is fixed at RTL freeze as the smallest routable 1.4:1 outline nearest 53%; the figure is reported, never relaxed. Outcome: the design synthesized to a fifth of the estimate, and of three outlines (2,926 by 2,090 um, and two of 2,869 by 2,049 um from the measured channel loads) only the first routes, so utilization stays at about 17% and the die-area goal of 4,646,000 um2 stays open in ``signoff/pending``
     - ``scripts/utilization.tcl`` on the trial placement and every routed layout, which fails the base below 53%; the run record of the outline attempts
   * - R3
     - medium
     - SW0 and SW1 side by side sat where the engine had to go, so the group tables were 400 to 900 um from the evaluate stage
     - SW0 and SW1 at the north and south ends of band 2 with port 0 facing the band; the engine beside the group-table column
     - Floorplan check that the engine region overlaps no macro; setup report after trial placement
   * - R4
     - medium
     - The SRAM address and mask pins' 0.04 ns slew limit is met by no cell and stops repair
     - Realistic SDC limit, a run-time Liberty copy without the limit for repair, and ``[[timing.macro_pin]]`` entries with the reason
     - ``signoff run --early`` on the placed layout, then the electrical check of the first full run
   * - R5
     - medium
     - Goals on the workload's figures alone let a failing short run pass
     - Goals on the minimum and maximum over all runs
     - ``signoff run --only bench,goals``
   * - R6
     - high
     - A reset of one domain alone desynchronized a toggle handshake, repeating or losing an access
     - Four-phase handshake, a new request only with the synchronized acknowledge low, ERROR while the core is in reset or initializing
     - Bench run ``test=resets``: each reset alone in every cycle of a transfer, with an exactly-once scoreboard
   * - R7
     - high
     - Software accesses queued behind an arbiter stopped by a low ``fwd_ready`` or ``egr_tready``, a possible deadlock
     - The engine never waits: a full FIFO sets an owed bit, and the owed scan re-sends; the longest AHB wait is stated
     - Bench run ``test=stall``: ``fwd_ready`` held low with the FIFO full, AHB accesses within the bound, owed updates after
   * - R8
     - medium
     - ``hresetn`` through a synchronizer missed the first address phase after reset
     - ``hresetn`` is released synchronously and enters no synchronizer
     - Bench run ``test=resets``: a write in the first address phase after ``hresetn`` rises, then a read-back
   * - R9
     - medium
     - With the engine stopped by an egress stall, the far end's PSC messages met full lane queues and the ends disagreed
     - Covered by R7: the engine never stops, so lane queues keep draining
     - Bench run ``test=stall``: ``egr_tready`` stalled while the far end changes its request
   * - R10
     - low
     - One count for wait-to-restore and hold-off lost the remaining WTR time after a short glitch
     - Hold-off is fixed at zero and the word keeps one WTR count; a glitch shorter than the LOC time changes nothing, and one that declares LOC restarts WTR from ``WTR_TIME``, as a new signal fail does in PSC
     - Bench run ``test=wtr``: both glitches, with the WTR count read back
   * - R11
     - high
     - PSC and RPS messages could not be addressed on egress
     - ``egr_tuser`` carries a direction bit and the group index
     - Bench run ``test=messages``: ``egr_tuser`` after a LOC, a forced switch on an idle group and a refresh
   * - R12
     - low
     - A cell ceiling of 170,000 is twice the estimate
     - Kept as a ceiling. Trial synthesis corrected the first estimate of 85,000 cells to about 16,300, and the ceiling is now 35,000, twice the synthesized size
     - Trial synthesis count in the run record of the trial netlist: 18,516 cells with ``NUM_LANES`` at 8, about 22% of the estimate, so the count is held by nothing but the function

Second review of the plan
-------------------------

A second reading of the plan found five cases, all of which held for the plan as first written.
The specification was settled for each before the RTL was written.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With both FIFOs full, a second event on a group wrote the switchover byte without reading it and cleared the first event's update-owed bit, so the update was lost
     - The engine reads the switchover byte on port 1 in its read stage, forwards it like the group word, and merges the owed bits into every write
     - Bench run ``test=owed``: update and message owed on one group, then the link recovers
   * - S2
     - high
     - The owed-update scan read a group's byte, a newer event then sent a newer selection, and the scan sent the older one after it
     - Owed updates enter the arbiter as events, so the engine alone reads the state, pushes the update and clears the bit, in pipeline order
     - Bench run ``test=owed``: a LOC event in the cycles around an owed update of the same group
   * - S3
     - high
     - A PSC message was sent once, so one lost or dropped message left the far end on the failed path indefinitely
     - Each change is sent three times (two fast repeats on the next two timer visits) and again on every refresh pass of about 5 s
     - Bench run ``test=messages``: three messages after a change, then one per refresh pass
   * - S4
     - high
     - A defect reported before its group was provisioned was never reported again after the group word was written
     - Every software write of a path entry sets ``pending``, so the sweep reports the current defect; software writes a group first
     - Bench run ``test=provision``: path down before its group is written, then the path is rewritten
   * - S5
     - medium
     - The plan both made table accesses wait during initialization and answered them ERROR
     - Every access gets ERROR until initialization ends; the first OKAY access shows that it has ended
     - Bench run ``test=resets``: accesses during initialization get ERROR and have no effect

Final revision: fault-management reception
------------------------------------------

The sections of the specification and the interface guide that add AIS and LKR reception were reviewed in the same way before the final revision's RTL was written.
The review worked through the documents, not the RTL.
The text of MPLS Fault Management OAM could not be read through the tools available, so the section numbers and field positions cited were checked against the message layout of a public protocol dissector, not against the RFC itself.
The record widths, the bank schedule, the timeout arithmetic, the worst report burst, the register map, the untouched group engine and the added size were recomputed and found sound.
Each finding below was settled in both documents.

.. list-table:: Findings of the final revision's review
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - medium
     - With a 1 s Refresh Timer and a fault tick equal to the refresh period, the fourth aging visit can fall up to about 1,000 cycles before the refresh that follows two lost ones. The condition ends a few microseconds early, and the group switches away and back with two forwarding updates
     - ``FAULT_PERIOD`` is set to 28/3 of the Refresh Timer rounded up (reset 10), so 3P is at least 3.5 refresh periods. The bound is tightened to 3P - 1,019 to 4P + 1,040 cycles after the last beat
     - Bench run ``+test=fault_timing``, part ``fault_refresh_gap``: two refreshes lost in a row, the last beat at each of 1,024 offsets of a sweep pass, with no expiry and no forwarding update; part ``fault_timeout`` of the same run for the bound
   * - F2
     - medium
     - One block-wide period cannot serve far ends with Refresh Timers of 1 s and 20 s. Set for 1 s, the 20 s far end's LKR ends between refreshes, and set for 20 s, a stale condition of the 1 s far end lasts 60 to 80 s
     - Documented limit: every far end on the block must use one Refresh Timer. No counter is added, and ``CNT_FAULT_EXPIRIES`` shows the ends
     - Bench run ``+test=fault_timing``, part ``fault_timeout``: 20 s refreshes with ``FAULT_PERIOD`` 10 end once per gap
   * - F3
     - medium
     - On a path with LKR in force, an AIS with the L flag is not kept, because one condition is kept per path. When the LKR is cleared, the signal fail falls until the next AIS refresh, up to one refresh period, unless LOC holds it
     - Documented limit, with the gap stated in the interface guide
     - Bench run ``+test=fault_rules``, part ``fault_lkr_switch``: LKR, AIS with L, then LKR with R on a path with interval code 7
   * - F4
     - medium
     - Twenty conditions in each of the eight lanes ending in one aging pass keep every lane queue full for about 80 cycles, and a PSC message sent far below the stated rate is dropped. LOC bursts make the same hole in the base
     - The stated message rate holds only while the lane's sweep has no reports to make. A burst fills the queue, a PSC or RPS message is then dropped and counted, and fault reports wait in ``pending``
     - Bench run ``+test=fault_rules``, part ``fault_burst``: 20 ends in each lane with one PSC message to each lane during the pass
   * - F5
     - medium
     - Whether AIS suppresses only the report of LOC to software or also its switch could not be decided by a bench, because the base's report is the defect event and the text hid only bit 9
     - ``FAULT_PERIOD`` bit 8 (``ais_hold``, reset 0). At 0 AIS hides bit 9 only and LOC still switches, and at 1 AIS without L also keeps LOC out of the signal fail. The carrier's approval decides the default
     - Bench run ``+test=fault_rules``, parts ``fault_ais_los`` (``ais_hold`` 0) and ``fault_hold_off`` (``ais_hold`` 1), each with AIS before and during LOC
   * - F6
     - medium
     - With lane 0's event queue full, an AIS with L on an idle path sets ``pending`` by the base's report rule, while the text said that a fault message changes no other bit, so a bench expected 0
     - The rule is stated: an access that reports sets ``pending`` to 1 with the queue full and to 0 when the report enters it, and a message that does not change the signal fail leaves it
     - Bench run ``+test=fault_rules``, part ``fault_pending``: path reads after messages with the queue full and with room, with ``pending`` set and clear before
   * - F7
     - medium
     - The specification let the merge stage report a change made by a software write, and the interface guide said that a write only sets ``pending``, so the cycle of the update after disabling a path in fault was undefined
     - A path-entry write never reports. It sets ``pending``, and the next sweep visit reports
     - Bench run ``+test=fault_rules``, part ``fault_write``: a path in fault disabled, with the forwarding update after the next sweep visit and none at the write
   * - F8
     - medium
     - ``fault_age`` had no value after a condition ended, and it was said to count ticks although it moves at the aging visit
     - ``fault_age`` is the number of aging visits since the last message that set or refreshed the condition, and it is cleared when the condition becomes None
     - Bench run ``+test=fault_rules``, part ``fault_age``: reads after an R flag, after the timeout, and between a tick and the aging visit
   * - F9
     - medium
     - The merge stage's one-cycle loop through ``result1.defect`` gains the fault rules, the age, the signal fail before and after, the comparison, the report and ``pending``, three or four gate levels (0.8 to 1.2 ns at the slow corner) against +0.900 ns of slack, and no budget was shown
     - The frame outcomes are computed a stage earlier for every value of the deciding bits, and the loop selects among them; the aging outcome still adds a 4:1 select, so the loop grew from 3.21 to 3.48 ns before layout
     - Run final-1: setup slack +1.111 ns over both modes after routing, so the loop is not the worst path
   * - F10
     - medium
     - A working path in LKR moved to another group leaves ``sf_work`` set in the old group. A group word rewritten while its working path is in LKR clears ``sf_work``, and the group returns to Normal on the locked path until the path entry is written
     - Documented procedure: after a group-word write or a move, rewrite the path entries of the group, and of the old group for a move, and each reports within 1,024 cycles
     - Bench run ``+test=fault_rules``, part ``fault_group_move``: a group rewrite with its working path in LKR, then the path rewrite, with Protect within 1,024 cycles
   * - F11
     - low to medium
     - "Beats after the release" was ambiguous for ``rst_n`` in the middle of a message, because the core leaves reset two ``clk`` edges after ``rst_n`` rises
     - The release is the core's own, at the second rising edge of ``clk`` after ``rst_n`` rises, and beats at those two edges are lost without a count
     - Bench run ``+test=fault_rules``, part ``fault_reset_core``: the tail beat in each of the first four cycles after ``rst_n`` rises; part ``fault_reset_ahb`` of the same run for ``hresetn`` alone in the same places
   * - F12
     - low
     - The 20-cycle bound from a fault message to the switch did not say that it holds without contention
     - The bound holds without contention and with room in the event queue
     - Bench run ``+test=fault_rules``, part ``fault_lkr_switch``, measured with the engine otherwise idle
   * - F13
     - low
     - A valid message with more than 23 bytes of TLVs was discarded, because the beat counter stopped at four beats
     - A six-bit beat counter that stops at 63 takes every message of exactly 9 plus Total TLV Length bytes, up to 264 bytes
     - Bench run ``+test=fault_rules``, part ``fault_length``: messages of 40 and 264 bytes taken, and a frame 512 bytes too long discarded
   * - F14
     - low
     - The specification said in one place that the final revision adds a fault event and in another that the event kind kept for it stays unused
     - Reworded: there is no new event kind, and signal fail travels in the defect event
     - Bench run ``+test=fault_rules``, part ``fault_lkr_switch``: the states, updates and messages of the LOC cases
   * - F15
     - low
     - The fault tick and the count pulses of lanes 4 to 7 cross column B, nine signals that the channel budget did not count (ten with ``ais_hold``)
     - The ten crossings are added to the channel budget in the specification
     - Run final-1: the global route leaves 48 tracks of overflow, 24 of them at the east mouth of column B's top channel, where SW0 narrows the way east; detailed routing ends with no violation, and the overflow is listed as a weakness of the final revision

Clock tree
----------

The clock tree plan in the specification (Clocks and resets, Clock tree) was reviewed in the same way before the tree was routed, from the requirements and the specification alone.
The review recomputed the sink counts, the trunk's lengths, the polarity through every branch, the half-cycle read against the SRAM window, the port budgets and both modes, and found them sound.
It could not check the SRAMs at ss and ff, for which only typical views exist, or the layout itself.
Each finding below was settled in the specification.

.. list-table:: Findings of the clock tree review
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The stage loads left out the next cells' inputs (root 158 fF of wire and 38 fF of inverter, stated as 165 fF), so the derivation's 2.7 ns at ss was low by up to 0.2 ns, and one step between spine driver sizes can leave 0.1 ns, not 0.05
     - The stage table now gives the built tree's loads with the next cells' inputs and its delays at each corner, 2.8 ns at ss with the sign-off's extraction; the skew budget counts up to 0.1 ns for the driver step; the 3.0 ns target stands, since the derivation promises no margin under it
     - ``make clock-tree-check`` and the sign-off's ``clock_arrival`` figures in runs signoff-11 and final-3
   * - C2
     - medium
     - The flow's tree step copies every clock inverter that is not ``dont_touch`` next to each of its loads, which would have moved each trunk inverter to its loads and hung copies on the split and the root
     - The trunk's cells are ``dont_touch`` from the moment they are placed, and the trees below the taps are built after the step; the text says so
     - The tree step's log of the base and final layouts (the trunk's seven inverters stand where the script placed them)
   * - C3
     - medium
     - Band 2's centre line runs into SW0 and SW1, so its spine cannot reach past them, and a northern region's tap at the mean height of its sinks could fall inside SW0
     - Band 2's spine stops at the tables' inner faces, the register and gate taps stand at the mean place of their own loads, and the sinks beyond the tables are reached by their taps' trees through the gaps
     - Detailed routing of both revisions with no violation, and the clock tree check's skew and SRAM offsets
   * - C4
     - low
     - The routing rule's cost was stated as one track on each layer: on ``met3`` the doubled spacing takes both neighbouring tracks, on ``met4`` none, and column B's middle channel carries about 200 signals in all
     - Restated: six ``met3`` tracks instead of two where the root and the split share the channel; the spines are cut into short nets by the tree builder's balancing and get no rule
     - The global route's per-opening report of both revisions
   * - C5
     - low
     - A 0.25 ns skew at ff against the 50 ps hold uncertainty leaves a scan shift link or an SRAM address hold at about zero without repair
     - The specification states that hold repair covers these paths; the tree gives about 0.13 ns at ff
     - Hold slack at ff in the sign-off runs signoff-11 and final-3, and the skew at ff in the clock tree check
   * - C6
     - low
     - The floorplan's width table counted 20 + 20 um at each side, 40 um more than the die
     - The margin rows now read 20 um, with columns A and C against the core edge
     - The floorplan check of both layouts

Review of the speed grade
-------------------------

The specification's Speed grade section was reviewed in the same way before the grade was routed, from the requirements, the grade's limits and the specification alone.
The review recomputed the port shares, the paths between registers, the clock gate enables, the address launch, the crossings and the resynchronization time, the ``hresetn`` release, reset recovery, the ``PRESCALE`` figures, the insertion delay's share, power and IR drop, and hold at ss and ff, and found them sound.
It worked the forwarding handshake through a load just after reset, loads in consecutive cycles, a bypass, a full FIFO, a long stall and a reset in mid-traffic, and found the sequence numbers at the port unchanged.

.. list-table:: Findings of the speed grade review
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The grade keeps the outline (6,115,340 um2 against the die-area goal of 4,646,000) and the tree whose skew missed 0.25 ns by 13 ps in the final revision, and the Targets section did not say that both fail
     - Targets now says so; both stay open items of the grade, listed with their figures in ``signoff/pending``
     - The grade's sign-off run grade-5 and ``make clock-tree-check`` on it
   * - G2
     - medium
     - The claim that the final revision's layout would miss 8.0 ns by at most 0.080 ns contradicted the fwd_ready path (1.006 ns short) and the counters (0.425 ns short), since a routed slack at 9.615 ns does not bound a placed path at 8.0 ns, and it covered mode func only
     - The claim is removed; the section points to the classes of failing paths measured on the final revision's placed layout at 8.0 ns, and the grade's sign-off times both modes
     - ``make path-classes`` on the final revision's placed layout and on each grade run (the grade's run record)
   * - G3
     - medium
     - The half-cycle read takes the SRAM's typical delay with 10% derate (0.58 ns), while the kit's cells are 1.64 to 1.75 times slower at ss, the taps fall 0.05 ns slower than they rise, and the SRAM pin's offset was taken from the mean instead of from the capturing register
     - The section gives both estimates: about 1.95 ns left for the wire with an ss-scaled SRAM and the slower fall, 2.40 ns with the skew of run final-3 bounding the offset; the read meets either way, and the figures stay marked as estimates
     - Setup at ss in the grade's sign-off run grade-5 (the paths from ``dout``), as an estimate on the typical view
   * - G4
     - medium
     - The fallback for the evaluate-and-forward loop (outcomes computed ahead for each value of the deciding bits) cannot be built, since the evaluation reads about 16 bits of the forwarded word
     - The fallback is removed; the loop's slack is read instead (+0.93 ns in the grade's placed layout of run grade-4), and no restructuring is needed
     - ``make path-classes`` on the grade's placed layout and setup at ss in run grade-5
   * - G5
     - medium
     - A clock gate whose enable depended on ``fwd_ready`` or ``egr_tready`` would leave 0.17 ns for the ready's buffer tree
     - Not a fault of the design: the update unit has no clock gate and synthesis infers none; the section now says so
     - The grade's synthesized netlist (clock gates only where the RTL instantiates them)
   * - G6
     - low
     - ``scan_en`` is bounded to 8.0 ns in both modes while the grade's limits give ``scan_*`` a 10 ns input budget in mode shift, which together would fail by 2 ns
     - Not a fault: the bound counts from the pin with no input delay, while the sign-off judges the 10 ns budget against the 40 ns shift clock, so both hold at once; the constraints are those of the 104 MHz configurations with the bound changed
     - Mode shift of the grade's sign-off run grade-5 (setup, ports and exceptions)
   * - G7
     - low
     - The changes table named a floorplan section of the grade that did not exist, for a fence of the bridge's read-data registers that would move ``hclk`` sinks 0.9 mm south
     - The fence was tried and left out (the grade's run record); the section Floorplan of the grade now describes the one change that stays, the reset synchronizer at the centre of the core
     - The grade's run record, runs grade-2 and grade-3
   * - G8
     - low
     - The grade's cell limit of 38,000 is described as twice the final revision's size, which is 36,330
     - None in the project: the limit belongs to the specification's limits, and the grade's 18,3xx cells lie far under it either way
     - The sign-off's size check in run grade-5
   * - G9
     - low
     - ``egr_tready`` decides more registers than ``fwd_ready`` (78 against 41), and the message count and ``message_room`` were not said to be built like ``update_room``
     - The egress load and its next beat are now computed for both values of the ready; the message count and room keep the selected load in a 3-bit sum, which the placed layout times with room, and the section says so
     - ``make path-classes`` on the grade's placed layout, and the locked testbench at 8.0 ns

Review of the spare cells and metal revisions
---------------------------------------------

The specification's section Spare cells and metal revisions was reviewed in the same way before the layouts were signed off, from the requirements, the floorplan, the test modes and the register map alone.
The review recomputed the cluster's area, the 2% counts of each configuration and the three ``ID`` values, and worked the set and clear of ``DROP_SEEN`` through a drop and a read in the same cycle, and found them sound.
It did not check the kit's cell sizes or leakage, which it was not given.

.. list-table:: Findings of the spare cell review
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - low
     - The section said the spare flop is held at a constant 0, but with ``RESET_B`` held inactive and clock and data tied low its output is unknown from power-up
     - The text now says that the output is unknown and unread; the reset is held inactive as the plan sets, since a change that takes the flop rewires its reset anyway
     - ``make spare-check`` (the flop's pins on its cluster's tie nets, its output open)
   * - S2
     - medium
     - Test modes said that every flop is a scan flop, while every configuration carries unscanned spare flops and metal revision 1 adds an unscanned register
     - Test modes now excepts the spare flops and a flop that a metal revision takes, and the section gives what that costs in test
     - The scan shift check on every final netlist (the chains are the function's flops alone)
   * - S3
     - low
     - The reason given for leaving the spare flop free of dont_touch did not hold, since no clock reaches it, and an unclocked spare flop might fail the sign-off's constraint checks
     - The reason stands: the clock tree builder stops on any dont_touch flop, whether or not it is clocked. The sign-off's constraint and clock checks pass with the spare flops present
     - The constrained and clocks checks of each configuration's sign-off run
   * - S4
     - medium
     - The clock of a flop added by a metal change had no rule, and a leaf behind a clock gate or a long branch could break the skew target
     - The section requires an ungated leaf of ``clk`` that already clocks registers of the same unit; metal revision 1 takes the leaf of ``u_regs.drop_step[0]`` at about 0.1 mm
     - ``make clock-tree-check`` on metal revision 1's layout, and the slack and clocks checks of its sign-off run
   * - S5
     - medium
     - The reset net of an added flop was not named, nor its recovery and removal timing, nor what ``hresetn`` does to the bit
     - The section names the reset net of the unit's registers behind the synchronizer and its bypass, and says that ``hresetn`` alone leaves ``DROP_SEEN`` as it is
     - Recovery and removal in the slack check of metal revision 1's sign-off run; the testbench's ``hresetn`` case
   * - S6
     - high
     - One cluster cannot hold metal revision 1, and the decode terms that it needs might not survive synthesis as nets
     - The section gives the change gate by gate (Metal ECO): 14 spares from two clusters, and the terms are found in the final netlist by simulation, not by name
     - The metal ECO stage's report; equivalence of metal revision 1's layout with its synthesized RTL
   * - S7
     - medium
     - The count rule named no configuration, left the cell count and the rounding undefined and named no check
     - The rule is the larger of the 2% count (standard cells of the synthesized netlist over nine, rounded) and the cover, with a table for each configuration; ``make spare-check`` holds each routed layout to it
     - ``make spare-check`` on every configuration, and ``make spare-check-fault``, which fails without a spare cell or a cluster
   * - S8
     - medium
     - Where a cluster may stand was not said, and the claim that the spares cost no timing rested on nothing
     - The section says where clusters stand (outside the halos and fixed cells, and in the channels where the port-1 capture registers need them) and gives the change in slack against release 1.2 as measured
     - The run record of this release (slack at each corner against release 1.2)
   * - S9
     - medium
     - The cost of using a spare (its stage and wire) and the paths that cannot take one were not given, and leakage only at tt
     - The section gives the cost of a spare 200 um away, names the half-cycle SRAM reads as paths that cannot take one, and gives leakage at ss too
     - The timing of metal revision 1's changed paths in its run record
   * - S10
     - medium
     - "Metal only" was not defined: which masks may change, how the base layers are proved unchanged
     - The section lists the masks that change (``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``) and the held ones, which the sign-off configuration's ``[frozen]`` table holds with the base layers
     - The frozen check of metal revision 1's sign-off run, and ``scripts/gds_layer_diff.py`` on the two GDS files
   * - S11
     - medium
     - ``DROP_SEEN`` was tied to internal cycles that a testbench cannot see
     - The interface guide now defines the bit at the ports: set with ``CNT_DROPS``, and a read returns 1 exactly when the counter has moved since the last clearing read
     - The testbench's ``drop_seen`` part and the reference model's check of bit 1 against the counter on every ``STATUS`` read
   * - S12
     - low
     - A read that the core serves but whose answer ``hresetn`` cuts off clears the bit without software seeing it
     - Accepted and documented, as for every access that ``hresetn`` cuts short (interface guide, Metal revision 1)
     - The testbench's sweep of ``hresetn`` cuts over a ``STATUS`` read
   * - S13
     - low
     - The interface guide had no rows for metal revision 1, did not warn that every ``STATUS`` read clears the bit, and gave ``STATUS`` a reset value of 0x1 where bits 11:8 hold ``NUM_LANES``
     - The guide has a section for metal revision 1 with both registers and the warning, and ``STATUS`` resets to 0x800
     - The testbench's register checks
   * - S14
     - low
     - The final revision and the grade share revision byte 0x00, and the revision's tie cells were neither kept nor named, so the flow's tie repair could replace them
     - The tie cells are named by bit and kept dont_touch at the floorplan; the grade keeps the final revision's ``ID``, since it has the same function, and the section says that software tells them apart by the clock
     - ``make metal REV=final_m1``, which finds ``u_regs.u_revision.tie0`` by name
   * - S15
     - low
     - Metal revision 1 was called a drill, which sits badly with a requirement that every cell serve the function, and the utilization rule did not say whether spares count
     - The section gives the flag's use to software beside its purpose as a drill; the spares are standard cells and count in the utilization
     - The utilization check of each configuration

The testbench of metal revision 1 was written from the specification by an engineer who had not written its RTL.
It found one gap that stays open: a copy of the RTL in which the clear ignores whether the request was abandoned passes the testbench.
From the ports, a ``STATUS`` read cut by ``hresetn`` may or may not have been performed, and the cut at which an abandoned read would differ is one clock cycle wide and not defined at the ports, so no test from the specification alone tells the two apart.
The testbench also judges bit 1 from the counter reads around each ``STATUS`` read, not from the cycle of the drop, so a test that never reads ``CNT_DROPS`` checks the bit only through the ``STATUS`` read that each counter check adds.

Review of the unit regions
--------------------------

The specification's subsection Unit regions, with the floorplan, the clock tree and the spare plan that it touches, was reviewed in the same way before the layouts of release 1.4 were signed off, from the requirements and the specification alone.
The review placed every macro and channel from the text, recomputed each region's edges against the bands, halos, strips and switchover tables, and worked the gate spreads, the clock tree's bands and the spare keep-out through them.
It found the regions clear of the macros and of each other, the 10 um tolerance consistent with the flow, and room left for the cells of no unit.
It could not check the register counts, the macros' pin faces in the kit's views, or how the placer treats regions.
The plan that it read had a central region of two boxes across column B for the arbiter, the register unit and the time base, which the layouts then removed (finding U1).

.. list-table:: Findings of the unit region review
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - The central region's band 1 box had no stated height; with the height that the lane figures implied, its register box came out 11 um wide, narrower than one scan flop
     - The central region is gone: the register unit has a region of its own in band 2, and the arbiter and the time base have none, after three ways of holding them overflowed column B's middle channel; every region is given by its coordinates
     - The floorplan check's region lines in runs signoff-17, final-9 and grade-9; the run record of release 1.4
   * - U2
     - medium
     - A parser gate spread of 90 um implied a box for about ten registers, fewer than the parser holds
     - The spread of each gate follows from its unit's box as placed, which the table gives from the run
     - The floorplan check's gate verdict in every configuration
   * - U3
     - medium
     - The clock tree section still had the parser's record gate and a lane queue's gate spread over 900 um and fed from their spine drivers
     - The section says that until release 1.3 they did and that with the regions no gate does; a gate of a unit without a region is held to 900 um
     - The floorplan check's gate verdict
   * - U4
     - medium
     - Nothing forces the access bus into column B's middle channel, since every monotone route from the bridge to the register unit is equally long
     - Accepted: the router chooses the channel by its load. The regions remove what crowded the top channel's east mouth in release 1.3 (registers that drifted north and cells standing in the channel), and software reaches the path banks and switchover tables through port 0 alone, so no access ends at port 1 in that mouth
     - The trial route's count at each channel mouth and the overflow by region in the run record of release 1.4
   * - U5
     - medium
     - Lanes 4 to 7 do not stand at their write ports, whose address and controls face band 1, and lanes 4 and 7 stand beside PB5 and PB6 since the switchover tables take band 2 beside PB4 and PB7
     - The text says so and counts the nine nets a lane that cross column B. Column B turned to face band 2 was tried with the regions and overflowed by 12,222 tracks, so its orientation stays
     - The run record of release 1.4
   * - U6
     - medium
     - The spare cover is planned before the new keep-out of column B's mouths moves a cluster, so a register counted as covered can end up to 220 um from every cluster
     - Accepted as a weakness: the plan keeps its 10 um allowance, and the reach is measured on every routed layout, which fails over 200 um
     - ``make spare-check`` in every configuration
   * - U7
     - medium
     - The text could be read as keeping a unit's own logic out of its own box
     - The text says that only the registers are members, and that every cell of no group standing in a box at legalization, the unit's logic included, joins it
     - ``flow/pre_detail_place.tcl`` and the post-tree hooks, whose join counts the logs print
   * - U8
     - medium
     - A check that takes units by name alone would hold the parser's port registers, which stand by their pins, to the parser's box
     - The check excludes exactly the registers that the flow leaves out, by the same procedure
     - ``make floorplan-check``, and its fault target
   * - U9
     - low
     - The revision byte's registers could move between the two central boxes and shift the clock regions of both bands
     - Settled by U1: the register unit has one box
     - The floorplan check's region lines
   * - U10
     - low
     - "``R180`` or ``MX``" for the northernmost macros could be read as allowing ``R180`` in columns B and C, which would turn their write ports away from their strips
     - The text names ``R180`` for column A and ``MX`` for columns B and C
     - The floorplan check's macro verdict
   * - U11
     - low
     - The channel widths of 100.7, 80.0 and 142.1 um cannot all hold the 6.9 um grid, and the bands miss 0.4 um of the core
     - The text gives the placed widths (100.96, 80.26 and 142.36 um) and says that the columns are snapped to the sites
     - The floorplan check's channel verdict
   * - U12
     - low
     - Several region descriptions could be read two ways ("315 um below SW0", "40 um beyond the middle channel")
     - The table gives each region's coordinates and the text its derivation
     - The floorplan check's region lines
