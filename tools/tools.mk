# SYNTHESIS AND LAYOUT
SYNTHESIS := nice gatesyn
# Steps that only laypnr offers are sourced from hooks/ by the flow's tool_hook.
LAYOUT := LAYOUT_HOOKS=tools/hooks nice laypnr -exit
EQUIVALENCE := nice eqcheck

KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach size,512x16 512x32 512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

SYNTH_KEEP_conv_partition := mac_copy
# The sets' logs are kept apart like the voters, and their compares so that the floorplan can
# place each group beside the copies that it reads.
SYNTH_KEEP_conv_engine := layer_seq broadcast_set secded_72_64_decoder secded_30_24_decoder majority_voter vote_log vote_compare
SYNTH_KEEP = $(SYNTH_KEEP_$(LEVEL))
SYNTH_BLOCKS_conv_engine := build/flow/conv_partition/abstract
# Synthesis reads the blocks' views, so a new view makes the netlist again.
SYNTH_VIEWS_conv_engine := $(addprefix $(SYNTH_BLOCKS_conv_engine)/conv_partition,.lef _slow.lib)

$(call stamped,$(FLOW_BUILD)/synth.v,$(RTL_FILES) constraints/$(LEVEL)/func.sdc tools/synth.tcl tools/tools.mk $(SYNTH_VIEWS_$(LEVEL)))
$(FLOW_BUILD)/synth.v:
	mkdir -p $(@D)
	SYNTH_KEEP='$(SYNTH_KEEP)' SYNTH_BLOCKS='$(SYNTH_BLOCKS_$(LEVEL))' $(SYNTHESIS) tools/synth.tcl $(LEVEL) $(@D) constraints/$(LEVEL)/func.sdc $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|OUT-012|SEQ-011' $(@D)/synth.log

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it runs in the real build
# folder with the reference, netlist and stages one folder below.
EQUIVALENCE_STAGE ?= 6_place
EQUIVALENCE_CLOCKS_conv_partition := core_clk
EQUIVALENCE_CLOCKS_conv_engine := core_clk cam_pclk hclk
EQUIVALENCE_DIR = $(shell mkdir -p $(FLOW_BUILD) && realpath $(FLOW_BUILD))/eqcheck

.PHONY: equivalence
equivalence: $(FLOW_BUILD)/$(EQUIVALENCE_STAGE).odb
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/ref $(EQUIVALENCE_DIR)/net
	STAGE_DB=$(FLOW_BUILD)/$(EQUIVALENCE_STAGE).odb NETLIST=$(EQUIVALENCE_DIR)/net/net.v \
	    $(LAYOUT) tools/eqcheck_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	$(SYNTHESIS) ref --top $(LEVEL) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/ref/findings.txt -o $(EQUIVALENCE_DIR)/ref/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1
	cp -r $(FLOW_BUILD)/stages $(EQUIVALENCE_DIR)/stages
	sed -e 's|@TOP@|$(LEVEL)|g' -e 's|@LIBS@|$(foreach lib,$(KIT_LIBS),'\''$(lib)'\'',)|' \
	    -e 's|@CLOCKS@|$(foreach clock,$(EQUIVALENCE_CLOCKS_$(LEVEL)),'\''$(clock)'\'',)|' \
	    -e 's|,\]|]|g' tools/eqcheck_job.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep Verdict run.log | cut -c1-240; exit $$status

# RELEASE EQUIVALENCE
# A level's synthesized netlist is proved against an earlier release's RTL, taken whole from its
# commit with the file list that its own flow.mk gives. The top's netlist reads the partition as a
# block, so the reference keeps it as a box.
# Head of release 2.0
EQUIVALENCE_RELEASE_COMMIT := da2c9b6
EQUIVALENCE_BOXES_conv_engine := conv_partition
# The top runs on three clocks, and with its registers free the checker proves it only with the
# crossings taken as best effort. The crossings are left to the clock-domain check of sign-off.
EQUIVALENCE_RELEASE_JOB_conv_engine := crossings: best_effort
EQUIVALENCE_RELEASE_DIR = $(shell mkdir -p $(FLOW_BUILD) && realpath $(FLOW_BUILD))/eqcheck_release
EQUIVALENCE_RELEASE_STATUS = $(FLOW_BUILD)/equivalence_release.status

.PHONY: equivalence_release
equivalence_release: $(FLOW_BUILD)/synth.v
	rm -rf $(EQUIVALENCE_RELEASE_DIR) $(EQUIVALENCE_RELEASE_STATUS)
	mkdir -p $(EQUIVALENCE_RELEASE_DIR)/source $(EQUIVALENCE_RELEASE_DIR)/ref $(EQUIVALENCE_RELEASE_DIR)/net
	git archive $(EQUIVALENCE_RELEASE_COMMIT) | tar -x -C $(EQUIVALENCE_RELEASE_DIR)/source
	MAKEFLAGS= $(MAKE) -s -C $(EQUIVALENCE_RELEASE_DIR)/source -f flow.mk LEVEL=$(LEVEL) \
	    --eval 'rtl_files: ; @echo $$(RTL_FILES)' rtl_files > $(EQUIVALENCE_RELEASE_DIR)/rtl_files.txt
	cd $(EQUIVALENCE_RELEASE_DIR)/source && $(SYNTHESIS) ref --top $(LEVEL) $(addprefix --lib ,$(KIT_LIBS)) \
	    $(addprefix --blackbox ,$(EQUIVALENCE_BOXES_$(LEVEL))) --findings ../ref/findings.txt -o ../ref/ref.v \
	    $$(cat ../rtl_files.txt) > ../ref.log 2>&1 || { tail -20 ../ref.log; exit 1; }
	cp $(FLOW_BUILD)/synth.v $(EQUIVALENCE_RELEASE_DIR)/net/net.v
	cp -r $(FLOW_BUILD)/stages $(EQUIVALENCE_RELEASE_DIR)/stages
	sed -e 's|@TOP@|$(LEVEL)|g' -e 's|@LIBS@|$(foreach lib,$(KIT_LIBS),'\''$(lib)'\'',)|' \
	    -e 's|@CLOCKS@|$(foreach clock,$(EQUIVALENCE_CLOCKS_$(LEVEL)),'\''$(clock)'\'',)|' \
	    -e 's|,\]|]|g' tools/eqcheck_job.yaml > $(EQUIVALENCE_RELEASE_DIR)/job.yaml
	$(if $(EQUIVALENCE_RELEASE_JOB_$(LEVEL)),echo '$(EQUIVALENCE_RELEASE_JOB_$(LEVEL))' >> $(EQUIVALENCE_RELEASE_DIR)/job.yaml)
	(cd $(EQUIVALENCE_RELEASE_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1); \
	    status=$$?; echo $$status > $(EQUIVALENCE_RELEASE_STATUS); grep Verdict $(EQUIVALENCE_RELEASE_DIR)/run.log; exit $$status
