Sanaga-OAM interface
====================

This guide gives everything that you can see at the ports and registers of ``sanaga_oam``.
It is written so that you can verify the block from it alone.
How the block is built is in the Sanaga-OAM specification.

Ports
-----

.. table:: Ports

   ====================  ===  =====  =========================================================
   Port                  Dir  Edge   Function
   ====================  ===  =====  =========================================================
   ``clk``               in   north  Core clock, 9.615 ns
   ``rst_n``             in   north  Core reset, active low, asynchronous
   ``hclk``              in   north  AHB clock, 20 ns, asynchronous to ``clk``
   ``hresetn``           in   north  AHB reset, active low, released synchronously to ``hclk``
   ``ing_tvalid``        in   west   Ingress beat valid (no TREADY)
   ``ing_tdata[63:0]``   in   west   Ingress data, first byte on bits 63:56
   ``ing_tkeep[7:0]``    in   west   Byte enables, bit 7 for bits 63:56
   ``ing_tlast``         in   west   Last beat of a frame
   ``ing_tuser[11:0]``   in   west   Path index, valid on the first beat
   ``fwd_valid``         out  east   Forwarding update valid
   ``fwd_ready``         in   east   Forwarding pipeline takes the update
   ``fwd_data[39:0]``    out  east   Forwarding update
   ``egr_tvalid``        out  east   Message beat valid
   ``egr_tready``        in   east   OAM insertion takes the beat
   ``egr_tdata[63:0]``   out  east   Message data, first byte on bits 63:56
   ``egr_tkeep[7:0]``    out  east   Byte enables
   ``egr_tlast``         out  east   Last beat of a message
   ``egr_tuser[11:0]``   out  east   Bit 11 direction, bits 10:0 group
   ``ahb_hsel``          in   north  AHB-Lite slave select
   ``ahb_haddr[15:0]``   in   north  Byte address
   ``ahb_htrans[1:0]``   in   north  Transfer type
   ``ahb_hwrite``        in   north  Write
   ``ahb_hsize[2:0]``    in   north  Transfer size, only 2 (word) is accepted
   ``ahb_hwdata[31:0]``  in   north  Write data
   ``ahb_hready``        in   north  Bus ready
   ``ahb_hreadyout``     out  north  Slave ready
   ``ahb_hresp``         out  north  0 OKAY, 1 ERROR
   ``ahb_hrdata[31:0]``  out  north  Read data
   ``scan_en``           in   north  Scan shift enable
   ``test_mode``         in   north  Test mode, bypasses the reset synchronizer
   ``scan_in[15:0]``     in   north  Scan chain inputs
   ``scan_out[15:0]``    out  north  Scan chain outputs
   ====================  ===  =====  =========================================================

Every output is driven straight from a register.
Hold ``scan_en`` and ``test_mode`` low in functional use.

Ingress frames
--------------

A frame is a run of beats with ``ing_tvalid`` high that ends with ``ing_tlast``.
Beats may have gaps with ``ing_tvalid`` low.
``ing_tuser`` on the first beat names the path, with bits 11:9 the lane and bits 8:0 the entry.
Every beat is accepted in the cycle in which it is valid.

Each frame starts with the associated channel header (RFC 5586, Section 2.1) in bytes 0 to 3: ``0x1`` in the first nibble, then version 0, a reserved byte and the channel type.
The payload word is bytes 4 to 7.

.. table:: Frames

   ======  ============  =====  ===================================================================
   Frame   Channel type  Bytes  Payload word fields used
   ======  ============  =====  ===================================================================
   BFD CC  0x0022        28     Diag (bits 28:24 of the payload word)
   PSC     0x0024        12     Request 29:26, FPath 15:8 (non-zero is 1), Path 7:0 (non-zero is 1)
   RPS     0x002A        12     Request 29:26
   ======  ============  =====  ===================================================================

The length is counted from ``ing_tkeep`` on the last beat, whose set bits must be contiguous from bit 7.
A 28-byte CC frame is four beats with ``ing_tkeep`` 0xF0 on the last; a 12-byte PSC or RPS message is two beats with 0xF0 on the last.
A frame with a wrong header, an unknown channel type, or another length is discarded and counted in ``CNT_DISCARDS``.
So is a frame for a lane that does not exist, a frame on a disabled path, and a frame whose first beat arrives before initialization ends.
Every beat before the last must have ``ing_tkeep`` 0xFF.
A frame that breaks either ``ing_tkeep`` rule is discarded and counted in ``CNT_DISCARDS``.
The reserved byte of the header is ignored.

Forwarding updates
------------------

An update is transferred in a cycle in which ``fwd_valid`` and ``fwd_ready`` are both high.
``fwd_valid`` stays high, with ``fwd_data`` unchanged, until the transfer.

.. table:: Forwarding update

   =====  ==============  ==========================================================
   Bits   Field           Meaning
   =====  ==============  ==========================================================
   39     ring            0 linear group, 1 ring group
   38:28  group           Group index
   27     selected        0 working (ring: short way), 1 protection (ring: long way)
   26     west_forward    Ring: west port passes traffic; linear: 1
   25     east_forward    Ring: east port passes traffic; linear: 1
   24:22  state           Group state (codes in the specification, group engine)
   21:18  local_request   Request code that the group sends
   17:14  remote_request  Last request code received
   13:0   sequence        Count of updates sent, modulo 16,384
   =====  ==============  ==========================================================

Messages
--------

Each PSC or RPS message leaves as two beats.
A beat is transferred in a cycle in which ``egr_tvalid`` and ``egr_tready`` are both high, and ``egr_tvalid`` stays high with the beat unchanged until then.
The first beat carries the channel header and the payload word with ``egr_tkeep`` 0xFF; the second carries bytes 8 to 11 (zero) with ``egr_tkeep`` 0xF0 and ``egr_tlast``.
``egr_tuser`` is the same on both beats.

.. table:: PSC payload word (RFC 6378, Section 4.2)

   =====  ========  ======================
   Bits   Field     Value
   =====  ========  ======================
   31:30  Ver       1
   29:26  Request   Request code
   25:24  PT        2 (bidirectional)
   23     R         Group is revertive
   22:16  Reserved  0
   15:8   FPath     0 or 1
   7:0    Path      0 or 1 (selected path)
   =====  ========  ======================

The RPS payload word has Ver 0 in bits 31:30, the request in 29:26, and zeros elsewhere.
For PSC the direction bit of ``egr_tuser`` is 1 (the message goes on the protection path).
For RPS it names the span: 0 west, 1 east.

.. table:: Request codes

   ====  ====  ===  ====
   PSC   Code  RPS  Code
   ====  ====  ===  ====
   NR    0     NR   0
   DNR   1     WTR  5
   WTR   4     MS   7
   MS    5     SF   11
   SF    10    FS   13
   FS    12    LP   15
   SF-P  14    --   --
   LO    15    --   --
   ====  ====  ===  ====

A received request code that is not in the table is ignored.

Protection behaviour
--------------------

A group reacts to defects on its paths, to received messages, to operator commands, and to the timer.
A path's defect is its loss of continuity (LOC), declared 3.5 intervals after the last CC frame and cleared by the next CC frame.
The working path's LOC is signal fail on working (ring: west span), the protection path's is signal fail on protection (ring: east span).
The ranking, the states and the messages are in the specification (group engine).

.. table:: Timing of reactions

   =====================================  ==================================================================================================================
   Case                                   Bound
   =====================================  ==================================================================================================================
   LOC declared                           more than 28 and at most 29 eighths of the interval after the last frame, plus one sweep (1,024 cycles)
   Defect to forwarding update            8 cycles after the event leaves its lane queue, without contention
   Received message to forwarding update  at most 20 cycles after the last beat of a PSC or RPS message that changes a group's selection, without contention
   Switch after a working-path failure    12 ms for the 3.3 ms interval, and within 50 ms on the 3.3 ms and 10 ms intervals
   =====================================  ==================================================================================================================

An update is sent when a group's selected path or port state changes, and after every write of its group word.
Its state field is the state at that moment, so it can lag later state changes that keep the selection.
When the update FIFO is full (``fwd_ready`` low), updates are owed, not lost.
Once the link takes updates again, each group whose update was owed sends one update with its state at that time, within one pass of the owed-update scan (2,048 cycles in which the engine has no other event), whatever the egress link does.
Messages are handled in the same way on the egress link.

Registers
---------

All registers are 32 bits wide.
Only word transfers (``ahb_hsize`` 2) to word-aligned addresses are accepted; any other transfer gets ERROR.
So does a write to a read-only register or to a switchover byte, a read of the command space, an address that the tables below do not list (0x0014 to 0x001C among them), and a path entry of a lane that does not exist.
An OKAY write returns read data 0.
Reserved bits read 0 and ignore writes.

.. table:: Address map

   =============  =============================================================
   Address        Contents
   =============  =============================================================
   0x0000-0x003F  Control and status registers
   0x4000-0x7FFC  Path entries, index = address[13:2] (lane = index[11:9])
   0x8000-0x9FFC  Group words, group = address[12:2]
   0xA000-0xBFFC  Switchover bytes (read only, bits 7:0), group = address[12:2]
   0xC000-0xDFFC  Group commands (write only), group = address[12:2]
   other          ERROR
   =============  =============================================================

.. table:: Control and status registers

   =======  ==================  ====  ===========  ======================================================================================================================================
   Address  Name                Type  Reset        Contents
   =======  ==================  ====  ===========  ======================================================================================================================================
   0x0000   ``ID``              RO    0x5A0A_0100  Block identifier and revision
   0x0004   ``STATUS``          RO    0x800        Bit 0: initialization done; bits 11:8: ``NUM_LANES``
   0x0008   ``PRESCALE``        RW    104          Bits 7:0: cycles per microsecond tick (0 acts as 1)
   0x000C   ``WTR_TIME``        RW    2841         Bits 14:0: wait-to-restore in units of 32 timer passes (105.6 ms)
   0x0010   ``REFRESH_PASSES``  RW    1515         Bits 11:0: timer passes between refreshes (0 acts as 1)
   0x0020   ``CNT_BEATS``       RO    0            Ingress beats taken, also before initialization ends
   0x0024   ``CNT_FRAMES``      RO    0            Frames taken by a lane (not discarded or dropped)
   0x0028   ``CNT_DISCARDS``    RO    0            Frames discarded
   0x002C   ``CNT_DROPS``       RO    0            Frame records and messages dropped at a full queue
   0x0030   ``CNT_SWEEPS``      RO    0            Completed sweeps of the path banks (one every 1,024 cycles)
   0x0034   ``CNT_UPDATES``     RO    0            Forwarding updates transferred
   0x0038   ``CNT_MESSAGES``    RO    0            Messages transferred
   0x003C   ``CNT_OWED``        RO    0            Engine decisions that wanted to send an update or a message and found no room, counted once per decision, owed-update retries included
   =======  ==================  ====  ===========  ======================================================================================================================================

For a linear group, switchover bits 1 and 2 read 1 after every write of the group word, enabled or not; initialization leaves them 0.
``STATUS`` reads 1 in bit 0 whenever an access gets OKAY, because accesses get ERROR until initialization ends.
Counters wrap at 2^32, are cleared only by ``rst_n``, and lag the events that they count by a few cycles.
Every frame is counted once, in ``CNT_FRAMES``, ``CNT_DISCARDS`` or ``CNT_DROPS``.
The bit layouts of path entries, group words and switchover bytes are in the specification (memories).

A path-entry write takes bits 31:16 and bit 0 of the data and keeps the lane-owned bits.
It sets ``pending``, so the path's current defect state is reported to its group at the next sweep visit, within 1,024 cycles.
A write that enables a disabled path restarts its arrival time and clears its defects.
A group-word write takes bits 31:29 and resets the rest of the word, and the group sends its new state at once.
A command write takes bits 1:0 of the data: 0 clear, 1 manual switch, 2 forced switch, 3 lockout.
Reads of group words and switchover bytes return the state after every event that entered the engine before the read.

Where requests meet
-------------------

.. table:: Outcomes of requests that meet

   ==============================================  ====================================================================================================
   Case                                            Outcome
   ==============================================  ====================================================================================================
   A frame, the sweep and a software write on one  Applied in the order of their bank reads, each on the result of the
   path entry in adjacent cycles                   one before; no update is lost
   Two events on one group in adjacent cycles      The second is evaluated on the first one's result
   A software access during initialization         ERROR; it has no effect
   A software access during the owed-update scan   Served in its turn; the scan continues
   A group read and an event on that group         The read returns the state before or after the event, as the arbiter ordered them; the order is free
   A path read and a frame on that path            The read returns the entry before or after the frame; the order is free
   ==============================================  ====================================================================================================

Waits and rates
---------------

An access is answered in at most 32 ``hclk`` cycles, whatever the state of ``fwd_ready`` and ``egr_tready``.
No received PSC or RPS message is dropped while each lane receives at most eight messages in any 80 cycles and its sweep has no reports to make.
Sweep reports (LOC declared, and reports left ``pending``) share the lane's event queue, so a burst of them, such as LOC on many paths of one lane in one sweep pass, can fill the queue, and a message that reaches the lane then is dropped and counted in ``CNT_DROPS``.
No frame record is dropped while each lane receives at most one frame in two cycles on average over any 32 cycles and software does not access that lane's bank; each software access takes one of the lane's lookup cycles.

Resets
------

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum
     - What it does alone
   * - ``rst_n``
     - 4 ``hclk`` cycles (80 ns)
     - Clears the core, the tables (by the initialization pass) and the counters. Open and new AHB accesses get ERROR until initialization ends. An access that the core had already performed when ``rst_n`` fell may have sent its forwarding update or message before the reset, because the acknowledgement needs two ``hclk`` cycles to reach the bridge; the reset then clears its effect on the tables. No other access answered ERROR is performed. A message whose first beat has been transferred is abandoned, so OAM insertion that is not reset with the core sees that beat followed by the next message and must discard the packet.
   * - ``hresetn``
     - 4 ``hclk`` cycles (80 ns)
     - Clears the bridge. An access cut short may or may not have been performed: the core finishes an access that it has started. A transfer that the master holds on the bus during ``hresetn`` is ignored. The core keeps running, and the first transfer after the release is accepted.

The ``rst_n`` minimum covers the two-cycle reset synchronizer in the core domain and the bridge's synchronizer of the initialization flag.
The ``hresetn`` minimum lets the core see the request fall (two ``clk`` cycles through its synchronizer and one to drop the acknowledge) and lets the acknowledge reach the bridge's synchronizer low before the bridge leaves reset, so that the first request after the release cannot be taken for the old one.
Both resets may be asserted together; the block then starts as after power-up.
No port takes a transfer while the logic behind it is in reset: the bridge holds ``ahb_hreadyout`` high and ignores the bus during ``hresetn``, ``fwd_valid`` and ``egr_tvalid`` are low during ``rst_n``, and ingress beats are discarded.

Fault management (final revision)
---------------------------------

The final revision of ``sanaga_oam`` receives the MPLS-TP fault management messages, the Alarm Indication Signal (AIS) and the Lock Report (LKR), as MPLS Fault Management Operations, Administration, and Maintenance (OAM) (RFC 6427) defines them.
It keeps a fault condition for each path, hides LOC from software while AIS is in force, and turns LKR and AIS with the link-down flag into signal fail for the path's group.
Everything in this section applies to the final revision only.
The base revision discards fault messages as frames of an unknown channel type, reads path-entry bits 4:1 as 0, and answers ERROR at 0x0014 to 0x001C.
``ID`` tells the revisions apart, and the ports are the same in both.

Fault messages
~~~~~~~~~~~~~~

A fault message is a frame with channel type 0x0058 whose payload is the fault management header of MPLS Fault Management OAM, Section 4, followed by TLVs.

.. table:: Fault message fields

   ========  =======================  ================================================
   Byte      On the stream            Field and check
   ========  =======================  ================================================
   0 to 3    first beat, bits 63:32   Associated channel header, channel type 0x0058
   4         first beat, bits 31:28   Version, must be 1
   4         first beat, bits 27:24   Reserved, ignored
   5         first beat, bits 23:16   Message type, 1 (AIS) or 2 (LKR)
   6         first beat, bits 15:10   Reserved flags, ignored
   6         first beat, bit 9        L flag (link down), used in AIS only
   6         first beat, bit 8        R flag (condition cleared)
   7         first beat, bits 7:0     Refresh Timer in seconds, must not be 0
   8         second beat, bits 63:56  Total TLV Length
   9 onward  second beat onward       TLVs, not parsed
   ========  =======================  ================================================

The frame must be exactly 9 plus Total TLV Length bytes long, so a fault message has 9 to 264 bytes (2 to 33 beats).
Its length is 8 bytes for each beat before the last plus the number of set bits of ``ing_tkeep`` on the last beat, and those bits must be contiguous from bit 7 (0x80, 0xC0 and so on up to 0xFF).
Every earlier beat must have ``ing_tkeep`` 0xFF, as in every frame.
A message without TLVs is two beats with ``ing_tkeep`` 0x80 on the last, a message with 10 bytes of TLVs is three beats with 0xE0 on the last, and a message with 255 bytes of TLVs is 33 beats with 0xFF on the last.
A frame of any other length is discarded, however many beats it has.

A message with a version other than 1, a message type other than 1 or 2, a Refresh Timer of 0, a wrong length or a wrong ``ing_tkeep`` is discarded and counted in ``CNT_DISCARDS``.
So is a message for a lane that does not exist, a message on a disabled path, and a message whose first beat arrives before initialization ends, as for every frame.
A message that finds its lane's lookup queue full is dropped and counted in ``CNT_DROPS``.
Every other message is taken and counted in ``CNT_FRAMES`` and in ``CNT_FAULTS``, whether or not it changes the entry.
A non-zero Refresh Timer is accepted whatever its value and is not compared with ``FAULT_PERIOD``, because conditions age against that register alone (see Timeout).

Path fault state
~~~~~~~~~~~~~~~~

Bits 4:1 of a path entry hold the path's fault condition.
Software cannot write them, because a path-entry write still takes only bits 31:16 and 0 of the data.

.. table:: Fault bits of a path entry

   ====  =============  ==========================================================================================
   Bit   Field          Meaning
   ====  =============  ==========================================================================================
   4     ``fault_sf``   The condition raises signal fail (LKR, or AIS with the L flag)
   3     ``fault_ais``  The condition is AIS
   2:1   ``fault_age``  Aging visits (see Timeout) since the last message that set or refreshed the condition
   ====  =============  ==========================================================================================

.. table:: Conditions (bits 4:3)

   =====  ==================
   Value  Condition
   =====  ==================
   0      None
   1      AIS
   2      LKR
   3      AIS with link down
   =====  ==================

A taken message changes the condition as the next table gives.
A message that sets a condition, even the one already in force, sets ``fault_age`` to 0.
Every end of a condition, by a message or by the timeout, also clears ``fault_age``, so it reads 0 whenever the condition is None.
A message that the table leaves unchanged changes nothing in the entry.

.. list-table:: Effect of a taken message
   :header-rows: 1
   :widths: 25 35 40

   * - Message
     - Condition in force
     - New condition
   * - AIS, R = 0
     - None, AIS, or AIS with link down
     - AIS with link down if L = 1, else AIS
   * - AIS, R = 0
     - LKR
     - Unchanged
   * - LKR, R = 0
     - Any
     - LKR
   * - AIS, R = 1
     - AIS, or AIS with link down
     - None
   * - LKR, R = 1
     - LKR
     - None
   * - AIS or LKR, R = 1
     - None, or a condition of the other type
     - Unchanged

A fault message changes only bits 4:1 and ``pending`` (bit 5), and it changes ``pending`` only when it changes the signal fail (see Reports).
A CC frame never changes the fault bits.
A path-entry write keeps the fault bits, except a write that enables a disabled path, which clears them together with the other defects.
A disabled path takes no fault messages, and a condition that it still holds keeps aging and ends by the timeout.

One condition is kept for each path, so an AIS that arrives while LKR is in force is not kept.
When that LKR is then cleared by its R flag, the path has no condition until the next AIS refresh, and its signal fail falls for up to one refresh period unless LOC holds it.
A revertive group can start its return to working in that gap.

Signal fail and loss of continuity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the final revision the defect of a path (see Protection behaviour) is its signal fail.
With ``ais_hold`` for bit 8 of ``FAULT_PERIOD``, it is

   signal fail = ``enable`` and (``fault_sf`` or (``loc`` and not (``ais_hold`` and ``fault_ais``)))

The group reacts to it as it does to LOC in the base revision, with the same ranking, states, forwarding updates and messages.
LKR, or AIS with the L flag, on the working path of a linear group therefore switches the group to protection and makes it send SF, on its protection path it makes the group Unavailable and send SF-P, and on a ring span it blocks that span.
The signal fail falls when its last source ends: the next CC frame ends LOC, and an R flag or the timeout ends the condition.

AIS hides LOC from software under both settings of ``ais_hold``.
While ``fault_ais`` is set, a path read returns bit 9 (``loc``) as 0 and every other bit as stored.
When AIS ends while continuity is still lost, bit 9 reads 1 from the next read on.
LKR does not hide LOC.

.. list-table:: Effect of ``ais_hold`` (bit 8 of ``FAULT_PERIOD``)
   :header-rows: 1
   :widths: 15 85

   * - ``ais_hold``
     - Loss of continuity while AIS without the L flag is in force
   * - 0 (reset)
     - AIS hides LOC from software only. LOC is still declared and still switches the group within its usual bound, whether AIS came before the loss of continuity or during it. When AIS ends while continuity is still lost, no report and no forwarding update follow, because the signal fail has not changed.
   * - 1
     - AIS also holds off protection. LOC is still declared (bit 9 as stored), but it raises no signal fail, so the group is not switched by LOC while AIS is in force. An AIS that arrives while LOC holds the signal fail lowers it, and the group acts as when LOC clears. When the AIS ends while continuity is still lost, the signal fail rises and the group switches then.

Setting 0 follows MPLS Fault Management OAM, Section 2.1, where AIS suppresses alarms and only the L flag asks for recovery.
The carrier's interoperability approval of these messages decides which setting the switch uses, and the reset value stays 0 until then.
Change ``ais_hold`` only while no enabled path has AIS in force, for example before you enable the paths.
A change takes effect a few cycles after the write and is not reported by itself, so a group keeps the signal fail that it last received until you rewrite the entries of its paths (see Reports).

Reports
~~~~~~~

A lane reports a path's signal fail to its group as a defect event with the path's group and role.
The rules below decide when a report is made and what happens to ``pending``.

- A CC frame, a fault message or a sweep visit that changes the signal fail reports the new value. LOC declared or ended while the signal fail does not depend on ``loc`` (``fault_sf`` set, or ``ais_hold`` and ``fault_ais`` set) reports nothing.
- A sweep visit that changes no signal fail but finds ``pending`` set reports the current signal fail (0 for a disabled path).
- An access that reports sets ``pending`` to 1 when the lane's event queue is full and to 0 when the report enters the queue. An access that does not report leaves ``pending`` as it is.
- A path-entry write never reports, even when it changes the signal fail (a write that disables a path in fault, for example). It sets ``pending``, and the next sweep visit reports, within 1,024 cycles of the write while the event queue has room.

A group-word write clears the group's signal fail, and a path moved to another group or role leaves its old group with the signal fail that it last received.
After you write a group word, or move a path, rewrite the path entries of that group, and for a move also those of the old group.
Each rewritten entry then reports its path's current signal fail within 1,024 cycles.
A group left with no path in a role keeps the last signal fail of that role until you write its group word.
The same procedure applies to paths in LOC.

.. table:: Timing of fault reactions (P is the fault tick period, see Timeout)

   ==================================  ===========================================================================================================================================================================================================
   Case                                Bound
   ==================================  ===========================================================================================================================================================================================================
   Fault message to forwarding update  At most 20 cycles after the last beat of a message that changes a group's selection, without contention and with room in the event queue
   Switch after LKR or AIS with L      At most 20 cycles after the last beat of the message, without contention and with room in the event queue, and never later than LOC would switch the group (within 50 ms on the 3.3 ms and 10 ms intervals)
   Condition ended by the timeout      The aging visit that ends it reads the entry at least 3P - 1,019 and at most 4P + 1,040 cycles after the last beat of the last message that set or refreshed it
   ==================================  ===========================================================================================================================================================================================================

A report of an ended condition leaves an empty lane queue five cycles after that read, and the bound of Timing of reactions applies from there.

Timeout
~~~~~~~

Conditions age against the fault tick, whose period P is ``FAULT_PERIOD`` bits 7:0 times 125,000 microsecond ticks, that is ``FAULT_PERIOD[7:0]`` x 125,000 x ``PRESCALE`` cycles (125 ms for each unit at the reset ``PRESCALE``).
The first fault tick comes 125,000 microsecond ticks after ``rst_n`` is released, whatever ``FAULT_PERIOD`` holds, and later ticks every P.
The first sweep pass of each lane that starts after a tick is an aging pass, and it visits every entry once.
An aging visit to an entry with a condition adds one to ``fault_age``, and a visit that finds ``fault_age`` at 3 ends the condition, clears ``fault_age`` and adds one to ``CNT_FAULT_EXPIRIES``.
The fourth aging visit after the last message that set or refreshed a condition therefore ends it.
``fault_age`` changes only at aging visits, so a read between a tick and the visit still shows the old age.

One period serves the whole block, so every far end whose messages reach the block must use the same Refresh Timer.
Set ``FAULT_PERIOD[7:0]`` to 28/3 of that Refresh Timer in seconds, rounded up: 10 for 1 s (the reset value), 187 for 20 s, and at most 255, which serves up to 27 s.
P is then at least 7/6 of the refresh period, and a condition ends between 3P and 4P after its last message (3.75 to 5.0 s for 1 s, 70.1 to 93.5 s for 20 s), with the exact bound in Timing of fault reactions.
Since 3P is at least 3.5 refresh periods, a condition never ends before three refreshes in a row have been lost, whatever the phase of the tick against the messages and the sweep.
For a Refresh Timer of 3, 6 or 9 s (any multiple of 3 s), 3P is exactly 3.5 refresh periods and the end can come up to 1,019 cycles earlier.

A far end that refreshes less often than the setting assumes lets its condition end between messages, and ``CNT_FAULT_EXPIRIES`` counts every such end.
A far end that refreshes more often keeps its condition for up to 4P after its last message.
A write of bits 7:0 takes effect after the next fault tick, and the ages already counted are kept.

Registers
~~~~~~~~~

The three addresses between the configuration registers and the counters hold the fault registers.
They follow the rules of the other registers (Registers, above), and the counters wrap at 2^32, are cleared only by ``rst_n``, and lag the events that they count by a few cycles.

.. table:: Registers of the final revision

   =======  ======================  ====  ===========  ================================================================
   Address  Name                    Type  Reset        Contents
   =======  ======================  ====  ===========  ================================================================
   0x0000   ``ID``                  RO    0x5A0A_0200  Block identifier and revision (final revision)
   0x0014   ``FAULT_PERIOD``        RW    0x0000_000A  Fault tick period and ``ais_hold`` (next table)
   0x0018   ``CNT_FAULTS``          RO    0            AIS and LKR messages taken by a lane, also counted in ``CNT_FRAMES``
   0x001C   ``CNT_FAULT_EXPIRIES``  RO    0            Conditions ended by the timeout
   =======  ======================  ====  ===========  ================================================================

.. table:: ``FAULT_PERIOD`` fields

   ======  ============  =====  ====================================================================================
   Bits    Field         Reset  Meaning
   ======  ============  =====  ====================================================================================
   31:9    reserved      0      Read 0, writes ignored
   8       ``ais_hold``  0      AIS holds off loss of continuity: LOC raises no signal fail while ``fault_ais`` is set
   7:0     period        10     Fault tick period in units of 125,000 microsecond ticks (0 acts as 1)
   ======  ============  =====  ====================================================================================

Where fault requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane reads a path entry once for every access: the sweep in even cycles, and in odd cycles a software access ahead of frame records, which keep their ingress order.
Each access works on the result of the one before it, however close they are, so requests that reach a lane in the same cycle are applied one after another in that order.

.. list-table:: Outcomes of fault requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fault message and a CC frame on one path
     - Applied in ingress order, and each keeps the other's fields. If both change the signal fail, two reports follow in that order (a CC frame that ends LOC followed by an AIS with L lowers the signal fail and raises it again).
   * - A fault message and a sweep visit to one path
     - Applied in the order of their reads. An aging visit right after a message counts toward its age, inside the timeout bound. A visit that ends a condition right before a refreshing message ends it (counted in ``CNT_FAULT_EXPIRIES``), and the message sets it again, with two reports if the signal fail changes.
   * - An R flag and the timeout ending the same condition
     - The condition ends once. ``CNT_FAULT_EXPIRIES`` counts it only when the sweep visit was read first.
   * - A fault message and a path-entry write on one path
     - Applied in the order of their reads. A message read before a write that enables the path is discarded, and one read after it is applied. Any other write keeps the fault bits and sets ``pending``, so the next sweep visit reports the current signal fail within 1,024 cycles.
   * - A path in fault moved to another group or role
     - The next sweep visit, within 1,024 cycles of the write, reports the path's signal fail to the new group and role. The old group keeps the signal fail that it last received until you follow the procedure under Reports.
   * - A fault message that changes the signal fail while the lane's event queue is full
     - The message is taken and the entry written with ``pending`` set. A later sweep visit that finds room reports the signal fail current then and clears ``pending``.
   * - Conditions of many paths of one lane ending in one aging pass
     - Each end that changes a signal fail is reported in sweep order, and ends that find the event queue full wait in ``pending``. A PSC or RPS message that reaches the lane while its queue is full is dropped and counted in ``CNT_DROPS``, as in a burst of LOC declarations.
   * - Reports of the two paths of one group in the engine, in adjacent cycles or back to back
     - Evaluated in the order in which the arbiter grants them, the second on the first one's result. The order is free, and the final state can depend on it, as for two LOC reports (a revertive group whose two paths recover together ends in Normal or in WTR).
   * - Reports of one path
     - Evaluated in the order of the changes, because they pass one lane queue, so the last one carries the path's current signal fail.
   * - ``FAULT_PERIOD`` written while conditions age
     - Ages are kept, and the new period applies from the next fault tick.
   * - A path read and a fault message on that path
     - The read returns the entry before or after the message, and the order is free. Bit 9 is masked by the ``fault_ais`` of the entry that it returns.

A fault message whose report enters the event queue takes a place there like a received PSC or RPS message, so it counts as a message in the rate under Waits and rates.

Resets with fault traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

The reset minimums do not change, because the fault logic adds no synchronizer or handshake.
The core leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, through its reset synchronizer.
Beats sampled at those two edges are lost and counted nowhere, and beats from the third edge on are taken as usual.
Change ``rst_n`` away from the rising edge of ``clk``, so that the two edges are defined.

.. list-table:: Resets in the middle of a fault message
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - What it does alone
   * - ``rst_n``
     - The message is lost. Beats of it taken after the core leaves reset, if any, form one frame, which arrives before initialization ends and is discarded and counted once in ``CNT_DISCARDS``. The initialization pass ends every condition with the rest of the tables, and ``FAULT_PERIOD`` returns to its reset value, so no group has signal fail and every path stays disabled until software writes it again.
   * - ``hresetn``
     - The message, the fault conditions, ``FAULT_PERIOD`` and the groups are not affected. An AHB access cut short may or may not have been performed, as without fault traffic.

Checks for the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A testbench of the final revision checks at least the following, beside every check of the base revision.

- Parsing: AIS and LKR of 9, 19, 40 and 264 bytes are taken and counted in ``CNT_FRAMES`` and ``CNT_FAULTS``, with set reserved bits ignored. A version of 0 or 2, a message type of 0 or 3, a Refresh Timer of 0, a length that differs from 9 plus Total TLV Length by one either way, a frame 512 bytes longer than 9 plus Total TLV Length, and a last ``ing_tkeep`` of 0xA0 each add exactly one to ``CNT_DISCARDS`` and leave the entry unchanged.
- Unprovisioned path: a fault message on a disabled path, and on a lane that does not exist, adds one to ``CNT_DISCARDS`` and gives no event and no forwarding update, and the entry reads back unchanged.
- Registers: ``FAULT_PERIOD`` reads 0x0000_000A after reset, keeps bits 8:0 of a write and reads 0 in bits 31:9. The base revision answers ERROR at 0x0014 to 0x001C and reads bits 4:1 of every path entry as 0.
- AIS and LOC with ``ais_hold`` 0: an AIS without L on the working path of a linear group, then no more CC frames. LOC switches the group within the LOC bound, and a path read shows bit 9 as 0 and bits 4:3 as 1. An AIS with R then makes bit 9 read 1 with no forwarding update. With CC frames stopped until the group switches and an AIS after that, no forwarding update follows and bit 9 reads 0, and when the AIS times out with continuity still lost, bit 9 reads 1, ``CNT_FAULT_EXPIRIES`` adds one, and no forwarding update follows.
- AIS and LOC with ``ais_hold`` 1: the same two sequences. With AIS first, LOC gives no forwarding update, and the group switches when the AIS ends. With LOC first, the AIS returns the group as a cleared LOC would, and its end switches the group again. An AIS with L switches the group under both settings.
- Timeout bounds: with a small ``PRESCALE`` and ``FAULT_PERIOD``, one AIS with L switches a revertive group with ``WTR_TIME`` 0, and the aging visit that ends it falls inside the bound of Timing of fault reactions, seen as its forwarding update and one count in ``CNT_FAULT_EXPIRIES``.
- Refresh gaps: with ``FAULT_PERIOD`` 10 and refreshes every 8 x 125,000 microsecond ticks (a 1 s Refresh Timer), two refreshes lost in a row give no expiry and no forwarding update, with the last beat placed at each of the 1,024 offsets of a sweep pass (on different entries, for example). Refreshes every 20 s with the same setting let the condition end once per gap.
- Age and pending: ``fault_age`` reads 0, 1, 2 and 3 after the successive aging visits, keeps its value between a tick and the visit, and reads 0 after an R flag and after the timeout. A fault message that changes the signal fail leaves ``pending`` at 1 with the lane's event queue full and at 0 with room, also when ``pending`` was 1 before, and a message that does not change it leaves ``pending`` as it was.
- Switching: LKR, and AIS with L, on the working path of a linear group, on its protection path, and on each span of a ring node, give the states and messages of the LOC cases, with the forwarding update within 20 cycles of the last beat. The matching R flag clears the condition and the other type's R flag does not. An AIS does not replace LKR, and an AIS without L replaces an AIS with L and lowers the signal fail. On a path with interval code 7, LKR, then AIS with L, then LKR with R lowers the signal fail until the next AIS.
- Writes and groups: a write that disables a path in fault gives no forwarding update at the write, and its report follows the next sweep visit of the entry. A group-word write with its working path in LKR returns the group to Normal, and a rewrite of the path entry then switches it to protection within 1,024 cycles. A path in LKR moved to another group reports there, and the old group follows the procedure under Reports.
- Bursts: 20 conditions in each lane ending in one aging pass, with one PSC message to each lane during the pass, report every end that changes a signal fail, and each message is either taken or counted in ``CNT_DROPS``.
- Meetings: every case under Where fault requests meet, with the fault message placed in each read cycle from four before to four after the sweep read and the path-entry write of the same entry.
- Resets: ``rst_n`` asserted in each beat of a fault message, alone and together with ``hresetn``, at the minimum length and from a random state, is followed by initialization that ends every condition. The tail of a message placed in each of the first four cycles after ``rst_n`` rises adds nothing when all its beats fall on the first two edges and one count in ``CNT_DISCARDS`` otherwise. ``hresetn`` alone in the middle of fault traffic leaves every condition, group and counter as the same run without it would, apart from the AHB access that it cuts short. A fault message right after initialization ends, and one whose first beat is in the first cycle after ``hresetn`` rises, are taken.
- Load: back-to-back two-beat fault messages to one lane at one beat per cycle keep ``CNT_SWEEPS`` advancing once every 1,024 cycles and drop no record.

Metal revision 1 (final revision)
---------------------------------

Metal revision 1 is the final revision with two registers changed in the metal layers, and everything else in this guide as for the final revision.
Its ports, pins and timing views are those of the final revision.

.. table:: Registers of metal revision 1

   =======  ==========  ====  ===========  ==================================================================================
   Address  Name        Type  Reset        Contents
   =======  ==========  ====  ===========  ==================================================================================
   0x0000   ``ID``      RO    0x5A0A_0201  Block identifier and revision (metal revision 1 of the final revision)
   0x0004   ``STATUS``  RO    0x800        Bit 0: initialization done; bit 1: ``DROP_SEEN``, cleared by a read; bits 11:8: ``NUM_LANES``
   =======  ==========  ====  ===========  ==================================================================================

``DROP_SEEN`` is set when a frame record or a message is dropped at a full queue, that is by every drop that ``CNT_DROPS`` counts, and it is set at the same clock edge that adds the drop to ``CNT_DROPS``.
A word read of ``STATUS`` that gets OKAY returns the bit and clears it, and ``rst_n`` clears it too.
A drop counted in the cycle in which the core serves that read leaves the bit set for the next read, so no drop is lost between two reads.
A read that gets ERROR leaves the bit as it is, and so does ``hresetn`` alone.
A read that ``hresetn`` cuts short gets no OKAY, but it has cleared the bit if the core served it before the cut, like any access that the core performs before ``hresetn`` cuts it short (Resets).
The core serves such a read one ``clk`` cycle later than it performs a write cut at the same moment, so a read cut in the first ``clk`` cycle in which a cut write is performed leaves the bit set.
So a read of ``STATUS`` returns 1 in bit 1 exactly when ``CNT_DROPS`` has moved since the last read that cleared the bit, within the lag of the counters.

Every read of ``STATUS`` clears the bit, the polls for initialization done included.
Software that watches drops through the bit should therefore read ``STATUS`` in one place only, or read ``CNT_DROPS`` instead.
