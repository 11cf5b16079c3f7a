SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

LEVEL ?= conv_partition
include flow.mk
include checks.mk

SIGNOFF := nice signoff
SIGNOFF_OUT := build/signoff
PARTITION_FLOW = $(MAKE) --no-print-directory LEVEL=conv_partition
TOP_FLOW = $(MAKE) --no-print-directory LEVEL=conv_engine

.PHONY: help lock bench early ci partition top signoff signoff-partition signoff-top

help:
	@echo "make ci                 checks of every landing (see README)"
	@echo "make bench              lock, design and bench checks at both levels"
	@echo "make partition / top    a level through placement"
	@echo "make early              constraints and taps of both placed levels"
	@echo "make signoff            every level from a clean checkout, then the sign-off"

lock:
	$(SIGNOFF) lock

# FUNCTION
bench:
	$(SIGNOFF) run signoff/conv_partition.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_conv_partition
	$(SIGNOFF) run signoff/conv_engine.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_conv_engine

# LEVELS THROUGH PLACEMENT
partition:
	$(PARTITION_FLOW) place check_floorplan picture

top: partition
	$(PARTITION_FLOW) abstract
	$(TOP_FLOW) place check_floorplan picture

# CONSTRAINTS BEFORE ROUTING
early: top
	$(SIGNOFF) run signoff/conv_partition.toml --early build/flow/conv_partition/6_place.def --out $(SIGNOFF_OUT)/early_conv_partition
	$(SIGNOFF) run signoff/conv_engine.toml --early build/flow/conv_engine/6_place.def --out $(SIGNOFF_OUT)/early_conv_engine

ci:
	bash scripts/ci.sh
