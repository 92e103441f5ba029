# Layout flow targets

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_THREADS ?= $(or $(THREADS),8)
TIME ?= /usr/bin/time -f 'elapsed %e s, peak %M kB'

DESIGN_TOP := sanaga_oam
NUM_LANES ?= 8
DESIGN_PARAMETERS := NUM_LANES=$(NUM_LANES)

# sources, in the order that the design description gives
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# constraints of the revision's clock, sanaga_oam at 104 MHz or sanaga_oam_125
SDC_NAME ?= sanaga_oam
FUNC_SDC := constraints/$(SDC_NAME).func.sdc
LAYOUT_SDC := constraints/$(SDC_NAME).flow.sdc
SHIFT_SDC := constraints/$(SDC_NAME).shift.sdc
COMMON_SDC := constraints/sanaga_oam.common.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff

# kit views
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SLOW_STDCELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_STDCELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF_FILE := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
SRAM_KIT_LIBS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_TT_1p8V_25C.lib)
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*

# build folders
BUILD_DIR ?= build/flow
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOW_SDC := $(BUILD_DIR)/$(DESIGN_TOP).flow.sdc
VIEW_DIR := $(BUILD_DIR)/views
ORFS_DIR := $(BUILD_DIR)/orfs
RESULTS := $(ORFS_DIR)/results/sky130hd/$(DESIGN_TOP)/base
REPORTS := $(ORFS_DIR)/reports/sky130hd/$(DESIGN_TOP)/base
LOGS := $(ORFS_DIR)/logs/sky130hd/$(DESIGN_TOP)/base

# The repair steps read SRAM views without the 0.04 ns pin limit; synthesis and sign-off read the kit's.
SRAM_LIBS := $(SRAM_KIT_LIBS)
SRAM_REPAIR_LIBS := $(foreach master,$(SRAM_MASTERS),$(VIEW_DIR)/$(master)_TT_1p8V_25C.lib)

# The layout reads SRAM LEF copies whose input pins carry an antenna gate area.
SRAM_FLOW_LEFS := $(foreach master,$(SRAM_MASTERS),$(abspath $(VIEW_DIR))/$(master).lef)

export FLOW_ROOT := $(CURDIR)
export SRAM_LEFS SRAM_FLOW_LEFS SRAM_REPAIR_LIBS SLOW_STDCELL_LIB FAST_STDCELL_LIB
export DESIGN_SDC := $(abspath $(FLOW_SDC))
export SANAGA_NETLIST := $(abspath $(SYNTH_NETLIST))

include flow/config.mk
include tools/tools.mk

# Stage stamps
# A stage is redone exactly when the digest of its inputs' content differs from the stamp of its last good
# run, never because of file dates. Each stage reads the stamp and results of the one before, so a redone
# stage redoes every later one.
STAMP_DIR := $(BUILD_DIR)/stamps
STAGE_STAMP := flow/stage_stamp.sh
STAGE_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
define newline


endef

# Write a stage's manifest: $(1) stage, $(2) input files or folders, $(3) results, $(4) setting names.
# Each setting is taken both as written and as expanded here.
stage_manifest = $(shell mkdir -p $(STAMP_DIR))$(file >$(STAMP_DIR)/$(1).manifest,\
	$(foreach path,$(sort $(abspath $(2))),input $(path)$(newline)) \
	$(foreach path,$(3),output $(path)$(newline)) \
	$(foreach name,$(sort $(4)),value $(name)=$(subst $(newline),\n,$($(name)))$(newline) \
		value $(name).text=$(subst $(newline),\n,$(value $(name)))$(newline)))
stage_check = STAGE_STAMP_DRY_RUN=$(STAGE_DRY_RUN) $(STAGE_STAMP) check $(STAMP_DIR)/$(1)
stage_commit = $(if $(STAGE_DRY_RUN),true,$(STAGE_STAMP) commit $(STAMP_DIR)/$(1))

# The stock flow's do- steps run one step each without its own date checks. One step at a time, since
# the stock flow's step lists are not safe under -j.
STAGE_MAKE = $(ORFS_MAKE) -j1

# Digest every layout setting and every variable given on the command line, the build folder and the
# sign-off command's options excepted.
CONFIG_NAMES := $(shell sed -n 's/^[[:space:]]*\(export[[:space:]]\+\|override[[:space:]]\+\)*\([A-Za-z_][A-Za-z0-9_]*\)[[:space:]]*[:?+!]*=.*/\2/p' flow/config.mk | sort -u)
COMMAND_NAMES := $(filter-out BUILD_DIR SIGNOFF_FLAGS SIGNOFF_OUT CLOCK_PARASITICS,$(foreach name,$(.VARIABLES),$(if $(filter command,$(origin $(name))),$(name))))
LAYOUT_SETTINGS = $(CONFIG_NAMES) $(COMMAND_NAMES) REV THREADS FLOW_THREADS FLOW_HOME PDK_ROOT PLATFORM PNR_EXE ORFS_MAKE \
	DESIGN_TOP SRAM_MASTERS SRAM_LEFS SRAM_FLOW_LEFS SRAM_REPAIR_LIBS SLOW_STDCELL_LIB FAST_STDCELL_LIB DESIGN_SDC \
	SANAGA_NETLIST FLOW_ROOT
SYNTH_SETTINGS = REV DESIGN_TOP DESIGN_PARAMETERS NUM_LANES RTL_FILES FUNC_SDC SYNTH_EXE SYNTH_THREADS SYNTH_EFFORT \
	SYNTH_DONT_USE SYNTH_RECIPE SLOW_STDCELL_LIB SRAM_LIBS TECH_LEF_FILE SIGNOFF_SDC_DIR $(filter SYNTH_%,$(COMMAND_NAMES))

# Hooks by the stage that sources them, as the stock scripts name them
HOOKS_synth := PRE_SYNTH_TCL POST_SYNTH_TCL
HOOKS_floorplan := PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL FOOTPRINT FOOTPRINT_TCL IO_CONSTRAINTS FASTROUTE_TCL \
	MACRO_PLACEMENT MACRO_PLACEMENT_TCL PRE_MACRO_PLACE_TCL POST_MACRO_PLACE_TCL \
	TAPCELL_TCL PRE_TAPCELL_TCL POST_TAPCELL_TCL PDN_TCL PRE_PDN_TCL POST_PDN_TCL
HOOKS_place := PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL \
	PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_RESIZE_TCL \
	PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL FOOTPRINT_TCL IO_CONSTRAINTS
HOOKS_cts := PRE_CTS_TCL POST_CTS_TCL
HOOKS_grt := PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL FASTROUTE_TCL
HOOKS_route := PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL
HOOKS_final := PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL
STAGE_HOOK_NAMES := $(sort $(foreach stage,synth floorplan place cts grt route final,$(HOOKS_$(stage))))

# Files named in settings: each stage reads its own hooks, and every stage reads every other file, hooks
# that no stage above claims included.
existing_files = $(filter-out $(patsubst %/.,%,$(wildcard $(addsuffix /.,$(1)))),$(wildcard $(1)))
setting_files = $(call existing_files,$(foreach name,$(1),$($(name))))
# The procedures that hooks source are digested by every stage.
HOOK_LIBRARY := $(addprefix flow/,macros.tcl units.tcl channel_count.tcl tie_padding.tcl port_buffers.tcl spares.tcl clock_arrivals.tcl clock_local_trees.tcl \
	opening_overflow.tcl scan_trace.tcl)
LAYOUT_INPUTS = $(call setting_files,$(filter-out $(STAGE_HOOK_NAMES),$(CONFIG_NAMES))) $(FLOW_SDC) \
	$(SRAM_REPAIR_LIBS) $(SRAM_FLOW_LEFS) $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/$(PLATFORM) \
	$(PNR_EXE) $(BASE_DEF) $(HOOK_LIBRARY)
stage_inputs = $(LAYOUT_INPUTS) $(call setting_files,$(HOOKS_$(1)))

.PHONY: FORCE
FORCE:


.PHONY: handoff
.PHONY: synth floorplan place place-timing path-classes grt cts route-grt route eco final gds final-picture scan-shift reset-x port-skew clock-tree-check final-utilization spare-check spare-check-fault metal flow-clean-all views floorplan-check floorplan-check-fault regions-picture utilization power-sources picture early equivalence equivalence-final flow-clean

.PHONY: synthesis
synthesis: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): FORCE
	$(call stage_manifest,synthesis,design.json $(RTL_FILES) $(FUNC_SDC) $(COMMON_SDC) tools/synth.tcl \
		$(SLOW_STDCELL_LIB) $(SRAM_LIBS) $(TECH_LEF_FILE) $(shell command -v $(SYNTH_EXE)),$@,$(SYNTH_SETTINGS))
	$(call stage_check,synthesis) || { test $$? -eq 1 && \
		$(MAKE) --no-print-directory run-synthesis && \
		$(call stage_commit,synthesis); }

# Run synthesis without the stamp check
.PHONY: run-synthesis
run-synthesis:
	$(SYNTH_RECIPE)

# Prove the synthesized netlist equal to the RTL.
EQUIV_DIR ?= $(BUILD_DIR)/equiv
equivalence: $(SYNTH_NETLIST)
	$(EQUIV_RECIPE)

# Prove the final netlist of the layout equal to the RTL.
EQUIV_FINAL_DIR ?= $(BUILD_DIR)/equiv_final
equivalence-final:
	$(EQUIV_FINAL_RECIPE)

views:
	$(call stage_manifest,views,flow/sram_views.sh flow/sram_lef.sh $(SRAM_KIT_LIBS) $(SRAM_LEFS),\
		$(SRAM_REPAIR_LIBS) $(SRAM_FLOW_LEFS),SRAM_DIR SRAM_MASTERS VIEW_DIR)
	$(call stage_check,views) || { test $$? -eq 1 && mkdir -p $(VIEW_DIR) && \
		$(foreach master,$(SRAM_MASTERS),\
			flow/sram_views.sh $(SRAM_DIR)/lib/$(master)_TT_1p8V_25C.lib $(VIEW_DIR)/$(master)_TT_1p8V_25C.lib && \
			flow/sram_lef.sh $(SRAM_DIR)/lef/$(master).lef $(abspath $(VIEW_DIR))/$(master).lef && ) \
		$(call stage_commit,views); }

# The stock flow reads the constraints through a file of its own, which sources the committed one, so
# that source lines inside count from the constraints folder wherever the flow copies it. The stages
# digest the committed files through it.
$(FLOW_SDC): FORCE
	mkdir -p $(dir $@)
	echo "source $(abspath $(LAYOUT_SDC))" | cmp -s - $@ || echo "source $(abspath $(LAYOUT_SDC))" > $@

# Hand the netlist to the stock flow as if its own synthesis had made it, and mark its first synthesis
# step done, so that a plain stock make does not start its own synthesis.
synth: $(SYNTH_NETLIST) $(FLOW_SDC) views
	$(call stage_manifest,synth,$(SYNTH_NETLIST) $(STAMP_DIR)/synthesis.stamp $(call stage_inputs,synth),\
		$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc,$(LAYOUT_SETTINGS))
	$(call stage_check,synth) || { test $$? -eq 1 && \
		mkdir -p $(RESULTS) $(LOGS) $(REPORTS) && \
		$(STAGE_MAKE) $(abspath $(RESULTS))/clock_period.txt && \
		touch $(RESULTS)/1_1_yosys_canonicalize.rtlil && \
		cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v && \
		cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc && \
		$(STAGE_MAKE) do-1_synth && \
		$(call stage_commit,synth); }

floorplan: synth
	$(call stage_manifest,floorplan,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(STAMP_DIR)/synth.stamp \
		$(call stage_inputs,floorplan),$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc,$(LAYOUT_SETTINGS))
	$(call stage_check,floorplan) || { test $$? -eq 1 && \
		$(STAGE_MAKE) do-floorplan && \
		$(call stage_commit,floorplan); }

place: floorplan
	$(call stage_manifest,place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(STAMP_DIR)/floorplan.stamp \
		$(call stage_inputs,place),$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc,$(LAYOUT_SETTINGS))
	$(call stage_check,place) || { test $$? -eq 1 && \
		$(STAGE_MAKE) do-place && \
		$(call stage_commit,place); }

# The trial route runs on the placed layout, before the clock tree.
grt: place
	TRIAL_DB=$(RESULTS)/3_place.odb TRIAL_RESULTS=$(RESULTS) TRIAL_REPORTS=$(REPORTS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	$(PNR_SCRIPT) flow/trial_route.tcl 2>&1 | tee $(LOGS)/3_7_trial_route.log; \
	test $${PIPESTATUS[0]} -eq 0

# Time the placed layout at the slow corner alone, with the kit's SRAM views, as sign-off does.
place-timing: place
	TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=$(abspath $(FUNC_SDC)) SRAM_TIMING_LIBS="$(SRAM_KIT_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	$(PNR_SCRIPT) flow/placed_timing.tcl 2>&1 | tee $(REPORTS)/3_place_timing.rpt; \
	test $${PIPESTATUS[0]} -eq 0

# Sort the placed layout's failing setup paths into classes, with the worst path of each.
path-classes: place
	TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=$(abspath $(FUNC_SDC)) SRAM_TIMING_LIBS="$(SRAM_KIT_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
	$(PNR_SCRIPT) flow/path_classes.tcl 2>&1 | tee $(REPORTS)/3_place_classes.rpt; \
	test $${PIPESTATUS[0]} -eq 0

# Hold the placed layout and these settings to the floorplan and scan targets.
CHECK_LAYOUT ?= $(RESULTS)/3_place.odb
floorplan-check:
	CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_LEFS="$(TECH_LEF_FILE) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
	$(PNR_SCRIPT) scripts/floorplan_check.tcl

# See the floorplan check fail on a layout with a register moved out of its region, and with a register of
# a lane's clock gate moved away from the others.
floorplan-check-fault:
	mkdir -p $(CHECK_DIR)
	status=0; \
	for fault in region gate; do \
		if CHECK_LAYOUT=$(CHECK_LAYOUT) FLOORPLAN_FAULT=$$fault CHECK_LEFS="$(TECH_LEF_FILE) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
			$(PNR_SCRIPT) scripts/floorplan_check.tcl > $(CHECK_DIR)/floorplan_check_$$fault.log 2>&1; then \
			echo "floorplan check fault: the check passed with the $$fault fault"; status=1; \
		else \
			verdict=$$([ $$fault = region ] && echo regions || echo gates); \
			grep "check: $$verdict *MISS" $(CHECK_DIR)/floorplan_check_$$fault.log || { echo "floorplan check fault: no $$verdict miss with the $$fault fault"; status=1; }; \
		fi; \
	done; \
	exit $$status

# The checks that scripts/listed.sh judges end with 3 on misses alone. Make ends with 2 on any failed
# recipe, so each of them appends its status to CHECK_STATUS_FILE where one is named.
record_status = test -z "$${CHECK_STATUS_FILE:-}" || echo $$status >> "$$CHECK_STATUS_FILE"; exit $$status

utilization:
	UTIL_LAYOUT=$(CHECK_LAYOUT) UTIL_LEFS="$(TECH_LEF_FILE) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
	$(PNR_SCRIPT) scripts/utilization.tcl; \
	status=$$?; $(record_status)

# Print the supply feed points for the sign-off configuration.
power-sources:
	SOURCES_LAYOUT=$(CHECK_LAYOUT) $(PNR_SCRIPT) scripts/power_sources.tcl

# Sign-off reads layouts as DEF.
$(RESULTS)/3_place.def: FORCE
	$(call stage_manifest,place-def,$(RESULTS)/3_place.odb flow/write_def.tcl $(PNR_EXE),$@,PNR_SCRIPT)
	$(call stage_check,place-def) || { test $$? -eq 1 && \
		LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$@ $(PNR_SCRIPT) flow/write_def.tcl && \
		$(call stage_commit,place-def); }

picture: $(RESULTS)/3_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(REPORTS)/3_place.png \
	PICTURE_LEFS="$(TECH_LEF_FILE) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
	klayout -zz -r scripts/layout_picture.py

# The picture of the final layout for the README, from the final DEF.
final-picture: final
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(REPORTS)/6_final.png \
	PICTURE_LEFS="$(TECH_LEF_FILE) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
	klayout -zz -r scripts/layout_picture.py

# The final layout with the register boxes of the unit regions drawn, for the run records.
regions-picture:
	mkdir -p $(CHECK_DIR)
	CHECK_LAYOUT=$(FINAL_ODB) REGION_BOXES_OUT=$(abspath $(CHECK_DIR))/region_boxes.txt \
	CHECK_LEFS="$(TECH_LEF_FILE) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
	$(PNR_SCRIPT) scripts/floorplan_check.tcl > $(CHECK_DIR)/regions_picture.log 2>&1 || true
	test -s $(CHECK_DIR)/region_boxes.txt
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(REPORTS)/6_final_regions.png PICTURE_BOXES=$(CHECK_DIR)/region_boxes.txt \
	PICTURE_LEFS="$(TECH_LEF_FILE) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
	klayout -zz -r scripts/layout_picture.py

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $< --out $(BUILD_DIR)/signoff_early

cts: place
	$(call stage_manifest,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(STAMP_DIR)/place.stamp \
		$(call stage_inputs,cts),$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc,$(LAYOUT_SETTINGS))
	$(call stage_check,cts) || { test $$? -eq 1 && \
		$(STAGE_MAKE) do-cts && \
		$(call stage_commit,cts); }

# The global route after the clock tree, with the channel count, the opening report and antenna repair.
route-grt: cts
	$(call stage_manifest,route-grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(STAMP_DIR)/cts.stamp \
		$(call stage_inputs,grt),$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc,$(LAYOUT_SETTINGS))
	$(call stage_check,route-grt) || { test $$? -eq 1 && \
		$(STAGE_MAKE) do-5_1_grt && \
		$(call stage_commit,route-grt); }

route: route-grt
	$(call stage_manifest,route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(STAMP_DIR)/route-grt.stamp \
		$(call stage_inputs,route),$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc,$(LAYOUT_SETTINGS))
	$(call stage_check,route) || { test $$? -eq 1 && \
		$(STAGE_MAKE) do-5_2_route && \
		$(STAGE_MAKE) do-5_3_fillcell && \
		$(STAGE_MAKE) do-5_route && \
		$(STAGE_MAKE) do-5_route.sdc && \
		$(call stage_commit,route); }

# The ECO repairs, on extracted parasitics, what the routed layout still misses, and hands the layout to
# the final report in place of the stock density fill, which this kit's flow leaves out.
ECO_DB := $(RESULTS)/6_1_fill.odb
eco: route
	$(call stage_manifest,eco,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(STAMP_DIR)/route.stamp flow/eco.tcl \
		$(call stage_inputs,eco),$(ECO_DB) $(RESULTS)/6_1_fill.sdc,$(LAYOUT_SETTINGS))
	$(call stage_check,eco) || { test $$? -eq 1 && \
		rm -f $(ECO_DB) && \
		$(STAGE_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
		test -e $(ECO_DB) && \
		$(call stage_commit,eco); }

# Final report, DEF, netlist and GDS, with the port shapes copied to the drawing layers.
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds
final: eco
	$(call stage_manifest,final,$(ECO_DB) $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(STAMP_DIR)/eco.stamp \
		flow/gds_pins.py $(call stage_inputs,final),\
		$(FINAL_GDS) $(FINAL_DEF) $(RESULTS)/6_final.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc,$(LAYOUT_SETTINGS))
	$(call stage_check,final) || { test $$? -eq 1 && \
		rm -f $(FINAL_GDS) && \
		$(STAGE_MAKE) do-6_final.sdc && \
		$(STAGE_MAKE) do-6_report && \
		$(STAGE_MAKE) do-gds && \
		GDS_FILE=$(FINAL_GDS) klayout -zz -r flow/gds_pins.py && \
		$(call stage_commit,final); }

gds: final

# Metal ECO: a metal revision made on the spares of the final revision's routed layout. The start layout's
# nets are searched for the functions that the revision taps, the ECO rewires spares and the revision byte's
# tie cells and routes the touched nets on the lower layers, and the stock final report and GDS merge follow.
METAL_START_DIR ?= build/final/orfs/results/sky130hd/sanaga_oam/base
METAL_START_REPORTS ?= build/final/orfs/reports/sky130hd/sanaga_oam/base
METAL_ECO_GATES ?= eco/final_m1-eco.tcl
METAL_ECO_TARGETS ?= eco/final_m1-nets.json
export METAL_ECO_HELD_LAYERS ?= met4 via3 met5 via4
export METAL_ECO_BOTTOM_LAYER ?= met1
export METAL_ECO_TOP_LAYER ?= met3
METAL_INPUTS = $(METAL_START_DIR)/6_final.odb $(METAL_START_DIR)/6_final.v $(METAL_START_DIR)/6_final.sdc \
	$(METAL_START_DIR)/5_route.sdc $(METAL_ECO_GATES) $(METAL_ECO_TARGETS) flow/metal_eco.tcl flow/metal_route.tcl \
	flow/metal_assemble.tcl scripts/net_functions.py scripts/def_splice.py \
	flow/gds_pins.py $(SYNTH_NETLIST) $(call stage_inputs,final)
.PHONY: metal
metal: $(SYNTH_NETLIST) $(FLOW_SDC) views
	$(call stage_manifest,metal,$(METAL_INPUTS),$(FINAL_GDS) $(FINAL_DEF) $(RESULTS)/6_final.v $(RESULTS)/6_final.odb,\
		$(LAYOUT_SETTINGS) METAL_ECO_HELD_LAYERS METAL_ECO_BOTTOM_LAYER METAL_ECO_TOP_LAYER)
	$(call stage_check,metal) || { test $$? -eq 1 && \
		rm -rf $(RESULTS) $(REPORTS) $(LOGS) && mkdir -p $(RESULTS) $(REPORTS) $(LOGS) && \
		cp $(METAL_START_DIR)/6_final.odb $(RESULTS)/6_0_start.odb && \
		cp $(METAL_START_DIR)/6_final.sdc $(RESULTS)/6_0_start.sdc && \
		cp $(METAL_START_DIR)/5_route.sdc $(RESULTS)/5_route.sdc && \
		cp $(METAL_START_REPORTS)/scan_chains.rpt $(REPORTS)/scan_chains.rpt && \
		python3 scripts/net_functions.py $(METAL_START_DIR)/6_final.v $(SLOW_STDCELL_LIB) $(METAL_ECO_TARGETS) \
			--out $(REPORTS)/metal_nets.json --tcl $(REPORTS)/metal_nets.tcl > $(REPORTS)/metal_nets.log && \
		METAL_ECO_GATES=$(abspath $(METAL_ECO_GATES)) METAL_ECO_NETS=$(abspath $(REPORTS)/metal_nets.tcl) \
			$(STAGE_MAKE) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_metal_eco && \
		$(STAGE_MAKE) run RUN_SCRIPT=$(abspath flow/metal_route.tcl) RUN_LOG_NAME_STEM=6_0_metal_route && \
		python3 scripts/def_splice.py $(RESULTS)/6_0_patched.def $(RESULTS)/6_0_routed.def $(RESULTS)/6_0_touched.txt \
			$(RESULTS)/6_0_spliced.def && \
		$(STAGE_MAKE) run RUN_SCRIPT=$(abspath flow/metal_assemble.tcl) RUN_LOG_NAME_STEM=6_0_metal_assemble && \
		test -e $(RESULTS)/6_1_fill.odb && \
		cp $(RESULTS)/6_0_start.sdc $(RESULTS)/6_1_fill.sdc && \
		$(STAGE_MAKE) do-6_final.sdc && \
		$(STAGE_MAKE) do-6_report && \
		$(STAGE_MAKE) do-gds && \
		GDS_FILE=$(FINAL_GDS) klayout -zz -r flow/gds_pins.py && \
		$(call stage_commit,metal); }

# Hand-off views: the abstract LEF and a Liberty timing view for each corner, beside the final GDS, netlist,
# SPEF and SDC.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_ss_100C_1v60 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
handoff: $(or $(LAYOUT_GOAL),final)
	test -r $(SIGNOFF_OUT)/report.json || { echo "handoff: no sign-off run in $(SIGNOFF_OUT); run make signoff first"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_DIR)/ir
	cp $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
		VIEW_DB=$(FINAL_ODB) VIEW_CORNER=$$corner VIEW_STDCELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
		VIEW_SRAM_LIBS="$(SRAM_KIT_LIBS)" VIEW_SDC=$(abspath $(FUNC_SDC)) \
		VIEW_RC_RULES=$$(case $$corner in ss*) echo $(RC_RULES_ss_100C_1v60);; tt*) echo $(RC_RULES_tt_025C_1v80);; *) echo $(RC_RULES_ff_n40C_1v95);; esac) \
		VIEW_SPEF=$(HANDOFF_DIR)/sanaga_oam_$$corner.spef VIEW_LIB=$(HANDOFF_DIR)/sanaga_oam_$$corner.lib \
		VIEW_LEF=$$(test $$corner = tt_025C_1v80 && echo $(HANDOFF_DIR)/sanaga_oam.lef) \
		$(PNR_SCRIPT) flow/views.tcl || exit 1; \
	done
	for mode in func shift; do \
		cp $(SIGNOFF_OUT)/timing/$$mode/ss_100C_1v60/effective.sdc $(HANDOFF_DIR)/sanaga_oam.$$mode.sdc || exit 1; \
		for corner in $(HANDOFF_CORNERS); do \
			for check in setup hold; do \
				cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/$$check.rpt $(HANDOFF_DIR)/timing/$${mode}_$${corner}_$$check.rpt || exit 1; \
			done; \
		done; \
	done
	for rail in VDD VSS; do \
		cp $(SIGNOFF_OUT)/ir/$$rail.log $(SIGNOFF_OUT)/ir/$$rail.voltage.csv $(HANDOFF_DIR)/ir/ || exit 1; \
	done
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF_DIR)/signoff_report.json
	find $(HANDOFF_DIR) -type f | sort

# The project's own checks of the final layout
CHECK_DIR := $(BUILD_DIR)/checks
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_NETLIST := $(RESULTS)/6_final.v
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := $(foreach master,$(SRAM_MASTERS),model/sram/$(master).sv)
TYPICAL_STDCELL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_RULES_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Libraries and extraction rules of the three corners, and the parasitics that the timing checks share
CHECK_SPEF_DIR := $(CHECK_DIR)/spef
CORNER_ENV = TYPICAL_STDCELL_LIB=$(TYPICAL_STDCELL_LIB) RCX_RULES_SLOW=$(RCX_RULES_SLOW) \
	RCX_RULES_TYPICAL=$(RCX_RULES_TYPICAL) RCX_RULES_FAST=$(RCX_RULES_FAST)

scan-shift:
	mkdir -p $(CHECK_DIR)
	SCAN_SIM_BUILD="$(SCAN_SIM_BUILD)" SCAN_SIM_RUN="$(SCAN_SIM_RUN)" \
	scripts/scan_shift.sh $(FINAL_NETLIST) $(REPORTS)/scan_chains.rpt $(CHECK_DIR)/scan_shift

RESET_X_NETLIST ?= $(FINAL_NETLIST)
RESET_X_DIR := $(CHECK_DIR)/reset_x
reset-x:
	$(RESET_X_RECIPE)

# Skew and insertion delay at the port registers, in each mode at each corner.
SKEW_LAYOUT ?= $(FINAL_ODB)
port-skew:
	mkdir -p $(CHECK_DIR)
	status=0; \
	for mode in func shift; do \
		SKEW_LAYOUT=$(SKEW_LAYOUT) SKEW_MODE=$$mode SKEW_SDC=$(abspath constraints/$(SDC_NAME).$$mode.sdc) \
		SKEW_SPEF_DIR=$(CHECK_SPEF_DIR) SKEW_MACRO_LIBS="$(SRAM_KIT_LIBS)" $(CORNER_ENV) \
		$(PNR_SCRIPT) scripts/port_skew.tcl 2>&1 | tee $(CHECK_DIR)/port_skew_$$mode.log; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# The specification's clock tree targets, judged at the slow corner (skew at every corner)
CLOCK_MEAN_MAX_NS ?= 3.0
CLOCK_SKEW_MAX_NS ?= 0.25
CLOCK_SRAM_OFFSET_MAX_NS ?= 0.3

# Insertion delay and skew of every clock over its sinks, in each mode at each corner. CLOCK_PARASITICS names
# a sign-off run's parasitics folder to read in place of the router's extraction.
CLOCK_LAYOUT ?= $(FINAL_ODB)
CLOCK_PARASITICS ?=
clock-tree-check:
	mkdir -p $(CHECK_DIR)
	status=0; \
	for mode in func shift; do \
		CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_MODE=$$mode CLOCK_SDC=$(abspath constraints/$(SDC_NAME).$$mode.sdc) \
		CLOCK_SPEF_DIR=$(CHECK_SPEF_DIR) CLOCK_MACRO_LIBS="$(SRAM_KIT_LIBS)" $(CORNER_ENV) CHECK_PARASITICS=$(CLOCK_PARASITICS) \
		CLOCK_MEAN_MAX_NS=$(CLOCK_MEAN_MAX_NS) CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) \
		CLOCK_SRAM_OFFSET_MAX_NS=$(CLOCK_SRAM_OFFSET_MAX_NS) \
		$(PNR_SCRIPT) scripts/clock_tree_check.tcl 2>&1 | tee $(CHECK_DIR)/clock_tree_$$mode.log; \
		code=$${PIPESTATUS[0]}; \
		case $$code in 0) ;; 3) test $$status -ne 0 || status=3 ;; *) status=$$code ;; esac; \
	done; \
	$(record_status)

final-utilization:
	$(MAKE) --no-print-directory utilization CHECK_LAYOUT=$(FINAL_ODB)

# The spare cells of the final layout against the specification's plan. SPARE_USED lists the cells that a
# metal revision took; spare-check-fault shows the check failing on the layout less one spare cell and less
# the cluster nearest the farthest register.
SPARE_REACH_UM ?= 200
SPARE_USED ?=
SPARE_CHECK_ENV = CHECK_LAYOUT=$(FINAL_ODB) SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_SHARE=$(SPARE_SHARE) \
	SPARE_NETLIST=$(SANAGA_NETLIST)
spare-check:
	mkdir -p $(CHECK_DIR)
	$(SPARE_CHECK_ENV) SPARE_USED="$(SPARE_USED)" $(PNR_SCRIPT) scripts/spare_check.tcl 2>&1 | tee $(CHECK_DIR)/spare_check.log; \
	status=$${PIPESTATUS[0]}; $(record_status)

# A missing cell must fail outright with status 2. A missing cluster leaves registers beyond the reach,
# each one a miss, whatever else it fails.
spare-check-fault:
	mkdir -p $(CHECK_DIR)
	status=0; \
	for remove in spare00_mux2 nearest; do \
		$(SPARE_CHECK_ENV) SPARE_REMOVE=$$remove $(PNR_SCRIPT) scripts/spare_check.tcl > $(CHECK_DIR)/spare_check_$$remove.log 2>&1; \
		code=$$?; \
		if [ $$remove = spare00_mux2 ]; then \
			test $$code -eq 2 || { echo "spare check fault: status $$code with $$remove removed, not 2"; status=1; }; \
			grep "spare check: FAIL spare00 lacks its mux2" $(CHECK_DIR)/spare_check_$$remove.log || { echo "spare check fault: no failure line with $$remove removed"; status=1; }; \
		else \
			test $$code -eq 2 -o $$code -eq 3 || { echo "spare check fault: status $$code with $$remove removed, not 2 or 3"; status=1; }; \
			grep -m 5 "^miss: reach/" $(CHECK_DIR)/spare_check_$$remove.log || { echo "spare check fault: no register beyond the reach with $$remove removed"; status=1; }; \
		fi; \
	done; \
	exit $$status

# Remove what the flow and the checks built, and keep the sign-off runs.
flow-clean-all:
	rm -rf $(ORFS_DIR) $(SYNTH_DIR) $(VIEW_DIR) $(CHECK_DIR) $(FLOW_SDC) $(EQUIV_DIR) $(EQUIV_FINAL_DIR) $(STAMP_DIR)

# Restart from one stage: make redo-STAGE, for instance redo-3_3_place_gp.
redo-%:
	$(ORFS_MAKE) do-$*

flow-clean:
	rm -rf $(ORFS_DIR) $(SYNTH_DIR) $(VIEW_DIR) $(STAMP_DIR)
