# Sanaga-OAM build

REV ?= base
THREADS ?= 8
BUILD_DIR := build/$(REV)

.PHONY: all ci test bench clean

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
