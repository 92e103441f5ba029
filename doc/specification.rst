Sanaga-OAM specification
========================

Sanaga-OAM is the MPLS-TP OAM and protection engine of the packet-transport switch.
It watches continuity on 4,096 paths in eight lanes of 512 and runs linear (PSC) and ring (RPS) protection for 2,048 groups.
It is one flat block, ``sanaga_oam``, in sky130hd with a 104 MHz core clock.
The ports, the register map and every behaviour that you can see from outside are in the Sanaga-OAM interface guide.
This guide describes how the block is built.

Overview
--------

OAM extraction delivers continuity frames (BFD CC over the G-ACh), PSC messages and RPS messages on a 64-bit AXI4-Stream.
The parser checks each frame and hands a frame record to the lane that owns the path.
Each lane keeps one 512-entry path bank, updates an entry for every frame, and sweeps all 512 entries every 1,024 cycles for loss of continuity (LOC).
Defect changes and received messages leave the lane as events.
The event arbiter feeds one event per cycle into the group engine, which reads the group's word, runs the protection state machine, and writes the word back in a fixed pipeline.
The update unit turns the engine's results into forwarding updates on a 40-bit valid/ready link and into PSC or RPS messages on a 64-bit AXI4-Stream toward OAM insertion.
Software provisions paths and groups and issues operator commands over AHB-Lite on its own 50 MHz clock.

.. table:: Units

   ====================  =================================================================
   Unit                  Function
   ====================  =================================================================
   ``oam_parser``        Ingress register at the west edge, G-ACh checks, frame records
   ``oam_lane``          Path bank, frame update, sweep, event queue (one per lane)
   ``oam_event_arb``     Round-robin over lanes, timer and software, owed-update scan
   ``oam_group_engine``  Group table (4 banks), switchover table (2 banks), state machines
   ``oam_update``        Forwarding-update and message FIFOs, egress formatting
   ``oam_ahb_bridge``    AHB-Lite slave on ``hclk``, request handshake into the core
   ``oam_regs``          Control and status registers, table access requests
   ``oam_timebase``      Microsecond tick, eighth-interval counters, group timer
   ``oam_sram_512x32``   Wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``
   ``oam_sram_1024x8``   Wrapper of ``sky130_sram_1kbyte_1rw1r_8x1024_8``
   ``oam_clock_gate``    Wrapper of ``sky130_fd_sc_hd__sdlclkp``
   ``oam_sync``          Two-flop synchronizer
   ``oam_reset_sync``    Reset synchronizer, asserted asynchronously
   ====================  =================================================================

The lane count is the parameter ``NUM_LANES`` (planned 8, range 3 to 8).
Each lane always holds 512 paths, so the path index of a frame (``ing_tuser[11:0]``) selects lane ``index[11:9]`` and entry ``index[8:0]``.
A frame for a lane that does not exist is discarded and counted.

Memories
--------

Every table is a single OpenRAM macro with one read-write port (port 0) and one read port (port 1).
Read data leaves the macro after the falling edge of the clock, so a read has half a cycle.
Each wrapper therefore captures the read data of both ports in a register beside the macro, with no logic in between, and drives address, data and controls from registers.
A wrapper registers every macro input beside the macro's pins.
An address presented to the wrapper in cycle ``t`` is at the macro in ``t+1``, the word is read after the falling edge in ``t+2``, and it stands in the wrapper's output register in ``t+3``.
A write presented in cycle ``t`` reaches the array after the falling edge in ``t+2``.
A read presented in the same cycle as a write of the same address is undefined in these macros, a read presented later returns the new word, and no pipeline uses an undefined read.

.. table:: Memories

   ================  =====================================  =====  =============================================================
   Table             Macro                                  Count  Use
   ================  =====================================  =====  =============================================================
   Path bank         ``sky130_sram_2kbyte_1rw1r_32x512_8``  8      port 1: sweep (even cycles) and lookups (odd); port 0: writes
   Group table       ``sky130_sram_2kbyte_1rw1r_32x512_8``  4      bank = group[1:0]; port 1 reads, port 0 writes back
   Switchover table  ``sky130_sram_1kbyte_1rw1r_8x1024_8``  2      bank = group[0]; port 1 reads, port 0 writes back
   ================  =====================================  =====  =============================================================

Path-bank word
~~~~~~~~~~~~~~

.. table:: Path-bank word

   =====  ========  ========  =============================================================
   Bits   Field     Owner     Meaning
   =====  ========  ========  =============================================================
   31     enable    software  Path is monitored
   30     role      software  0 working (ring: west span), 1 protection (ring: east span)
   29:27  interval  software  CC interval code (table below)
   26:16  group     software  Protection group of the path
   15:10  stamp     lane      Arrival time of the last CC frame, in eighths of the interval
   9      loc       lane      Loss of continuity
   8      rdi       lane      Remote defect indication, after integration
   7:6    integ     lane      Count of consecutive frames whose RDI differs from ``rdi``
   5      pending   lane      The current defect state still has to be reported
   4:1    fault     lane      Reserved for fault management; the base revision keeps them 0
   0      spare     software  Stored as written
   =====  ========  ========  =============================================================

.. table:: Interval codes

   ====  ========  =======================
   Code  Interval  Eighth (us)
   ====  ========  =======================
   0     3.3 ms    413
   1     10 ms     1,250
   2     100 ms    12,500
   3     1 s       125,000
   4     10 s      1,250,000
   5     1 min     7,500,000
   6     10 min    75,000,000
   7     none      path never declares LOC
   ====  ========  =======================

The code points are those of the CC/CV transmission intervals of BFD for MPLS-TP (RFC 6428, Section 3.7).
The eighth of 3.3 ms is rounded up to 413 us, so LOC on that interval is declared no earlier than 3.5 intervals.

Group-table word
~~~~~~~~~~~~~~~~

.. table:: Group-table word

   =====  ===========  ==========================================================
   Bits   Field        Meaning
   =====  ===========  ==========================================================
   31     enable       Group is provisioned
   30     ring         0 linear (PSC), 1 ring (RPS)
   29     revertive    Linear only: revert to working after wait-to-restore
   28:26  state        Protection state (codes under Group engine)
   25     sf_work      Signal fail on the working path (ring: west span)
   24     sf_prot      Signal fail on the protection path (ring: east span)
   23:22  admin        Operator command in force: 0 none, 1 MS, 2 FS, 3 LO
   21:18  remote       Last request code received from the far end
   17     remote_path  Linear: Path bit of that message; ring: span it arrived on
   16:15  repeats      Fast repeats of the current message still to send
   14:0   wtr          Wait-to-restore count in units of 32 timer passes
   =====  ===========  ==========================================================

Software writes the configuration fields (31:29) only.
A write resets the other fields to zero, which is the Normal or Idle state with no request, and the group's new state is sent at once.
Write a group before its paths, because the paths' defects are reported to their group when the path entries are written.

Switchover-table byte
~~~~~~~~~~~~~~~~~~~~~

.. table:: Switchover byte

   ===  ============  ==========================================================
   Bit  Field         Meaning
   ===  ============  ==========================================================
   0    selected      0 working (ring: short way), 1 protection (ring: long way)
   1    west_forward  Ring: west port passes traffic
   2    east_forward  Ring: east port passes traffic
   3    update_owed   A forwarding update could not be queued and is still owed
   4    message_owed  A message could not be queued and is still owed
   7:5  spare         Written as 0
   ===  ============  ==========================================================

Initialization
~~~~~~~~~~~~~~

After ``rst_n`` is released, an initialization pass writes 0 to every word of every table.
It takes 1,024 cycles, the length of the switchover banks, and the path and group banks finish in the first 512.
Ingress beats are discarded and counted until the pass ends, and the bridge answers ERROR to every access until then.

Frames and the parser
---------------------

The ingress stream has no TREADY, and the parser takes one beat in every cycle.
Bytes are in network order, with the first byte of a frame on ``ing_tdata[63:56]``.
``ing_tuser`` is sampled on the first beat of a frame.
The first four bytes are the associated channel header (RFC 5586, Section 2.1): first nibble 0001, version 0, reserved byte, channel type.

.. table:: Accepted frames

   ======  ============  ==================  =============
   Frame   Channel type  Length (bytes)      Record kind
   ======  ============  ==================  =============
   BFD CC  0x0022        28 (header and 24)  ``FRAME_CC``
   PSC     0x0024        12 (header and 8)   ``FRAME_PSC``
   RPS     0x002A        12 (header and 8)   ``FRAME_RPS``
   ======  ============  ==================  =============

A frame is discarded and counted when the header is wrong, the channel type is not in the table, or the length, taken from ``ing_tlast`` and ``ing_tkeep`` on the last beat, differs from the table.
The shortest frames are two beats long, so the parser emits at most one record in two cycles.
The record is 17 bits: the kind, the 9-bit entry and five data bits decoded from the first payload word after the header (bytes 4 to 7 of the frame).
The lanes need nothing else, and a narrow record keeps the crossings of the second macro column few.

.. table:: Frame record

   =====  =====  ================================================================================
   Bits   Field  Meaning
   =====  =====  ================================================================================
   16:14  kind   ``FRAME_CC``, ``FRAME_PSC`` or ``FRAME_RPS``
   13:5   entry  Path entry in the lane
   4      data   PSC: the Path field is non-zero; otherwise 0
   3:0    data   CC: bit 0 is the RDI flag (diagnostic code equal to 1); PSC and RPS: the request
   =====  =====  ================================================================================

The record crosses to lanes 4 to 7 through the channels of the second macro column, with a register stage at each end.

Lanes
-----

Bank schedule
~~~~~~~~~~~~~

Port 1 of the path bank reads for the sweep in even cycles and for lookups in odd cycles.
A lookup serves a frame record or a software access.
Port 0 writes the results, at most one in each cycle.
The sweep reads entry ``n`` in its ``n``-th even cycle, so every entry is visited once in every 1,024 cycles whatever the ingress load.

Frame records wait in a four-entry lookup queue.
A software access takes the next odd cycle ahead of a waiting frame, and software accesses are at least 16 cycles apart because of the handshake with the bridge.
A frame record that finds the lookup queue full is dropped and counted, which can only happen when one lane receives two-beat frames back to back while software accesses its bank.

Update rules
~~~~~~~~~~~~

Each access reads the entry, merges, and presents the result to port 0 four cycles after its read.
Accesses to one entry that are read up to four cycles apart are forwarded, so each sees the result of the one before it, in the order of their read cycles.
Every access is a forwarding source, including reads, messages and sweep visits that change nothing, because its result is the entry's current word.

.. table:: Lane pipeline (R is the cycle in which the read address goes to port 1)

   =====  =======  =======================================================================================================================================================
   Cycle  Stage    Work
   =====  =======  =======================================================================================================================================================
   R      read     Sweep entry in even cycles; in odd cycles a software access, else the head of the lookup queue
   R+1    address  Address in the wrapper's register
   R+2    compare  Macro reads after the falling edge; the entry is compared with the accesses read in R-1 to R-4, and the nearest match is registered as a one-hot select
   R+3    capture  Word in the wrapper's output register; the forward multiplexer picks the bank or an earlier result; software fields and the stamp are merged
   R+4    merge    Defect fields take the result of R-1's access; LOC, RDI, pending, reports and drops are decided; the event is pushed and the write presented
   R+5    result   Result held for forwarding; ``sw_done``, counts and ``sweep_done`` leave the lane
   =====  =======  =======================================================================================================================================================

The first cycle after ``rst_n`` is released is even.
The initialization pass writes entry ``k`` in cycle ``k``, the lane's initialization is done from cycle 512, and the sweep reads entry ``n`` in cycle ``512 + 2n + 1024m``.
A software access is issued in the first odd cycle after its request, so it is answered six or seven cycles after the request.

A CC frame on an enabled path sets ``stamp`` to the current eighth count of the path's interval.
If ``loc`` was set, it clears ``loc`` and reports the change.
The RDI flag of a frame is its diagnostic code equal to 1 (Control Detection Time Expired, RFC 5880, Section 4.1).
When three consecutive frames carry an RDI flag that differs from ``rdi``, ``rdi`` takes the new value and ``integ`` returns to 0; a frame whose flag equals ``rdi`` clears ``integ``.
RDI is kept for software and does not enter protection, because PSC carries the far end's requests.
A PSC or RPS record on an enabled path becomes an event with the path's group and role, and needs no write.
Frames on a disabled path are discarded and counted.

The sweep declares LOC on an enabled path when the eighth count of its interval has advanced by more than 28 since ``stamp`` (modulo 64), that is, 3.5 intervals without a frame.
Declaring LOC also clears ``rdi`` and ``integ``, and the change is reported.
The sweep also reports an entry whose ``pending`` bit is set: the current ``loc`` of an enabled path, or no defect for a disabled path.

A report is a defect event in the lane's event queue.
When the queue is full, the report sets ``pending`` instead, and the next sweep visit reports the state then current.
A received message that finds the queue full is dropped and counted.

A software write keeps the lane-owned fields, takes the software-owned fields from the write data, and sets ``pending``.
When the write enables a disabled path, it also sets ``stamp`` to the current count and clears ``loc``, ``rdi`` and ``integ``.
A software read returns the entry as the pipeline holds it in its read cycle.

Events
~~~~~~

.. table:: Event record

   =====  =====  ========================================================================
   Bits   Field  Meaning
   =====  =====  ========================================================================
   21:19  kind   0 defect, 1 PSC, 2 RPS, 3 timer, 4 software, 5 owed update
   18:17  op     Software: 0 write group, 1 read group, 2 read switchover byte, 3 command
   16:6   group  Group index
   5      role   Path role (defect and message events)
   4:0    data   See the next table
   =====  =====  ========================================================================

.. table:: Event data

   ===========  =========================================================
   Event        Data
   ===========  =========================================================
   Defect       Bit 0: ``loc``
   PSC          Bits 3:0: request; bit 4: the Path field is non-zero
   RPS          Bits 3:0: request
   Timer        Bit 0: WTR pass; bit 1: refresh pass
   Group write  Bits 2:0: write data bits 31:29 (enable, ring, revertive)
   Command      Bits 1:0: the command
   Others       0
   ===========  =========================================================

The event queue of each lane holds eight events, counting its output register, and counts as full while it holds eight, because ``event_ready`` comes from a register across the die.
An event leaves the lane queue five cycles after its bank read.

Event arbiter
-------------

The arbiter grants one event per cycle, round-robin over the lane queues, the timer and the software request, so each of these sources is served at least once in ``NUM_LANES + 2`` cycles while it has an event.
The owed-update scan has the lowest priority and takes only cycles that no other source wants.
Because the engine never waits, a lane queue drains at one event in ten cycles or better with eight lanes.
Each lane has a one-entry transport register next to the arbiter with a registered ready, so one lane moves at most one event in two cycles.
A source's taken pulse rises one cycle after its grant, together with ``engine_valid``, and the arbiter passes that source over in that cycle.

The timer visits the groups in order, 2,048 visits in every timer pass of 3.3 ms.
A visit is due at every microsecond tick in which a 12-bit accumulator, advanced by 2,048 per tick, passes 3,300.
The accumulator advances only while no visit waits for the arbiter, so with a small ``PRESCALE`` a pass lasts longer than 3.3 ms.
Every 32nd pass is a WTR pass, in which each visit decrements a running WTR count.
Every ``REFRESH_PASSES``-th pass (reset 1,515, about 5 s) is a refresh pass, in which each enabled group sends its current message again.
A pass is a refresh pass when at least ``REFRESH_PASSES`` passes, itself included, have begun since the last refresh pass or ``rst_n``, so a new value applies from the next pass.
A value that reaches the time base in the last cycle of a pass applies one pass later, because the next pass's flag is worked out a cycle ahead.

The engine pulses ``owed_set`` once for every decision that wants to send an update or a message and finds no room, an owed-update event that still finds none included.
Each pulse reloads the scan with a pass of 2,048 visits from its current group.
The scan offers one owed-update event per cycle while no other source requests and either FIFO has room, because the engine sends the record that has room and keeps the other one owed.
A pass that ends while a group is still owed is therefore always followed by another.

Group engine
------------

Pipeline
~~~~~~~~

.. table:: Event pipeline (cycle 0 is the cycle in which the event leaves its lane queue)

   =====  ======================================================================================================================================================================
   Cycle  Stage
   =====  ======================================================================================================================================================================
   0      Event leaves the lane queue
   1      Transport register next to the arbiter; round-robin select
   2      Winner registered; read addresses presented to both tables (group bank ``group[1:0]``, address ``group[10:2]``; switchover bank ``group[0]``, address ``group[10:1]``)
   3      Addresses at the macros; event decoded
   4      Words read after the falling edge and captured; the group compared with the four events ahead, and the newest of the results two to four events ahead pre-selected
   5      Forward multiplexer (previous event's result, else the pre-selected result, else the macro) and state evaluation, registered
   6      Repeats and owed bits resolved; update and message decided and registered in the update unit; both tables written back on port 0
   7      ``fwd_valid`` and ``fwd_data``, or the first egress beat, from the output registers; software answer
   8      Write reaches the array after the falling edge
   =====  ======================================================================================================================================================================

The engine takes one event in every cycle and never stalls.
Events one to four apart on one group are forwarded; at four apart the macro read collides with the write and is never used, and from five apart the macro read is correct.
The forwarding selects are compared and registered in cycle 4, so the one-cycle loop in cycle 5 holds only the forward multiplexer and the state evaluation.
Repeats and owed bits have their own one-cycle forward in cycle 6.
Events that arrive before initialization ends are dropped; only the timer can send them.
Both tables are read and written by the engine alone, so software accesses and owed updates see the same order as events.

Linear protection (PSC)
~~~~~~~~~~~~~~~~~~~~~~~

The linear state machine follows the PSC protocol for 1:1 bidirectional protection (RFC 6378, Sections 3 and 4), without signal degrade and exercise, and with hold-off fixed at zero.
Requests are ranked LO, SF-P, FS, SF, MS, WTR, DNR, NR, highest first (RFC 6378, Section 4.3.2).

The local request is LO if ``admin`` is LO; else SF-P if ``sf_prot``; else FS if ``admin`` is FS; else SF if ``sf_work``; else MS if ``admin`` is MS; else WTR if the state is WTR and ``wtr`` is not zero; else DNR if the state is DNR; else NR.
The remote request is ``remote``.
The higher-ranked of the two decides the next state, and the local request wins a tie.

.. table:: Next state from the deciding request

   ==========  ==================  ====  ==========
   Deciding    Next state          Code  Selected
   ==========  ==================  ====  ==========
   LO or SF-P  Unavailable         1     working
   FS or MS    Protect (admin)     3     protection
   SF          Protect (failure)   2     protection
   WTR         WTR                 4     protection
   DNR         DNR                 5     protection
   NR          Normal (see below)  0     working
   ==========  ==================  ====  ==========

A group in Protect (failure) leaves it through WTR, with ``wtr`` loaded from ``WTR_TIME``, in a revertive group, or through DNR in a non-revertive one.
This happens when ``sf_work`` clears, and also when the remote request falls to NR or DNR while no local request of MS or above remains.
The second rule covers a failure seen at both ends: without it, the end whose own failure cleared first would return to working without waiting, as the two-end model showed.
With ``WTR_TIME`` at zero a revertive group goes straight to Normal.
The exit gives the new local request, which is then ranked against the remote request, so a remote WTR or DNR that outranks it decides as in the table (a revertive group with ``WTR_TIME`` at zero under a remote DNR ends in DNR).
``wtr`` is loaded when WTR is entered and is zero in every other state, and a remote WTR or DNR decides as in the table with no local count running.
The count is decremented by timer visits in WTR passes, and reaching zero ends the local WTR request.
A new command replaces the one in force, and the clear command removes it.
A disabled group ignores defects, messages, commands and timer visits.
PSC events act only on linear groups and RPS events only on ring groups, and unknown request codes are ignored.

A timer visit sends at most one message, so a refresh pass that meets a pending repeat sends one message and uses up one repeat.

The message is computed from the evaluated word: the local request if it ranks at least as high as the remote one, else NR; a group in DNR sends DNR.
FPath is 1 for FS, SF, MS, WTR and DNR and 0 otherwise, Path is the selected path, PT is 2 (bidirectional) and R is ``revertive``.
A message is sent when its content changes, then on the next two timer visits (``repeats``, decremented by each visit whether the message is sent or owed), and on every refresh pass for every enabled group.
A forwarding update is sent when the selected path changes, and after every software write of the group.
A software write that leaves the group enabled also sends its message, with ``repeats`` reloaded.
Because updates follow the selection, the state field of the last update can lag the group's state (Protect (failure) to WTR sends none).

Ring protection (RPS)
~~~~~~~~~~~~~~~~~~~~~

Ring groups run a reduced form of the RPS protocol of MPLS-TP shared-ring protection (RFC 8227, Section 5), for the node's two spans.
The local request is LP if ``admin`` is LO; else FS if ``admin`` is FS; else SF if ``sf_work`` or ``sf_prot``; else MS if ``admin`` is MS; else WTR in state Pending with ``wtr`` not zero; else NR.
FS and MS act on the west span.
In Switch the west span is blocked when the local request is FS or MS or the west span has SF, and the east span when it has SF, whichever request decides.

.. table:: Ring states

   =======  ====  ===========================  =======================  =========
   State    Code  Entered when                 Ports                    Selected
   =======  ====  ===========================  =======================  =========
   Idle     0     no request, or LP            both forward             short way
   Switch   1     local FS, SF or MS decides   blocked as stated above  long way
   Pass     2     remote FS, SF or MS decides  both forward             long way
   Pending  3     a Switch held for SF ends    both forward             long way
   =======  ====  ===========================  =======================  =========

A Switch held for FS or MS returns to Idle at once when the command clears, as any Switch does with ``WTR_TIME`` at zero.
As in linear groups, the higher of the local and remote requests decides and the local request wins a tie.
A remote WTR keeps a node in Pass and moves a node in any other state to Idle when no local request holds; a remote NR with no local request returns it to Idle.
A Switch held for SF that ends goes to Pending, with ``wtr`` loaded, also under a remote WTR.
Pending ends in Idle when ``wtr`` reaches zero.
A ring node sends its local request if it ranks at least as high as the remote one, else NR.
In Switch the node sends its request east when the west span is blocked and west otherwise; in Pending it sends WTR east; in Idle and Pass it sends toward the span of the last received request.
RPS messages carry zero in the FPath and Path fields.
A forwarding update is sent when the selected way or either port state changes.

Owed updates
~~~~~~~~~~~~

The engine never waits for the output links.
When the update or message FIFO cannot take a record, the engine sets ``update_owed`` or ``message_owed`` in the switchover byte, merging it with the bits that it read.
An owed-update event for a group pushes the group's current update or message when the FIFO has room and clears the bit, in pipeline order with every other event.
A later update of a group therefore always carries its current state, and no older selection is ever sent after a newer one.

Update unit
-----------

The update FIFO and the message FIFO each hold four records behind the output register.
Records are decided in cycle 6 and registered by the update unit in the same cycle, so none is in flight.
``update_room`` and ``message_room`` are registers that mean that, after this cycle's push and transfer, at most four of the five places (output register and four FIFO entries) are used.
A message holds the output register until its second beat leaves.
The first update after ``rst_n`` carries sequence number 0.
``fwd_data`` carries a 14-bit sequence number that counts the updates sent, so forwarding can see a gap.
A message leaves as two beats on the egress stream, and ``egr_tuser`` carries the direction bit and the group.

Software access
---------------

The bridge passes every AHB transfer to ``oam_regs`` in the core domain by a four-phase request and acknowledge handshake through two-flop synchronizers.
Address, direction and write data are held stable from the request until the acknowledgement returns.
While ``hresetn`` is low the bridge loads none of them, so a transfer that the master holds on the bus through the reset is ignored.
``oam_regs`` serves registers directly, sends path-entry accesses to the lane that owns the entry, and sends group accesses and commands into the arbiter as software events.
A path write carries only the software-owned bits (31:16 and 0) to the lanes.
Each lane drives its read data as zero outside the cycle in which it answers, and the top level ORs lanes 0 to 3 and lanes 4 to 7 apart before joining them, so that one read-data bus crosses the second macro column.
Read data and the response return with the acknowledgement.
The core performs a request only when its synchronized request is high and its acknowledge is low, and it abandons a request whose request line falls before the access ends.

Time base
---------

The microsecond tick comes every ``PRESCALE`` cycles (reset 104).
For each interval code, a counter of microseconds produces the eighth ticks of the interval table, and a 6-bit eighth count advances at each of them.
The testbench shortens time by lowering ``PRESCALE``; every microsecond figure then counts ticks.

Clocks and resets
-----------------

``clk`` (9.615 ns) clocks everything except the AHB bridge, which runs on ``hclk`` (20 ns).
The two clocks are asynchronous, and only the handshake and the reset and status synchronizers cross between them.
``rst_n`` is asserted asynchronously and released through ``oam_reset_sync``.
The core reset clears the initialization-done flag, which is the only sign of it in the ``hclk`` domain.
The bridge takes a rise of the flag through ``oam_sync`` and a fall in one register at the next ``hclk`` edge, so that an access that is still open when the core enters reset ends in ERROR.
That register is the only one that samples the flag there, and whatever it feeds is sampled a full ``hclk`` period later.
Neither sample is cleared by a reset, and the core reset leaves the acknowledge's read data and response as they are, because the bridge may still be sampling them.
``hresetn`` is released synchronously to ``hclk``, as AHB defines it, and enters no synchronizer.

Clock tree
~~~~~~~~~~

The clock tree of ``clk`` is planned from the floorplan, and the tree builder of the layout flow makes only its smallest parts.
Its sinks lie in the two logic bands and on the faces of the macros beside them.
The counts below are those of the base revision's netlist.

.. table:: Sinks of the two clocks

   =====  ======================================================  =====  =====================================================================
   Clock  Sink                                                    Count  Where
   =====  ======================================================  =====  =====================================================================
   clk    Register clock pins on the tree itself                  4,383  Bands 1 and 2, a few in the channels beside the macros' port-1 faces
   clk    Register clock pins behind the 130 clock gates          2,247  Lane queues and payload registers, engine stages, parser record
   clk    Clock pins of the clock gates (``sdlclkp``)               130  Beside their registers
   clk    SRAM clock pins                                            28  Two on each macro, at the corners of its faces
   hclk   Register clock pins                                        87  The bridge, at the north end of band 1
   =====  ======================================================  =====  =====================================================================

West of column B's middle, band 1 and column A's channels hold 2,794 of the sinks of ``clk`` (registers and SRAM pins, counted through the gates), and band 2 and column C's channels hold 3,864.
Column A's port-1 clock pins sit at the west core edge and column C's at the east core edge, 820 to 920 um from the nearest band.

Structure
^^^^^^^^^

The ``clk`` pin stands on the north edge above band 1.
The root runs from it down the centre of band 1 to the height of column B's middle channel and east along that channel to the split, in the channel's middle, half way between the centre lines of the two bands.
From the split, equal runs of about 550 um reach the centres of both bands, and each band carries a spine along its centre line, driven from its middle by one driver for the north half and one for the south half.
Each band is cut into 16 regions of equal sink count from north to south.
Every region has a tap for its registers and one for its clock gates, each at the mean place of its own loads, and a tap on the spine for each of its SRAM clock pins.
In band 2 the spine stops at the inner faces of SW0 and SW1, about 530 um each way from the middle, and the few sinks beyond the tables are reached by their taps' trees through the gaps beside the tables.
The tree builder makes the trees behind the clock gates first and then the local trees below the taps, so that it clocks each gate earlier than the plain registers by the delay behind the gate.
It then balances the taps of each spine against each other by a delay buffer in front of each early tap, which cuts the spine into short nets.
Then each early spine's driver is stepped down to the weaker inverter (``clkinv_8``, ``clkinv_4`` or ``clkinv_2``) that brings its registers' mean arrival nearest the latest spine's.
This step and the next pass over a cell that leaves any pin it drives, or any SRAM clock pin below it, slower than 0.5 ns at the placement's estimate, two thirds of the 0.75 ns limit: without the bound, a trial layout of the grade stepped the south spine of band 2 down to an inverter whose balancing buffers read 0.836 ns once routed, and release 1.4's final revision put a delay buffer on PB5's port-1 wire that read 0.698 ns at the estimate and 0.756 ns once routed.
The bound leaves the grade's spines up to 0.17 ns apart, where release 1.4 had them within 0.11 ns.
Last, each SRAM clock pin's tap is stepped down to the weaker buffer or delay buffer (``buf_12`` to ``buf_4``, ``clkdlybuf4s15_2`` to ``clkdlybuf4s50_2``) that brings the pin nearest the registers' mean arrival, because a pin at the end of a long wire from the spine came out up to 0.25 ns from the registers after the spine's balance.
A clock gate whose registers spread over more than 900 um would hang from its spine driver, a level above the taps, because the tree behind it is a level deeper than a tap's. Until release 1.3 the parser's record gate and one lane queue's first place did, and with the unit regions (Floorplan) no gate does.

.. table:: Levels of the tree of ``clk``

   =============  ==================================  ==================================================================================
   Level          Cells                               Drives
   =============  ==================================  ==================================================================================
   Root           2 ``clkinv_16``                     1,579 um of trunk in two runs of 790 um, the first from the pin
   Split          ``clkinv_16``                       The four spine drivers, 550 um west and east
   Spine drivers  4 ``clkinv_16`` to ``clkinv_2``       Half a band's spine, at most 1,025 um in band 1 and 530 um in band 2, 18 to 27 taps
   Taps           85 ``buf_16``                       One region's registers (32), one region's clock gates (25), or one SRAM pin (28)
   Local trees    Tree builder                        Two levels to the registers of a tap; one level to the gates, then the tree behind each gate
   =============  ==================================  ==================================================================================

The trunk has four inversions from the pin to the taps, so the registers see the clock's own polarity.
Its cells are inverters because a ``clkinv_16`` drives the trunk's long wires in about 0.6 of the delay of a ``buf_16``.
The tree builder's own cells are buffers and inverter pairs.
The flow's tree step copies each clock inverter that is not ``dont_touch`` next to each of its loads.
The trunk's cells are therefore ``dont_touch`` from the moment they are placed, the trees below the taps are built after that step, and the tree of ``hclk``, which the step needs to find, is built before it from buffers alone.

Clock nets are routed on ``met3`` and ``met4``.
The root and the split's net, 2,692 um in all, get twice the layers' spacing, because a neighbour's edge on them would move every register of the clock.
On ``met3`` (0.68 um pitch) the doubled spacing takes both neighbouring tracks, and on ``met4`` (0.92 um pitch) it takes none.
Where the root and the split's west run share 400 um of column B's middle channel on ``met3``, they take six tracks instead of two, out of about 200 that the channel carries across the column.
The spines and the local trees, which the tree builder cuts into short nets, get no rule.

SRAM clock pins
^^^^^^^^^^^^^^^

Each SRAM clock pin has a tap of its own, so that the tree builder balances it against the registers of its spine like a cluster of registers, however far it lies from the spine.
The SRAM's address, data and controls come from registers beside its pins, and its read data is captured beside them, in registers of the same spine.
A pin clocked late by a time costs the half-cycle read that much of its 4.8 ns and gives it to the launch of the address, and a pin clocked early does the opposite.
Within 0.3 ns of the mean, either side leaves the read at least 3.0 ns after the macro's clock-to-data, and the address path keeps its budget.

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

The insertion delay of ``clk`` follows from the stage delays at each corner, read from the cells' Liberty tables at the loads that the trunk's wires give (about 0.2 fF per micron on ``met3`` and ``met4``).
Arrivals are taken midway between the early and the late arrival, as the sign-off command takes its ``clock_arrival`` figures.

.. list-table:: Stage delays of ``clk`` in the base layout, loads with the next cells' inputs (ns)
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - Stage
     - Load
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Pin to the first root inverter
     - 45 fF
     - 0.16
     - 0.09
     - 0.07
   * - Root, each of two stages of 790 um
     - 160 to 170 fF
     - 0.22 to 0.24
     - 0.13 to 0.14
     - 0.08 to 0.09
   * - Split, 1,113 um and four inverters
     - 310 fF
     - 0.32
     - 0.17
     - 0.12
   * - Spine driver, half a spine
     - 160 to 320 fF
     - 0.30 to 0.50
     - 0.17 to 0.29
     - 0.12 to 0.20
   * - Deepest branch below a spine driver
     -
     - 1.45
     - 0.82
     - 0.55
   * - Mean register arrival, the sum
     - 
     - 2.8
     - 1.6
     - 1.1

The deepest branch below a spine is a tap of clock gates: the tap (0.3 ns at ss), one level to the gates, the gate itself (about 0.45 ns with its load of one level), and the level behind it.
The tree builder delays every other tap of the spine to that branch, and the spine drivers then bring the four spines to the latest.
So the mean register arrival comes to about 2.8 ns at ss, 1.6 ns at tt and 1.1 ns at ff with the sign-off's extraction, which reads about 5% more wire delay than the router's.
The sign-off runs read 2.93, 1.67 and 1.13 ns in the base revision (run signoff-11) and 2.83, 1.62 and 1.11 ns in the final revision (run final-3), since the taps' places and the gated branches differ between layouts by about 0.1 ns.
The skew is what the balancing leaves: the tree builder's balance of the taps of a spine (about 0.1 ns), the step between two sizes of spine driver (up to 0.1 ns at the spines' loads), and the spread within a tap's own tree (about 0.05 ns), 0.2 to 0.25 ns in all.
At ff the same sources scale to about 0.13 ns, against the 50 ps hold uncertainty, and hold repair closes the short paths between registers that the skew leaves, scan shift links among them.
The tree of ``hclk`` is a single small tree at the bridge, with an insertion delay of about 0.78 ns at ss and no skew to speak of.

.. list-table:: Clock tree targets, at ss_100C_1v60 in both modes on the routed layout
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Target
   * - Mean register arrival of ``clk``
     - at most 3.0 ns
   * - Skew of ``clk``, the latest minus the earliest arrival over its registers and SRAM clock pins
     - at most 0.25 ns
   * - Each SRAM clock pin against the mean register arrival
     - within 0.3 ns
   * - Mean register arrival and skew of ``hclk``
     - at most 3.0 ns and 0.25 ns

The derivation gives 2.8 ns with no margin that it can promise under 3.0 ns, since the loads of the spines and the depth of the gated branches decide the last tenth of a nanosecond, as the base's 2.93 ns shows, so 3.0 ns stands.
The clock gates' own clock pins lead their registers by the gate's delay and the tree behind it, 0.5 to 1.4 ns at ss, by design, and are shown but not judged.
``make clock-tree-check`` reads these figures at every corner and in both modes, judges them at ss (the skew at every corner), and reads the sign-off run's parasitics where a run names them.

Test modes
----------

Every flop of the function is a scan flop, in 16 chains that never mix ``clk`` and ``hclk`` and never end on a synchronizer's first stage.
The spare flops and a flop that a metal revision adds on one are not scanned (Spare cells and metal revisions).
The chains are stitched by placement.
In mode ``shift`` both clocks run at 25 MHz, ``scan_en`` is timed as an input, and ``test_mode`` bypasses the reset synchronizer.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` with the test enable on ``scan_en``.
The scan ports stand in the RTL with the outputs tied low until stitching replaces them.

Floorplan
---------

The floorplan follows the data flow from ingress on the west to the engine and the output links on the east.
Every macro blocks ``met1`` to ``met4`` and has pins on all four faces, so no signal passes over a macro and every macro face opens into a channel.
The macros therefore stand in three columns of four, with logic bands between the columns.

.. table:: Macro sizes (from the kit's LEF)

   =====================================  ===============  ==========
   Macro                                  Size (um)        Area (mm2)
   =====================================  ===============  ==========
   ``sky130_sram_2kbyte_1rw1r_32x512_8``  683.10 x 416.54  0.2845
   ``sky130_sram_1kbyte_1rw1r_8x1024_8``  455.30 x 446.46  0.2033
   =====================================  ===============  ==========

Twelve large and two small macros take 3.821 mm2.

.. table:: Arrangement from west to east

   ========  ==========  ============================================================================================================
   Region    Width (um)  Contents
   ========  ==========  ============================================================================================================
   margin    20          Die edge to core, column A against the core edge; ingress pins enter through its channels
   column A  683.1       Path banks PB0 to PB3
   band 1    301.1       Parser at mid-height, lanes 0 to 3, bridge at the north end
   column B  683.1       Path banks PB4 to PB7
   band 2    535.2       Lanes 4 to 7, registers, arbiter and engine beside column C, SW0 at the north end and SW1 at the south end, update unit
   column C  683.1       Group tables GT0 to GT3
   margin    20          Core edge to die, column C against the core edge; forwarding and egress pins leave through its channels
   ========  ==========  ============================================================================================================

The die is 2,926 by 2,090 um (1.4:1), with a core 20 um inside it.
The columns stand 40 um inside the core, because the end macros have pins on their outer faces too, and the rows in a 40 um strip are tall enough for taps and the buffers that drive those pins.
Four macros of 416.54 um in the 1,970 um between those gaps leave 302.9 um for three channels in each column, after each top edge is snapped to the routing grid.
Columns A and C split it evenly (100.96 um each).
Column B carries all the traffic between the bands, most of it at mid-height where the parser, the registers and the engine meet, so its middle channel is 142.36 um and its outer two 80.26 um; the outer ones route at most 155 tracks without overflow.
The 836.3 um left across the core for the two bands, after the columns are snapped to the sites, is split 36 to 64, so that band 2 holds a switchover table (455.3 um) with 34 um on its west and 46 um on its east for the wires that run round the table to its write port; the west gap keeps rows tall enough for taps inside the halos.
Top edges sit 1.2 um above a multiple of the 6.9 um routing grid, which keeps the pins of each face reachable.

A horizontal signal needs about 0.7 um of channel height after the layer adjustments, so a 100 um channel carries about 140 signals across a column.
The floorplan script counts the estimated crossings at each channel mouth against that capacity before routing, and the trial global route reports the overflow at each mouth.
Soft placement blockages cover every channel from end to end, so that no cell joins the bands through a channel, and 8 um halos keep cells off the macro edges.
A further 60 um beside each column's pin face is kept free of cells for the write ports' address and control, which run along the face to every macro of the column.
Cells are spread to a density of 35%.
The channel widths, the blockages and the density were set from the congestion of the global route, as the run record of the global-route overflow describes.

Unit regions
~~~~~~~~~~~~

Each unit's registers are held to a region of the floorplan through placement and the clock tree, so that a change of the netlist (a revision, the grade, the spare cells or the revision byte) leaves the arrangement, the clock tree's sinks and the traffic through the channels as they were.
Without regions every such change gave a new arrangement: in release 1.3 the revision byte alone spread the parser's gated record registers over 2,957 um, and in the final revision the register unit's registers moved into band 1 while the base kept them in band 2.

The regions follow the data flow.
Lanes 0 to 3 stand in band 1 over their banks, each reaching half way into the channel that its bank's read port faces.
Lanes 4 to 7 stand in band 2 in bank order, but the switchover tables take band 2 beside PB4 and PB7, so lane 4 stands beside PB5 and lane 7 beside PB6, and their read data leave column B's top and bottom channels at the east mouths.
Column B's write ports face band 1 (the table of orientations below), so the write address and controls of lanes 4 to 7, nine nets a lane, cross column B to the strip along its west face.
The parser stands level with column B's middle channel, where its records leave along band 1 for lanes 0 to 3 and through the channel for lanes 4 to 7.
The register unit stands in band 2 east of the middle channel's mouth, and the access bus from the bridge at the north end of band 1 runs to it across column B.
The engine and the update unit stand against column C between the switchover tables, the update unit nearest SW0.
The arbiter and the time base have no region, and an 80 um strip of band 1 along column B beside lanes 1 and 2 and the parser, and the west half of band 2's middle slot, are left free for them.
They serve every lane of both bands, and each of three ways of holding them gave more overflow in column B's middle channel than the placer's own choice (run record of release 1.4): the events and ticks of one band then reach them through the channel, and the repair fills it with buffers.
Held between the other units, they settle alike in every configuration: 65 to 67% of the arbiter's registers stand in band 2, and 55 to 64% of the time base's in band 1 (runs signoff-17, final-9 and grade-9).

.. table:: Unit regions (coordinates in um; base layout)

   ==========  ============  ==========================================  ==========================================
   Region      Unit          Region (x, y)                               Register box, run signoff-17 (x, y)
   ==========  ============  ==========================================  ==========================================
   bridge      ``u_bridge``  771 to 936, 1956 to 2070                    818 to 890, 1988 to 2037
   lane0       lane 0        771 to 936, 1569 to 1945                    794 to 914, 1621 to 1893
   lane1       lane 1        771 to 846, 1112 to 1556                    771 to 846, 1112 to 1556
   parser      ``u_parser``  771 to 846, 993 to 1099                     788 to 829, 1017 to 1074
   lane2       lane 2        771 to 846, 533 to 979                      771 to 846, 533 to 979
   lane3       lane 3        771 to 936, 22 to 522                       802 to 906, 114 to 430
   lane4       lane 4        1696 to 2035, 1376 to 1575                  1744 to 1986, 1406 to 1545
   lane5       lane 5        1696 to 2035, 1167 to 1365                  1743 to 1987, 1197 to 1336
   lane6       lane 6        1696 to 2035, 726 to 922                    1743 to 1987, 753 to 895
   lane7       lane 7        1696 to 2035, 517 to 713                    1743 to 1987, 547 to 683
   regs        ``u_regs``    1870 to 2035, 936 to 1156                   1874 to 2031, 941 to 1151
   update      ``u_update``  2045 to 2155, 1262 to 1575                  2064 to 2136, 1316 to 1520
   engine      ``u_engine``  2045 to 2155, 517 to 1248                   2069 to 2131, 675 to 1091
   ==========  ============  ==========================================  ==========================================

The regions are derived from the macro places by ``flow/units.tcl``.
Band 1's regions span x from 8 um halo and 60 um strip east of column A to 8 um halo and 60 um strip west of column B, less the free strip beside lanes 1 and 2 and the parser, and band 2's from 8 um east of column B to the halo and strip west of column C, less the 110 um column of the update unit and the engine.
Neighbouring regions keep 10 um apart.
The bridge takes band 1 from 75 um below the top of PB0 to the core edge, the parser 110 um of band 1 centred on column B's middle channel, and the register unit the east half of a middle slot of band 2 that reaches 40 um beyond column B's middle channel north and south.
Lanes 4 and 5 share band 2 between the middle slot and SW0, lanes 6 and 7 between SW1 and the middle slot, and the update unit takes the 315 um below SW0.
Each region is then shrunk onto the sites and rows.

Within its region each unit's registers are held in a box at the region's centre, scaled from the region in both directions so that it holds them at 40% density.
Only the registers belong to the box, and the unit's logic and buffers are left to the placer, which puts them round the box or between units where the wires are shortest.
Holding the logic as well was tried first: it fixes the logic between two units to one side of column B, and column B's middle channel then carried 430 to 660 nets at each mouth, against about 270, with 900 to 2,700 tracks of overflow in the trial route.
The registers are about 60% of the cell area and are the clock tree's sinks, so holding them holds the arrangement and the taps.

Registers that stand by their pins belong to no region, by the same rule in the flow and in the check: the SRAM wrappers' registers (``*.u_bank.*``) beside their macro, the registers next to a port (those whose data input an input port reaches, or whose output drives an output port, through buffers and inverters alone, the scan ports left out), the reset synchronizer, and the spare flops.
The flow makes the regions after macro placement (``flow/unit_regions.tcl``) and keeps them through placement, the clock tree and the repair that follows the tree.
Legalization keeps every cell that is not a member out of a region, so before each legalization the cells of no group that the repairs and the tree builder put wholly inside a box, and the spare clusters inside one, join that box.
The regions are removed after the repair that follows the tree, and the later repairs move no register by more than a few sites.

A clock gate's registers lie in its unit's box, so the largest spread allowed for a gate (the width plus the height of the smallest box round its registers) is the width plus the height of its unit's box, plus 40 um for the tolerance below on either side.
That is 420 to 561 um for the lanes, 139 um for the parser's record gate and 316 to 518 um for the other units, so no gate comes near the 900 um above which the clock tree feeds a gate from its spine driver.
A gate of the arbiter or the time base, which have no region, is held to those 900 um.

``make floorplan-check`` holds each routed layout to the plan: every register of a unit with a region at most 10 um outside its box, and every clock gate's registers within the spread above.
``make floorplan-check-fault`` sees the check fail on a layout with one register of the parser moved out of its box, and with one register of a lane's clock gate moved to the far corner of the core.

Column A's path banks are placed mirrored (``MY``) so that port 0's side pins face band 1, and column B's and the group tables unmirrored (``R0``), so that column B's face band 1 too and the group tables' face the engine.
Every port 1 faces a channel, where its capture registers sit, because its read-data pins may drive only 27.6 fF.
The northernmost macro of each column is therefore turned (``R180`` in column A, ``MX`` in columns B and C) and the others are upright, and the faces toward the core edge carry port 0.
SW0 (``R180``) and SW1 (``MY``) are placed with port 1 facing band 2.

Pins
~~~~

Ingress pins are spread over column A's channels on the west edge, forwarding and egress pins over column C's channels on the east edge, and the AHB, clock, reset and scan pins over band 1 on the north edge.
Each port has a buffer next to its pin.
The final revision copies every pin shape of the base's routed layout.

Power grid
~~~~~~~~~~

The grid has ``met1`` rails under the cell rows, ``met4`` vertical straps (1.6 um wide, 55.2 um pitch) and ``met5`` horizontal straps (3.2 um wide, 40.8 um pitch).
The ``met5`` straps cross the macros and join their ``met4`` supply pins (``vccd1`` and ``vssd1``).
The ``met5`` strap ends at the west and east die edges are the block's supply pins, and the static drop is judged with only those as sources.
The limit is 3% of 1.8 V, 54 mV, with 8 mW for each of the 14 SRAMs.

Utilization
~~~~~~~~~~~

Utilization is the final standard-cell area (logic, buffers, clock tree and taps, without fill and decap) over the core area less the macros' footprints.
The sign-off command's ``utilisation_pct`` counts the macros too, so ``scripts/utilization.tcl`` prints both.
The base revision's target of 53% is a floor, since a sparser layout costs die area, and the final revision's 58% a ceiling.
The base gives about 17% (the README gives the signed-off figure).
53% would need a die of about 2,550 by 1,822 um, and two smaller outlines built from the measured channel loads did not route, as the run record of the outline attempts shows.

Revisions and RTL freeze
------------------------

The base RTL is frozen at commit a0f8e98.
A later change to it needs a reason from a report, a review or a failing test, written in its commit.

The outline is fixed for both revisions at 2,926 by 2,090 um (6.115 mm2), with the core 20 um inside (2,886 by 2,050 um, 5.910 mm2) and 3.821 mm2 of macros.
Two smaller outlines (2,869 by 2,049 um), one with every channel sized from its measured load and one with the switchover tables moved beside the lanes, overflowed the trial global route by 1,956 and 4,428 tracks, so this outline stays.
Column C's channels, which carry the group tables' pins and the egress ports, and column B's middle channel, which carries the traffic between the bands, set its height, and band 2, which holds a switchover table, sets its width.
With the frozen RTL, utilization as defined above is 17.0% (run signoff-10), and 17.9% in the final revision (run final-1).
53% would give a 2,550 by 1,822 um die, which cannot hold a column of four macros with the channels that the pins and the traffic need, so the 53% target and the die-area goal are not met and stay listed.
The final revision adds fault-management reception in the four reserved path-bank bits, and reports the resulting signal fail through the defect event with no new event kind, inside this outline and with the same pins and macro places, at no more than 58% utilization.

Fault-management reception (final revision)
-------------------------------------------

The final revision receives the MPLS-TP fault management messages, the Alarm Indication Signal (AIS) and the Lock Report (LKR), as MPLS Fault Management Operations, Administration, and Maintenance (OAM) (RFC 6427) defines them.
It is built as a patch applied to a copy of the frozen base RTL, and everything in this section belongs to the final revision only.
The base revision discards these messages as an unknown channel type, keeps path-bank bits 4:1 at 0, and never sends the reserved event kind.
The message checks, the field layout, the rules and the bounds that a testbench checks are in the interface guide (fault management), and this section says how they are built.

The lane keeps each path's fault condition in the four reserved path-bank bits, beside its LOC state, and folds both into one signal fail for the path.
It reports a change of that signal fail as a defect event, in the same way as the base revision reports LOC.
The event record, the group word, the switchover byte and the whole group engine are therefore unchanged, and the engine's pipeline model still holds.
Event kind 6, kept free in the base for the final revision, stays unused, because signal fail travels in the defect event.
A separate fault event would need a second signal-fail bit for each role in the group word, which has no free bit, and a second pending report for each path, for which the path bank has no bit either.

Parser
~~~~~~

Fault messages arrive on channel type ``ACH_FAULT`` (0x0058).
After the associated channel header comes the fault management header of MPLS Fault Management OAM, Section 4: a version nibble, a reserved nibble, the message type, the flags, the Refresh Timer and the Total TLV Length, followed by the TLVs.
The first beat carries the first four bytes of that header in its payload word.
The parser already registers bits 29:24 and 7:0 of the payload word for CC and PSC, and bits 7:0 now also carry the Refresh Timer.
It registers bits 31:30, 23:16 and 9:8 as well, which completes the version, the message type and the two flags.
The Total TLV Length is the first byte of the second beat, which the ingress register already holds in ``beat_version``, and a register keeps it for longer messages.
The message must be exactly 9 plus Total TLV Length bytes, at most 264 bytes or 33 beats, so the beat counter grows from two bits to six.
It stops at 63 instead of wrapping, so that a frame of 64 beats or more never matches a valid length and is discarded.
The length check compares 8 times the beat count plus the byte count of the last ``ing_tkeep`` with 9 plus the register, and the TLVs themselves are not parsed.
CC, PSC and RPS frames keep their fixed lengths.

.. table:: Frame record of a fault message

   =====  =====  ==========================================
   Bits   Field  AIS or LKR
   =====  =====  ==========================================
   16:14  kind   ``FRAME_AIS`` (4) or ``FRAME_LKR`` (5)
   13:5   entry  Path entry in the lane
   4:3    data   0
   2      data   1 for LKR, 0 for AIS
   1      data   L flag of an AIS, 0 for LKR
   0      data   R flag
   =====  =====  ==========================================

Bit 2 repeats the kind, so that the lane carries both messages under one access code and takes the message type from the payload registers.
The record keeps its 17 bits, so the record's crossings of column B do not change (Budgets gives the signals that the revision adds there).
The Refresh Timer stays out of the record, because the timeout uses one period for the whole block.

Path fault state
~~~~~~~~~~~~~~~~

Bits 4:1 hold two condition flags, ``fault_sf`` (bit 4) and ``fault_ais`` (bit 3), and a two-bit age, ``fault_age`` (bits 2:1).
``fault_sf`` is the term that enters the signal fail and ``fault_ais`` is the term that hides LOC from software, so the lane uses both without decoding.
The Refresh Timer of each path (1 to 20 s) would need five bits beside the condition, so the age counts aging visits of one block-wide period, ``FAULT_PERIOD``, which software sets from the one Refresh Timer that every far end on the block must use.
``fault_age`` is the number of aging visits since the last message that set or refreshed the condition, and it is cleared whenever the condition becomes None.

In the lane the four bits join the defect fields (``path_defect_t``), so they are forwarded from an access up to four reads ahead and merged in the merge stage (R+4) like ``loc``.
The merge stage applies the rules of the interface guide for a fault message, a CC frame, a sweep visit and a software write.
The signal fail of a path is ``enable`` and (``fault_sf`` or (``loc`` and not (``ais_hold`` and ``fault_ais``))), where ``ais_hold`` is bit 8 of ``FAULT_PERIOD``.
For a frame, a fault message or a sweep visit, the merge stage computes it from the word before and after the access and reports when it changes.
A sweep visit that finds ``pending`` set reports the current signal fail, as the base reports ``loc``.
A software write never reports, even when it changes the signal fail, and only sets ``pending``, as in the base, so the next sweep visit reports.
Every access that reports sets ``pending`` to the inverse of ``event_room``, as the base does for its reports, and every other access except a write leaves it as it is.
A fault message therefore changes ``pending`` exactly when it changes the signal fail.
A sweep visit writes the entry when it declares LOC, ages or ends a condition, or reports, because declaring LOC no longer always changes the reported state.
The lane masks bit 9 of its read data with ``fault_ais``, as the interface guide gives.

Timeout
~~~~~~~

``oam_timebase`` divides the eighth tick of the 1 s interval (125,000 microsecond ticks) by ``FAULT_PERIOD`` bits 7:0 with a down-counter that reloads at each fault tick.
A new period therefore takes effect after the next tick.
The fault tick goes to the lanes beside ``eighth_count`` and through the same register stages.

A lane that sees a fault tick arms, and the next sweep pass, which starts with the read of entry 0, is an aging pass.
The sweep access carries the aging flag from its read cycle to the merge stage.
Every entry is read once in a pass, so each tick ages each entry once, at most 2,048 cycles after the tick.
An aging visit to an entry with a condition increments ``fault_age``, and a visit that finds it at 3 ends the condition.
A message that sets or refreshes the condition clears the age, so the fourth aging visit after that message ends the condition.
The next pass starts within 1,024 cycles of the tick's arrival at the lane, so the visits to one entry are P apart give or take 1,023 cycles.
With the message read a few cycles after its last beat, the visit that ends the condition is read between 3P - 1,019 and 4P + 1,040 cycles after that beat, which is the bound of the interface guide.
MPLS Fault Management OAM, Section 5, ends a condition after 3.5 refresh periods without a message.
With a period equal to the refresh period, the end could come up to 1,019 cycles before 3P, so two lost refreshes could end a condition a few microseconds before the third message arrived, and the group would switch away and back.
The period is therefore set to 7/6 of the refresh period or more, ``FAULT_PERIOD`` = 28/3 of the Refresh Timer rounded up (10 for 1 s, the reset value, and 187 for 20 s), which makes 3P at least 3.5 refresh periods.
The end then falls from 3.5 to about 4.67 refresh periods after the last message, plus at most a third of a second from the rounding (3.75 to 5.0 s for 1 s), so it never comes before three refreshes in a row have been lost.
Where the Refresh Timer is a multiple of 3 s, 3P is exactly 3.5 periods and the end can come up to 1,019 cycles before it, still long after the third lost refresh.
Ticks of a finer period would narrow that interval but need a third bit of age, which the word does not have.

Loss of continuity under AIS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whether AIS should suppress only the report of LOC to software or also the protection switch that LOC causes is left to the carrier's interoperability approval, so ``FAULT_PERIOD`` bit 8 (``ais_hold``, reset 0) selects it.
With ``ais_hold`` at 0, AIS suppresses the reporting of LOC to software, not the signal fail that LOC raises.
The sweep declares LOC on a path in AIS as on any other path, the group switches within the LOC bound, and only the path read hides the LOC while AIS is in force.
When AIS ends while continuity is still lost, the group sees no change, because ``loc`` has held the signal fail throughout.
This keeps the switch within the LOC bound for every loss of continuity, and so within 50 ms on the 3.3 ms and 10 ms intervals, as in the base, and it follows MPLS Fault Management OAM, Section 2.1, where the purpose of AIS is to suppress alarms and only the L flag asks for recovery.
With ``ais_hold`` at 1, AIS without the L flag also holds off protection, because ``loc`` leaves the signal fail while ``fault_ais`` is set, so the group is not switched by LOC while AIS is in force.
The lane still declares LOC and still hides it from the path read.
The bit is one term of the signal fail in each lane, registered in ``oam_regs`` and carried to the lanes beside the fault tick.
A change of the bit is not reported by itself, because the merge stage compares the signal fail before and after an access with the same value of the bit, so the interface guide asks software to change it only while no path has AIS in force, or to rewrite the paths' entries after it.

Signal fail into the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The defect event carries the path's signal fail in data bit 0, where the base carries ``loc``.
The engine sets ``sf_work`` or ``sf_prot`` from the event's role, so LKR and AIS with the L flag rank as SF or SF-P in a linear group and as SF on their span in a ring group, exactly as LOC does.
The signal fail falls when its last source ends: a CC frame clears ``loc``, an R flag or the timeout ends the condition, or software disables the path, which the next sweep visit reports.

A fault message that raises the signal fail takes the same path to the forwarding-update port as a CC frame that clears LOC, so the switch follows the far end's message by well under a microsecond.
LOC still bounds the switch at about 12 ms with the 3.3 ms interval when the message is late or lost.

Budgets
~~~~~~~

The bank schedule does not change.
The shortest fault message is two beats, so a lane still needs at most one lookup in two cycles, and fault records share the lookup queue and the odd read cycles with the other frames.
The sweep keeps its even read cycles and visits every entry once in every 1,024 cycles whatever the ingress load.
Aging writes use the sweep's own write cycle, so port 0 still takes at most one write in each cycle.

A fault message pushes an event only when the signal fail changes, and a report that finds the event queue full waits in ``pending`` as in the base.
In the worst case every path of every lane changes its signal fail in one sweep pass, for example when the conditions of all 4,096 paths end in the same aging pass.
Each lane then drains at one event in ten cycles, so its 512 reports leave within about 5,120 cycles, plus one sweep pass for the last pending entry, about 6,200 cycles (60 us) in all.
The engine still takes one event in every cycle, and its one-cycle evaluate-and-forward loop does not change.
The received-message rate of the interface guide holds only while the lane's sweep has no reports to make, as it does in the base, where a burst of LOC declarations fills a queue in the same way.
A burst of conditions ending in one aging pass is such a burst, so a PSC or RPS message that meets the full queue is dropped and counted, and the reports of fault messages wait in ``pending``.

The merge stage gains four bits of forward multiplexer, the condition rules, the aging step, the ``ais_hold`` term and a comparison of two signal-fail terms.
Its one-cycle loop runs from ``result1.defect`` through the current-word select, the rules, the signal-fail comparison, the report and ``pending`` back into ``result1.defect``, for two accesses to one entry in adjacent cycles.
Put in that loop, the fault logic would add three or four gate levels, about 0.8 to 1.2 ns at the slow corner, against the +0.900 ns of setup slack that run signoff-9 left over both modes.
The added logic should therefore leave the loop with little more than a select: the outcomes of an access are computed one stage earlier, in the capture stage, for both values of the current word's fields that decide them (for example the condition that a message sets and the condition that it keeps), and the loop holds only the select between them.
As built, the capture stage works out each frame's outcome for all eight values of the current word's ``fault_sf``, ``fault_ais`` and ``loc``, and the loop selects among them; the sweep's aging outcome is still selected by the condition and by the end of its age, so the loop holds a 4:1 select and a few gates rather than a single 2:1 select.
Before layout the loop grew from 3.21 to 3.48 ns at the slow corner, and the routed final revision keeps +1.111 ns of setup slack over both modes (run final-1).

.. table:: Added logic (estimate, ``NUM_LANES`` = 8)

   ==============  ============================================================================  =====
   Unit            Addition                                                                      Cells
   ==============  ============================================================================  =====
   Parser          12 payload flops, TLV length register, 6-bit beat counter, length checks      140
   Lanes           Per lane: 4 defect bits through merge and three results, rules, aging flags   820
   Time base       Fault-period divider                                                          40
   Registers       ``FAULT_PERIOD`` (9 bits), two 32-bit counters, pulse registers and sums      300
   Total                                                                                         1,300
   ==============  ============================================================================  =====

That estimate is about 8.0% of the base synthesis, the 8% that the requirements expect.
Synthesis gave 18,165 cells against the base's 16,301, 11% more, since the outcome tables of the capture stage and the registers that reset them cost more than estimated.
Utilization as defined above rises from 17.0% to 17.9%, far under the 58% limit, inside the same outline and with the same pins and macro places (runs signoff-10 and final-1).

No port is added.
The record's crossings of column B are unchanged, but ten signals are added there: the fault tick and ``ais_hold`` to lanes 4 to 7, and the fault and expiry count pulses of those four lanes back to the registers.
Against about 140 signals for each 100 um channel they are few, and the floorplan script's count, the trial route and the global route of the final revision report them at each channel mouth.
The fault messages have no exchange with the far end that the block must keep in order, since each message only sets, refreshes or ends a condition, so the revision adds no protocol model.

.. list-table:: Changes by unit
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - ``oam_pkg``
     - Frame data of AIS and LKR (bits 2:0 as above), and ``path_word_t.fault`` split into ``fault_sf``, ``fault_ais`` and ``fault_age``
   * - ``oam_parser``
     - ``ACH_FAULT`` in the header decode, the version, type, Refresh Timer and length checks, a six-bit beat counter that stops at 63, and the record data
   * - ``oam_lane``
     - Fault bits in ``path_defect_t`` and ``word_of``, one access code for fault records, the aging flag with the sweep access, the rules of the interface guide, the ``ais_hold`` term, a report on every change of signal fail except by a write, ``pending`` by the base rule, fault outcomes computed in the capture stage, bit 9 masked in ``sw_rdata``, and fault and expiry count pulses
   * - ``oam_timebase``
     - Fault tick from the 1 s eighth tick and ``FAULT_PERIOD``
   * - ``oam_regs``
     - ``FAULT_PERIOD`` (bits 8:0, reset 10), ``CNT_FAULTS`` and ``CNT_FAULT_EXPIRIES`` at 0x0014 to 0x001C, and the ``ID`` value
   * - ``sanaga_oam``
     - Fault tick and ``ais_hold`` to the lanes, ``FAULT_PERIOD`` bits 7:0 to the time base, and the lanes' count pulses to the registers
   * - ``oam_group_engine``, ``oam_event_arb``, ``oam_update``
     - None
   * - Reference model and testbench
     - The same rules, and the checks in the interface guide (fault management)

Speed grade
-----------

The final revision is also built at 125 MHz, with ``clk`` at 8.000 ns, under its own sign-off configuration ``sanaga_oam_125``.
This speed grade is laid out in the base's outline with the base's pin shapes and macro places, and it keeps the final revision's function, ports and register map.
It passes the final revision's testbench, reference model and SRAM models unchanged, run with an 8.0 ns clock.
The base and final revisions at 104 MHz stay as released and remain the block's sign-off at the clock that the requirements set, and the grade is built beside them.
Its RTL changes are a patch on the final revision's sources, each called for by a timing report, so that the two 104 MHz configurations still build as released.
The grade's constraints set the core period and the bound to 8.0 ns, then read the constraints of the 104 MHz configurations and share every other line with them.

Targets
~~~~~~~

The neighbouring blocks do not speed up with this one, so the port budgets stay in nanoseconds and the block's own share of each port path loses the whole 1.615 ns.

.. list-table:: Targets of the grade against the 104 MHz configurations
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Grade
     - 104 MHz
   * - ``clk`` in mode ``func``
     - 8.000 ns
     - 9.615 ns
   * - ``hclk`` in mode ``func``, both clocks in mode ``shift``
     - 20 ns, 40 ns
     - 20 ns, 40 ns
   * - Clock uncertainty, setup and hold
     - 0.3 ns, 0.05 ns
     - 0.3 ns, 0.05 ns
   * - Port budgets of ``ing_``, ``fwd_`` and ``egr_`` (``clk``), ``ahb_`` (``hclk``) and ``scan_`` (mode ``shift``)
     - 3.8, 4.3, 3.8, 9.0 and 10.0 ns
     - 3.8, 4.3, 3.8, 9.0 and 10.0 ns
   * - Bound on every path without a budget (resets, clock crossings, ``scan_en`` and the ports that a mode leaves idle), in both modes
     - 8.0 ns
     - 9.6 ns
   * - Static IR drop per rail
     - 3%, with 9.6 mW for each SRAM
     - 3%, with 8 mW for each SRAM
   * - Synthesized cells
     - at most 38,000
     - at most 35,000

The bench goals, the die-area goal and the clock tree targets (Clock tree) are those of the 104 MHz configurations.
The grade keeps the base's outline, so it misses the die-area goal exactly as the two revisions do, and it inherits the tree whose skew the final revision misses by 13 ps (run final-3); both stay open items of the grade.

Cell figures
~~~~~~~~~~~~

The budgets below are read at ss_100C_1v60 from the kit's Liberty, at a clock slew of 0.1 to 0.15 ns and a load of 10 fF unless stated, with the 5% late derate on delays.
A gate level counts 0.3 ns, as in Budgets under the final revision, or 0.315 ns with the derate.
Setup times are those of a falling D input, the larger of the two.

.. list-table:: Cell figures at ss_100C_1v60 (ns)
   :header-rows: 1
   :widths: 46 30 12 12

   * - Figure
     - Cell
     - Liberty
     - Derated
   * - Clock to output of a register
     - ``sdfxtp_1``, ``sdfrtp_1``
     - 0.76
     - 0.80
   * - Setup of a register
     - ``sdfxtp_1``
     - 0.46
     - 0.46
   * - Setup of a register with asynchronous reset
     - ``sdfrtp_1``
     - 0.67
     - 0.67
   * - Setup of a clock gate's enable
     - ``sdlclkp_1``
     - 0.46
     - 0.46
   * - Port buffer of an input, light load
     - ``buf_4``
     - 0.30
     - 0.32
   * - Port buffer of an output, 20 fF
     - ``buf_4``
     - 0.34
     - 0.36
   * - SRAM clock to ``dout`` after the falling edge, 27.6 fF
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 0.529
     - 0.58
   * - SRAM clock to ``dout`` after the falling edge, 27.6 fF
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 0.508
     - 0.56
   * - SRAM setup of address, data, mask and selects
     - both macros
     - 0.103
     - 0.103

The SRAMs' own delays take the 10% derate of the constraints, which leaves their setup, a check, as the view gives it.
Their view is the typical one at 1.8 V and 25 C, the only one in the kit, so the SRAM figures and everything derived from them are estimates.
The read-data pins may drive no more than 27.6 fF, the last point of the view's table, so their figure at that load is the worst.

Paths between registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: A path between registers of ``clk`` at ss_100C_1v60 (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 104 MHz
     - 125 MHz
   * - Period
     - 9.615
     - 8.000
   * - Setup uncertainty
     - 0.30
     - 0.30
   * - Clock skew at its target
     - 0.25
     - 0.25
   * - Clock to output of the launching register
     - 0.80
     - 0.80
   * - Setup of a capturing register with reset
     - 0.67
     - 0.67
   * - Left for logic and wire
     - 7.60
     - 5.98
   * - Gate levels in that time, before wire
     - 24
     - 19

A clock gate's enable has less than this, because the gate is clocked 0.5 to 1.4 ns ahead of its registers (Insertion delay and skew).
With the gate 1.4 ns early, the enable path has 4.79 ns at 8.0 ns, against 6.40 ns at 104 MHz.

The final revision's worst setup slack of +1.535 ns at ss (run final-3) belongs to its routed layout at 9.615 ns, and a path of that layout loses up to 1.615 ns at 8.0 ns, so the figure alone does not say which paths miss.
Timed at 8.0 ns, the final revision's placed layout misses on 144 endpoints, by up to 1.006 ns, in the classes of the run record of the grade.

The evaluate-and-forward loop of the group engine stays one cycle, as the requirements fix it.
It holds only the forward multiplexer and the state evaluation (Group engine, Pipeline).
The multiplexer takes two levels of the 5.98 ns, which leaves about 17 levels for the evaluation and its wire.
Its paths miss by 0.260 ns in the final revision's placed layout timed at 8.0 ns, and keep +0.93 ns in the grade's placed layout once synthesis works to the 8.0 ns clock (run grade-4), so the grade leaves the loop as it is.
The evaluation reads about 16 bits of the forwarded word, so computing its outcomes ahead for each value, as the lane's merge stage does for three bits, is no remedy here, and a second cycle is not allowed.
The lane's own one-cycle loop took 3.48 ns before layout (Budgets, under the final revision), which leaves it about 2.5 ns for wire.

Ports
~~~~~

Every port budget counts from the mean arrival of the block's clock at its registers, as the integration guide describes under Clocks and constraints.
The block therefore keeps 8.0 - 3.8 = 4.2 ns of an ingress path, 8.0 - 4.3 = 3.7 ns of a forwarding path and 4.2 ns of an egress path, where it kept 5.8, 5.3 and 5.8 ns at 104 MHz.
The setup uncertainty and the port register's own setup or clock to output come off these shares.

.. list-table:: Port paths of ``clk`` at ss_100C_1v60 (ns)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Item
     - ``ing_*``, ``egr_tready``
     - ``fwd_ready``
     - ``fwd_valid``, ``fwd_data``
     - Other ``egr_*``
   * - Block's share
     - 4.2
     - 3.7
     - 3.7
     - 4.2
   * - Setup uncertainty
     - 0.30
     - 0.30
     - 0.30
     - 0.30
   * - Port register's clock against the mean, at most the skew target
     - 0.25
     - 0.25
     - 0.25
     - 0.25
   * - Port buffer
     - 0.32
     - 0.32
     - 0.36
     - 0.36
   * - Setup of the input register, or clock to output of the output register
     - 0.67
     - 0.67
     - 0.80
     - 0.80
   * - Left for logic and wire
     - 2.66
     - 2.16
     - 1.99
     - 2.49
   * - Left at 104 MHz
     - 4.28
     - 3.78
     - 3.61
     - 4.11

An input may therefore pass only three or four gate levels (about 1.0 to 1.3 ns) between the port buffer and its register, and the rest is for the wire from the pin.
The forwarding and egress ports lie on the east edge beyond column C, and the update unit sits in band 2 west of that column, so about 0.8 ns of each of these paths is the buffered run through one of column C's channels.
``fwd_ready`` has room for its own buffer tree and one or two levels in front of each register that it decides, and for nothing else, so the ready may only select between values that are already computed (Forwarding handshake below).
``egr_tready`` is held to the same rule, since it decides as many registers.
Every output is driven straight from a register, with only the port buffer between them.

Forwarding handshake
~~~~~~~~~~~~~~~~~~~~

In the final revision, ``fwd_ready`` decides whether the output register loads, and the load enables the increment of the 14-bit sequence number.
Synthesis folds that enable into the incrementer as its carry input, so the ready starts a carry chain of eight levels.
Timed at 8.0 ns, that path misses by 1.006 ns in the final revision's placed layout and still by 0.346 ns when synthesized for 8.0 ns.

The grade counts each load of the output register one cycle late.
``sequence_owed`` is set in the cycle after a load, and the sequence number adds it in that cycle, so the register holds the count of the loads before the last one.
The record that a load takes carries ``sequence_number + sequence_owed``, which is the count of all earlier loads, exactly the number that the final revision sends.
The sum is worked out from registers alone, and ``fwd_ready`` only selects whether the output register takes it.
The FIFO count and ``update_room`` are likewise computed for both outcomes of the handshake, and the ready selects between them.
A record from the engine is written into the FIFO place at the tail whether or not it bypasses the FIFO, so that the write of the four places does not wait for the ready.
A bypassed record leaves the tail where it was, and that place, which is free whenever a record bypasses, is written again by the next record.

The message egress follows the same rule.
Whether the output register loads is worked out for ``egr_tready`` high and low, and the next ``egr_tdata`` and ``egr_tkeep`` are worked out for both, so that the ready selects between values that are ready.
The message FIFO takes each record at its tail in the same way.
The message count and ``message_room`` still add the selected load in a 3-bit sum, which the placed layout times with room.
Neither link has a clock gate, and synthesis infers none, so neither ready reaches a gate's enable.

.. list-table:: Forwarding handshake of the grade, in the cycle of a load and the next
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Final revision
     - Grade
   * - ``fwd_data`` sequence field
     - ``sequence_number``
     - ``sequence_number + sequence_owed``
   * - ``sequence_number`` after the load
     - incremented at the load
     - incremented one cycle later
   * - ``sequence_owed``
     - not present
     - set for the cycle after each load

The ports see the same records, sequence numbers and handshakes in the same cycles, so the interface guide does not change.
The first update after ``rst_n`` still carries sequence number 0.
The added register is one flop, and the sum is the path of the old incrementer, moved off the ready.
The testbench, which checks that each transfer's sequence number follows the one before, passes on the grade unchanged.

Half-cycle SRAM read
~~~~~~~~~~~~~~~~~~~~

Read data leave a macro after the falling edge of the clock, so a read has half of the 8.0 ns period, 4.0 ns (Memories).
The derivation follows that of SRAM clock pins under Clock tree, with the Liberty figures above.

.. list-table:: SRAM read and address paths at ss_100C_1v60 (ns, estimates)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 104 MHz
     - 125 MHz
   * - Half period, from the falling edge to the capturing rising edge
     - 4.808
     - 4.000
   * - Setup uncertainty
     - 0.30
     - 0.30
   * - SRAM clock pin late against the capturing register, at its target
     - 0.30
     - 0.30
   * - Clock to ``dout``, 32x512 macro, with the 10% derate
     - 0.58
     - 0.58
   * - Setup of the capturing register
     - 0.46
     - 0.46
   * - Left for the wire and buffer from ``dout`` to the register
     - 3.17
     - 2.36
   * - Full period, from the address register to the rising edge at the macro
     - 9.615
     - 8.000
   * - Setup uncertainty
     - 0.30
     - 0.30
   * - SRAM clock pin early against the address register, at its target
     - 0.30
     - 0.30
   * - Clock to output of the address register
     - 0.80
     - 0.80
   * - SRAM setup of the address
     - 0.10
     - 0.10
   * - Left for the buffers and wire from the register to the address pin
     - 8.11
     - 6.50

The read keeps the rule of the 104 MHz configurations, with the capturing register beside the macro and no logic between ``dout`` and that register.
The 2.36 ns left are enough for a buffer and the wire into the channel where the register stands.
The table takes the constraints' 10% derate on the typical view, which is what sign-off times.
The kit's cells are 1.64 to 1.75 times slower at ss than at tt, so a macro at ss could take about 0.93 ns from the falling edge to ``dout``, and the tap's slower fall shortens the half period at the pin by about 0.05 ns.
With both, about 1.95 ns are still left for the wire, so the read meets either way, and the figures above remain estimates.
The SRAM clock pins of the final revision's tree stand at most 0.102 ns from the mean (run final-3), but a pin is judged against its capturing register, so the skew over all sinks bounds the offset, and with the 0.263 ns of that run 2.40 ns are left.
The address needs no half cycle, because the wrapper registers it beside the macro's pins and the macro samples it at the next rising edge.
The address logic (the bank select and the choice of access) lies in front of the wrapper's register, in an ordinary path between registers.

Statistics counters
~~~~~~~~~~~~~~~~~~~

``oam_regs`` holds ten 32-bit counters in the final revision.
Five of them count a pulse from each lane in one cycle, and the discard count one from the parser as well, so a step is at most 9.
Synthesized for 9.615 ns, each sum is a ripple carry of about 20 gate levels, about 6.3 ns at ss, which is more than the 5.98 ns that a path between registers has at 8.0 ns before any wire.
Timed at 8.0 ns, the final revision's placed layout misses on 31 counter bits by up to 0.425 ns.

Synthesized against the grade's 8.0 ns clock, the same RTL maps each sum to a faster adder, and the counters keep +0.945 ns of slack in the grade's placed layout (run grade-4).
The grade therefore keeps the counters as written, and no read rule changes.
Should a later layout need more, a counter can be split into a low and a high half whose carry into the high half is decoded from an all-ones flag of the low half, which keeps the count exact in every cycle.
A carry into the high half that is registered instead would make the high half lag by a cycle after each wrap of the low half, so a read in that cycle would return a count 65,536 short, and that form is not used.

Clock crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings are those of Clocks and resets, unchanged.
In the grade the constraints hold every crossing path and both resets to 8.0 ns, one core period, where the 104 MHz configurations hold them to 9.6 ns.

.. list-table:: Crossings and resets in the grade
   :header-rows: 1
   :widths: 44 14 42

   * - Path
     - Bound
     - Time before the value is used
   * - Request, address, direction and write data into the core
     - 8.0 ns
     - The third ``clk`` edge after the request first reaches its synchronizer, at least 16.0 ns later
   * - Acknowledge, read data and response into the bridge
     - 8.0 ns
     - The third ``hclk`` edge after the acknowledge first reaches its synchronizer, at least 40 ns later
   * - Initialization flag into the bridge
     - 8.0 ns
     - The next ``hclk`` edge for a fall, two ``hclk`` edges through its synchronizer for a rise
   * - ``rst_n`` to the reset synchronizers of both clocks
     - 8.0 ns
     - Asserted at once, released through two stages
   * - ``hresetn`` to the bridge
     - 8.0 ns
     - The next ``hclk`` edge, 20 ns after the edge that released it

The bound of one core period keeps the held address and data ahead of the request.
Both leave the bridge on the same ``hclk`` edge or the data earlier, the data arrive within 8.0 ns, and the core takes them at least two ``clk`` periods after the first synchronizer stage could first see the request, so they have settled with about one period to spare.
The acknowledge and the read data return the same way, against the longer ``hclk`` period.
The block now takes at most 8.0 ns of the ``hclk`` period after the ``hresetn`` pin, which leaves your release of ``hresetn`` 12 ns to reach the pin, so the 10 ns that the integration guide asks for still holds.

The first stage of each ``clk`` synchronizer has one period less the register's clock to output and setup to resolve, 6.53 ns against 8.15 ns at 104 MHz.
The kit's Liberty gives no metastability constants, so the mean time between failures is not computed.
The request line changes twice in an access, and accesses are at least 16 cycles apart.
The minimum reset lengths of the interface guide stay as they are, since the ``clk`` cycles that they cover only get shorter.

Microsecond tick
~~~~~~~~~~~~~~~~

``PRESCALE`` keeps its reset value of 104 in the grade, because the reference model and the testbench expect it after reset and the grade passes them unchanged.
Software must write 125 to ``PRESCALE`` before it enables any path, so that the microsecond tick comes every 125 cycles of 8.0 ns.
The integration guide gives that value.

If software leaves ``PRESCALE`` at 104, the tick comes every 832 ns, and every interval, timeout and timer pass runs 125/104 = 1.20 times fast.
LOC is then declared after about 2.9 intervals instead of 3.5 (9.6 ms instead of 11.6 ms on the 3.3 ms interval), so two lost frames in a row can declare it and switch the group.
The wait-to-restore of ``WTR_TIME`` at its reset value ends after about 250 s instead of 300 s, and a fault condition can end after 2.9 refresh periods instead of at least 3.5, so two lost refreshes can end it.

Insertion delay against the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the tree of Clock tree, with its structure and its targets.
Its insertion delay takes a larger share of the shorter period, but the port budgets count from the mean register arrival, so it costs them nothing.

.. list-table:: Clock tree of ``clk`` against the 8.0 ns period, at ss_100C_1v60
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Target
     - Final revision (run final-3)
     - Share of 8.0 ns (of 9.615 ns)
   * - Mean register arrival
     - at most 3.0 ns
     - 2.83 ns
     - 35% (29%)
   * - Skew over registers and SRAM clock pins
     - at most 0.25 ns
     - 0.263 ns, missed
     - 3.3% (2.7%)
   * - Worst SRAM clock pin against the mean
     - within 0.3 ns
     - 0.102 ns
     - 1.3% (1.1%)

The chip's tree must balance its port registers against that mean arrival, as the integration guide describes.
The skew target counts in full in every path between registers above, so a tree at the target leaves those budgets as derived.
The final revision's tree misses that target by 13 ps, an open item that the grade inherits with the tree.
An SRAM clock pin that is late by some time takes that time from the 4.0 ns read and gives it to the address path.
At the 0.3 ns limit the read still leaves 2.36 ns for its wire, so the limit stands.

Power and IR drop
~~~~~~~~~~~~~~~~~

The kit's Liberty gives the cells and the SRAMs less than 0.5 mW of leakage together, even at ss_100C_1v60, so the recorded power on the workload is taken as dynamic and scaled by 125/104.
The workload runs the same cycles at 8.0 ns, so its activity per cycle does not change.
The grade's own repair and RTL changes add cells, so these figures are estimates, which the grade's sign-off run then measured at 289.4 mW in all and 29.8 mW for the clock, with 9.4 mV (0.52%) of IR drop (run grade-5).

.. list-table:: Power and static IR drop on the workload
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Final revision at 104 MHz (run final-3)
     - Grade at 125 MHz (estimate)
   * - Total power
     - 241.0 mW
     - 289.7 mW
   * - Clock power
     - 24.6 mW
     - 29.6 mW
   * - Static IR drop, worst rail
     - 7.8 mV (0.43%) with 8 mW for each SRAM
     - 9.4 mV (0.52%) with 9.6 mW for each SRAM

The IR-drop limit stays 3% of 1.8 V (54 mV) and takes 9.6 mW for each SRAM, the 8 mW of the requirements scaled to 125 MHz.
The drop of the grid is linear in its currents, so the grade's drop follows from the final revision's with every current scaled by 1.20.
The SRAMs' typical view gives them more on the workload (189.0 mW for the 14 macros in run signoff-10, 16.2 mW each at 125 MHz).
Even with every current scaled by a further 16.2 / 9.6 = 1.69, the drop would stay under 16 mV (0.9%).

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the floorplan of Floorplan, with the base's outline, pins and macro places, and one addition.
The core reset synchronizer is fixed at the centre of the core, in column B's middle channel beside the clock split, where the 104 MHz configurations leave it to the placer beside ``rst_n`` on the north edge.
From there its output reaches the farthest register through at most about 2.5 mm of buffered wire instead of about 4 mm.
Timed at 8.0 ns, reset recovery misses on 65 endpoints by up to 0.858 ns in the final revision's placed layout, and with the synchronizer at the pin, the repair after the tree started the grade from -3.05 ns on a reset pin, its 0.6 ns margin included (run grade-1).
``rst_n`` itself now runs from the north edge to the centre, about 1.6 mm, and in mode ``shift`` it reaches every reset pin through the synchronizer's bypass with +0.599 ns of its 8.0 ns bound left at ss (run grade-5).

Changes against the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Changes of the grade by unit
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - ``oam_update``
     - The forwarding and egress handshakes of Forwarding handshake: the sequence number counts each load one cycle late, the next state of both output registers and both FIFOs is computed for either value of the ready, and each FIFO takes a record at its tail whether or not the record bypasses it
   * - Other units
     - None; the counters of ``oam_regs`` meet 8.0 ns as synthesized for it (Statistics counters)
   * - Constraints
     - The core period and the bound of 8.0 ns
   * - Layout settings
     - The core reset synchronizer is fixed at the centre of the core (Floorplan of the grade)

Spare cells and metal revisions
-------------------------------

Every configuration (the base and final revisions and the grade) carries spare cells in its base layers and takes the revision byte of ``ID`` from tie cells, so that a change after tape-out can be made in the metal layers alone.
Both are added by the flow and change no function.

Spare cells
~~~~~~~~~~~

The spares stand in clusters of nine cells, each cluster on two neighbouring rows.

.. list-table:: Cells of a spare cluster
   :header-rows: 1
   :widths: 14 30 56

   * - Instance
     - Cell
     - Change it serves
   * - ``inva``, ``invb``
     - ``sky130_fd_sc_hd__inv_2``
     - An inverted term, a polarity fix, a buffer of two
   * - ``nand2``
     - ``sky130_fd_sc_hd__nand2_2``
     - An added enable or qualifier, an OR of two inverted terms
   * - ``nor2``
     - ``sky130_fd_sc_hd__nor2_2``
     - An added clear or mask, an AND of two inverted terms
   * - ``aoi21``
     - ``sky130_fd_sc_hd__a21oi_2``
     - A set-or-hold term (next = set OR (state AND NOT clear)), a term ORed into a data bit
   * - ``oai21``
     - ``sky130_fd_sc_hd__o21ai_2``
     - A term ANDed into a data bit, a qualified clear; with ``A2`` left tied low it is a second NAND
   * - ``mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - A new select in a read or data path; with one data input left tied low it is an AND with one input inverted or not
   * - ``dff``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - An added status or control bit with the core's asynchronous reset (the flop that the core uses before the scan swap)
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - Ties the cluster's inputs; its outputs give a new constant

Drive strength 2 lets a spare gate drive a few hundred micrometres of new wire, since a spare can stand that far from the logic it joins.
A change that needs more gates of one kind than a cluster holds takes them from the next clusters, and an OR of four, for example, takes two NOR gates and a NAND gate from two clusters.

The number of clusters is the larger of two counts.
The first is 2% of the standard cells of the synthesized netlist, divided by nine and rounded to the nearest integer.
The second is the number of clusters that the plan below needs to bring every register within reach.
The spares are standard cells, so they count in the utilization like every other cell.

.. table:: Spare clusters of each configuration (routed layouts of runs signoff-18, final-10 and grade-10)

   =============  ================  ==========  =============  ========  ===============  ================
   Configuration  Synthesized       2% count    Placed         Cells     Share            Farthest
                  cells                         clusters                                  register (um)
   =============  ================  ==========  =============  ========  ===============  ================
   Base           16,308            36          36             324       1.99%            184.8
   Final          18,184            40          40             360       1.98%            183.0
   Grade          18,276            41          44             396       2.17%            213.5 (missed)
   =============  ================  ==========  =============  ========  ===============  ================

The grade's three clusters over its 2% count are the second cover's, which add nothing there (step 7 below).

The flow inserts the clusters after global placement, in a stage of its own (``flow/spares.tcl``), fixes them, and marks the gates, the tie cell and the tie nets dont_touch.
The flop is left free, since the clock tree builder stops on a dont_touch flop, and nothing else touches it because no clock or signal net reaches it.
Detailed placement, the clock tree and every repair work round the clusters.
The plan follows the registers of each placed layout:

1. The register unit's own clusters come first: one at the centroid of the cells that drive its read-data registers (``u_regs.ack_rdata``) within 100 um of them, and one at the centroid of the cells that drive all its registers within 100 um of them. A software-visible fix of the register unit goes through its read data, whose logic stands west of the unit's register box beside column B, and the rest of its logic rings the box. Metal revision 1 on the layout of release 1.4 joined weak gates there (``nor2_1``, ``nor3_1``, ``o21ai_1``) to a cluster 60 to 140 um away, over the slew limit; inputs from other units, taken with the rest, put a centre in band 1, and k-means or the densest groups of the unit's logic put no cluster by its read data.
2. Registers are taken at their places after global placement. A register that the placer left over a macro is taken at the nearest edge of the macro's halo, where legalization puts it.
3. A greedy cover follows, from the register unit's clusters. While any register lies more than 190 um from every planned cluster, a cluster goes to the register, among those not yet covered that lie within 190 um of the farthest one, that stands nearest to their centroid, so that no cluster stands over a macro.
4. Clusters left to reach the 2% count go to the regions of the floorplan (band 1, band 2, and in each column the channels and the two end strips) in proportion to each region's registers, by the largest remainder, and stand at the k-means centres of the region's registers with its covering clusters held.
5. Each cluster takes the pair of rows with free sites that lies nearest to its centre. Its cells pass over the taps in those rows, stay out of the macro halos and off every fixed cell, and the tie cell keeps a free site on each side (npc.2). Clusters may stand in the soft-blocked channels, where the capture registers of each macro's port 1 are, since those registers need spares within reach too.
6. No cluster stands within 60 um of a mouth of column B's channels, which carry the traffic between the bands and are the busiest openings of the trial route, and no cluster cell stands across the edge of a unit region's register box, since legalization fails on such a cell. A cluster inside a box joins the box like any other cell of no unit.
7. Once every cluster is placed, the cover runs again from the placed clusters for the registers that the keep-outs left beyond 190 um, and its new clusters are placed in the same way, three rounds at most. A register in the 33 um gap between column B and SW0, where no cluster fits beside the macros' halos, stays beyond reach: the grade's SW0 read-address registers stand 213.5 um from the nearest cluster, and the three rounds there add three clusters that land 231 to 239 um from their planned centres and bring no register within reach.

The target is that every register of the routed layout lies at most 200 um from the centre of a cluster, in a straight line between cell centres.
The 10 um between the plan's 190 um and the target allows for the moves of detailed placement.
The bands alone would need few clusters, because the count follows the channels.
The port-1 capture registers stand along the channels, up to 680 um from a band in columns A and C, so each channel with such registers takes one to four clusters of its own, and the cover gives 31 to 38 clusters where the bands would need about 15.
``make spare-check`` holds each routed layout to these rules: every cluster complete and fixed, inputs on its tie nets, outputs open, the count, and the reach.

Inputs, outputs and the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate, the mux's data and select, and the flop's clock and data are tied to the ``LO`` output of the cluster's tie cell, on the net ``spareNN_lo``.
The flop's ``RESET_B`` is tied to the ``HI`` output (``spareNN_hi``), so that the flop is held out of reset.
Its output is then unknown, and nothing reads it.
Taking an input for a change cuts it from the tie net and joins it to the new net, in metal alone.
Outputs are left open.

The spare flops are not scan flops and join no scan chain, and no clock net reaches them, so the clock tree and its skew ignore them.
Every flop of the function stays a scan flop (Test modes), but a flop added by a metal change is not scanned.
Its state is then neither loaded nor observed by the chains, so a fault that only it would observe goes untested, and a fault on its own output is seen only through the logic that reads it.
Its clock pin joins an ungated leaf net of ``clk`` that already clocks registers of the same unit, and its reset pin the net that resets those registers, behind the reset synchronizer and its ``test_mode`` bypass.
The change's layout is then timed whole, recovery and removal included, and ``make clock-tree-check`` measures the tree with the added sink.

The spares cost the function no timing directly, since nothing connects to them, but they take sites that detailed placement would give to other cells, and the layouts change with them (the run record of this release gives the change at each corner).
A cluster is 77.6 um2 (about 3,200 um2 for 41 clusters, under 0.2% of the free core).
It leaks 0.036 nW at tt_025C_1v80 and 45.9 nW at ss_100C_1v60 by the kit's Liberty, under 2 uW for a whole configuration.
Using a spare costs a stage of drive strength 2 and the wire to it.
Metal revision 1's two clusters stand about 200 um apart, and only inverters and NAND gates drive the wires between them (Metal ECO).
A spare that stands 200 um away adds about 400 um of wire and a stage, roughly 0.3 to 0.5 ns at ss, so paths that keep less than that, such as the half-cycle SRAM reads, cannot take one.

The revision byte
~~~~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` are the revision byte.
``ID`` reads 0x5A0A_0100 in the base revision and 0x5A0A_0200 in the final revision and the grade, so software tells the grade from the final revision by its clock, not by ``ID``.
``oam_regs`` takes the byte from the module ``oam_revision``, whose parameter is the byte's value, and synthesis keeps that module's ports, so each bit comes from a tie cell of its own and the read multiplexer reads it as a signal.
The floorplan stage names those cells ``u_regs.u_revision.tie0`` to ``tie7`` by bit and marks them dont_touch (``flow/revision_ties.tcl``), since the tie repair would otherwise replace them with cells named after their loads.
Each bit's net has one load, the gate of the read multiplexer that selects ``ID``.
Flipping one bit is a change of metal at its tie cell: the bit's net leaves the ``LO`` pin for the ``HI`` pin of the same cell, or the reverse.

Metal revision 1 of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Metal revision 1 is a change of the final revision made in the metal layers alone, on the spares of its layout.
It gives software a sticky flag of queue drops, and it exercises the spare cells and the metal-only flow before a change is needed in earnest, so its function is small on purpose.
It is built and signed off as configuration ``sanaga_oam_final_m1`` (``REV=final_m1``).

.. list-table:: Metal revision 1 against the final revision
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Change
   * - ``ID``
     - Reads 0x5A0A_0201: revision byte 0x01
   * - ``STATUS`` bit 1
     - ``DROP_SEEN``: set in any cycle in which a frame record or a message is dropped at a full queue, that is every drop that ``CNT_DROPS`` counts; cleared by ``rst_n`` and by a read of ``STATUS`` that gets OKAY, which returns the value before the clear. A drop in the cycle in which that read is served leaves the bit set for the next read.

``DROP_SEEN`` is set at the clock edge that adds the drops to ``CNT_DROPS``, a few cycles after the drop at the lane like every counter, so a read that finds the counter moved and then reads ``STATUS`` finds the bit set.
A read of ``STATUS`` is served in the cycle in which ``oam_regs`` ends the access in its decode state and takes the read data for the acknowledgement.
A read that is abandoned there, because the request fell, gets no answer and leaves the bit as it is.
A read that ``hresetn`` cuts short therefore clears the bit exactly when the core served it before the bridge's request fell.
It then clears the bit although no OKAY reaches the bus, like any access that the core performs before ``hresetn`` ends it (interface guide, Resets).
The core takes the request into the decode state one ``clk`` cycle before it serves the read there.
A register write is performed in the decode state even when its request has fallen, so a read of ``STATUS`` cut by ``hresetn`` in the first ``clk`` cycle in which a cut write would be performed is abandoned and leaves the bit set.
``hresetn`` alone leaves the bit as it is.
The change adds one register, ``u_regs.drop_seen``, on a spare flop, and it is not scanned (Inputs, outputs and the clock).

The RTL of metal revision 1 is a patch on the final revision's sources (``eco/final_m1-rtl.patch``), and its testbench and reference model a patch on the final revision's bench patch (``eco/final_m1-bench.patch``).
Its layout is the final revision's routed layout with the metal ECO below applied, and nothing else of the final revision changes.

Metal ECO
~~~~~~~~~

The ECO runs as the stage ``make metal REV=final_m1`` on the final revision's routed layout.
``scripts/net_functions.py`` first finds the nets of the final netlist that carry the terms the change needs, by simulating the logic on register states biased toward the terms (``eco/final_m1-nets.json``), because synthesis keeps register names but not the names of the decode nets.
``eco/final_m1-eco.tcl`` then lists the gates in two groups, and ``flow/metal_eco.tcl`` gives each group a cluster, cuts each gate's inputs from the tie net, joins them to their sources and its output to a new net, moves the read-data bit's flop input to the new logic, and turns revision bit 0 from ``LO`` to ``HI``.

.. list-table:: Gates of metal revision 1
   :header-rows: 1
   :widths: 22 8 12 58

   * - Gate
     - Group
     - Spare
     - Function
   * - ``read_data_n``
     - read
     - ``inv``
     - The inverse of read-data bit 1 as the final revision computes it
   * - ``read_bit1``
     - read
     - ``oai21``
     - That bit, or the select and the flag (from ``status_select_n``, ``seen_n`` and ``read_data_n``), into ``u_regs.ack_rdata[1]``
   * - ``status_write_n``
     - read
     - ``nor2``
     - The ``STATUS`` index and not a write
   * - ``status_csr``
     - read
     - ``mux2``
     - That and CSR space: the inverse of CSR space on the select, that term on ``A0`` and ``A1`` tied to 0
   * - ``status_select_n``, ``status_select``
     - read
     - ``aoi21``, ``inv``
     - That and the decode state: a read of ``STATUS`` in the decode state, inverse and true
   * - ``clear_n``
     - read
     - ``nand2``
     - Not (the select and the access still answered)
   * - ``status_n``
     - flag
     - ``inv``
     - The inverse of the ``STATUS`` index, as a buffer of its weak driver
   * - ``drops_low``
     - flag
     - ``mux2``
     - Drop-step bit 0 or 1, with the mux's other input on the tie cell's ``HI``
   * - ``drops_high_n``
     - flag
     - ``nor2``
     - Neither drop-step bit 2 nor 3
   * - ``hold_n``, ``seen_next``
     - flag
     - ``aoi21``, ``nand2``
     - Any drop, or the flag and not the clear
   * - ``drop_seen``, ``seen_n``
     - flag
     - ``dff``, ``inv``
     - The flag, on the leaf net and reset net of ``u_regs.drop_step[0]``, and its inverse for the read group

The gates of each group share one cluster, the nearest that holds all their spares to the drivers of the group's sources and to the group already placed.
The read group takes the cluster beside the read-data flop and the decode terms, and the flag group the one beside the ``STATUS`` index and the drop step, 77 um apart in the layout of release 1.4.2.
Weak gates drive the read-data bit's input and the ``STATUS`` index, so each reaches only an inverter of its own cluster, the decode term is taken from its inverter and not from the NAND3 before it, and the three signals between the clusters come from an inverter or a NAND gate, which carry them between the clusters within the slew limit.
Three earlier attempts failed the slew limit at ss and show why.
Taking each gate from the nearest cluster to the centre of all sources spread the gates over three clusters and left the read-data bit's weak gate driving 160 um of new wire, which also missed setup by 0.93 ns.
Keeping each group in one cluster but joining the ``STATUS`` index's weak gate straight to the read group's cluster left it at a slew of 2.1 ns, and an O21AI and the flag's own output between the clusters at 0.97 and 0.87 ns.
Taking the inverse decode term from the NAND3 that drives it left that net at 1.02 ns.
The rule holds where the ``STATUS`` index and the drop step stand together, as in release 1.3's layout.
In the final revision's layout of release 1.4.2 the ``STATUS`` index's ``nor2_1`` stands apart from the drop-step registers again.
The read group takes a cluster 6.8 um from the centre of its sources, but the flag group's cluster, nearest the centre of its sources, stands 125 um from the index's gate, whose net then reads 1.338 ns at ss against the 0.75 ns limit (run metal-5); the mapping is kept as it stands, and the miss is listed.
A choice of cluster that weighed each source by its driver's resistance put the flag group by column B instead, where the drop-step flops' longer wires broke the limit on 28 pins.

The new wires are routed on ``met1`` to ``met3`` alone, and every other wire of the layout stays as it was.
A net that only gains pins keeps its wiring, and the router joins the new pins to it; a net that loses a pin, and each new net, is routed whole.
Rerouted whole, as in release 1.4, the clock leaf and the reset net that the flag's flop joins lost their ``met3``-to-``met4`` vias, which the frozen check holds, and the weak gates' nets came back longer than before.
The stage writes the rewired layout as DEF with the nets to route whole unrouted, and in a separate session it turns every other signal net's wires into obstructions, routes the touched nets, and splices their wiring into the rewired layout.
Where a touched net keeps wiring on ``met4``, the router may use ``met4``, since held to ``met3`` it took the net's ``met3``-to-``met4`` vias off and routed the rest of the net again; ``met4`` and ``via3`` are then covered by obstructions everywhere but within 1 um (0.5 um on ``via3``) of the touched nets' own shapes there, so that it adds none.
No cell is added, moved or removed, fill stays, and ``met4``, ``via3``, ``met5`` and ``via4`` are those of the final revision, which the sign-off configuration's ``[frozen]`` table holds together with the base layers, ports, pins and outline.
The masks that change are ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3``.

Model checking
--------------

PSC between the two ends and the engine's read, evaluate and write pipeline are protocol state that the block owns, so both were checked in Murphi before the engine's RTL was written.
``make model`` runs them (it needs the Debian package ``rumur``, and stays out of CI).

.. list-table:: Models
   :header-rows: 1
   :widths: 18 58 12 12

   * - Model
     - Checks
     - States
     - Time
   * - ``model/psc_ends.m``, lossless channel
     - The ends agree on the selection when each knows the other's request; an unexpected message is an error; a revertive end never returns to working without WTR; both ends can always settle
     - 624,287
     - 20 s
   * - ``model/psc_ends.m``, lossy channel
     - The same with message loss, refreshes and software writes
     - 2,368,782
     - 81 s
   * - ``model/engine_pipeline.m``, safety
     - Every evaluation sees the latest word and owed bits; no undefined read is used; no push into a full FIFO; no older selection after a newer one; the last update sent equals the latest state; every owed bit is revisited
     - 9,013,630
     - 137 s
   * - ``model/engine_pipeline.m``, liveness
     - Every owed record is sent once the links take data (three events)
     - 266,787
     - 25 s
   * - ``model/engine_pipeline.m``, egress link stalled
     - Every owed update is sent once the forwarding link takes data, while the egress link takes nothing (three events)
     - 133,284
     - 4 s
   * - ``model/engine_pipeline.m``, forwarding link stalled
     - Every owed message is sent once the egress link takes data, while the forwarding link takes nothing (three events)
     - 162,176
     - 6 s

The channel between the ends is in order and holds two messages, and a full channel makes the message owed, as in the engine.
The two-end model leaves out the ring protocol, signal degrade, exercise and reverse request, counts WTR by a timer that expires at any time, and allows at most five outside events.
The pipeline model reduces the group state to a selection, a message and a version number, the FIFOs to one record and the output register, and the arbiter to one event a cycle and the scan over two groups; its liveness runs are cut to three events to stay under five minutes.

Two counterexamples were found and fixed:

- With both ends revertive and the working path failed at both, the end whose failure cleared first went straight back to working when the far end's NR arrived. The second exit from Protect (failure) through WTR fixes it (linear protection above); the bench repeats the sequence.
- An owed-update event that still found no room left its bit set after the scan's pass had ended, so the update was never sent. ``owed_set`` now pulses for that case too and reloads the scan (event arbiter above); the bench repeats it with a one-cycle opening of ``fwd_ready``.
