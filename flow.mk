LEVEL ?= conv_partition
FLOW_BUILD := build/flow/$(LEVEL)
DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)), \
    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)), \
    rtl/conv_pkg.sv $(filter-out rtl/conv_pkg.sv,$(wildcard rtl/*.sv)))

include tools/tools.mk

FLOW_SETTINGS := flow/open.tcl flow/settings/kit.tcl flow/settings/$(LEVEL).tcl
FLOW_ENV := LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD)
PICTURE := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u) nice openroad -no_splash -exit

.PHONY: synth floorplan scan_swap pdn place_global scan_stitch place check_floorplan picture abstract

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
$(eval $(call layout_stage,1_floorplan,synth.v,floorplan,constraints/$(LEVEL)/func.sdc))
$(eval $(call layout_stage,2_scan_swap,1_floorplan.odb,scan_swap))
$(eval $(call layout_stage,3_pdn,2_scan_swap.odb,pdn))
$(eval $(call layout_stage,4_global_place,3_pdn.odb,place_global))
$(eval $(call layout_stage,5_scan_stitch,4_global_place.odb,scan_stitch))
$(eval $(call layout_stage,6_place,5_scan_stitch.odb,place,flow/regions.tcl))

# CHECKS AND VIEWS
check_floorplan: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|failures' $(FLOW_BUILD)/check_floorplan.log; exit $$status

picture: $(FLOW_BUILD)/6_place.odb
	BUILD_DIR=$(FLOW_BUILD) STAGE=6_place $(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	test -s $(FLOW_BUILD)/placed.png

ABSTRACT_STAGE ?= 6_place
abstract: $(FLOW_BUILD)/$(ABSTRACT_STAGE).odb
	for corner in slow typ fast; do \
	    $(FLOW_ENV) CORNER=$$corner STAGE=$(ABSTRACT_STAGE) $(LAYOUT) flow/abstract.tcl > $(FLOW_BUILD)/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/abstract_$$corner.log; exit 1; }; \
	done
