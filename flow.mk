LEVEL ?= conv_partition
FLOW_BUILD := build/flow/$(LEVEL)
DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)), \
    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)), \
    rtl/conv_pkg.sv $(filter-out rtl/conv_pkg.sv,$(wildcard rtl/*.sv)))

include tools/tools.mk

FLOW_SETTINGS := flow/open.tcl flow/settings/kit.tcl flow/settings/$(LEVEL).tcl

# The top has its own floorplan and reads the partition's abstract.
FLOORPLAN_SCRIPT_conv_engine := top_floorplan
FLOORPLAN_SCRIPT := $(or $(FLOORPLAN_SCRIPT_$(LEVEL)),floorplan)
PARTITION_VIEWS := $(addprefix build/flow/conv_partition/abstract/conv_partition,.lef _slow.lib _typ.lib _fast.lib)
LEVEL_INPUTS_conv_engine := $(PARTITION_VIEWS)

FLOW_ENV := LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD)
PICTURE := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u) nice openroad -no_splash -exit

.PHONY: synth floorplan scan_swap pdn place_global scan_stitch place check_floorplan check_sets check_sets_synth place_report picture abstract

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan_swap: $(FLOW_BUILD)/2_scan_swap.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place_global: $(FLOW_BUILD)/4_global_place.odb
scan_stitch: $(FLOW_BUILD)/5_scan_stitch.odb
place: $(FLOW_BUILD)/6_place.odb

# STAGES
# Each stage reads the checkpoint before it and writes its own, with a log and reports beside it.
define layout_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(2) flow/$(3).tcl $(FLOW_SETTINGS) $(4)
	$(FLOW_ENV) $(LAYOUT) flow/$(3).tcl > $(FLOW_BUILD)/$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(3).log; exit 1; }
endef
$(eval $(call layout_stage,1_floorplan,synth.v,$(FLOORPLAN_SCRIPT),constraints/$(LEVEL)/func.sdc $(LEVEL_INPUTS_$(LEVEL))))
$(eval $(call layout_stage,2_scan_swap,1_floorplan.odb,scan_swap))
$(eval $(call layout_stage,3_pdn,2_scan_swap.odb,pdn))
$(eval $(call layout_stage,4_global_place,3_pdn.odb,place_global))
$(eval $(call layout_stage,5_scan_stitch,4_global_place.odb,scan_stitch))
$(eval $(call layout_stage,6_place,5_scan_stitch.odb,place,flow/regions.tcl))

# CHECKS AND VIEWS
check_floorplan: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|failures' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The ten worst endpoints of each path group, region use and a global route of the placed design.
place_report: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/place_report.tcl > $(FLOW_BUILD)/place_report.log 2>&1 || { tail -20 $(FLOW_BUILD)/place_report.log; exit 1; }
	cat $(FLOW_BUILD)/place_report.rpt

# Voter drivers in a partition, set drivers of the partition pins at the top. The first runs on the
# placed design, the second on the synthesized netlist.
check_sets: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/check_sets.tcl > $(FLOW_BUILD)/check_sets.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|failures' $(FLOW_BUILD)/check_sets.log; exit $$status

check_sets_synth: $(FLOW_BUILD)/synth.v
	$(FLOW_ENV) CHECK_NETLIST=$(FLOW_BUILD)/synth.v $(LAYOUT) flow/check_sets.tcl > $(FLOW_BUILD)/check_sets_synth.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|failures' $(FLOW_BUILD)/check_sets_synth.log; exit $$status

picture: $(FLOW_BUILD)/6_place.odb
	LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD) STAGE=6_place $(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	test -s $(FLOW_BUILD)/placed.png

ABSTRACT_STAGE ?= 6_place
abstract: $(FLOW_BUILD)/$(ABSTRACT_STAGE).odb
	for corner in slow typ fast; do \
	    $(FLOW_ENV) CORNER=$$corner STAGE=$(ABSTRACT_STAGE) $(LAYOUT) flow/abstract.tcl > $(FLOW_BUILD)/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/abstract_$$corner.log; exit 1; }; \
	done
