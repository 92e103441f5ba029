# Tools of the flow

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
EQUIV_WALL ?= 1800
space := $(subst ,, )
comma := ,

# Run one Tcl script in the layout tool, with the given threads.
PNR_SCRIPT = $(PNR_EXE) -no_init -exit -threads $(FLOW_THREADS)

# The stock flow runs on the layout tool.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ORFS_DIR)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS)

# synthesis into SYNTH_DIR
define SYNTH_RECIPE
mkdir -p $(SYNTH_DIR)
DESIGN_TOP=$(DESIGN_TOP) \
DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" \
SYNTH_DIR=$(SYNTH_DIR) \
SYNTH_THREADS=$(SYNTH_THREADS) \
SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_STDCELL_LIB=$(SLOW_STDCELL_LIB) \
SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
SYNTH_TECH_LEF=$(TECH_LEF_FILE) \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_RTL_FILES="$(RTL_FILES)" \
SYNTH_SDC=$(FUNC_SDC) \
SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
$(TIME) $(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; \
test $${PIPESTATUS[0]} -eq 0
endef

# Equivalence of the synthesized netlist with the RTL. The checker refuses links and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
define EQUIV_RECIPE
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTH_EXE) ref --top $(DESIGN_TOP) --lib $(SLOW_STDCELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	$(foreach parameter,$(DESIGN_PARAMETERS),-G $(parameter)) \
	--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(DESIGN_TOP)"; \
  echo "verilog_design2_top: $(DESIGN_TOP)"; \
  echo "liberty_files: [$(SLOW_STDCELL_LIB), $(subst $(space),$(comma) ,$(strip $(SRAM_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, hclk]"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "report_json: equiv.json"; } > $(EQUIV_DIR)/job.yaml
cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml
endef

# Equivalence of the final netlist with the RTL, in functional mode. Scan is held off, and the rewired scan
# outputs are taken off the reference and off a copy of the netlist, where they become plain wires.
define EQUIV_FINAL_RECIPE
rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
test -r $(FINAL_NETLIST) || { echo "equivalence: cannot read $(FINAL_NETLIST)"; exit 1; }
$(SYNTH_EXE) ref --top $(DESIGN_TOP) --lib $(SLOW_STDCELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	$(foreach parameter,$(DESIGN_PARAMETERS),-G $(parameter)) --remove-port scan_out \
	--findings $(EQUIV_FINAL_DIR)/in/ref.findings -o $(EQUIV_FINAL_DIR)/in/ref.v $(RTL_FILES)
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); text = re.sub(r",\s*scan_out\);", ");", text, count=1); text = text.replace(" output [15:0] scan_out;", " wire [15:0] scan_out;", 1); open(sys.argv[2], "w").write(text)' \
	$(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/net.v
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(DESIGN_TOP)"; \
  echo "verilog_design2_top: $(DESIGN_TOP)"; \
  echo "liberty_files: [$(SLOW_STDCELL_LIB), $(subst $(space),$(comma) ,$(strip $(SRAM_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, hclk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "report_json: equiv.json"; } > $(EQUIV_FINAL_DIR)/job.yaml
cd $$(realpath $(EQUIV_FINAL_DIR)) && $(EQUIV_EXE) --config job.yaml
endef

# Scan shift simulation with the kit's cell models, two-state from a random start. Verilator's options are
# given to Poppy's verilate command. Both commands run in the check's own folder.
SCAN_SIM_BUILD = $(SIM_EXE) verilate --binary --timing -j $(FLOW_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTIDRIVEN --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
	--top-module scan_shift_tb -Mdir obj -o scan_shift
SCAN_SIM_RUN = obj/scan_shift +verilator+rand+reset+2 +verilator+seed+7

# Four-state reset test of a netlist (RESET_X_NETLIST) with the kit's cell models, from an unknown start.
define RESET_X_RECIPE
rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
test -r $(RESET_X_NETLIST) || { echo "reset x: FAIL, cannot read $(RESET_X_NETLIST)"; exit 1; }
$(SIM_EXE) sim --top reset_x_tb --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	--threads $(FLOW_THREADS) --cache $(RESET_X_DIR)/cache \
	$(CELL_MODELS) $(SRAM_MODELS) $(RESET_X_NETLIST) tests/reset_x_tb.sv 2>&1 | tee $(RESET_X_DIR)/sim.log; \
test $${PIPESTATUS[0]} -eq 0 && grep -q '^reset x: PASS' $(RESET_X_DIR)/sim.log
endef

# Benches of the owed outputs and the bus resets, beside the locked one. They read the base's own tree, or
# build/$(REV)/src for the other revisions, and the target fails if either fails.
INTERFACE_SRC = $(or $(SRC_DIR),.)
INTERFACE_DIR = $(BUILD_DIR)/interface_bench
INTERFACE_BENCHES := interface bridge_reset

.PHONY: interface-bench
interface-bench:
	rm -rf $(INTERFACE_DIR) && mkdir -p $(INTERFACE_DIR)
	status=0; \
	for bench in $(INTERFACE_BENCHES); do \
		echo "interface bench: $$bench on $(REV)"; \
		printf '%s\n' -I $(INTERFACE_SRC)/tb -I $(INTERFACE_SRC)/model -DFUNCTIONAL -DUNIT_DELAY= \
			$(foreach model,$(CELL_MODELS),-v $(model)) $(RTL_FILES) \
			$(INTERFACE_SRC)/model/sram/*.sv $(INTERFACE_SRC)/model/oam_model.sv \
			$(INTERFACE_SRC)/tests/$${bench}_tb.sv > $(INTERFACE_DIR)/$$bench.f; \
		$(TIME) $(SIM_EXE) sim -f $(INTERFACE_DIR)/$$bench.f --top $${bench}_tb --seed 1 --timescale 1ns/1ps \
			--cache $(INTERFACE_DIR)/cache 2>&1 | tee $(INTERFACE_DIR)/$$bench.log; \
		test $${PIPESTATUS[0]} -eq 0 && grep -q "^$${bench//_/ }: PASS" $(INTERFACE_DIR)/$$bench.log \
			|| { echo "interface bench: $$bench FAILED"; status=1; }; \
	done; \
	exit $$status

endif
