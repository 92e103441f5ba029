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
Every beat before the last must have ``ing_tkeep`` 0xFF, and the reserved byte of the header is ignored.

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
   24:22  state           Group state (specification, group-table word)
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

   ===================================  =======================================================================================================
   Case                                 Bound
   ===================================  =======================================================================================================
   LOC declared                         more than 28 and at most 29 eighths of the interval after the last frame, plus one sweep (1,024 cycles)
   Defect to forwarding update          8 cycles after the event leaves its lane queue, without contention
   Switch after a working-path failure  12 ms for the 3.3 ms interval; always within 50 ms
   ===================================  =======================================================================================================

An update is sent when a group's selected path or port state changes, and after every write of its group word.
Its state field is the state at that moment, so it can lag later state changes that keep the selection.
When the update FIFO is full (``fwd_ready`` low), updates are owed, not lost.
Once the link takes updates again, each group whose update was owed sends one update with its state at that time.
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

   =======  ==================  ====  ===========  =================================================================
   Address  Name                Type  Reset        Contents
   =======  ==================  ====  ===========  =================================================================
   0x0000   ``ID``              RO    0x5A0A_0100  Block identifier and revision
   0x0004   ``STATUS``          RO    0x1          Bit 0: initialization done; bits 11:8: ``NUM_LANES``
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
   0x003C   ``CNT_OWED``        RO    0            Engine decisions that left an owed bit set, retries included
   =======  ==================  ====  ===========  =================================================================

For a linear group, switchover bits 1 and 2 read 1 once the group has been evaluated; initialization leaves them 0.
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
No received PSC or RPS message is dropped while each lane receives at most eight messages in any 80 cycles.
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
     - Clears the core, the tables (by the initialization pass) and the counters. Open and new AHB accesses get ERROR until initialization ends. An access that the core had already performed when ``rst_n`` fell may have sent its forwarding update or message before the reset, because the acknowledgement needs two ``hclk`` cycles to reach the bridge; the reset then clears its effect on the tables. No other access answered ERROR is performed.
   * - ``hresetn``
     - 4 ``hclk`` cycles (80 ns)
     - Clears the bridge. An access cut short may or may not have been performed: the core finishes an access that it has started. The core keeps running, and the first transfer after the release is accepted.

The ``rst_n`` minimum covers the reset synchronizer in the ``hclk`` domain (asserted at once) and the two-cycle synchronizer in the core domain.
The ``hresetn`` minimum lets the core see the request fall (two ``clk`` cycles through its synchronizer and one to drop the acknowledge) and lets the acknowledge reach the bridge's synchronizer low before the bridge leaves reset, so that the first request after the release cannot be taken for the old one.
Both resets may be asserted together; the block then starts as after power-up.
No port takes a transfer while the logic behind it is in reset: the bridge holds ``ahb_hreadyout`` high and ignores the bus during ``hresetn``, ``fwd_valid`` and ``egr_tvalid`` are low during ``rst_n``, and ingress beats are discarded.
