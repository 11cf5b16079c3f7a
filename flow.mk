LEVEL ?= conv_partition
FLOW_NAME := $(LEVEL)
FLOW_BUILD := build/flow/$(FLOW_NAME)
DESIGN_JSON := designs/$(FLOW_NAME).json
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)), \
    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)), \
    rtl/conv_pkg.sv $(filter-out rtl/conv_pkg.sv,$(wildcard rtl/*.sv)))

# CONTENT STAMPS
# A result is made again when the content of its inputs changes, not their dates, so that a fresh
# checkout over a kept build folder redoes nothing that is current. Each result depends on a stamp
# beside it, which holds the checksums of its inputs and is written again only when they differ.
.PHONY: FORCE
FORCE:
define content_stamp
$(1): $(1).inputs
$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D); md5sum $(2) > $$@.new; if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
stamped = $(eval $(call content_stamp,$(1),$(2)))

include tools/tools.mk
include tools/units.mk

FLOW_SETTINGS := flow/open.tcl flow/settings/kit.tcl flow/settings/$(LEVEL).tcl

# The top has its own floorplan and reads the partition's abstract.
FLOORPLAN_SCRIPT_conv_engine := top_floorplan
FLOORPLAN_SCRIPT := $(or $(FLOORPLAN_SCRIPT_$(LEVEL)),floorplan)
PARTITION_VIEWS := $(addprefix build/flow/conv_partition/abstract/conv_partition,.lef _slow.lib _typ.lib _fast.lib)
LEVEL_INPUTS_conv_engine := $(PARTITION_VIEWS)

FLOW_ENV := LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD)
PICTURE := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u) nice openroad -no_splash -exit

.PHONY: synth floorplan scan_swap pdn place_global scan_stitch place check_floorplan check_sets check_sets_synth check_sets_routed place_report picture picture_routed abstract
.PHONY: cts route_global route_detail finish gds layout measure measure_clock measure_trunks measure_reserved measure_reserved_gds measure_top_metal measure_padding measure_cells eco

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan_swap: $(FLOW_BUILD)/2_scan_swap.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place_global: $(FLOW_BUILD)/4_global_place.odb
scan_stitch: $(FLOW_BUILD)/5_scan_stitch.odb
place: $(FLOW_BUILD)/6_place.odb
cts: $(FLOW_BUILD)/7_cts.odb
route_global: $(FLOW_BUILD)/8_route_global.odb
route_detail: $(FLOW_BUILD)/9_route_detail.odb
finish: $(FLOW_BUILD)/10_finish.odb
gds: $(FLOW_BUILD)/final.gds
layout: gds abstract

# STAGES
# Each stage reads the checkpoint before it and writes its own, with a log and reports beside it.
define layout_stage
$(call stamped,$(FLOW_BUILD)/$(1).odb,$(FLOW_BUILD)/$(2) flow/$(3).tcl $(FLOW_SETTINGS) $(4))
$(FLOW_BUILD)/$(1).odb:
	$(FLOW_ENV) $(LAYOUT) flow/$(3).tcl > $(FLOW_BUILD)/$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(3).log; exit 1; }
endef
$(eval $(call layout_stage,1_floorplan,synth.v,$(FLOORPLAN_SCRIPT),constraints/$(LEVEL)/func.sdc $(LEVEL_INPUTS_$(LEVEL))))
$(eval $(call layout_stage,2_scan_swap,1_floorplan.odb,scan_swap))
$(eval $(call layout_stage,3_pdn,2_scan_swap.odb,pdn))
$(eval $(call layout_stage,4_global_place,3_pdn.odb,place_global))
$(eval $(call layout_stage,5_scan_stitch,4_global_place.odb,scan_stitch))
$(eval $(call layout_stage,6_place,5_scan_stitch.odb,place,flow/regions.tcl))
STAGE_HOOKS := $(wildcard tools/hooks/*.tcl)
SCENES := flow/scenes.tcl flow/pessimism.tcl
# The top's tree reads the partition's mean register arrival.
CTS_INPUTS_conv_engine := build/flow/conv_partition/abstract/conv_partition_slow.clock
$(eval $(call layout_stage,7_cts,6_place.odb,cts,$(SCENES) flow/regions.tcl flow/clock_nets.tcl $(STAGE_HOOKS) $(CTS_INPUTS_$(LEVEL))))
$(eval $(call layout_stage,8_route_global,7_cts.odb,route_global,$(SCENES) flow/regions.tcl $(STAGE_HOOKS)))
$(eval $(call layout_stage,9_route_detail,8_route_global.odb,route_detail,$(SCENES) $(STAGE_HOOKS)))
$(eval $(call layout_stage,10_finish,9_route_detail.odb,finish,$(SCENES) $(STAGE_HOOKS)))
$(FLOW_BUILD)/10_finish.def: $(FLOW_BUILD)/10_finish.odb ;

# ANTENNA CHECK
# Sign-off's own antenna check, run by OpenROAD on the routed DEF, for the ECO round.
OPENROAD := nice openroad -no_splash -exit
$(call stamped,$(FLOW_BUILD)/antenna.rpt,$(FLOW_BUILD)/10_finish.def flow/antenna_check.tcl)
$(FLOW_BUILD)/antenna.rpt: $(FLOW_BUILD)/10_finish.def
	LEVEL=$(LEVEL) DEF=$< REPORT=$@ $(OPENROAD) flow/antenna_check.tcl > $(FLOW_BUILD)/antenna_check.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/antenna_check.log; exit 1; }

# ECO
# Rounds on the routed database for what still fails: setup, hold and limits against the ECO's
# margins (with a sign-off run's parasitics where ECO_SPEF_DIR names its folder), and a diode beside
# each pin that the antenna check marks. Rerouted nets can break the antenna rule anew, so the
# check runs again on each round's DEF and another round follows while it marks a pin, the round
# trimmed a clock branch or the partitions' clock entries, or a trunk net stayed off its layers, up
# to ECO_ROUNDS. A trunk net that a round's own route left off its layers was routed onto them again
# in the fresh session of the next round. The last round writes the final views.
ECO_SPEF_DIR ?=
ECO_ANTENNA_REPORT ?= $(FLOW_BUILD)/antenna.rpt
ECO_ROUNDS ?= 5
eco: $(FLOW_BUILD)/11_eco.odb
$(call stamped,$(FLOW_BUILD)/11_eco.odb,$(FLOW_BUILD)/10_finish.odb $(ECO_ANTENNA_REPORT) flow/eco.tcl flow/clock_trim.tcl flow/entry_trim.tcl flow/clock_nets.tcl flow/antenna_check.tcl $(SCENES) flow/regions.tcl $(FLOW_SETTINGS) $(STAGE_HOOKS) $(CTS_INPUTS_$(LEVEL)))
$(FLOW_BUILD)/11_eco.odb:
	from=10_finish; report=$(ECO_ANTENNA_REPORT); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(FLOW_ENV) ECO_FROM=$$from ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_ANTENNA_REPORT=$$report $(LAYOUT) flow/eco.tcl \
	        > $(FLOW_BUILD)/eco_$$round.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco_$$round.log; exit 1; }; \
	    grep -E '^(eco|antennas):' $(FLOW_BUILD)/eco_$$round.log | sed "s/^/round $$round /"; \
	    report=$(FLOW_BUILD)/antenna_eco_$$round.rpt; \
	    LEVEL=$(LEVEL) DEF=$(FLOW_BUILD)/final.def REPORT=$$report $(OPENROAD) flow/antenna_check.tcl \
	        > $(FLOW_BUILD)/antenna_check_eco_$$round.log 2>&1 || { tail -20 $(FLOW_BUILD)/antenna_check_eco_$$round.log; exit 1; }; \
	    marked=$$(grep -c VIOLATED $$report); echo "round $$round antenna check: $$marked marks"; \
	    trimmed=$$(grep -cE '^eco: (clock trim changed [1-9]|partition clock entries changed)' $(FLOW_BUILD)/eco_$$round.log); \
	    missed=$$(grep -E '^[0-9]+ of [0-9]+ nets miss' $(FLOW_BUILD)/eco_$$round.log | tail -1 | cut -d' ' -f1); \
	    echo "round $$round trunk nets off their layers: $${missed:-0}"; \
	    [ "$$marked" -eq 0 ] && [ "$$trimmed" -eq 0 ] && [ "$${missed:-0}" -eq 0 ] && break; from=11_eco; \
	done; cp $(FLOW_BUILD)/eco_$$round.log $(FLOW_BUILD)/eco.log

ROUTED_STAGE := 11_eco
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/11_eco.odb ;

# GDS
# The final DEF with the kit's cell and SRAM layouts, and at the top the partition's own GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS_conv_partition := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAMS_conv_engine := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(SRAMS_$(LEVEL)),$(SRAM_DIR)/lef/$(sram).lef)
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach sram,$(SRAMS_$(LEVEL)),$(SRAM_DIR)/gds/$(sram).gds)
GDS_LEFS_conv_engine := $(filter %.lef,$(PARTITION_VIEWS))
GDS_CELLS_conv_engine := build/flow/conv_partition/final.gds
KLAYOUT := QT_QPA_PLATFORM=offscreen nice klayout -zz

$(call stamped,$(FLOW_BUILD)/final.gds,$(FLOW_BUILD)/final.def flow/gds.py $(GDS_CELLS_$(LEVEL)))
$(FLOW_BUILD)/final.gds:
	$(KLAYOUT) -r flow/gds.py -rd design=$(LEVEL) -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ \
	    -rd technology=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd 'lef_files=$(GDS_LEFS) $(GDS_LEFS_$(LEVEL))' -rd 'cell_gds=$(GDS_CELLS) $(GDS_CELLS_$(LEVEL))' \
	    > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }

# CHECKS AND VIEWS
check_floorplan: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|failures' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The ten worst endpoints of each path group, region use and a global route of the placed design.
place_report: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/place_report.tcl > $(FLOW_BUILD)/place_report.log 2>&1 || { tail -20 $(FLOW_BUILD)/place_report.log; exit 1; }
	cat $(FLOW_BUILD)/place_report.rpt

# Voter drivers in a partition; at the top the set drivers of the partition pins, and the result
# FIFO's control copies and the copies of IRQ_EN bit 5 (three drivers a vote, own regions, no gate
# shared between copies). At both levels every clock gate clocks one copy or set at most, its enable
# logic serves only that one, and its test input comes from scan_en. The first runs on the placed design,
# the second on the synthesized netlist, the third on the routed one.
check_sets: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(LAYOUT) flow/check_sets.tcl > $(FLOW_BUILD)/check_sets.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|failures' $(FLOW_BUILD)/check_sets.log; exit $$status

check_sets_routed: $(FLOW_BUILD)/$(ROUTED_STAGE).odb
	$(FLOW_ENV) CHECK_DB=$< $(LAYOUT) flow/check_sets.tcl > $(FLOW_BUILD)/check_sets_routed.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|failures' $(FLOW_BUILD)/check_sets_routed.log; exit $$status

# CONGESTION
# The nets at the worst gcells of a global route, or at every reported gcell in CONGESTION_BOX (um),
# grouped by the source and loads of their root net, with the layers that they take there.
CONGESTION_DB ?= $(FLOW_BUILD)/8_route_global.odb
CONGESTION_REPORT ?= $(FLOW_BUILD)/route_congestion.rpt
CONGESTION_COUNT ?= 20
CONGESTION_BOX ?=
CONGESTION_OUT ?= $(FLOW_BUILD)/congestion_nets.rpt

.PHONY: congestion_nets
congestion_nets:
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_REPORT=$(CONGESTION_REPORT) CONGESTION_COUNT=$(CONGESTION_COUNT) \
	    $(if $(CONGESTION_BOX),CONGESTION_BOX='$(CONGESTION_BOX)') $(LAYOUT) flow/congestion_nets.tcl > $(CONGESTION_OUT) 2>&1 \
	    || { tail -5 $(CONGESTION_OUT); exit 1; }
	sed -n '/^Net groups/,/^total/p' $(CONGESTION_OUT) | cut -c1-150

check_sets_synth: $(FLOW_BUILD)/synth.v
	$(FLOW_ENV) CHECK_NETLIST=$(FLOW_BUILD)/synth.v $(LAYOUT) flow/check_sets.tcl > $(FLOW_BUILD)/check_sets_synth.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|failures' $(FLOW_BUILD)/check_sets_synth.log; exit $$status

picture: $(FLOW_BUILD)/6_place.odb
	LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD) STAGE=6_place $(PICTURE) flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	test -s $(FLOW_BUILD)/placed.png

picture_routed: $(FLOW_BUILD)/final.def
	LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD) STAGE=final PICTURE_FILE=$(FLOW_BUILD)/routed.png $(PICTURE) flow/picture.tcl \
	    > $(FLOW_BUILD)/picture_routed.log 2>&1
	test -s $(FLOW_BUILD)/routed.png

# One session a corner. The LEF is written in the typical corner's session.
ABSTRACT_STAGE ?= $(ROUTED_STAGE)
ABSTRACT_DIR := $(FLOW_BUILD)/abstract
abstract: $(ABSTRACT_DIR)/$(LEVEL).lef $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/$(LEVEL)_$(corner).lib)
$(ABSTRACT_DIR)/$(LEVEL).lef: $(ABSTRACT_DIR)/$(LEVEL)_typ.lib ;
define abstract_view
$(call stamped,$(ABSTRACT_DIR)/$(LEVEL)_$(1).lib,$(FLOW_BUILD)/$(ABSTRACT_STAGE).odb flow/abstract.tcl flow/pessimism.tcl $(FLOW_SETTINGS) constraints/$(LEVEL)/func.sdc)
$(ABSTRACT_DIR)/$(LEVEL)_$(1).lib:
	$(FLOW_ENV) CORNER=$(1) STAGE=$(ABSTRACT_STAGE) $(LAYOUT) flow/abstract.tcl > $(FLOW_BUILD)/abstract_$(1).log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/abstract_$(1).log; exit 1; }
endef
$(foreach corner,slow typ fast,$(eval $(call abstract_view,$(corner))))
$(foreach corner,slow typ fast,$(ABSTRACT_DIR)/$(LEVEL)_$(corner).clock): $(ABSTRACT_DIR)/$(LEVEL)_%.clock: $(ABSTRACT_DIR)/$(LEVEL)_%.lib ;

# MEASUREMENTS
# Targets of the specification that sign-off does not measure, on the final layout: clock insertion
# and skew at each corner (flat across the partitions at the top), trunk wire below Metal4, shapes
# on the reserved Metal5 tracks, and TopMetal2. Each prints its figure and fails above its limit.
MEASURE_DEF ?= $(FLOW_BUILD)/final.def
MEASURE_GDS ?= $(FLOW_BUILD)/final.gds

measure: measure_clock measure_trunks measure_reserved measure_reserved_gds measure_top_metal measure_padding measure_cells

measure_clock: $(MEASURE_DEF)
	status=0; for corner in slow typ fast; do \
	    LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD) CORNER=$$corner DEF=$(MEASURE_DEF) NETLIST=$(FLOW_BUILD)/final.v SPEF=$(FLOW_BUILD)/final.spef \
	    PARTITION_NETLIST=build/flow/conv_partition/final.v PARTITION_SPEF=build/flow/conv_partition/final.spef \
	    $(LAYOUT) flow/measure_clock.tcl > $(FLOW_BUILD)/measure_clock_$$corner.log 2>&1 || status=1; \
	    grep -E '^(clock|earliest|latest|mean|result|trunk|fab_clk|pass|FAIL)' $(FLOW_BUILD)/measure_clock_$$corner.log; \
	done; exit $$status

measure_trunks: $(MEASURE_DEF)
	LEVEL=$(LEVEL) DEF=$(MEASURE_DEF) $(LAYOUT) flow/measure_trunks.tcl > $(FLOW_BUILD)/measure_trunks.log 2>&1; \
	    status=$$?; grep -E '^(trunk|pass|FAIL)|um on' $(FLOW_BUILD)/measure_trunks.log; exit $$status

measure_padding: $(MEASURE_DEF)
	$(FLOW_ENV) DEF=$(MEASURE_DEF) PARTITION_LEF=build/flow/conv_partition/abstract/conv_partition.lef \
	    $(LAYOUT) flow/measure_padding.tcl > $(FLOW_BUILD)/measure_padding.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)|^  ' $(FLOW_BUILD)/measure_padding.log; exit $$status

# The growth from the synthesized netlist, by class.
MEASURE_NETLIST ?= $(FLOW_BUILD)/synth.v

measure_cells: $(MEASURE_DEF)
	$(FLOW_ENV) DEF=$(MEASURE_DEF) NETLIST=$(MEASURE_NETLIST) PARTITION_LEF=build/flow/conv_partition/abstract/conv_partition.lef \
	    $(LAYOUT) flow/measure_cells.tcl > $(FLOW_BUILD)/measure_cells.log 2>&1; \
	    status=$$?; grep -E '^(cells|growth|sources|pass|FAIL)|^  ' $(FLOW_BUILD)/measure_cells.log; exit $$status

measure_reserved: $(MEASURE_DEF)
	LEVEL=$(LEVEL) DEF=$(MEASURE_DEF) $(LAYOUT) flow/measure_reserved.tcl > $(FLOW_BUILD)/measure_reserved.log 2>&1; \
	    status=$$?; grep -E '^(Metal|pass|FAIL)|^  ' $(FLOW_BUILD)/measure_reserved.log; exit $$status

# The same tracks in the level's GDS, at the top with the partitions' own shapes in all four
# orientations.
measure_reserved_gds: $(MEASURE_GDS)
	$(KLAYOUT) -r flow/measure_reserved_gds.py -rd gds_file=$(MEASURE_GDS) -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd layer=Metal5 -rd period=1.68 -rd width=0.2 > $(FLOW_BUILD)/measure_reserved_gds.log 2>&1; \
	    status=$$?; cat $(FLOW_BUILD)/measure_reserved_gds.log; exit $$status

measure_top_metal: $(MEASURE_GDS)
	$(KLAYOUT) -r flow/measure_top_metal.py -rd gds_file=$(MEASURE_GDS) -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd 'layers=TopVia2 TopMetal2' > $(FLOW_BUILD)/measure_top_metal.log 2>&1; \
	    status=$$?; cat $(FLOW_BUILD)/measure_top_metal.log; exit $$status
