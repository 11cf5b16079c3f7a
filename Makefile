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

.PHONY: help lock bench early ci partition top signoff signoff-partition signoff-top handoff

help:
	@echo "make ci                 checks of every landing (see README)"
	@echo "make bench              lock, design and bench checks at both levels"
	@echo "make partition / top    a level through placement"
	@echo "make early              constraints and taps of both placed levels"
	@echo "make signoff            every level from a clean checkout, then the sign-off"
	@echo "make handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of the block"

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

# ROUTED LEVELS AND SIGN-OFF
# The partition is finished and its views written before the top reads them. One whole sign-off
# runs at a time.
routed:
	$(PARTITION_FLOW) layout
	$(TOP_FLOW) layout

# The project's own checks of a level: floorplan rules, voter and set drivers on the routed
# database, and the measurements of the final layout.
LEVEL_CHECKS := layout measure check_floorplan check_sets_routed

signoff-partition:
	$(PARTITION_FLOW) $(LEVEL_CHECKS)
	$(SIGNOFF) run signoff/conv_partition.toml --out $(SIGNOFF_OUT)/conv_partition

signoff-top: signoff-partition
	$(TOP_FLOW) $(LEVEL_CHECKS)
	$(SIGNOFF) run signoff/conv_engine.toml --out $(SIGNOFF_OUT)/conv_engine

# Flat timing, the reset X check and the scan shift, then each own check on its bad input
signoff: signoff-top
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks_bad

# HAND-OFF VIEWS
HANDOFF := build/handoff
handoff: routed
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp build/flow/conv_engine/final.gds $(HANDOFF)/conv_engine.gds
	cp build/flow/conv_engine/final.v $(HANDOFF)/conv_engine.v
	cp build/flow/conv_engine/final.spef $(HANDOFF)/conv_engine.spef
	cp build/flow/conv_partition/final.v $(HANDOFF)/conv_partition.v
	cp build/flow/conv_partition/final.spef $(HANDOFF)/conv_partition.spef
	cp build/flow/conv_engine/abstract/conv_engine.lef build/flow/conv_engine/abstract/conv_engine_*.lib $(HANDOFF)/
	cp constraints/conv_engine/func.sdc $(HANDOFF)/conv_engine_func.sdc
	cp constraints/conv_engine/shift.sdc $(HANDOFF)/conv_engine_shift.sdc
	ls -l $(HANDOFF)
