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
     - Three columns of four macros, every north and south face opening into a channel of at least 100 um; crossings counted per opening before routing
     - Per-opening crossing count in the floorplan log, then the trial global route with overflow per opening
   * - R2
     - high
     - 53% utilization beside 3.82 mm2 of macros needs 1.47 mm2 of cells in the first outline, against about 1.2 mm2 estimated
     - The outline is fixed at RTL freeze as the smallest routable 1.4:1 outline nearest 53%; the figure is reported, never relaxed
     - ``scripts/utilization.tcl`` on the trial placement and every routed layout, and the floorplan check in CI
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
     - Kept as a ceiling; the design is held near 85,000 by ``NUM_LANES``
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
