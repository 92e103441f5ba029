# Sanaga-OAM build

REV ?= base
THREADS ?= 8
BUILD_DIR := build/$(REV)

# utilization target of each revision
ifeq ($(REV),base)
export UTIL_RULE := floor
export UTIL_TARGET := 53
else
export UTIL_RULE := ceiling
export UTIL_TARGET := 58
endif

.PHONY: all ci test bench clean signoff signoff-revision sources listed-fault

all: place

# The final revision is built from a copy of the base sources with the final patches of eco/ applied. The
# 125 MHz grade (REV=grade) applies its own patches on top of those.
ECO_PATCHES := $(sort $(wildcard eco/final-*.patch))
ifeq ($(REV),grade)
ECO_PATCHES += $(sort $(wildcard eco/grade-*.patch))
SOURCES_NAME := sanaga_oam_125
SDC_NAME := sanaga_oam_125
else ifeq ($(REV),final_m1)
# Metal revision 1 of the final revision: its RTL and bench patches follow the final revision's, and its
# layout is the final revision's routed layout with the metal ECO applied.
ECO_PATCHES += $(sort $(wildcard eco/final_m1-*.patch))
SOURCES_NAME := sanaga_oam_final_m1
else
SOURCES_NAME := sanaga_oam_final
endif
ifneq ($(filter final grade final_m1,$(REV)),)
SRC_DIR := $(BUILD_DIR)/src
include $(SRC_DIR)/sources.mk
$(SRC_DIR)/sources.mk: $(ECO_PATCHES) design.json scripts/eco_sources.sh $(shell find rtl tb model tests -type f)
	scripts/eco_sources.sh $(SRC_DIR) $(SOURCES_NAME) $(ECO_PATCHES)
sources: $(SRC_DIR)/sources.mk
else
sources:
endif

# The layout of a metal revision is the final revision's with the metal ECO applied, and its spares in use
# are listed by the spare check.
ifeq ($(REV),final_m1)
LAYOUT_GOAL := metal
export SPARE_USED := metal revision 1
else
LAYOUT_GOAL := final
endif

include flow/flow.mk
include model/model.mk

ci:
	bash scripts/ci.sh

test: ci

bench:
	signoff run signoff/sanaga_oam.toml --only lock,design,bench --out build/bench

# See scripts/listed.sh fail on stand-in checks and pending lists that it must not pass.
listed-fault:
	bash scripts/listed_fault.sh

clean:
	rm -rf $(BUILD_DIR)

# The final revision and the grade keep the base's pins and macro places: their layouts copy the pin shapes
# of the base's routed layout, and the floorplan check compares their macros with the base's.
BASE_DIR := build/base
FINAL_DIR := build/final
BASE_FINAL_DEF := $(BASE_DIR)/orfs/results/sky130hd/sanaga_oam/base/6_final.def
ifneq ($(filter final grade final_m1,$(REV)),)
SIGNOFF_CONFIG := signoff/$(SOURCES_NAME).toml
SIGNOFF_VARS := -D build=$(BUILD_DIR) -D base=$(BASE_DIR) $(if $(filter final_m1,$(REV)),-D final=$(FINAL_DIR))
export BASE_DEF := $(abspath $(BASE_FINAL_DEF))
export CHECK_BASE_DEF := $(abspath $(BASE_FINAL_DEF))
else
SIGNOFF_CONFIG := signoff/sanaga_oam.toml
SIGNOFF_VARS := -D rev=$(REV) -D build=$(BUILD_DIR)
endif

# SIGNOFF_FLAGS passes options to the sign-off command, for instance --record after a change that moves the
# recorded figures, or --release.
SIGNOFF_FLAGS ?=

# Rebuild both revisions and the 125 MHz grade to GDS from clean build folders, ECO included, run the
# sign-off command whole on each into a folder of its own, then the project's own checks. Every check runs,
# and the target fails if any fails otherwise than on figures that signoff/pending lists, each up to its
# listed value (scripts/listed.sh).
SIGNOFF_OUT := $(BUILD_DIR)/signoff/full
OWN_CHECKS := interface-bench scan-shift reset-x port-skew clock-tree-check final-utilization floorplan-check spare-check
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-revision REV=base || status=1; \
	$(MAKE) --no-print-directory signoff-revision REV=final || status=1; \
	$(MAKE) --no-print-directory signoff-revision REV=grade || status=1; \
	$(MAKE) --no-print-directory signoff-revision REV=final_m1 || status=1; \
	exit $$status

signoff-revision: sources
	$(MAKE) --no-print-directory flow-clean-all
	$(MAKE) --no-print-directory $(LAYOUT_GOAL)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
		|| { echo "signoff: the sign-off command failed on $(REV)"; status=1; }; \
	for check in $(OWN_CHECKS); do \
		echo "signoff: $(REV) $$check"; \
		key=$${check#final-}$(if $(filter final grade final_m1,$(REV)),-$(REV)); \
		scripts/listed.sh $$key $(MAKE) --no-print-directory $$check CHECK_LAYOUT=$(FINAL_ODB) \
			CLOCK_PARASITICS=$(abspath $(SIGNOFF_OUT))/parasitics \
			|| { echo "signoff: $(REV) $$check FAILED"; status=1; }; \
	done; \
	echo "signoff: report of $(REV) in $(SIGNOFF_OUT)/report.json"; \
	exit $$status
