125 MHz grade (runs grade-0 to grade-5)
=======================================

The grade is the final revision closed at 8.000 ns in the base's outline, with the base's pins and macro places (specification, Speed grade).
Its sign-off configuration is ``sanaga_oam_125`` and you build it with ``REV=grade``.
Every grade run below ran at eight threads, each in a build folder of its own.
The placed figures are setup at ss with ideal clocks from the placed-timing script (``flow/placed_timing.tcl``), and the classes come from the script that ``make path-classes`` now runs.
The build folders of grade-0 to grade-3 were later placed again with grade-4's settings by that target, so only their figures below are kept.

Before any change
~~~~~~~~~~~~~~~~~

The final revision's placed layout of run final-4, timed at 8.0 ns with the grade's constraints and the scripts of release 1.1, misses on 144 endpoints.
The classes below cover all of them; the SRAM reads and writes, the crossings and the other ports had no failing endpoint.

.. list-table:: Failing setup paths of the final revision's placed layout at 8.0 ns (ss_100C_1v60, ideal clocks)
   :header-rows: 1
   :widths: 40 12 12 36

   * - Class
     - Endpoints
     - Worst (ns)
     - Worst path
   * - Input ``fwd_ready``
     - 11
     - -1.006
     - ``fwd_ready`` to ``u_update.sequence_number[13]``
   * - Reset recovery
     - 65
     - -0.858
     - ``u_reset_sync.stage2`` to ``g_lane[6].u_lane.merge_plan[7]`` (RESET_B)
   * - Input ``egr_tready``
     - 10
     - -0.734
     - ``egr_tready`` to ``u_update.egr_tdata[51]``
   * - Register to register in the lanes
     - 23
     - -0.719
     - ``g_lane[6].u_lane.merge[10]`` to ``u_event_queue.store_count[2]``
   * - Statistics counters
     - 30
     - -0.425
     - ``u_regs.counter[3][0]`` to ``u_regs.counter[3][31]``
   * - Register to register in the engine
     - 3
     - -0.260
     - ``u_engine.ev_5[25]`` to ``u_engine.result_6[2]``
   * - Lanes to the register block
     - 1
     - -0.051
     - ``g_lane[3].u_lane.sw_done`` to ``u_regs.ack_rdata[19]``
   * - Register to register in the register block
     - 1
     - -0.043
     - ``u_regs.access_addr[5]`` to ``u_regs.ack_rdata[3]``

The worst path shows the cause of the first class.
``fwd_ready`` arrives 4.3 ns after the mean clock edge, and synthesis folded the load enable of the sequence number into its incrementer as the carry input, so the ready starts a chain of and3 and nand3 gates:

.. code-block:: text

   4.300    4.300 ^ input external delay
   0.096    4.396 ^ fwd_ready (in)
   0.415    5.254 ^ _16841_/X (sky130_fd_sc_hd__o21ba_4)
   0.325    5.815 ^ _21190_/X (sky130_fd_sc_hd__and3_1)
   0.358    6.174 ^ _21194_/X (sky130_fd_sc_hd__and3_1)
   0.305    7.181 ^ _21202_/X (sky130_fd_sc_hd__and2_4)
   0.202    8.022 v _21212_/Y (sky130_fd_sc_hd__xnor2_1)
   7.700 ^ u_update.sequence_number[13]$_DFFE_PP0P_/CLK, -0.680 library setup time
  -1.006   slack (VIOLATED)

The worst path of each of the other classes, with its number of stages and its largest stage, reads:

.. code-block:: text

   reset recovery      25 stages  u_reset_sync.stage2 -> g_lane[6].u_lane.merge_plan[7]/RESET_B
                                  0.541  6.811 ^ rebuffer9806/X (buf_2)   arrival 8.867  slack -0.858
   egr_tready          18 stages  egr_tready -> u_update.egr_tdata[51]
                                  0.585  5.841 v _12789_/X (or2_4)       arrival 8.066  slack -0.734
   lanes               27 stages  g_lane[6].u_lane.merge[10] -> u_event_queue.store_count[2]
                                  1.117  2.675 ^ _11902_/SUM (fa_2)      arrival 7.739  slack -0.719
   counters            21 stages  u_regs.counter[3][0] -> u_regs.counter[3][31]
                                  0.902  3.663 v _14362_/COUT (fa_1)     arrival 7.435  slack -0.425
   engine              25 stages  u_engine.ev_5[25] -> u_engine.result_6[2]
                                  0.553  2.878 ^ _14885_/X (and3_1)      arrival 7.483  slack -0.260
   lanes to registers  20 stages  g_lane[3].u_lane.sw_done -> u_regs.ack_rdata[19]
                                  0.624  6.357 v _13325_/X (a221o_1)     arrival 7.270  slack -0.051
   register block      20 stages  u_regs.access_addr[5] -> u_regs.ack_rdata[3]
                                  0.606  5.431 ^ _13015_/X (and3_2)      arrival 7.259  slack -0.043

The counters' sum is a ripple of full adders, about 0.9 ns a carry stage at ss, as synthesized for 9.615 ns.

Fixes and runs
~~~~~~~~~~~~~~

.. list-table:: Grade runs and their placed and routed timing (setup at ss, hold at ff; routed figures from the router's own extraction)
   :header-rows: 1
   :widths: 10 36 14 14 13 13

   * - Run
     - Change over the run before
     - Placed WNS (ns)
     - Placed failing endpoints
     - Routed setup / hold (ns)
     - Global-route overflow
   * - grade-0
     - The grade's constraints alone; synthesis works to 8.0 ns
     - -0.346
     - 18 (10 ``fwd_ready``, 8 reset recovery)
     - +0.704 / +0.096
     - 150
   * - grade-1
     - The forwarding handshake of the specification (sequence number counted a cycle late, count and room for both outcomes)
     - -0.465 (reset recovery)
     - reset recovery and ``egr_tready`` (-0.047)
     - +0.446 / +0.081
     - 101
   * - grade-2
     - The bridge's 36 read-data registers fenced beside column B's middle channel
     - -0.283 (a lane)
     - not counted
     - +0.686 / +0.108
     - 140
   * - grade-3
     - No fence; the egress handshake for both values of ``egr_tready``; the reset synchronizer fixed at the centre of the core
     - -0.371
     - 132 (``fwd_ready`` to the FIFO places)
     - +0.333 / +0.061
     - 130
   * - grade-4
     - Each FIFO takes a record at its tail whether or not it bypasses
     - +0.518
     - 0
     - +0.648 / +0.105
     - 53

Synthesis against the grade's clock closed most classes by itself (run grade-0).
It mapped the counters' sums to faster adders, which then kept +0.817 ns, and it restructured the lanes' and the engine's paths, so the RTL of those units stays as it is.
Each remaining class was then mended at its cause:

- ``fwd_ready`` (grade-1 and grade-4): the sequence number counts each load one cycle later, and the FIFO count, the room flag and the FIFO's write no longer wait for the ready (specification, Forwarding handshake). In grade-3, with the other classes gone, the write enable of the four FIFO places, which took the bypass decision and thereby the ready, showed as the next class, 132 endpoints at -0.371 ns.
- ``egr_tready`` (grade-3): the egress load and its next beat are computed for both values of the ready, which then only selects. In grade-1 the class showed again at -0.047 ns (grade-0 had +0.557 ns), because the 64 data registers spread towards their pins, about 1 ns of wire from their control.
- Reset recovery (grade-3): the reset synchronizer stood beside ``rst_n`` on the north edge, and its farthest register lay about 4 mm away. Fixed at the centre of the core, it reaches every register within about 2.5 mm, and the class has not returned.

Each run went on through routing, because the whole flow takes about 90 s at this size, but a version was judged at its placed timing and at the repair after the tree, and only grade-4, the first whose placed layout met 8.0 ns, with +0.518 ns, was taken to sign-off.

The grade's RTL adds one register (``sequence_owed``) and changes what the FIFO places hold in a cycle in which a record bypasses them, so it is not equal register for register to the final revision's, and the equivalence checker was not run between the two.
The specification gives the change with its cycle budget, and the locked testbench, which checks the sequence number of every transfer and every record at the ports, passes on the grade at 8.0 ns.
The grade's netlist is proved equal to the grade's RTL, by the sign-off command's equivalence check and by ``make equivalence-final REV=grade`` in CI.

The fence of grade-2 was an attempt at the global-route overflow, following the cause that release 1.1 found in the final revision: it left the overflow at column B's top channel where it was (51 tracks) and was taken out.
The overflow of the first four runs moved between 101 and 150 tracks with small changes, and grade-4 came to 53, under the 89 of run final-3.
The lanes of column B have their logic in band 2, so the read data of PB4 and PB5, whose read ports face column B's top channel, cross that channel's east mouth next to SW0 in every run; that mouth is the one edge that still overflows.

Sign-off of the grade (run grade-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run grade-5 is the grade's part of one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone at commit f3344d5, in which the base and the final revision repeated runs signoff-12 and final-4 to the last recorded figure (runs signoff-13 and final-5).
The grade's layout came out the same as in run grade-4, which ran from the same settings at the same thread count.
The sign-off command ended SIGNOFF OPEN with the die-area goal open and every other check passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 143 s
   PASS  slack        45 of 45 items passed, 668 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  gatesim      24 of 24 items passed, 1469 s
   PASS  mutants      2 of 2 items passed, 1764 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 6.1153e+06 (at most 4.646e+06)
   SIGNOFF OPEN sanaga_oam_125 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table:: Worst slack of the grade by mode and corner (ns, run grade-5)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Setup, func
     - Setup, shift
     - Hold, func
     - Hold, shift
   * - ss_100C_1v60
     - +0.741
     - +0.599
     - +0.380
     - +0.380
   * - tt_025C_1v80
     - +1.959
     - +3.824
     - +0.150
     - +0.150
   * - ff_n40C_1v95
     - +2.483
     - +5.195
     - +0.065
     - +0.065

The ten worst setup and recovery endpoints at ss over both modes are below.
In mode shift, ``rst_n`` reaches every reset pin through the synchronizer's bypass, now at the centre of the core, under the 8.0 ns bound; in mode func the forwarding output register, which ``fwd_ready`` selects, comes first.

.. code-block:: text

   +0.599  shift  recovery  rst_n -> u_regs.beat_step/RESET_B
   +0.698  shift  recovery  rst_n -> u_regs.path_req_valid[1]/RESET_B
   +0.725  shift  recovery  rst_n -> u_arb.scan_group[9]/RESET_B
   +0.735  shift  recovery  rst_n -> u_arb.scan_group[1]/RESET_B
   +0.741  func   setup     fwd_ready -> u_update.fwd_data[6]/D
   +0.749  func   setup     fwd_ready -> u_update.fwd_data[5]/D
   +0.751  func   setup     fwd_ready -> u_update.fwd_data[9]/D
   +0.769  func   setup     fwd_ready -> u_update.fwd_data[4]/D
   +0.769  shift  recovery  rst_n -> u_engine.ev_6[11]/RESET_B
   +0.770  shift  recovery  rst_n -> u_engine.group_8[5]/RESET_B

After ``fwd_ready``, the first paths between registers in mode func are a lane's software-access done flag into the register block's read data (+0.808 ns) and the engine's evaluate-and-forward loop (+0.815 ns).

.. list-table:: Figures of the grade against the final revision at 104 MHz
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Final revision (run final-5)
     - Grade (run grade-5)
   * - Clock
     - 9.615 ns
     - 8.000 ns
   * - Worst setup slack at ss, func / shift (ns)
     - +1.535 / +1.815
     - +0.741 / +0.599
   * - Worst hold slack at ff (ns)
     - +0.089
     - +0.065
   * - Synthesized cells
     - 18,165
     - 18,224
   * - Standard-cell area (mm2)
     - 0.356
     - 0.357
   * - Utilization of the core less the macros
     - 18.6%
     - 18.6%
   * - Power on the workload, total / clock (mW)
     - 241.0 / 24.6
     - 289.4 / 29.8
   * - SRAM power on the workload (mW)
     - 189.0
     - 226.9
   * - Static IR drop, worst rail
     - 7.8 mV (0.43%)
     - 9.4 mV (0.52%)
   * - Mean arrival of clk at ss / tt / ff (ns)
     - 2.83 / 1.62 / 1.11
     - 2.74 / 1.57 / 1.07
   * - Skew of clk at ss, sign-off's figure (ns)
     - 0.263
     - 0.312
   * - SRAM clock pins from the mean at ss (ns)
     - 0.102
     - 0.107
   * - Port skew, sign-off's figure (ns)
     - 0.108
     - 0.170
   * - Global-route overflow (tracks)
     - 89
     - 53
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Coverage, lines / branches
     - 99.8% / 99.0%
     - 99.8% / 99.0%
   * - Mutants caught, all / control
     - 86.7% / 80.0%
     - 86.7% / 75.0%

Power scales with the clock as the specification estimated (289.7 mW and 29.6 mW), since the workload runs the same cycles in less time.
The IR drop includes 9.6 mW for each SRAM and stays far under the 3% limit.

The grade's routed layout (run grade-5) has the final revision's arrangement: the lanes of column A in band 1, the lanes of column B, the arbiter, the engine and the register block in band 2.

.. image:: layout-grade.png
   :width: 560

Clock tree
~~~~~~~~~~

The grade keeps the final revision's tree.
Its mean register arrival of ``clk`` at ss is 2.740 ns and its SRAM clock pins lie within 0.107 ns of it, inside the specification's 3.0 ns and 0.3 ns.
The skew over registers and SRAM clock pins is 0.312 ns at ss against 0.25 ns, from the egress data registers at the east edge (2.569 ns) to a lane's access register (2.882 ns); it stays listed as in the two revisions, for the same cause.
At tt and ff the skew is 0.195 ns and 0.143 ns.

Global-route overflow by region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow markers of the global route after the tree were summed by region, from the gcells within 15 um of each channel mouth and from the bands.

.. list-table:: Global-route overflow by region (tracks)
   :header-rows: 1
   :widths: 52 24 24

   * - Region
     - Final revision (run final-5)
     - Grade (run grade-5)
   * - Column B's top channel, east mouth
     - 48
     - 25
   * - Band 2 in the gap between column B and SW0, at that mouth
     - 34
     - 23
   * - Column B's top channel, inside
     - 4
     - 0
   * - Column B's top channel, south-east corner of PB4
     - 3
     - 3
   * - Total of the global route (all layers)
     - 89
     - 53

The markers of the grade account for 51 of its 53 tracks; no other mouth or band holds a marker, and detailed routing ended with no violation in both.
In the grade, 37 of the 53 tracks are on ``met1``, 10 on ``met2``, 4 on ``met3`` and 2 on ``met4``.

What is open
~~~~~~~~~~~~

- The die-area goal, as in both revisions: the grade keeps the base's outline.
- The skew of ``clk``: 0.312 ns at ss against 0.25 ns (own check ``clock-tree-check-grade``).
- The global-route overflow of 53 tracks at column B's top channel, under the 89 of the final revision but not zero; detailed routing is clean.
- Control mutants at a release: 15 of 20 (75.0%) against 16 of 20 in release 1.1, over the bar of 14. The mutant that the locked testbench catches at 104 MHz (lane 1's lookup queue taking a record while full and popping, caught by run test=provision) survives it at 8.0 ns, because the faster clock moves the software accesses against the frames. The grade's added testbench (``tests/lookup_queue_tb.sv``) fills that queue with back-to-back frames while software reads take the lookup slots and checks every frame against the counters; it catches the mutant, and fails with three errors on a copy of the RTL that carries it, so run grade-6 counts 16 of 20 (80.0%). A release run counts the locked testbench alone.
