Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it.
Each finding below has its failing case, its severity, the fix taken into the design, and the test or run that covers it.

First review of the plan
------------------------

.. table:: Findings of the first review

   ===  ========  ==============================================================  ==================================================================  =====================================================
   ID   Severity  Failing case                                                    Fix                                                                 Covered by
   ===  ========  ==============================================================  ==================================================================  =====================================================
   R1   high      Rows of three macros with 20 um gaps needed about 150% of the   Three columns of four macros, every north and south face opening    Per-opening crossing count in the floorplan log, then
                  vertical tracks in the gaps, because the macros block met1 to   into a channel of at least 100 um; crossings counted per opening    the trial global route with overflow per opening
                  met4 and have pins on all edges                                 before routing
   R2   high      53% utilization beside 3.82 mm2 of macros needs 1.47 mm2 of     The outline is fixed at RTL freeze as the smallest routable 1.4:1   ``scripts/utilization.tcl`` on the trial placement and
                  cells in the first outline, against about 1.2 mm2 estimated     outline nearest 53%; the figure is reported, never relaxed          every routed layout, and the floorplan check in CI
   R3   medium    SW0 and SW1 side by side sat where the engine had to go, so     SW0 and SW1 at the north and south ends of band 2 with port 0       Floorplan check that the engine region overlaps no
                  the group tables were 400 to 900 um from the evaluate stage     facing the band; the engine beside the group-table column          macro; setup report after trial placement
   R4   medium    The SRAM address and mask pins' 0.04 ns slew limit is met by    Realistic SDC limit, a run-time Liberty copy without the limit for  ``signoff run --early`` on the placed layout, then the
                  no cell and stops repair                                        repair, and ``[[timing.macro_pin]]`` entries with the reason        electrical check of the first full run
   R5   medium    Goals on the workload's figures alone let a failing short run   Goals on the minimum and maximum over all runs                      ``signoff run --only bench,goals``
                  pass
   R6   high      A reset of one domain alone desynchronized a toggle handshake,  Four-phase handshake, a new request only with the synchronized      Bench run ``test=resets``: each reset alone in every
                  repeating or losing an access                                   acknowledge low, ERROR while the core is in reset or initializing   cycle of a transfer, with an exactly-once scoreboard
   R7   high      Software accesses queued behind an arbiter stopped by a low     The engine never waits: a full FIFO sets an owed bit, and the owed  Bench run ``test=stall``: ``fwd_ready`` held low with the
                  ``fwd_ready`` or ``egr_tready``, a possible deadlock            scan re-sends; the longest AHB wait is stated                       FIFO full, AHB accesses within the bound, owed updates after
   R8   medium    ``hresetn`` through a synchronizer missed the first address     ``hresetn`` is released synchronously and enters no synchronizer    Bench run ``test=resets``: a write in the first address
                  phase after reset                                                                                                                   phase after ``hresetn`` rises, then a read-back
   R9   medium    With the engine stopped by an egress stall, the far end's PSC   Covered by R7: the engine never stops, so lane queues keep          Bench run ``test=stall``: ``egr_tready`` stalled while the
                  messages met full lane queues and the ends disagreed            draining                                                            far end changes its request
   R10  low       One count for wait-to-restore and hold-off lost the remaining   Hold-off is fixed at zero and the word keeps one WTR count          Engine model and bench run of the glitch case
                  WTR time after a short glitch
   R11  high      PSC and RPS messages could not be addressed on egress           ``egr_tuser`` carries a direction bit and the group index           Bench checks of ``egr_tuser`` after a LOC, a forced switch
                                                                                                                                                      and a refresh
   R12  low       A cell ceiling of 170,000 is twice the estimate                 Kept as a ceiling; the design is held near 85,000 by ``NUM_LANES``  Trial synthesis count in ``runs/``
   ===  ========  ==============================================================  ==================================================================  =====================================================

Second review of the plan
-------------------------

A second reading of the plan found five cases, all of which held for the plan as first written.
The specification was settled for each before the RTL was written.

.. table:: Cases of the second review

   ===  ========  ==============================================================  ==================================================================  =====================================================
   ID   Severity  Failing case                                                    Fix                                                                 Covered by
   ===  ========  ==============================================================  ==================================================================  =====================================================
   S1   high      With both FIFOs full, a second event on a group wrote the       The engine reads the switchover byte on port 1 in its read stage,   Bench run ``test=owed``: update and message owed on
                  switchover byte without reading it and cleared the first        forwards it like the group word, and merges the owed bits into      one group, then the link recovers
                  event's update-owed bit, so the update was lost                 every write
   S2   high      The owed-update scan read a group's byte, a newer event then    Owed updates enter the arbiter as events, so the engine alone       Bench run ``test=owed``: a LOC event in the cycles
                  sent a newer selection, and the scan sent the older one after   reads the state, pushes the update and clears the bit, in pipeline  around an owed update of the same group
                  it                                                              order
   S3   high      A PSC message was sent once, so one lost or dropped message     Each change is sent three times (two fast repeats on the next two   Bench run ``test=messages``: three messages after a
                  left the far end on the failed path indefinitely                timer visits) and again on every refresh pass of about 5 s          change, then one per refresh pass
   S4   high      A defect reported before its group was provisioned was never    Every software write of a path entry sets ``pending``, so the       Bench run ``test=provision``: path down before its group
                  reported again after the group word was written                 sweep reports the current defect; software writes a group first     is written, then the path is rewritten
   S5   medium    The plan both made table accesses wait during initialization    Every access gets ERROR until initialization ends; the first OKAY   Bench run ``test=resets``: accesses during initialization
                  and answered them ERROR                                         access shows that it has ended                                      get ERROR and have no effect
   ===  ========  ==============================================================  ==================================================================  =====================================================
