# Sanaga-OAM build

REV ?= base
THREADS ?= 8
BUILD_DIR := build/$(REV)

.PHONY: all ci test bench clean signoff

all: place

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
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	echo "signoff: report in $(SIGNOFF_OUT)/report.json"; \
	exit $$status
