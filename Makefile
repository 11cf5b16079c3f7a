SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

LEVEL ?= conv_partition
include flow.mk

SIGNOFF := nice signoff
SIGNOFF_OUT := build/signoff
PARTITION_FLOW = $(MAKE) --no-print-directory LEVEL=conv_partition
TOP_FLOW = $(MAKE) --no-print-directory LEVEL=conv_engine

.PHONY: help lock bench early ci docs review_ids_bad partition top signoff signoff-partition signoff-top handoff

help:
	@echo "make ci                 checks of every landing (see README)"
	@echo "make docs               every document under doc/ and runs/ through docutils, and the review ids"
	@echo "make review_ids_bad     the review id check on a copy of the design review with an id twice"
	@echo "make bench              lock, design and bench checks at both levels"
	@echo "make partition / top    a level through placement"
	@echo "make early              constraints and taps of both placed levels"
	@echo "make signoff            every level from a clean checkout, then the sign-off"
	@echo "make handoff            GDS, LEF, Liberty, netlist, SPEF, SDC and pin tables of the block"
	@echo "make pin_tables         pin tables of the final DEFs into doc/integration.rst"
	@echo "make pin_tables_check   fails where those tables differ from the final DEFs"
	@echo "make handoff_bad        each check of the hand-off views on its bad input"
	@echo "make equivalence_release LEVEL=conv_partition  the partition's synthesized netlist against release 2.0's RTL"
	@echo "make equivalence_release_bad        that proof on copies of the RTL with a gate enable short of a term"
	@echo "make path_groups        worst path of each group from the levels' sign-off runs"
	@echo "make power_table        workload power of LEVEL's sign-off run by class, register group and net"
	@echo "make power_table_bad    the power table on its bad inputs"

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

# DOCUMENTS
# Warnings halt docutils, so a broken heading or table fails here rather than rendering short.
DOCS := $(sort $(shell find doc runs -name '*.rst'))

docs:
	@if [ -z "$(DOCS)" ]; then echo "FAIL no documents under doc/ or runs/"; exit 1; fi
	@passed=0; failed=0; \
	for file in $(DOCS); do \
	  if python3 -m docutils --halt=warning --report=warning "$$file" /dev/null 2>&1; then \
	    echo "pass $$file"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$file"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "docs: $$passed passed, $$failed failed"; \
	python3 scripts/check_review_ids.py doc/design_review.rst || failed=$$((failed + 1)); \
	[ "$$failed" -eq 0 ]

# A copy of the design review whose second row takes the first row's id.
REVIEW_IDS_BAD_DIR ?= build/checks/review_ids_bad

review_ids_bad:
	mkdir -p $(REVIEW_IDS_BAD_DIR)
	awk '/^ *\* - [A-Z]+[0-9]+$$/ && ++rows == 2 {sub(/- .*/, "- " first)} rows == 1 && !first {first = $$NF} {print}' \
	    doc/design_review.rst > $(REVIEW_IDS_BAD_DIR)/design_review.rst
	! cmp -s doc/design_review.rst $(REVIEW_IDS_BAD_DIR)/design_review.rst
	python3 scripts/check_review_ids.py $(REVIEW_IDS_BAD_DIR)/design_review.rst > $(REVIEW_IDS_BAD_DIR)/check.log; \
	    status=$$?; cat $(REVIEW_IDS_BAD_DIR)/check.log; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL review ids: .* at line .* and again at line ' $(REVIEW_IDS_BAD_DIR)/check.log; \
	    then echo "bad input rejected: an id on two rows"; else echo "FAIL bad input not rejected: an id on two rows"; exit 1; fi

# ROUTED LEVELS AND SIGN-OFF
# The partition is finished and its views written before the top reads them. One whole sign-off
# runs at a time.
routed:
	$(PARTITION_FLOW) layout
	$(TOP_FLOW) layout

# The project's own checks of a level: floorplan rules, voter and set drivers on the routed
# database, and the measurements of the final layout. A failing own check does not stop the sign-off
# run of its level; the failures are listed in OWN_FAILED, and make signoff fails at the end.
OWN_CHECKS := measure check_floorplan check_sets_routed
OWN_FAILED := $(SIGNOFF_OUT)/own_checks_failed

signoff-partition:
	mkdir -p $(SIGNOFF_OUT); rm -f $(OWN_FAILED)
	$(PARTITION_FLOW) layout
	$(PARTITION_FLOW) -k $(OWN_CHECKS) || echo "conv_partition own checks" >> $(OWN_FAILED)
	$(SIGNOFF) run signoff/conv_partition.toml --out $(SIGNOFF_OUT)/conv_partition

signoff-top: signoff-partition
	$(TOP_FLOW) layout
	$(TOP_FLOW) -k $(OWN_CHECKS) || echo "conv_engine own checks" >> $(OWN_FAILED)
	$(SIGNOFF) run signoff/conv_engine.toml --out $(SIGNOFF_OUT)/conv_engine

# After both levels, flat timing, the reset X check, the scan shift and each own check on its bad
# input run on the layouts.
signoff: signoff-top
	$(MAKE) --no-print-directory -k checks || echo "checks" >> $(OWN_FAILED)
	$(MAKE) --no-print-directory -k checks_bad || echo "bad inputs" >> $(OWN_FAILED)
	@if [ -s $(OWN_FAILED) ]; then echo "FAIL own checks failed:"; cat $(OWN_FAILED); exit 1; fi
	@echo "pass every own check and every bad input"

# HAND-OFF VIEWS
# Every view is made from the routed databases by the committed scripts, in a folder made anew.
# Logs and scratch files of the sessions stay in the work folder. Earlier releases' views are built
# from their own commits (see the release notes).
HANDOFF_RELEASE ?= 2.2
HANDOFF := build/handoff
HANDOFF_WORK := build/flow/handoff
HANDOFF_LEVELS := conv_engine conv_partition
handoff_build = build/flow/$(1)
handoff_stage = 11_eco

# Verdict of the last whole sign-off run of each level. The manifest names it, and the manifest
# check holds it to the pending list, the sign-off record and any whole run under build/signoff.
HANDOFF_VERDICTS_2.2 := conv_partition=PASS conv_engine=PASS
manifest_check = python3 scripts/check_manifest.py $(1) --release $(or $(2),$(HANDOFF_RELEASE)) --pending signoff/pending --record runs/signoff.csv \
    --runs $(SIGNOFF_OUT) --levels $(HANDOFF_LEVELS)

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+local)
STA := nice sta -no_splash -exit
kit_setting = $(shell echo 'source flow/settings/kit.tcl; puts [$(1)]' | tclsh)
GDS_BLOCKS_conv_engine := conv_partition
STREAM_MAP := $(PLATFORM_DIR)/sg13g2.map

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.gds .v _power.v _pins.rst \
        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib)) \
    $(foreach measure,trunks reserved reserved_gds top_metal,$(HANDOFF)/reports/$(level)_$(measure).rpt)) \
    $(HANDOFF)/conv_engine.lef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/conv_engine_$(mode).sdc)

.PHONY: handoff_views pin_tables pin_tables_check

# The commit is read once and handed down, so that every view names the same one.
handoff: routed
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff_views HANDOFF_COMMIT='$(HANDOFF_COMMIT)'

handoff_views: $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py $(HANDOFF) --commit '$(HANDOFF_COMMIT)' --release $(HANDOFF_RELEASE) \
	    --databases $(foreach level,$(HANDOFF_LEVELS),$(call handoff_build,$(level))/$(call handoff_stage,$(level)).odb) \
	    --builds $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call handoff_build,$(level))) \
	    --configurations $(foreach level,$(HANDOFF_LEVELS),$(level)=$(level)) \
	    --verdicts $(HANDOFF_VERDICTS_$(HANDOFF_RELEASE))
	mkdir -p $(HANDOFF_WORK)
	$(call manifest_check,$(HANDOFF)/MANIFEST.rst) > $(HANDOFF_WORK)/manifest_check.log 2>&1; \
	    status=$$?; cat $(HANDOFF_WORK)/manifest_check.log; [ $$status -eq 0 ] || { rm -f $(HANDOFF)/MANIFEST.rst; exit 1; }
	ls -l $(HANDOFF) $(HANDOFF)/reports

# Layouts, netlists and parasitics of each level. The extraction is nominal, and each corner's copy
# carries the capacitance scale that sign-off reads at that corner.
define handoff_level
$(HANDOFF)/$(1).gds: $(call handoff_build,$(1))/final.gds scripts/handoff_gds.py
	mkdir -p $(HANDOFF)/reports
	python3 scripts/handoff_gds.py $$< $$@ --report $(HANDOFF)/reports/$(1)_gds.rpt --top $(1) \
	    --macros $(SRAMS_$(1)) $(GDS_BLOCKS_$(1)) --blocks $(GDS_BLOCKS_$(1)) --map $(STREAM_MAP)
$(HANDOFF)/$(1).v: $(call handoff_build,$(1))/final.v
	mkdir -p $(HANDOFF)
	cp $$< $$@
$(HANDOFF)/$(1)_power.v: $(call handoff_build,$(1))/final_power.v
	mkdir -p $(HANDOFF)
	cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef): $(HANDOFF)/$(1)_%.spef: $(call handoff_build,$(1))/final.spef scripts/scale_spef.py
	mkdir -p $(HANDOFF)
	python3 scripts/scale_spef.py $$< $$@ --corner $$* --scale $$(call kit_setting,dict get [set capacitance_scale] $$*)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The partition's views as the top's sign-off reads them, so that the top's netlist reads alone.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/conv_partition_$(corner).lib): $(HANDOFF)/conv_partition_%.lib: build/flow/conv_partition/abstract/conv_partition_%.lib
	mkdir -p $(HANDOFF)
	cp $< $@

# CONSTRAINTS
# Each mode is read with the top's parasitics at every corner and written out with its values
# resolved, then read alone in a clean timer session with the hand-off netlist and Liberty.
HANDOFF_CHECK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS_conv_engine),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(HANDOFF)/conv_partition_slow.lib

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/conv_engine_$(mode).sdc): $(HANDOFF)/conv_engine_%.sdc: constraints/conv_engine/%.sdc \
        flow/handoff_sdc.tcl flow/check_sdc.tcl $(HANDOFF)/conv_engine.v $(HANDOFF)/conv_partition_slow.lib \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/conv_engine_$(corner).spef)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)/reports
	MODE=$* OUTPUT=$@ NETLIST=$(HANDOFF)/conv_engine.v SPEF_PATTERN=$(HANDOFF)/conv_engine_%s.spef COMMIT='$(HANDOFF_COMMIT)' \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	SDC=$@ NETLIST=$(HANDOFF)/conv_engine.v LIBERTY='$(HANDOFF_CHECK_LIBS)' $(STA) flow/check_sdc.tcl \
	    > $(HANDOFF)/reports/conv_engine_$*_sdc.log 2>&1; status=$$?; \
	    grep -E '^(pass|FAIL|Warning|Error)|commands' $(HANDOFF)/reports/conv_engine_$*_sdc.log; \
	    if [ $$status -ne 0 ] || grep -qE '^(Warning|Error)' $(HANDOFF)/reports/conv_engine_$*_sdc.log; then rm -f $@; exit 1; fi

# TIMING VIEWS
# One session a corner, flat through the partitions, from the functional constraints above. The
# insertion delay that the view's clock tree paths give is held to the one measured in the session.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/conv_engine_$(corner).lib): $(HANDOFF)/conv_engine_%.lib: $(HANDOFF)/conv_engine_func.sdc \
        $(HANDOFF)/conv_engine.v $(HANDOFF)/conv_partition.v $(HANDOFF)/conv_engine_%.spef $(HANDOFF)/conv_partition_%.spef \
        flow/handoff_liberty.tcl scripts/check_liberty_clock.py
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)/reports
	CORNER=$* LIBERTY=$@ INSERTION=$(HANDOFF)/reports/conv_engine_insertion_$*.rpt SDC=$< WORK_DIR=$(HANDOFF_WORK) \
	    TOP_NETLIST=$(HANDOFF)/conv_engine.v PARTITION_NETLIST=$(HANDOFF)/conv_partition.v \
	    TOP_SPEF=$(HANDOFF)/conv_engine_$*.spef PARTITION_SPEF=$(HANDOFF)/conv_partition_$*.spef \
	    $(LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }
	python3 scripts/check_liberty_clock.py $@ $(HANDOFF)/reports/conv_engine_insertion_$*.rpt \
	    | tee -a $(HANDOFF)/reports/conv_engine_insertion_$*.rpt || { rm -f $@; exit 1; }

# ABSTRACT
# The flow's abstract with the reserved tracks opened in the Metal5 obstruction, held to the
# assembled layout. The router's own check then takes a chip wire along a reserved track across it.
$(HANDOFF)/conv_engine.lef: $(call handoff_build,conv_engine)/abstract/conv_engine.lef $(HANDOFF)/conv_engine.gds scripts/handoff_lef.py \
        flow/check_abstract_route.tcl
	python3 scripts/handoff_lef.py $< $@ --report $(HANDOFF)/reports/conv_engine_lef.rpt --gds $(HANDOFF)/conv_engine.gds \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --map $(STREAM_MAP) --commit '$(HANDOFF_COMMIT)' \
	    --layer $(call kit_setting,set reserved_layer) --period $(call kit_setting,set reserved_period) \
	    --strap-layer $(call kit_setting,set strap_layer) || { rm -f $@; exit 1; }
	LEF=$@ WORK_DIR=$(HANDOFF_WORK)/route_check $(OPENROAD) flow/check_abstract_route.tcl > $(HANDOFF_WORK)/route_check.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL|router check)' $(HANDOFF_WORK)/route_check.log | tee $(HANDOFF)/reports/conv_engine_lef_route.rpt; \
	    grep -q '^pass' $(HANDOFF)/reports/conv_engine_lef_route.rpt && [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# PIN TABLES
# The edge of each pin as the floorplan placed it, and the table of the final DEF held to it.
# pin_tables writes the tables into the integration notes, and pin_tables_check fails where the
# notes differ from the DEF.
$(foreach level,$(HANDOFF_LEVELS),build/flow/$(level)/pin_plan.txt): build/flow/%/pin_plan.txt: build/flow/%/1_floorplan.odb flow/pin_plan.tcl
	STAGE_DB=$< PLAN=$@ $(LAYOUT) flow/pin_plan.tcl > build/flow/$*/pin_plan.log 2>&1 || { tail -5 build/flow/$*/pin_plan.log; exit 1; }

define handoff_pins
$(HANDOFF)/$(1)_pins.rst: $(call handoff_build,$(1))/final.def build/flow/$(1)/pin_plan.txt scripts/pin_table.py
	mkdir -p $(HANDOFF)
	python3 scripts/pin_table.py $$< --plan build/flow/$(1)/pin_plan.txt --level $(1) --write $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_pins,$(level))))

pin_tables: $(foreach level,$(HANDOFF_LEVELS),build/flow/$(level)/final.def build/flow/$(level)/pin_plan.txt)
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/pin_table.py build/flow/$(level)/final.def \
	    --plan build/flow/$(level)/pin_plan.txt --level $(level) --update doc/integration.rst &&) true

pin_tables_check: $(foreach level,$(HANDOFF_LEVELS),build/flow/$(level)/final.def build/flow/$(level)/pin_plan.txt)
	status=0; $(foreach level,$(HANDOFF_LEVELS),python3 scripts/pin_table.py build/flow/$(level)/final.def \
	    --plan build/flow/$(level)/pin_plan.txt --level $(level) --check doc/integration.rst || status=1;) exit $$status

# RULE MEASUREMENTS
# The flow's own measurements on the final DEF and on the hand-off GDS, with their result lines.
define handoff_measure
$(HANDOFF)/reports/$(1)_$(2).rpt: $(call handoff_build,$(1))/final.def $(HANDOFF)/$(1).gds
	mkdir -p $(HANDOFF)/reports
	$(MAKE) -s --no-print-directory LEVEL=$(1) MEASURE_GDS=$(HANDOFF)/$(1).gds measure_$(2) > $$@ || { cat $$@; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach measure,trunks reserved reserved_gds top_metal,$(eval $(call handoff_measure,$(level),$(measure)))))

# The checks name hand-off views among their inputs.
include checks.mk
include power.mk
