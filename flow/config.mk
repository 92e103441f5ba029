# Sanaga-OAM layout settings

export DESIGN_NAME = sanaga_oam
export DESIGN_NICKNAME = sanaga_oam
export PLATFORM = sky130hd
FLOW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# synthesis
export SYNTH_NETLIST_FILES = $(SANAGA_NETLIST)
export SDC_FILE = $(DESIGN_SDC)
export SYNTH_HIERARCHICAL = 0

# SRAM views: LEF copies with antenna gate areas, and timing libraries without the 0.04 ns pin limit
export ADDITIONAL_LEFS = $(SRAM_FLOW_LEFS)
export ADDITIONAL_LIBS = $(SRAM_REPAIR_LIBS)
export ADDITIONAL_GDS = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_STDCELL_LIB) $(SRAM_REPAIR_LIBS)
export FAST_LIB_FILES = $(FAST_STDCELL_LIB) $(SRAM_REPAIR_LIBS)

# floorplan
DIE_WIDTH ?= 2926
DIE_HEIGHT ?= 2090
CORE_MARGIN ?= 20
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
	$(shell awk 'BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN) }')
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macro_place.tcl
export MACRO_HALO = 8
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
# Give band 2 64% of the width between the columns, so that the gaps beside the switchover tables carry the
# write-port wires round SW0 and SW1; at 58% 14 of those pins stayed over the slew limit.
export BAND1_SHARE ?= 0.36

# Leave 34 um between column B and each switchover table: inside the two 8 um halos that keeps 18 um of
# row, enough for taps, where a 20 um gap left buffers of the repair on rows without a tap.
export SWITCH_WEST_GAP ?= 34
# Put the switchover tables in band 2 (SWITCH_BAND 1 puts them in band 1, an outline attempt that lost).
export SWITCH_BAND ?= 2
export SWITCH_EDGE_GAP ?= 40

# Turn column B's side pins to band 1, where the placer puts the lanes of both path-bank columns, and widen
# its middle channel by 41.4 um at the cost of the outer two. The middle channel carries all the traffic
# between the bands at mid-height, where the parser, the registers and the engine sit; with the side pins
# facing band 2 and 100.7 um channels throughout, the trial route overflowed by 4,483 tracks there.
export COLUMN_B_FACES ?= west
export B_MIDDLE_SHIFT ?= 20.7

# Keep the placer 60 um off each column's side face that carries pins (beyond the halo), where the write
# ports' address and control run along the face to every macro of the column. With column C's face alone,
# the lanes of column B split across it and its corners overflowed by 3 tracks.
export FACE_STRIP ?= 60
export FACE_STRIP_COLUMNS ?= A B C

# Columns whose west edge is put on the 6.9 um routing grid, and soft blockages beside the channel mouths on
# the band side: both were tried against the last overflow and left out.
export COLUMN_GRID_X ?=
export MOUTH_APRON ?= 0

# Narrowest channel: column B's outer channels of 80 um carry 155 routed tracks at most, without overflow.
export MIN_CHANNEL ?= 75

# Modules fenced into a block of band 1 beside column B, and the block's size in um
export FENCE_MODULES ?=
export FENCE_WIDTH ?= 150
export FENCE_HEIGHT ?= 1150

# Keep 40 um of core between each column's ends and the core edge, since the end macros' outer faces carry
# pins as well. At 20 um the rows there were too short for taps, so repair could not buffer the write ports on
# those faces. Cover each channel end to end with soft blockages: cells left inside the channels joined both
# bands through them and overflowed their mouths.
export MACRO_EDGE_GAP = 40
export MOUTH_DEPTH ?= 342

# Unit regions: each unit's registers are held to a box in its region of the bands through placement and
# the clock tree (specification, Unit regions), so that a change of the netlist keeps the arrangement and
# the clock taps.
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/unit_regions.tcl
export UNIT_REGION_GAP = 10
export BRIDGE_REGION_DEPTH = 75
export PARSER_REGION_DEPTH = 110
export MIDDLE_SLOT_REACH = 40
export FREE_STRIP_WIDTH = 80
export ENGINE_COLUMN_WIDTH = 110
export UPDATE_REGION_DEPTH = 315
# Hold each unit's registers at 40% density in a box at its region's centre, and leave its logic to the
# placer. At 70% legalization ran short of sites, at 60% the grade missed setup by 1 ns, and at 50% it
# missed by 0.03 ns with 13 slew misses, where 40% met both in every configuration.
export REGISTER_DENSITY = 0.4
# A register may stand this far outside its box in the routed layout, since the regions are dropped after the
# repair that follows the clock tree and legalization after the later repairs moves cells a few sites.
export REGION_TOLERANCE = 10

# taps and power grid
export TAPCELL_TCL = $(FLOW_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl

# placement
# Spread the cells at 35%: at 60% the registers, the arbiter and the engine packed round mid-height and
# loaded column B's middle channel from both sides.
export PLACE_DENSITY ?= 0.35
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/post_global_place.tcl

# Spare cells: 2% of the synthesized cells in clusters of nine, or more where the reach needs them, planned so
# that no register lies more than 190 um from a cluster, which leaves 10 um of the specification's 200 um for
# the moves of detailed placement.
export SPARE_SHARE = 0.02
export SPARE_PLAN_REACH_UM ?= 190
export SPARE_NETLIST = $(SANAGA_NETLIST)
export SPARE_MOUTH_COLUMNS ?= B
export SPARE_MOUTH_KEEPOUT ?= 60
# Registers by whose logic a cluster stands, one cluster for each pattern, and how far from a register a
# cell may stand to count as its logic
export SPARE_UNIT_CLUSTERS ?= u_regs.ack_rdata* u_regs.*
export SPARE_UNIT_REACH_UM ?= 100
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/port_nets.tcl

# clock tree
# The trunk runs from the clk pin down band 1 to a split in column B's middle channel, which drives a spine
# down the centre of each band from its middle, north and south. Taps along each spine drive local trees,
# one for each region's registers, one for its clock gates and one for each SRAM clock pin.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/clock_tree.tcl
export CLOCK_TRUNK_INVERTER = sky130_fd_sc_hd__clkinv_16
export CLOCK_TAP_CELL = sky130_fd_sc_hd__buf_16
export CLOCK_GATE_CELLS = sky130_fd_sc_hd__sdlclkp_*
# A root repeater at least every 900 um; the root takes an even number of them
export CLOCK_ROOT_SPAN = 900
# Sixteen regions a band keep a tap's local tree to two levels
export CLOCK_REGIONS_PER_BAND = 16
# A gate whose registers spread over more than 900 um hangs from its spine driver
export CLOCK_GATE_SPAN = 900
# Skew that the tree builder aims at when it balances the taps of a spine
export CLOCK_SPINE_SKEW = 0.03
# Spine drivers, from the strongest, that can slow an early spine to the latest one
export CLOCK_SPINE_INVERTERS = sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
# Tap buffers, from the strongest to delay cells, that can bring an SRAM clock pin to the registers' mean arrival
export CLOCK_SRAM_TAP_CELLS = sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
# Slowest slew at the placement's estimate that a stepped spine driver or SRAM tap may leave below it: two
# thirds of the 0.75 ns limit, since a wire that the estimate read at 0.698 ns read 0.756 ns once routed
export CLOCK_STEP_SLEW = 0.5
# The trunk has its own routing rule, so the builder gives its nets none
export CLOCK_BUILDER_OPTIONS = -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
# Repair hold to 0.12 ns, since the sign-off's extraction reads the fast corner's worst hold about 10 ps
# under the repair's own estimate.
export HOLD_SLACK_MARGIN = 0.12
export CTS_SETUP_MARGIN = 0.6

# Skip the stock metric reports. With scan_en left free ahead of the clock gates, report_checks -from can run
# without end there, and the clock tree step and the ECO print their own slack.
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/pre_global_route.tcl
export ROUTE_SLEW_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/post_global_route.tcl
# Route without ranking nets by slack: the timing-driven order left single tracks of overflow at the corners
# of column B's middle channel, and the slack after the global route has margin.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
	-critical_nets_percentage 0
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/tie_padding.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ECO and sign-off extraction, with the kit's rules for the slow and the fast corner
export RCX_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_SETUP_MARGIN = 0.02
export ECO_HOLD_MARGIN = 0.03
export ECO_SLEW_MARGIN = 15

# The core reset synchronizer is fixed at the centre of the core, where its output reaches every register
# within half the die. Left to the placer, it stood among the regions wherever room was left, up to
# 1,100 um from the centre, and the reset's recovery paths took 1,900 repair buffers after the tree.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/reset_place.tcl
