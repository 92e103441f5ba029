First whole sign-off runs (runs signoff-1 to signoff-3)
=======================================================

Each run was ``make signoff REV=base BUILD_DIR=build/flow2 THREADS=8``, which rebuilds the layout from a clean build folder to GDS, ECO included, runs the sign-off command whole and then the project's own checks.
The layout reaches GDS in about 90 s, and the whole target takes 20 to 60 minutes, most of it in the sign-off command.

Run signoff-1
-------------

The first run gave SIGNOFF FAIL with 19 checks passed.
Routing, antennas, DRC, LVS, the grid and IR drop passed at once.
Two faults belonged to the layout:

.. code-block:: text

   FAIL  slack        43 of 45 items passed
           fail recovery/shift/ss_100C_1v60: -1.8032 ns (at least 0), rst_n to u_timebase.cycle_count[1]$_DFF_PP0_/RESET_B; 625 of 1458 endpoints miss
           fail setup/shift/ss_100C_1v60: -0.16982 ns (at least 0), scan_en to u_bridge.u_ack_sync.stage1$_DFF_PN0_/SCE; 37 of 25048 endpoints miss
   FAIL  electrical   13 of 19 items passed
           fail capacitance/func/ss_100C_1v60: 184 pins over; worst u_engine.g_group_bank[3].u_bank.u_macro/dout1[30] 177.8 fF (at most 27.56)

The flow timed mode ``func`` alone, with ``scan_en`` and ``test_mode`` held at 0, so repair never saw the ``scan_en`` tree or ``rst_n`` through the reset bypass.
Both had grown into chains of about 20 repeaters (7.5 ns from the pin).
The flow's constraints (``constraints/sanaga_oam.flow.sdc``) now bound ``scan_en`` as mode ``shift`` does and leave ``test_mode`` free, so that repair times both paths.

The end macros of each column had their read port on the face toward the core edge, where no row holds a cell.
The read data pins may drive 27.6 fF, and their wires ran round the macro to the capture registers in the bands.
The floorplan now turns every read port toward a channel (the top macro of each column is flipped, and so are the switchover tables), and the write port takes the outer face.

Run signoff-2
-------------

After these changes slack passed in every mode and corner, and no read pin was over its load.
Synthesis had read the RTL two minutes before the next RTL change landed, so ``rtl`` and ``gatesim`` compared the layout with newer RTL, and the run was repeated.

Run signoff-3
-------------

On the RTL of commit 336cdfa the run gave SIGNOFF FAIL with 25 checks passed, and failed mutants, structure, crossings, electrical and record.
Slack passed in both modes at every corner (setup +1.110 ns, hold +0.108 ns), and so did the bench, gate simulation, equivalence, the RTL comparison, DRC, LVS, antennas, IR drop and the clocks.
The ECO found no slack to repair and took the slew misses of the routed layout from 19 to 18.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 28 pins over; worst g_lane[7].u_lane.u_bank.u_macro/din0[3] 1.19 ns (at most 0.75), g_lane[4].u_lane.u_bank.u_macro/clk0 1.114 ns (at most 0.75)
   FAIL  mutants      1 of 2 items passed
           fail all: 56.667 % (at least 85), 17 of 30 caught (1 others proved equivalent)

The project's own checks: the scan shift passed through all 16 chains (6,717 flops), skew at the port registers was at most 0.146 ns in mode ``func`` (limit 0.5), utilization was 16.6%, and the reset test failed on ``egr_tlast``.

Before and after
----------------

.. table:: Sign-off figures

   ==============================  ===========  ===========  ===========
   Figure                          signoff-1    signoff-2    signoff-3
   ==============================  ===========  ===========  ===========
   Synthesized cells               18,502       16,351       16,319
   Setup slack, worst (ns)         -1.803       +0.698       +1.110
   Hold slack, worst (ns)          +0.060       +0.082       +0.108
   Capacitance pins over           184          0            0
   Slew pins over (ss)             0            48           28
   Router violations, DRC          0, 0         0, 0         0, 0
   Port skew (ns), limit 0.5       0.311        0.255        0.140
   Clock slew at tt (ps)           106          110          104
   Power (mW), IR drop             231, 0.43%   229, 0.43%   229, 0.43%
   Utilization (plan's measure)    18.8%        16.7%        16.6%
   ==============================  ===========  ===========  ===========

Open
----

The write ports now on the core-edge faces break the 0.75 ns slew limit on some pins, the clock pin of port 0 of ``g_lane[4]`` among them (1.11 ns), since the rows above and below the end macros are cut and taken off by the tap step, so repair finds no place for a buffer beside those faces.
A region for each end macro's write registers in that strip failed at global placement (GPL-0303, no free row area), and a 30% slew margin in repair only took the count from 36 to 31.
The next step is rows in those strips with their own taps, or the write registers placed in the channel beside the side pins.
Global routing of signoff-3 left 2,735 tracks of overflow, 23 of them at the channel mouths, against 236 and 25 in signoff-1, and detailed routing still closed with no violation.

The reset test finds ``egr_tlast`` unknown from reset on, because the RTL loads it in a process without reset.
Structure, crossings, mutants and the record stand in ``signoff/pending`` with their causes.
