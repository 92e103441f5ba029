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

.PHONY: all ci test bench clean signoff sources

all: place

# The final revision is built from a copy of the base sources with the patches of eco/ applied.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ifeq ($(REV),final)
SRC_DIR := $(BUILD_DIR)/src
include $(SRC_DIR)/sources.mk
$(SRC_DIR)/sources.mk: $(ECO_PATCHES) design.json scripts/eco_sources.sh $(shell find rtl tb model tests -type f)
	scripts/eco_sources.sh $(SRC_DIR) $(ECO_PATCHES)
sources: $(SRC_DIR)/sources.mk
else
sources:
endif

include flow/flow.mk
include model/model.mk

ci:
	bash scripts/ci.sh

test: ci

bench:
	signoff run signoff/sanaga_oam.toml --only lock,design,bench --out build/bench

clean:
	rm -rf $(BUILD_DIR)

# Rebuild the revision to GDS from a clean build folder, ECO included, run the sign-off command whole into
# a folder of its own, then the project's own checks. Every check runs, and the target fails if any fails.
SIGNOFF_STAMP := $(shell date +%Y%m%d-%H%M%S)
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(SIGNOFF_STAMP)
OWN_CHECKS := scan-shift reset-x port-skew final-utilization
signoff:
	$(MAKE) --no-print-directory flow-clean-all
	$(MAKE) --no-print-directory final
	status=0; \
	signoff run signoff/sanaga_oam.toml -D rev=$(REV) -D build=$(BUILD_DIR) -j $(THREADS) --out $(SIGNOFF_OUT) \
		|| { echo "signoff: the sign-off command failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
		echo "signoff: $$check"; \
		key=$${check#final-}; \
		scripts/listed.sh $$key $(MAKE) --no-print-directory $$check \
			|| { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	echo "signoff: report in $(SIGNOFF_OUT)/report.json"; \
	exit $$status
