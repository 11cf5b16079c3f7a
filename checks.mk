include tools/simulation.mk

CHECKS_DIR := build/checks
CHECK_SEED ?= 1
PARTITION_BUILD := build/flow/conv_partition
ENGINE_BUILD := build/flow/conv_engine

design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
ENGINE_DESIGN := designs/conv_engine.json
ENGINE_RTL := $(call design_files,conv_engine)
PARTITION_RTL := $(call design_files,conv_partition)

# KIT MODELS
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(foreach size,512x16 512x32 512x64,$(SRAM_MODEL_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)

# The shift runs use models made from the library's cell functions. Their flops take the new value
# only after the edge has passed through the whole clock tree, so the result does not depend on the
# order in which a zero-delay tree is evaluated. The library gives the clock gates only as a state
# table, so they have models of their own.
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIBERTY_CELL_MODELS := $(CHECKS_DIR)/cells/sg13g2_stdcell.v
SHIFT_CELL_MODELS := $(LIBERTY_CELL_MODELS) tests/clock_gate_cells.v

$(LIBERTY_CELL_MODELS): $(CELL_LIBERTY)
	mkdir -p $(@D)
	TMPDIR=/tmp nice yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(@D)/cells.log 2>&1 \
	    || { tail -5 $(@D)/cells.log; exit 1; }

# LAYOUT NETLISTS
# Each level is taken in its latest stage: the layout after its ECO rounds where there is one, the
# finished layout, or the placed and stitched one before. The top runs with the partition's netlist
# in its four instances.
latest_stage = $(if $(wildcard $(1)/11_eco.odb),11_eco,$(if $(wildcard $(1)/10_finish.odb),10_finish,6_place))
LAYOUT_STAGE_conv_partition ?= $(call latest_stage,$(PARTITION_BUILD))
LAYOUT_STAGE_conv_engine ?= $(call latest_stage,$(ENGINE_BUILD))
PARTITION_NETLIST := $(CHECKS_DIR)/netlists/conv_partition_$(LAYOUT_STAGE_conv_partition).v
ENGINE_NETLIST := $(CHECKS_DIR)/netlists/conv_engine_$(LAYOUT_STAGE_conv_engine).v

# Explicit rules, because make would delete a layout database that a pattern rule had reached.
define stage_netlist
$(CHECKS_DIR)/netlists/$(1)_$(2).v: $(3)/$(2).odb
	mkdir -p $$(@D)
	$$(call write_netlist,$$<,$$@)
endef
$(eval $(call stage_netlist,conv_partition,$(LAYOUT_STAGE_conv_partition),$(PARTITION_BUILD)))
$(foreach stage,$(sort $(LAYOUT_STAGE_conv_engine) 6_place),$(eval $(call stage_netlist,conv_engine,$(stage),$(ENGINE_BUILD))))

# Every check passes only with exit status 0 and the bench's or script's own pass line.
check_result = status=$$?; grep -E '^(ERROR|$(1))|ID read|^chain' $(2) | head -60; \
    grep -q '^$(1) PASS' $(2) && exit $$status; exit 1

# A bad input must fail with the check's own failure line, not with a crash.
check_rejects = grep -E '^(ERROR|$(1))' $(2) | head -20; \
    if grep -q '^$(1) FAIL' $(2); then echo "bad input rejected: $(3)"; else echo "FAIL bad input not rejected: $(3)"; exit 1; fi

.PHONY: checks checks_bad reset_xcheck reset_xcheck_synth reset_xcheck_layout scan_shift scan_shift_partition scan_shift_engine
.PHONY: flat_timing result_stream_timing path_groups path_groups_bad reset_xcheck_bad scan_shift_bad scan_shift_top_bad flat_timing_bad result_stream_timing_bad reserved_gds_bad
.PHONY: check_floorplan_bad check_logs_bad check_sets_bad check_sets_top_bad check_sets_voters_bad check_sets_enable_bad measure_clock_top_bad
.PHONY: check_sets_gate_bad check_sets_gate_test_bad check_sets_gate_top_bad check_sets_gate_enable_top_bad check_floorplan_gate_bad check_floorplan_gate_top_bad measure_clock_bad measure_trunks_bad measure_reserved_bad measure_top_metal_bad measure_padding_bad
.PHONY: measure_cells_bad
.PHONY: handoff_bad handoff_gds_bad handoff_lef_bad handoff_liberty_bad handoff_sdc_bad pin_table_bad handoff_manifest_bad
.PHONY: gds_compare_bad partition_unchanged
.PHONY: equivalence_release_bad equivalence_release_bad_result equivalence_release_bad_control
.PHONY: gated_scrub gated_scrub_partition gated_scrub_engine gated_scrub_verilator gated_scrub_bad gated_scrub_mutants
.PHONY: gated_scrub_mutant_reload_compare gated_scrub_mutant_settled_inverted gated_scrub_mutant_settled_no_reset gated_scrub_mutant_fresh_stuck
.PHONY: weight_macro_resets weight_macro_resets_synth weight_macro_resets_layout weight_macro_resets_bad weight_macro_resets_release_bad weight_macro_resets_rewired_bad

checks: reset_xcheck reset_xcheck_synth reset_xcheck_layout weight_macro_resets gated_scrub scan_shift flat_timing result_stream_timing path_groups
checks_bad: reset_xcheck_bad weight_macro_resets_bad gated_scrub_bad gated_scrub_mutants scan_shift_bad scan_shift_top_bad flat_timing_bad result_stream_timing_bad path_groups_bad reserved_gds_bad \
    check_floorplan_bad check_logs_bad check_sets_bad check_sets_top_bad check_sets_voters_bad check_sets_enable_bad \
    check_sets_gate_bad check_sets_gate_top_bad check_floorplan_gate_bad check_floorplan_gate_top_bad \
    measure_clock_bad measure_clock_top_bad measure_trunks_bad measure_reserved_bad measure_top_metal_bad measure_padding_bad measure_cells_bad handoff_bad \
    equivalence_release_bad power_table_bad

# RESET X CHECK
XCHECK_DIR := $(CHECKS_DIR)/reset_xcheck

reset_xcheck: $(ENGINE_DESIGN) $(ENGINE_RTL)
	mkdir -p $(XCHECK_DIR)
	$(call simulate,reset_xcheck_tb,$(ENGINE_RTL) tests/reset_xcheck_tb.sv,$(SRAM_MODELS) $(KIT_CELL_MODELS),,$(CHECK_SEED),$(XCHECK_DIR)/rtl.log); \
	    $(call check_result,RESET XCHECK,$(XCHECK_DIR)/rtl.log)

# The top's synthesized netlist with the partitions as RTL.
reset_xcheck_synth: $(ENGINE_BUILD)/synth.v
	mkdir -p $(XCHECK_DIR)
	$(call simulate_netlist,reset_xcheck_tb,$(PARTITION_RTL) $< tests/reset_xcheck_tb.sv,$(SRAM_MODELS) $(KIT_CELL_MODELS),,$(CHECK_SEED),$(XCHECK_DIR)/synth.log); \
	    $(call check_result,RESET XCHECK,$(XCHECK_DIR)/synth.log)

# The netlists of the layouts that the scan shift runs.
reset_xcheck_layout: $(ENGINE_NETLIST) $(PARTITION_NETLIST)
	mkdir -p $(XCHECK_DIR)
	$(call simulate_netlist,reset_xcheck_tb,$^ tests/reset_xcheck_tb.sv,$(SRAM_MODELS) $(KIT_CELL_MODELS),,$(CHECK_SEED),$(XCHECK_DIR)/layout.log); \
	    $(call check_result,RESET XCHECK,$(XCHECK_DIR)/layout.log)

# The register port's state register loses its reset in a copy of the RTL.
XCHECK_BAD_DIR := $(CHECKS_DIR)/reset_xcheck_bad

reset_xcheck_bad:
	mkdir -p $(XCHECK_BAD_DIR)
	sed '0,/state_q <= IDLE;/{/state_q <= IDLE;/d}' rtl/ahb_port.sv > $(XCHECK_BAD_DIR)/ahb_port.sv
	! cmp -s rtl/ahb_port.sv $(XCHECK_BAD_DIR)/ahb_port.sv
	$(call simulate,reset_xcheck_tb,$(patsubst rtl/ahb_port.sv,$(XCHECK_BAD_DIR)/ahb_port.sv,$(ENGINE_RTL)) tests/reset_xcheck_tb.sv,$(SRAM_MODELS) $(KIT_CELL_MODELS),,$(CHECK_SEED),$(XCHECK_BAD_DIR)/rtl.log); \
	    $(call check_rejects,RESET XCHECK,$(XCHECK_BAD_DIR)/rtl.log,register port state without reset)

# WEIGHT MACRO RESETS
# The weight macros keep their contents through the core reset, so a reset that arrives near a
# clock edge must not move their pins. Every input pin of the three macros, but the clock and the
# tied pins, is traced back through logic to registers and input ports. A register with a clear or
# preset that is not tied inactive, or an input port other than a clock, fails the check. The
# asynchronous pins are those that the library's flops and latches name.
WEIGHT_RESETS_DIR := $(CHECKS_DIR)/weight_macro_resets
WEIGHT_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
WEIGHT_RESETS_LIBERTY := $(KIT_LIBS) $(PARTITION_BUILD)/abstract/conv_partition_slow.lib
ENGINE_CLOCKS := $(if $(wildcard $(ENGINE_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(ENGINE_DESIGN)))

# $(call weight_resets,netlist,log)
# The report goes to the screen and the log. The result line is left to check_result or check_rejects.
weight_resets = python3 scripts/weight_macro_resets.py $(1) --liberty $(WEIGHT_RESETS_LIBERTY) --macros $(WEIGHT_MACROS) \
    --under u_weight_store --count 3 --clock-ports $(ENGINE_CLOCKS) 2>&1 | tee $(2) | sed '/^WEIGHT MACRO RESETS /d'

weight_macro_resets: weight_macro_resets_synth weight_macro_resets_layout

weight_macro_resets_synth: $(ENGINE_BUILD)/synth.v $(WEIGHT_RESETS_LIBERTY) scripts/weight_macro_resets.py
	mkdir -p $(WEIGHT_RESETS_DIR)
	$(call weight_resets,$<,$(WEIGHT_RESETS_DIR)/synth.log); \
	    $(call check_result,WEIGHT MACRO RESETS,$(WEIGHT_RESETS_DIR)/synth.log)

weight_macro_resets_layout: $(ENGINE_NETLIST) $(WEIGHT_RESETS_LIBERTY) scripts/weight_macro_resets.py
	mkdir -p $(WEIGHT_RESETS_DIR)
	$(call weight_resets,$<,$(WEIGHT_RESETS_DIR)/layout.log); \
	    $(call check_result,WEIGHT MACRO RESETS,$(WEIGHT_RESETS_DIR)/layout.log)

# Release 2.1's top RTL, taken from its commit and synthesized in a folder of its own with the
# partition's views, as the top is. It cleared the host write registers, the store's injection arm
# and the sequencers' fetch registers with the asynchronous core reset, and the check must name
# each of them.
# Head of release 2.1
WEIGHT_RESETS_RELEASE_COMMIT := d360f68
WEIGHT_RESETS_BAD_DIR := $(CHECKS_DIR)/weight_macro_resets_bad
WEIGHT_RESETS_RELEASE := $(WEIGHT_RESETS_BAD_DIR)/release
WEIGHT_RESETS_EXPECTED := u_reg_file.weight_write u_reg_file.weight_address u_reg_file.weight_data u_weight_store.armed_q \
    u_seq0/state_q u_seq1/state_q u_seq2/state_q

weight_macro_resets_bad: weight_macro_resets_release_bad weight_macro_resets_rewired_bad

weight_macro_resets_release_bad: $(SYNTH_VIEWS_conv_engine) $(WEIGHT_RESETS_LIBERTY) scripts/weight_macro_resets.py
	rm -rf $(WEIGHT_RESETS_RELEASE)/source
	mkdir -p $(WEIGHT_RESETS_RELEASE)/source
	git archive $(WEIGHT_RESETS_RELEASE_COMMIT) rtl designs | tar -x -C $(WEIGHT_RESETS_RELEASE)/source
	files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/designs/conv_engine.json"))["files"]))' \
	    $(WEIGHT_RESETS_RELEASE)/source) \
	    && $(MAKE) --no-print-directory LEVEL=conv_engine FLOW_BUILD=$(WEIGHT_RESETS_RELEASE)/flow RTL_FILES="$$files" \
	    $(WEIGHT_RESETS_RELEASE)/flow/synth.v
	$(call weight_resets,$(WEIGHT_RESETS_RELEASE)/flow/synth.v,$(WEIGHT_RESETS_RELEASE)/check.log); \
	    $(call check_rejects,WEIGHT MACRO RESETS,$(WEIGHT_RESETS_RELEASE)/check.log,release 2.1 top with its weight registers on the asynchronous core reset)
	for group in $(WEIGHT_RESETS_EXPECTED); do \
	    grep -q "^WEIGHT MACRO RESETS FAIL .* $$group (" $(WEIGHT_RESETS_RELEASE)/check.log \
	        || { echo "FAIL release 2.1 rejected without naming $$group"; exit 1; }; \
	done

# A copy of the top's synthesized netlist in which the host write strobe takes the asynchronous
# core reset of the register beside it.
WEIGHT_RESETS_REWIRED := $(WEIGHT_RESETS_BAD_DIR)/rewired

weight_macro_resets_rewired_bad: $(ENGINE_BUILD)/synth.v $(WEIGHT_RESETS_LIBERTY) scripts/weight_macro_resets.py
	mkdir -p $(WEIGHT_RESETS_REWIRED)
	python3 tests/reset_weight_register.py $< $(WEIGHT_RESETS_REWIRED)/synth.v u_reg_file.weight_write u_reg_file.waddr_q
	$(call weight_resets,$(WEIGHT_RESETS_REWIRED)/synth.v,$(WEIGHT_RESETS_REWIRED)/check.log); \
	    $(call check_rejects,WEIGHT MACRO RESETS,$(WEIGHT_RESETS_REWIRED)/check.log,host write strobe on the asynchronous core reset)
	grep -q '^WEIGHT MACRO RESETS FAIL .* on 1 register: u_reg_file.weight_write (1)$$' $(WEIGHT_RESETS_REWIRED)/check.log \
	    || { echo "FAIL the rewired netlist rejected for another cause than the write strobe"; exit 1; }

# GATED SCRUB
# Each voted copy that holds its value, and each set's broadcast register, takes a one-bit upset
# after a falling edge and must agree with the other copies again after the next rising edge. The
# partition runs alone and in the top.
SCRUB_DIR := $(CHECKS_DIR)/gated_scrub
SCRUB_INCLUDE := +incdir+tests/cases
SCRUB_PARTITION_BENCH := tests/cases/gated_scrub_partition_tb.sv
SCRUB_ENGINE_BENCH := tests/cases/gated_scrub_engine_tb.sv
SCRUB_BENCHES := $(SCRUB_PARTITION_BENCH) $(SCRUB_ENGINE_BENCH) tests/cases/gated_scrub_upset.svh

gated_scrub: gated_scrub_partition gated_scrub_engine

gated_scrub_partition: $(PARTITION_RTL) $(SCRUB_BENCHES)
	mkdir -p $(SCRUB_DIR)
	$(call simulate,gated_scrub_partition_tb,$(PARTITION_RTL) $(SCRUB_INCLUDE) $(SCRUB_PARTITION_BENCH),$(SRAM_MODELS) $(KIT_CELL_MODELS),,$(CHECK_SEED),$(SCRUB_DIR)/partition.log); \
	    $(call check_result,GATED SCRUB,$(SCRUB_DIR)/partition.log)

gated_scrub_engine: $(ENGINE_DESIGN) $(ENGINE_RTL) $(SCRUB_BENCHES)
	mkdir -p $(SCRUB_DIR)
	$(call simulate,gated_scrub_engine_tb,$(ENGINE_RTL) $(SCRUB_INCLUDE) $(SCRUB_ENGINE_BENCH),$(SRAM_MODELS) $(KIT_CELL_MODELS),,$(CHECK_SEED),$(SCRUB_DIR)/engine.log); \
	    $(call check_result,GATED SCRUB,$(SCRUB_DIR)/engine.log)

# The same benches in Verilator, which the sign-off's bench runs use.
VERILATOR := nice verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL

# $(call simulate_verilator,bench top,files,library files,build folder,log)
simulate_verilator = $(VERILATOR) $(2) $(addprefix -v ,$(3)) --top-module $(1) --Mdir $(4) > $(5) 2>&1 \
    && $(4)/V$(1) >> $(5) 2>&1

gated_scrub_verilator: $(ENGINE_DESIGN) $(ENGINE_RTL) $(SCRUB_BENCHES)
	mkdir -p $(SCRUB_DIR)/verilator
	$(call simulate_verilator,gated_scrub_partition_tb,$(PARTITION_RTL) $(SCRUB_INCLUDE) $(SCRUB_PARTITION_BENCH),$(SRAM_MODELS) $(KIT_CELL_MODELS),$(SCRUB_DIR)/verilator/partition,$(SCRUB_DIR)/verilator/partition.log); \
	    $(call check_result,GATED SCRUB,$(SCRUB_DIR)/verilator/partition.log)
	$(call simulate_verilator,gated_scrub_engine_tb,$(ENGINE_RTL) $(SCRUB_INCLUDE) $(SCRUB_ENGINE_BENCH),$(SRAM_MODELS) $(KIT_CELL_MODELS),$(SCRUB_DIR)/verilator/engine,$(SCRUB_DIR)/verilator/engine.log); \
	    $(call check_result,GATED SCRUB,$(SCRUB_DIR)/verilator/engine.log)

# Two copies of the RTL that keep an upset. The partition's result register reloads its own copy
# instead of the vote. In the top's bench the partitions' result gate leaves out the compare of the
# copy with its vote, so an upset there stands until the next result load.
SCRUB_BAD_DIR := $(CHECKS_DIR)/gated_scrub_bad

gated_scrub_bad: $(ENGINE_DESIGN) $(ENGINE_RTL) $(SCRUB_BENCHES)
	mkdir -p $(SCRUB_BAD_DIR)
	sed 's/result_q <= result_voted ^ result_flip;/result_q <= result_q ^ result_flip;/' rtl/mac_copy.sv > $(SCRUB_BAD_DIR)/mac_copy.sv
	! cmp -s rtl/mac_copy.sv $(SCRUB_BAD_DIR)/mac_copy.sv
	$(call simulate,gated_scrub_partition_tb,$(patsubst rtl/mac_copy.sv,$(SCRUB_BAD_DIR)/mac_copy.sv,$(PARTITION_RTL)) $(SCRUB_INCLUDE) $(SCRUB_PARTITION_BENCH),$(SRAM_MODELS) $(KIT_CELL_MODELS),,$(CHECK_SEED),$(SCRUB_BAD_DIR)/partition.log); \
	    $(call check_rejects,GATED SCRUB,$(SCRUB_BAD_DIR)/partition.log,result register that reloads its own copy)
	grep -q '^GATED SCRUB FAIL u_copy\*\.result_q:' $(SCRUB_BAD_DIR)/partition.log
	sed 's/assign result_enable = control_voted.result_load || inject_group\[8\] || mismatch\[8\];/assign result_enable = control_voted.result_load || inject_group[8];/' rtl/mac_copy.sv > $(SCRUB_BAD_DIR)/engine_mac_copy.sv
	! cmp -s rtl/mac_copy.sv $(SCRUB_BAD_DIR)/engine_mac_copy.sv
	$(call simulate,gated_scrub_engine_tb,$(patsubst rtl/mac_copy.sv,$(SCRUB_BAD_DIR)/engine_mac_copy.sv,$(ENGINE_RTL)) $(SCRUB_INCLUDE) $(SCRUB_ENGINE_BENCH),$(SRAM_MODELS) $(KIT_CELL_MODELS),,$(CHECK_SEED),$(SCRUB_BAD_DIR)/engine.log); \
	    $(call check_rejects,GATED SCRUB,$(SCRUB_BAD_DIR)/engine.log,result gate without its compare in the top's partitions)
	grep -q '^GATED SCRUB FAIL u_part[0-9]\.u_copy\*\.result_q' $(SCRUB_BAD_DIR)/engine.log

# Copies of the copy RTL, each with one mutant that the sign-off bench of release 2.1 left alive, in
# the copy that the mutant changed there (the partition bench stands for u_part3 as well). The
# partition bench must fail on each, in the group named. Arguments: name, group, and the mutant.
SCRUB_MUTANT_DIR := $(CHECKS_DIR)/gated_scrub_mutants

define scrub_mutant
gated_scrub_mutant_$(1): $(PARTITION_RTL) $(SCRUB_BENCHES) tests/cases/gated_scrub_mutant_$(1).sed
	mkdir -p $(SCRUB_MUTANT_DIR)/$(1)
	sed -f tests/cases/gated_scrub_mutant_$(1).sed rtl/mac_copy.sv > $(SCRUB_MUTANT_DIR)/$(1)/mac_copy.sv
	! cmp -s rtl/mac_copy.sv $(SCRUB_MUTANT_DIR)/$(1)/mac_copy.sv
	$$(call simulate,gated_scrub_partition_tb,$$(patsubst rtl/mac_copy.sv,$(SCRUB_MUTANT_DIR)/$(1)/mac_copy.sv,$$(PARTITION_RTL)) $$(SCRUB_INCLUDE) $$(SCRUB_PARTITION_BENCH),$$(SRAM_MODELS) $$(KIT_CELL_MODELS),,$$(CHECK_SEED),$(SCRUB_MUTANT_DIR)/$(1)/partition.log); \
	    $$(call check_rejects,GATED SCRUB,$(SCRUB_MUTANT_DIR)/$(1)/partition.log,$(3))
	grep -qF 'GATED SCRUB FAIL $(2):' $(SCRUB_MUTANT_DIR)/$(1)/partition.log \
	    || { echo "FAIL mutant not caught in its group: $(2)"; exit 1; }
endef
$(eval $(call scrub_mutant,reload_compare,u_copy*.reload_q,copy 2 gate enable without its reload compare))
$(eval $(call scrub_mutant,settled_inverted,u_copy*.u_log before configuration,copy 1 gate enable with the settled term inverted))
$(eval $(call scrub_mutant,settled_no_reset,u_copy*.u_log after a copy reset,copy 2 settled register without reset))
$(eval $(call scrub_mutant,fresh_stuck,u_copy*.u_log.uncorr_q outside a fresh read,copy 1 uncorrectable read without the fresh term))

SCRUB_MUTANTS := reload_compare settled_inverted settled_no_reset fresh_stuck
gated_scrub_mutants: $(addprefix gated_scrub_mutant_,$(SCRUB_MUTANTS))

# SCAN SHIFT
# Lengths come from the stitching report, one hexadecimal number a line. The partition's eight
# chains stand for chains 8p to 8p+7 of the top. Every scan flop of a netlist must be in a chain.
chain_lengths = awk '$$1 == "chain" {printf "%x\n", $$3}' $(1)
chain_flops = awk '$$1 == "chain" {sum += $$3} END {print sum}' $(1)
define scan_flops_chained
	flops=$$(grep -c '^ *sg13g2_sdfrbp' $(1)); chained=$$($(call chain_flops,$(2))); \
	    echo "$(1): $$flops scan flops, $$chained in the chains of $(2)"; [ "$$flops" -eq "$$chained" ]
endef

scan_shift: scan_shift_partition scan_shift_engine

scan_shift_partition: $(PARTITION_NETLIST) $(SHIFT_CELL_MODELS) $(PARTITION_BUILD)/scan_chains.rpt
	mkdir -p $(CHECKS_DIR)/scan_partition
	$(call scan_flops_chained,$(PARTITION_NETLIST),$(PARTITION_BUILD)/scan_chains.rpt)
	$(call chain_lengths,$(PARTITION_BUILD)/scan_chains.rpt) > $(CHECKS_DIR)/scan_partition/lengths.hex
	$(call simulate,scan_partition_tb,$(PARTITION_NETLIST) tests/scan_shift_checker.sv tests/scan_partition_tb.sv,$(SRAM_MODELS) $(SHIFT_CELL_MODELS), \
	    +lengths=$(CHECKS_DIR)/scan_partition/lengths.hex,$(CHECK_SEED),$(CHECKS_DIR)/scan_partition/sim.log); \
	    $(call check_result,SCAN SHIFT,$(CHECKS_DIR)/scan_partition/sim.log)

scan_shift_engine: $(ENGINE_NETLIST) $(PARTITION_NETLIST) $(SHIFT_CELL_MODELS) $(PARTITION_BUILD)/scan_chains.rpt $(ENGINE_BUILD)/scan_chains.rpt
	mkdir -p $(CHECKS_DIR)/scan_engine
	$(call scan_flops_chained,$(PARTITION_NETLIST),$(PARTITION_BUILD)/scan_chains.rpt)
	$(call scan_flops_chained,$(ENGINE_NETLIST),$(ENGINE_BUILD)/scan_chains.rpt)
	for partition in 0 1 2 3; do $(call chain_lengths,$(PARTITION_BUILD)/scan_chains.rpt); done > $(CHECKS_DIR)/scan_engine/lengths.hex
	$(call chain_lengths,$(ENGINE_BUILD)/scan_chains.rpt) >> $(CHECKS_DIR)/scan_engine/lengths.hex
	$(call simulate,scan_engine_tb,$(ENGINE_NETLIST) $(PARTITION_NETLIST) tests/scan_shift_checker.sv tests/scan_engine_tb.sv,$(SRAM_MODELS) $(SHIFT_CELL_MODELS), \
	    +lengths=$(CHECKS_DIR)/scan_engine/lengths.hex,$(CHECK_SEED),$(CHECKS_DIR)/scan_engine/sim.log); \
	    $(call check_result,SCAN SHIFT,$(CHECKS_DIR)/scan_engine/sim.log)

# The scan inputs of two flops are exchanged in a copy of the partition netlist.
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_shift_bad

scan_shift_bad: $(PARTITION_NETLIST) $(SHIFT_CELL_MODELS) $(PARTITION_BUILD)/scan_chains.rpt
	mkdir -p $(SCAN_BAD_DIR)
	python3 tests/swap_scan_inputs.py $(PARTITION_NETLIST) $(SCAN_BAD_DIR)/swapped.v
	$(call chain_lengths,$(PARTITION_BUILD)/scan_chains.rpt) > $(SCAN_BAD_DIR)/lengths.hex
	$(call simulate,scan_partition_tb,$(SCAN_BAD_DIR)/swapped.v tests/scan_shift_checker.sv tests/scan_partition_tb.sv,$(SRAM_MODELS) $(SHIFT_CELL_MODELS), \
	    +lengths=$(SCAN_BAD_DIR)/lengths.hex,$(CHECK_SEED),$(SCAN_BAD_DIR)/sim.log); \
	    $(call check_rejects,SCAN SHIFT,$(SCAN_BAD_DIR)/sim.log,two scan inputs exchanged)

# A copy of the top's netlist in which the first flop of the log of set 1 leaves its chain, the next
# flop's scan input joined to the net ahead of it. The chain is then one flop shorter than the
# stitching report gives.
SCAN_TOP_BAD_DIR := $(CHECKS_DIR)/scan_shift_top_bad

scan_shift_top_bad: $(ENGINE_NETLIST) $(PARTITION_NETLIST) $(SHIFT_CELL_MODELS) $(PARTITION_BUILD)/scan_chains.rpt $(ENGINE_BUILD)/scan_chains.rpt
	mkdir -p $(SCAN_TOP_BAD_DIR)
	python3 tests/bypass_scan_flop.py $(ENGINE_NETLIST) $(SCAN_TOP_BAD_DIR)/bypassed.v u_vote_log1/
	for partition in 0 1 2 3; do $(call chain_lengths,$(PARTITION_BUILD)/scan_chains.rpt); done > $(SCAN_TOP_BAD_DIR)/lengths.hex
	$(call chain_lengths,$(ENGINE_BUILD)/scan_chains.rpt) >> $(SCAN_TOP_BAD_DIR)/lengths.hex
	$(call simulate,scan_engine_tb,$(SCAN_TOP_BAD_DIR)/bypassed.v $(PARTITION_NETLIST) tests/scan_shift_checker.sv tests/scan_engine_tb.sv,$(SRAM_MODELS) $(SHIFT_CELL_MODELS), \
	    +lengths=$(SCAN_TOP_BAD_DIR)/lengths.hex,$(CHECK_SEED),$(SCAN_TOP_BAD_DIR)/sim.log); \
	    $(call check_rejects,SCAN SHIFT,$(SCAN_TOP_BAD_DIR)/sim.log,a log flop of the top taken out of its chain)

# FLAT TIMING
# The script names the routed netlists and parasitics that it lacks and fails.
FLAT_DIR := $(CHECKS_DIR)/flat_timing

flat_timing:
	mkdir -p $(FLAT_DIR)
	REPORT=$(FLAT_DIR)/flat_timing.rpt $(LAYOUT) flow/flat_timing.tcl > $(FLAT_DIR)/flat_timing.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|pass|func|shift|mode|Found) ' $(FLAT_DIR)/flat_timing.log; \
	    grep -q '^pass flat timing' $(FLAT_DIR)/flat_timing.log && exit $$status; exit 1

# Three bad inputs. The placed top before its clock tree, with parasitics of one port net only,
# leaves loaded nets without parasitics. The finished top with every wire resistance inside the
# partitions fifty times its extracted value misses setup. Partition parasitics whose capacitance
# unit is already scaled would be scaled twice.
FLAT_BAD_DIR := $(CHECKS_DIR)/flat_timing_bad

flat_timing_bad: $(CHECKS_DIR)/netlists/conv_engine_6_place.v $(PARTITION_BUILD)/final.spef
	mkdir -p $(FLAT_BAD_DIR)
	printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "conv_engine"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
	    '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '*D_NET res_ready 0.001' '*CONN' '*P res_ready I' \
	    '*CAP' '1 res_ready 0.001' '*END' > $(FLAT_BAD_DIR)/port_only.spef
	TOP_NETLIST=$< TOP_SPEF=$(FLAT_BAD_DIR)/port_only.spef REPORT=$(FLAT_BAD_DIR)/port_only.rpt \
	    $(LAYOUT) flow/flat_timing.tcl > $(FLAT_BAD_DIR)/port_only.log 2>&1; \
	    grep -E '^(FAIL|pass)' $(FLAT_BAD_DIR)/port_only.log | cut -c1-160; \
	    if grep -q '^FAIL flat timing: drivers of loaded nets without parasitics' $(FLAT_BAD_DIR)/port_only.log; then \
	        echo "bad input rejected: top without clock tree and parasitics"; \
	    else echo "FAIL bad input not rejected: top without clock tree and parasitics"; exit 1; fi
	awk '/^\*RES/ {res = 1; print; next} /^\*(CAP|CONN|END)/ {res = 0} res && NF == 4 {$$4 = $$4 * 50} {print}' \
	    $(PARTITION_BUILD)/final.spef > $(FLAT_BAD_DIR)/resistive.spef
	PARTITION_SPEF=$(FLAT_BAD_DIR)/resistive.spef REPORT=$(FLAT_BAD_DIR)/resistive.rpt \
	    $(LAYOUT) flow/flat_timing.tcl > $(FLAT_BAD_DIR)/resistive.log 2>&1; \
	    grep -E '^(FAIL|pass|func|shift|mode) ' $(FLAT_BAD_DIR)/resistive.log; \
	    if grep -q '^FAIL flat timing: negative slack' $(FLAT_BAD_DIR)/resistive.log; then \
	        echo "bad input rejected: partition wires fifty times as resistive"; \
	    else echo "FAIL bad input not rejected: partition wires fifty times as resistive"; exit 1; fi
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(PARTITION_BUILD)/final.spef > $(FLAT_BAD_DIR)/scaled.spef
	PARTITION_SPEF=$(FLAT_BAD_DIR)/scaled.spef REPORT=$(FLAT_BAD_DIR)/scaled.rpt \
	    $(LAYOUT) flow/flat_timing.tcl > $(FLAT_BAD_DIR)/scaled.log 2>&1; \
	    grep -E '^(FAIL|pass) ' $(FLAT_BAD_DIR)/scaled.log; \
	    if grep -q '^FAIL flat timing: .* has no nominal capacitance unit' $(FLAT_BAD_DIR)/scaled.log; then \
	        echo "bad input rejected: partition parasitics already scaled"; \
	    else echo "FAIL bad input not rejected: partition parasitics already scaled"; exit 1; fi

# RESULT STREAM
# res_* and res_ready against a clock with the neighbours' latency, flat at both corners. The
# script names the inputs that it lacks and fails.
RESULT_DIR := $(CHECKS_DIR)/result_stream
result_stream_lines = grep -E '^(FAIL|pass|tree|neighbours|budgets|worst) |^res_' $(1)

result_stream_timing:
	mkdir -p $(RESULT_DIR)
	REPORT=$(RESULT_DIR)/result_stream.rpt $(LAYOUT) flow/result_stream_timing.tcl > $(RESULT_DIR)/result_stream.log 2>&1; \
	    status=$$?; $(call result_stream_lines,$(RESULT_DIR)/result_stream.log); \
	    grep -q '^pass result stream timing' $(RESULT_DIR)/result_stream.log && exit $$status; exit 1

# Two bad inputs, made by edits of the routed top's netlist and constraints. Every delay cell of
# the core clock's root delay becomes a buffer, which leaves the tree about 2 ns early, near where
# it stood before it was balanced to the neighbours. A copy of the functional constraints turns
# pessimism removal off at its end.
RESULT_BAD_DIR := $(CHECKS_DIR)/result_stream_bad

result_stream_timing_bad: $(ENGINE_BUILD)/final.v
	mkdir -p $(RESULT_BAD_DIR)
	sed -E 's/^( *)sg13g2_dlygate4sd[0-9]_1( core_clk_delay[0-9]* )/\1sg13g2_buf_2\2/' $< > $(RESULT_BAD_DIR)/early_tree.v
	! cmp -s $< $(RESULT_BAD_DIR)/early_tree.v
	TOP_NETLIST=$(RESULT_BAD_DIR)/early_tree.v REPORT=$(RESULT_BAD_DIR)/early_tree.rpt \
	    $(LAYOUT) flow/result_stream_timing.tcl > $(RESULT_BAD_DIR)/early_tree.log 2>&1; \
	    $(call result_stream_lines,$(RESULT_BAD_DIR)/early_tree.log); \
	    if grep -q '^FAIL result stream timing: negative slack' $(RESULT_BAD_DIR)/early_tree.log; then \
	        echo "bad input rejected: core tree without its root delay"; \
	    else echo "FAIL bad input not rejected: core tree without its root delay"; exit 1; fi
	{ cat constraints/conv_engine/func.sdc; echo 'set ::sta_crpr_enabled 0'; } > $(RESULT_BAD_DIR)/no_removal.sdc
	CONSTRAINTS=$(RESULT_BAD_DIR)/no_removal.sdc REPORT=$(RESULT_BAD_DIR)/no_removal.rpt \
	    $(LAYOUT) flow/result_stream_timing.tcl > $(RESULT_BAD_DIR)/no_removal.log 2>&1; \
	    $(call result_stream_lines,$(RESULT_BAD_DIR)/no_removal.log); \
	    if grep -q '^FAIL result stream timing: common-path pessimism removal is off' $(RESULT_BAD_DIR)/no_removal.log; then \
	        echo "bad input rejected: constraints that turn pessimism removal off"; \
	    else echo "FAIL bad input not rejected: constraints that turn pessimism removal off"; exit 1; fi

# PATH GROUPS
# The worst path of each group at each level, read from the level's whole sign-off run under
# PATH_GROUPS_RUNS. Every group named for a mode and check must have a path at every corner.
PATH_GROUPS_DIR := $(CHECKS_DIR)/path_groups
PATH_GROUPS_RUNS ?= $(SIGNOFF_OUT)
PATH_GROUPS_LEVELS ?= conv_partition conv_engine
PATH_GROUPS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PATH_GROUPS_COMMON := registers,inputs,outputs,asynchronous,scan
PATH_GROUPS_conv_partition := $(foreach mode,func shift,$(foreach check,setup hold,$(mode):$(check):$(PATH_GROUPS_COMMON)))
# Only the functional mode bounds the crossings, and their hold is not checked.
PATH_GROUPS_conv_engine := func:setup:$(PATH_GROUPS_COMMON),crossings func:hold:$(PATH_GROUPS_COMMON) \
    shift:setup:$(PATH_GROUPS_COMMON) shift:hold:$(PATH_GROUPS_COMMON)
path_groups_run = python3 scripts/path_groups.py $(1) --level $(2) --corners $(PATH_GROUPS_CORNERS) \
    --expect $(PATH_GROUPS_$(2)) > $(3) 2>&1

path_groups:
	mkdir -p $(PATH_GROUPS_DIR)
	status=0; $(foreach level,$(PATH_GROUPS_LEVELS),$(call path_groups_run,$(PATH_GROUPS_RUNS)/$(level),$(level),$(PATH_GROUPS_DIR)/$(level).rpt); \
	    code=$$?; cat $(PATH_GROUPS_DIR)/$(level).rpt; grep -q '^pass path groups' $(PATH_GROUPS_DIR)/$(level).rpt && [ $$code -eq 0 ] || status=1;) \
	    exit $$status

# Two copies of the partition's run folder, made of links to its files but for one corner's rows.
# In one the rows stop in the middle of a line. In the other the recovery and removal rows are gone,
# which leaves the asynchronous group of that corner without a path.
PATH_GROUPS_BAD_DIR := $(CHECKS_DIR)/path_groups_bad
PATH_GROUPS_BAD_RUN := $(PATH_GROUPS_RUNS)/conv_partition
PATH_GROUPS_BAD_ROWS := timing/func/slow_1p08V_125C/sta.tsv
path_groups_copy = rm -rf $(PATH_GROUPS_BAD_DIR)/$(1); mkdir -p $(PATH_GROUPS_BAD_DIR)/$(1); \
    cp -rs $(abspath $(PATH_GROUPS_BAD_RUN)/timing $(PATH_GROUPS_BAD_RUN)/layout) $(PATH_GROUPS_BAD_DIR)/$(1)/; \
    rm $(PATH_GROUPS_BAD_DIR)/$(1)/$(PATH_GROUPS_BAD_ROWS)
path_groups_rejects = status=$$?; grep -E '^(pass|FAIL)' $(1); \
    if [ $$status -ne 0 ] && grep -qE '^FAIL path groups: .*($(2))' $(1); then echo "bad input rejected: $(3)"; \
    else echo "FAIL bad input not rejected: $(3)"; exit 1; fi

path_groups_bad:
	$(call path_groups_copy,cut)
	head -c $$(( $$(stat -c %s $(PATH_GROUPS_BAD_RUN)/$(PATH_GROUPS_BAD_ROWS)) / 2 )) $(PATH_GROUPS_BAD_RUN)/$(PATH_GROUPS_BAD_ROWS) \
	    > $(PATH_GROUPS_BAD_DIR)/cut/$(PATH_GROUPS_BAD_ROWS)
	$(call path_groups_run,$(PATH_GROUPS_BAD_DIR)/cut,conv_partition,$(PATH_GROUPS_BAD_DIR)/cut.log); \
	    $(call path_groups_rejects,$(PATH_GROUPS_BAD_DIR)/cut.log,line cut off|has no end row,rows cut off in the middle)
	$(call path_groups_copy,no_recovery)
	grep -vP '^slack\t(max|min)\t(recovery|removal)\t' $(PATH_GROUPS_BAD_RUN)/$(PATH_GROUPS_BAD_ROWS) \
	    > $(PATH_GROUPS_BAD_DIR)/no_recovery/$(PATH_GROUPS_BAD_ROWS)
	! cmp -s $(PATH_GROUPS_BAD_RUN)/$(PATH_GROUPS_BAD_ROWS) $(PATH_GROUPS_BAD_DIR)/no_recovery/$(PATH_GROUPS_BAD_ROWS)
	$(call path_groups_run,$(PATH_GROUPS_BAD_DIR)/no_recovery,conv_partition,$(PATH_GROUPS_BAD_DIR)/no_recovery.log); \
	    $(call path_groups_rejects,$(PATH_GROUPS_BAD_DIR)/no_recovery.log,no path in .*asynchronous,rows without recovery and removal)

# LAYOUT CHECKS
# The flow's own target runs on each bad input, in the folder of that input, so that the level's
# build folder keeps the logs of its real checks. The target must end with an error and print every
# failure line named after the log, which a crash does not.
layout_check = $(MAKE) --no-print-directory LEVEL=$(1) FLOW_BUILD=$(2) $(3) > $(2)/make.log 2>&1; status=$$?
layout_rejects = grep -E '^(pass|FAIL)' $(1) | head -20; missing=0; \
    for line in $(2); do grep -q "^FAIL .*$$line" $(1) || missing=1; done; \
    if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "bad input rejected: $(3)"; \
    else echo "FAIL bad input not rejected: $(3)"; exit 1; fi

# RESERVED TRACKS IN THE GDS
# A Metal5 wire along one reserved track, added to a copy of the partition's GDS.
RESERVED_BAD_DIR := $(CHECKS_DIR)/reserved_gds_bad

reserved_gds_bad: $(PARTITION_BUILD)/final.gds
	mkdir -p $(RESERVED_BAD_DIR)
	$(KLAYOUT) -r tests/add_reserved_wire.py -rd gds_file=$< -rd out_file=$(RESERVED_BAD_DIR)/wired.gds
	$(call layout_check,conv_partition,$(RESERVED_BAD_DIR),MEASURE_GDS=$(RESERVED_BAD_DIR)/wired.gds measure_reserved_gds); \
	    $(call layout_rejects,$(RESERVED_BAD_DIR)/measure_reserved_gds.log,'shapes on reserved',wire on a reserved track)

# FLOORPLAN
# A copy of the placed partition with three faults: a scan flop moved against its neighbour, the
# netlist area grown by a tenth after the outline was fixed, and the band of copy 1 one row deeper
# into the strip below it. The -o option keeps make from building the copy again from earlier stages.
FLOORPLAN_BAD_DIR := $(CHECKS_DIR)/check_floorplan_bad

check_floorplan_bad: $(PARTITION_BUILD)/6_place.odb
	mkdir -p $(FLOORPLAN_BAD_DIR)
	STAGE_DB=$< BAD_DB=$(FLOORPLAN_BAD_DIR)/6_place.odb $(LAYOUT) tests/floorplan_faults.tcl > $(FLOORPLAN_BAD_DIR)/faults.log 2>&1 \
	    || { tail -5 $(FLOORPLAN_BAD_DIR)/faults.log; exit 1; }
	$(call layout_check,conv_partition,$(FLOORPLAN_BAD_DIR),-o $(FLOORPLAN_BAD_DIR)/6_place.odb check_floorplan); \
	    $(call layout_rejects,$(FLOORPLAN_BAD_DIR)/check_floorplan.log,'closer than one site' 'utilization' 'strip between copy 0 and copy 1',three floorplan faults)

# DISAGREEMENT LOG PLACE
# A register of the log of set 2 outside its compares is moved into the middle of the band of set
# 1, in a copy of the placed top for the floorplan check and in a copy of the routed top for the
# set check.
LOGS_BAD_DIR := $(CHECKS_DIR)/check_logs_bad

check_logs_bad: $(ENGINE_BUILD)/6_place.odb $(ENGINE_BUILD)/$(ROUTED_STAGE).odb
	mkdir -p $(LOGS_BAD_DIR)
	for stage in 6_place $(ROUTED_STAGE); do \
	    STAGE_DB=$(ENGINE_BUILD)/$$stage.odb BAD_DB=$(LOGS_BAD_DIR)/$$stage.odb LOG=u_vote_log2 BAND=set1 $(LAYOUT) tests/move_log_core.tcl \
	        > $(LOGS_BAD_DIR)/move_$$stage.log 2>&1 || { tail -5 $(LOGS_BAD_DIR)/move_$$stage.log; exit 1; }; \
	    grep '^moved' $(LOGS_BAD_DIR)/move_$$stage.log; \
	done
	$(call layout_check,conv_engine,$(LOGS_BAD_DIR),-o $(LOGS_BAD_DIR)/6_place.odb check_floorplan); \
	    $(call layout_rejects,$(LOGS_BAD_DIR)/check_floorplan.log,'log of set 2: .* of region log2 lies outside its box' 'from band set1. under the separation',log core in the band of set 1 (placed))
	$(call layout_check,conv_engine,$(LOGS_BAD_DIR),-o $(LOGS_BAD_DIR)/$(ROUTED_STAGE).odb check_sets_routed); \
	    $(call layout_rejects,$(LOGS_BAD_DIR)/check_sets_routed.log,'log of set 2: .* of region log2 lies outside it',log core in the band of set 1 (routed))

# PADDING ON THE FINAL LAYOUT
# A copy of the routed partition's DEF with one scan flop moved against its neighbour.
PADDING_BAD_DIR := $(CHECKS_DIR)/measure_padding_bad

measure_padding_bad: $(PARTITION_BUILD)/final.def
	mkdir -p $(PADDING_BAD_DIR)
	LEVEL=conv_partition BUILD_DIR=$(PADDING_BAD_DIR) DEF=$< BAD_DEF=$(PADDING_BAD_DIR)/final.def $(LAYOUT) tests/padding_fault.tcl \
	    > $(PADDING_BAD_DIR)/fault.log 2>&1 || { tail -5 $(PADDING_BAD_DIR)/fault.log; exit 1; }
	$(call layout_check,conv_partition,$(PADDING_BAD_DIR),-o $(PADDING_BAD_DIR)/final.def MEASURE_DEF=$(PADDING_BAD_DIR)/final.def measure_padding); \
	    $(call layout_rejects,$(PADDING_BAD_DIR)/measure_padding.log,'padding',scan flop against its neighbour)

# CELLS BY CLASS
# A copy of the routed partition's DEF in which one fanout buffer takes a name that no step of the
# flow gives, and a copy of its synthesized netlist in which one gate is named anew, so that the
# layout's gate no longer matches it.
CELLS_BAD_DIR := $(CHECKS_DIR)/measure_cells_bad

measure_cells_bad: $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/synth.v
	mkdir -p $(CELLS_BAD_DIR)
	name=$$(awk '$$1 == "-" && $$2 ~ /^fanout[0-9]+$$/ {print $$2; exit}' $<); \
	    sed -E "s/(^|[^[:alnum:]_/])$$name([^[:alnum:]_]|$$)/\1spare_$$name\2/g" $< > $(CELLS_BAD_DIR)/renamed.def
	! cmp -s $< $(CELLS_BAD_DIR)/renamed.def
	$(call layout_check,conv_partition,$(CELLS_BAD_DIR),MEASURE_DEF=$(CELLS_BAD_DIR)/renamed.def MEASURE_NETLIST=$(PARTITION_BUILD)/synth.v measure_cells); \
	    $(call layout_rejects,$(CELLS_BAD_DIR)/measure_cells.log,'fit no class',added buffer with a name of no flow step)
	cp $< $(CELLS_BAD_DIR)/layout.def
	awk '!renamed && $$1 == "sg13g2_nand2_1" {$$2 = "spare" $$2; renamed = 1} {print}' $(PARTITION_BUILD)/synth.v > $(CELLS_BAD_DIR)/renamed.v
	! cmp -s $(PARTITION_BUILD)/synth.v $(CELLS_BAD_DIR)/renamed.v
	$(call layout_check,conv_partition,$(CELLS_BAD_DIR),MEASURE_DEF=$(CELLS_BAD_DIR)/layout.def MEASURE_NETLIST=$(CELLS_BAD_DIR)/renamed.v measure_cells); \
	    $(call layout_rejects,$(CELLS_BAD_DIR)/measure_cells.log,'fit no class',netlist with a gate of another name)

# VOTER AND SET DRIVERS
# In a copy of the placed partition, copy 0 reads one register of copy 2 where it read copy 1, and
# that register of copy 1 joins the region of copy 0.
SETS_BAD_DIR := $(CHECKS_DIR)/check_sets_bad

check_sets_bad: $(PARTITION_BUILD)/6_place.odb
	mkdir -p $(SETS_BAD_DIR)
	STAGE_DB=$< BAD_DB=$(SETS_BAD_DIR)/6_place.odb $(LAYOUT) tests/voter_faults.tcl > $(SETS_BAD_DIR)/faults.log 2>&1 \
	    || { tail -5 $(SETS_BAD_DIR)/faults.log; exit 1; }
	$(call layout_check,conv_partition,$(SETS_BAD_DIR),-o $(SETS_BAD_DIR)/6_place.odb check_sets); \
	    $(call layout_rejects,$(SETS_BAD_DIR)/check_sets.log,'copy 0 votes' 'voted registers lie outside',two voter faults)

# The set pins exist only at the top. In a copy of the placed top, one command pin of set 1 on
# u_part0 is joined to the net of set 0.
SETS_TOP_BAD_DIR := $(CHECKS_DIR)/check_sets_top_bad

check_sets_top_bad: $(ENGINE_BUILD)/6_place.odb
	mkdir -p $(SETS_TOP_BAD_DIR)
	STAGE_DB=$< BAD_DB=$(SETS_TOP_BAD_DIR)/6_place.odb $(LAYOUT) tests/cross_set_pin.tcl > $(SETS_TOP_BAD_DIR)/faults.log 2>&1 \
	    || { tail -5 $(SETS_TOP_BAD_DIR)/faults.log; exit 1; }
	$(call layout_check,conv_engine,$(SETS_TOP_BAD_DIR),-o $(SETS_TOP_BAD_DIR)/6_place.odb check_sets); \
	    $(call layout_rejects,$(SETS_TOP_BAD_DIR)/check_sets.log,'of set 1 comes from' 'distinct drivers',set 1 pin driven from set 0)

# ONE CLOCK GATE FOR TWO COPIES OR SETS
# In copies of a level's placed and routed layouts, one register behind the result gate of copy 1,
# or behind the broadcast word gate of set 1 at the top, takes its clock from the same gate of copy
# or set 0. The set check must name that gate on both layouts, and the floorplan check on the placed
# one. In the partition, the enable logic of copy 0's gate then serves a register of copy 1 too.
gate_move = STAGE_DB=$(2)/$(1).odb BAD_DB=$(3)/$(1).odb GATE='$(4)' PEER='$(5)' $(LAYOUT) tests/gate_two_sets.tcl \
    > $(3)/move_$(1).log 2>&1 || { tail -5 $(3)/move_$(1).log; exit 1; }; grep '^moved' $(3)/move_$(1).log

# Arguments: name suffix, level, build folder, gate of copy or set 0, the same gate of copy or set 1,
# the fault, and further failure lines of the set check.
define gate_bad
check_sets_gate$(1)_bad: $(3)/6_place.odb $(3)/$$(ROUTED_STAGE).odb
	mkdir -p $(CHECKS_DIR)/check_sets_gate$(1)_bad
	$$(call gate_move,6_place,$(3),$(CHECKS_DIR)/check_sets_gate$(1)_bad,$(4),$(5))
	$$(call gate_move,$$(ROUTED_STAGE),$(3),$(CHECKS_DIR)/check_sets_gate$(1)_bad,$(4),$(5))
	$$(call layout_check,$(2),$(CHECKS_DIR)/check_sets_gate$(1)_bad,-o $(CHECKS_DIR)/check_sets_gate$(1)_bad/6_place.odb check_sets); \
	    $$(call layout_rejects,$(CHECKS_DIR)/check_sets_gate$(1)_bad/check_sets.log,'clock gate $(4) clocks registers of two' $(7),$(6) (placed))
	$$(call layout_check,$(2),$(CHECKS_DIR)/check_sets_gate$(1)_bad,-o $(CHECKS_DIR)/check_sets_gate$(1)_bad/$$(ROUTED_STAGE).odb check_sets_routed); \
	    $$(call layout_rejects,$(CHECKS_DIR)/check_sets_gate$(1)_bad/check_sets_routed.log,'clock gate $(4) clocks registers of two' $(7),$(6) (routed))

check_floorplan_gate$(1)_bad: $(3)/6_place.odb
	mkdir -p $(CHECKS_DIR)/check_floorplan_gate$(1)_bad
	$$(call gate_move,6_place,$(3),$(CHECKS_DIR)/check_floorplan_gate$(1)_bad,$(4),$(5))
	$$(call layout_check,$(2),$(CHECKS_DIR)/check_floorplan_gate$(1)_bad,-o $(CHECKS_DIR)/check_floorplan_gate$(1)_bad/6_place.odb check_floorplan); \
	    $$(call layout_rejects,$(CHECKS_DIR)/check_floorplan_gate$(1)_bad/check_floorplan.log,'clock gate $(4) clocks registers of two',$(6))
endef
$(eval $(call gate_bad,,conv_partition,$(PARTITION_BUILD),u_copy0/u_result_gate.u_cell,u_copy1/u_result_gate.u_cell,result gate of copy 0 clocking a register of copy 1,'enable logic combine two copies'))
$(eval $(call gate_bad,_top,conv_engine,$(ENGINE_BUILD),u_broadcast0/u_word_gate.u_cell,u_broadcast1/u_word_gate.u_cell,word gate of set 0 clocking a register of set 1))

# In a copy of the placed top, the load gate of sequencer 1 takes the enable of sequencer 0's.
ENABLE_TOP_BAD_DIR := $(CHECKS_DIR)/check_sets_gate_top_bad/enable
ENABLE_TOP_BAD_GATES := GATE=u_broadcast0/u_word_gate.u_cell PEER=u_broadcast1/u_word_gate.u_cell

check_sets_gate_top_bad: check_sets_gate_enable_top_bad
check_sets_gate_enable_top_bad: $(ENGINE_BUILD)/6_place.odb
	mkdir -p $(ENABLE_TOP_BAD_DIR)
	STAGE_DB=$< BAD_DB=$(ENABLE_TOP_BAD_DIR)/6_place.odb $(ENABLE_TOP_BAD_GATES) $(LAYOUT) tests/shared_gate_enable.tcl \
	    > $(ENABLE_TOP_BAD_DIR)/enable.log 2>&1 || { tail -5 $(ENABLE_TOP_BAD_DIR)/enable.log; exit 1; }
	grep 'takes the enable' $(ENABLE_TOP_BAD_DIR)/enable.log
	$(call layout_check,conv_engine,$(ENABLE_TOP_BAD_DIR),-o $(ENABLE_TOP_BAD_DIR)/6_place.odb check_sets); \
	    $(call layout_rejects,$(ENABLE_TOP_BAD_DIR)/check_sets.log,'clock gate u_broadcast1/u_word_gate.u_cell of set 1 has .* cells of set 0 in its enable',enable of broadcast set 0 on the word gate of set 1)

# The read gate of copy 1 with its test input tied low, in a copy of the placed partition.
GATE_TEST_BAD_DIR := $(CHECKS_DIR)/check_sets_gate_bad/test_input
GATE_TEST_BAD_GATE := u_copy1/u_read_gate.u_cell

check_sets_gate_bad: check_sets_gate_test_bad
check_sets_gate_test_bad: $(PARTITION_BUILD)/6_place.odb
	mkdir -p $(GATE_TEST_BAD_DIR)
	STAGE_DB=$< BAD_DB=$(GATE_TEST_BAD_DIR)/6_place.odb GATE='$(GATE_TEST_BAD_GATE)' $(LAYOUT) tests/open_gate_test_input.tcl \
	    > $(GATE_TEST_BAD_DIR)/tie.log 2>&1 || { tail -5 $(GATE_TEST_BAD_DIR)/tie.log; exit 1; }
	$(call layout_check,conv_partition,$(GATE_TEST_BAD_DIR),-o $(GATE_TEST_BAD_DIR)/6_place.odb check_sets); \
	    $(call layout_rejects,$(GATE_TEST_BAD_DIR)/check_sets.log,'clock gate $(GATE_TEST_BAD_GATE) takes its test input from .*tielo',gate test input tied low)

# CLOCK TREE
# The root buffer and one leaf buffer of the partition's tree become delay cells in a copy of the
# final layout, with their nets routed again. The first delays every sink, the second only the
# flops of one leaf.
CLOCK_BAD_DIR := $(CHECKS_DIR)/measure_clock_bad

measure_clock_bad: $(PARTITION_BUILD)/final.def
	mkdir -p $(CLOCK_BAD_DIR)
	LEVEL=conv_partition BUILD_DIR=$(CLOCK_BAD_DIR) DEF=$< BAD_DEF=$(CLOCK_BAD_DIR)/delayed.def \
	    DELAY_CELLS='clkbuf_0_core_clk clkbuf_leaf_0_core_clk' DELAY_MASTER=sg13g2_dlygate4sd3_1 \
	    $(LAYOUT) tests/clock_delay_fault.tcl > $(CLOCK_BAD_DIR)/fault.log 2>&1 || { tail -5 $(CLOCK_BAD_DIR)/fault.log; exit 1; }
	grep '^clock delay:' $(CLOCK_BAD_DIR)/fault.log
	$(call layout_check,conv_partition,$(CLOCK_BAD_DIR),MEASURE_DEF=$(CLOCK_BAD_DIR)/delayed.def measure_clock); \
	    $(call layout_rejects,$(CLOCK_BAD_DIR)/measure_clock_slow.log,'insertion' 'skew',delay cells in the clock tree)

# CLOCK TRUNKS
# The first Metal4 segment of at least 20 um in the root net of the tree goes to Metal2, and in a
# second copy the root net loses its non-default rule.
TRUNKS_BAD_DIR := $(CHECKS_DIR)/measure_trunks_bad

measure_trunks_bad: $(PARTITION_BUILD)/final.def
	mkdir -p $(TRUNKS_BAD_DIR)
	awk -v net=clknet_0_core_clk -f tests/lower_trunk.awk $< > $(TRUNKS_BAD_DIR)/lowered.def
	$(call layout_check,conv_partition,$(TRUNKS_BAD_DIR),MEASURE_DEF=$(TRUNKS_BAD_DIR)/lowered.def measure_trunks); \
	    $(call layout_rejects,$(TRUNKS_BAD_DIR)/measure_trunks.log,'trunk wire on Metal1 to Metal3',trunk segment on Metal2)
	sed -e '/^    - clknet_0_core_clk /,/;/s/ + NONDEFAULTRULE clock_trunk//' $< > $(TRUNKS_BAD_DIR)/bare.def
	cmp -s $< $(TRUNKS_BAD_DIR)/bare.def && { echo "measure_trunks_bad: no rule removed"; exit 1; } || true
	$(call layout_check,conv_partition,$(TRUNKS_BAD_DIR),MEASURE_DEF=$(TRUNKS_BAD_DIR)/bare.def measure_trunks); \
	    $(call layout_rejects,$(TRUNKS_BAD_DIR)/measure_trunks.log,'trunk nets without the',root net without its rule)

# RESERVED TRACKS IN THE DEF
# One Metal5 signal wire moves onto the nearest reserved track.
RESERVED_DEF_BAD_DIR := $(CHECKS_DIR)/measure_reserved_bad

measure_reserved_bad: $(PARTITION_BUILD)/final.def
	mkdir -p $(RESERVED_DEF_BAD_DIR)
	awk -v period=1.68 -f tests/move_onto_reserved.awk $< > $(RESERVED_DEF_BAD_DIR)/moved.def
	$(call layout_check,conv_partition,$(RESERVED_DEF_BAD_DIR),MEASURE_DEF=$(RESERVED_DEF_BAD_DIR)/moved.def measure_reserved); \
	    $(call layout_rejects,$(RESERVED_DEF_BAD_DIR)/measure_reserved.log,'block shapes on reserved',signal wire on a reserved track)

# TOPMETAL2
TOP_METAL_BAD_DIR := $(CHECKS_DIR)/measure_top_metal_bad

measure_top_metal_bad: $(PARTITION_BUILD)/final.gds
	mkdir -p $(TOP_METAL_BAD_DIR)
	$(KLAYOUT) -r tests/add_top_metal.py -rd gds_file=$< -rd out_file=$(TOP_METAL_BAD_DIR)/top_metal.gds
	$(call layout_check,conv_partition,$(TOP_METAL_BAD_DIR),MEASURE_GDS=$(TOP_METAL_BAD_DIR)/top_metal.gds measure_top_metal); \
	    $(call layout_rejects,$(TOP_METAL_BAD_DIR)/measure_top_metal.log,'shapes on TopVia2',TopMetal2 box)

# SHARED VOTERS
# The top synthesized without its voters kept apart, where synthesis merges the three result FIFO
# voters into gates that serve every copy.
VOTERS_BAD_DIR := $(CHECKS_DIR)/check_sets_voters_bad

check_sets_voters_bad:
	mkdir -p $(VOTERS_BAD_DIR)
	$(MAKE) --no-print-directory LEVEL=conv_engine FLOW_BUILD=$(VOTERS_BAD_DIR) \
	    SYNTH_KEEP_conv_engine='layer_seq broadcast_set secded_72_64_decoder secded_30_24_decoder' $(VOTERS_BAD_DIR)/synth.v
	LEVEL=conv_engine BUILD_DIR=$(ENGINE_BUILD) CHECK_NETLIST=$(VOTERS_BAD_DIR)/synth.v $(LAYOUT) flow/check_sets.tcl \
	    > $(VOTERS_BAD_DIR)/check_sets.log 2>&1; status=$$?; \
	    $(call layout_rejects,$(VOTERS_BAD_DIR)/check_sets.log,'combine two result control copies',voters merged by synthesis)

# SHARED VOTE OF IRQ_EN BIT 5
# In a copy of the routed top, copies 1 and 2 of IRQ_EN bit 5 take the next state of copy 0 at
# their D pins, as release 1.1's one vote of the three copies left them.
ENABLE_BAD_DIR := $(CHECKS_DIR)/check_sets_enable_bad

check_sets_enable_bad: $(ENGINE_BUILD)/$(ROUTED_STAGE).odb
	mkdir -p $(ENABLE_BAD_DIR)
	STAGE_DB=$< BAD_DB=$(ENABLE_BAD_DIR)/$(ROUTED_STAGE).odb $(LAYOUT) tests/shared_enable_vote.tcl > $(ENABLE_BAD_DIR)/faults.log 2>&1 \
	    || { tail -5 $(ENABLE_BAD_DIR)/faults.log; exit 1; }
	grep '^copy' $(ENABLE_BAD_DIR)/faults.log
	$(call layout_check,conv_engine,$(ENABLE_BAD_DIR),-o $(ENABLE_BAD_DIR)/$(ROUTED_STAGE).odb check_sets_routed); \
	    $(call layout_rejects,$(ENABLE_BAD_DIR)/check_sets_routed.log,'IRQ_EN bit 5: 1 distinct voters' 'combine two IRQ_EN bit 5 copies',copies of IRQ_EN bit 5 on one vote)

# TOP CLOCK
# The buffer that drives u_part0's clock pin becomes a delay cell in a copy of the top's netlist,
# which delays one partition's trunk branch and the partitions' mean arrival.
CLOCK_TOP_BAD_DIR := $(CHECKS_DIR)/measure_clock_top_bad

measure_clock_top_bad: $(ENGINE_BUILD)/final.def
	mkdir -p $(CLOCK_TOP_BAD_DIR)
	cp $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.spef $(CLOCK_TOP_BAD_DIR)/
	python3 tests/delay_entry.py $(ENGINE_BUILD)/final.v $(CLOCK_TOP_BAD_DIR)/final.v u_part0
	! cmp -s $(ENGINE_BUILD)/final.v $(CLOCK_TOP_BAD_DIR)/final.v
	$(call layout_check,conv_engine,$(CLOCK_TOP_BAD_DIR),-o $(CLOCK_TOP_BAD_DIR)/final.def measure_clock); \
	    $(call layout_rejects,$(CLOCK_TOP_BAD_DIR)/measure_clock_slow.log,'trunk spread',delay cell ahead of one partition)

# HAND-OFF VIEWS
# Each check of the hand-off views runs on a bad copy of its input and must end with an error and
# its own failure line.
HANDOFF_BAD_DIR := $(CHECKS_DIR)/handoff_bad
handoff_rejects = status=$$?; grep -E '^(pass|FAIL)' $(1) | head -12; \
    if [ $$status -ne 0 ] && grep -q '^FAIL .*$(2)' $(1); then echo "bad input rejected: $(3)"; \
    else echo "FAIL bad input not rejected: $(3)"; exit 1; fi

handoff_bad: handoff_gds_bad gds_compare_bad handoff_lef_bad handoff_liberty_bad handoff_sdc_bad pin_table_bad handoff_manifest_bad

# One SRAM of the top loses its layout, as a reference left empty.
handoff_gds_bad: $(ENGINE_BUILD)/final.gds
	mkdir -p $(HANDOFF_BAD_DIR)
	$(KLAYOUT) -r tests/clear_cell.py -rd gds_file=$< -rd cell=$(lastword $(SRAMS_conv_engine)) -rd out_file=$(HANDOFF_BAD_DIR)/cleared.gds
	python3 scripts/handoff_gds.py $(HANDOFF_BAD_DIR)/cleared.gds $(HANDOFF_BAD_DIR)/cleared_copy.gds \
	    --report $(HANDOFF_BAD_DIR)/cleared_gds.rpt --top conv_engine --macros $(SRAMS_conv_engine) conv_partition \
	    --blocks conv_partition --map $(STREAM_MAP) > $(HANDOFF_BAD_DIR)/cleared_gds.log 2>&1; \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/cleared_gds.log,holds no layout,an SRAM without its layout)

# The partition's GDS with new header dates must compare equal, and a copy with one Metal2 polygon
# moved by 5 nm must not.
gds_compare_bad: $(PARTITION_BUILD)/final.gds
	mkdir -p $(HANDOFF_BAD_DIR)
	python3 tests/move_shape.py $< $(HANDOFF_BAD_DIR)/dated.gds --structure conv_partition --shift 0 --dates 2000,1,1,0,0,0
	python3 scripts/gds_compare.py $< $(HANDOFF_BAD_DIR)/dated.gds > $(HANDOFF_BAD_DIR)/dated_compare.log 2>&1 \
	    || { cat $(HANDOFF_BAD_DIR)/dated_compare.log; exit 1; }
	python3 tests/move_shape.py $< $(HANDOFF_BAD_DIR)/moved.gds --structure conv_partition
	python3 scripts/gds_compare.py $< $(HANDOFF_BAD_DIR)/moved.gds > $(HANDOFF_BAD_DIR)/moved_compare.log 2>&1; \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/moved_compare.log,beyond their header dates,a partition GDS with one Metal2 polygon moved)

# A Metal5 wire 0.15 um beside a reserved track, which leaves the track itself free but takes the
# spacing that a chip wire on it needs, and a TopMetal1 box between two straps, where the abstract
# has no obstruction. The router check then runs on the flow's own abstract, which blocks Metal5
# over the whole block.
handoff_abstract = python3 scripts/handoff_lef.py $(ENGINE_BUILD)/abstract/conv_engine.lef $(HANDOFF_BAD_DIR)/$(1).lef \
    --report $(HANDOFF_BAD_DIR)/$(1)_lef.rpt --gds $(HANDOFF_BAD_DIR)/$(1).gds --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
    --map $(STREAM_MAP) --commit bad --layer $(call kit_setting,set reserved_layer) \
    --period $(call kit_setting,set reserved_period) --strap-layer $(call kit_setting,set strap_layer) \
    > $(HANDOFF_BAD_DIR)/$(1)_lef.log 2>&1

handoff_lef_bad: $(ENGINE_BUILD)/final.gds $(ENGINE_BUILD)/abstract/conv_engine.lef
	mkdir -p $(HANDOFF_BAD_DIR)
	$(KLAYOUT) -r tests/add_wire_beside_track.py -rd gds_file=$< -rd out_file=$(HANDOFF_BAD_DIR)/beside.gds
	$(call handoff_abstract,beside); \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/beside_lef.log,block shapes within spacing,a wire beside a reserved track)
	$(KLAYOUT) -r tests/add_strap_layer_box.py -rd gds_file=$< -rd out_file=$(HANDOFF_BAD_DIR)/strap_layer.gds
	$(call handoff_abstract,strap_layer); \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/strap_layer_lef.log,outside the supply pins,a TopMetal1 box between straps)
	LEF=$(ENGINE_BUILD)/abstract/conv_engine.lef WORK_DIR=$(HANDOFF_BAD_DIR)/route_check $(OPENROAD) flow/check_abstract_route.tcl \
	    > $(HANDOFF_BAD_DIR)/route_check.log 2>&1; \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/route_check.log,breaks the rules,the flow's abstract with Metal5 blocked whole)

# The slow view with its latest-sink clock tree path taken out.
handoff_liberty_bad: $(HANDOFF)/conv_engine_slow.lib
	mkdir -p $(HANDOFF_BAD_DIR)
	sed -e 's/timing_type : max_clock_tree_path;/timing_type : combinational;/' $< > $(HANDOFF_BAD_DIR)/no_tree_path.lib
	! cmp -s $< $(HANDOFF_BAD_DIR)/no_tree_path.lib
	python3 scripts/check_liberty_clock.py $(HANDOFF_BAD_DIR)/no_tree_path.lib $(HANDOFF)/reports/conv_engine_insertion_slow.rpt \
	    > $(HANDOFF_BAD_DIR)/no_tree_path.log 2>&1; \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/no_tree_path.log,miss the flat insertion,a view without its latest clock tree path)

# The source constraints, which source sign-off's port budget procedures and use variables, and a
# hand-off copy that names a port the block lacks.
handoff_sdc_bad: $(HANDOFF)/conv_engine_func.sdc $(HANDOFF)/conv_engine.v $(HANDOFF)/conv_partition_slow.lib
	mkdir -p $(HANDOFF_BAD_DIR)
	SDC=constraints/conv_engine/func.sdc NETLIST=$(HANDOFF)/conv_engine.v LIBERTY='$(HANDOFF_CHECK_LIBS)' $(STA) flow/check_sdc.tcl \
	    > $(HANDOFF_BAD_DIR)/source_sdc.log 2>&1; \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/source_sdc.log,does not stand alone,constraints that source outside procedures)
	sed -e 's/get_ports {res_ready}/get_ports {res_ready_in}/' $< > $(HANDOFF_BAD_DIR)/renamed.sdc
	! cmp -s $< $(HANDOFF_BAD_DIR)/renamed.sdc
	SDC=$(HANDOFF_BAD_DIR)/renamed.sdc NETLIST=$(HANDOFF)/conv_engine.v LIBERTY='$(HANDOFF_CHECK_LIBS)' $(STA) flow/check_sdc.tcl \
	    > $(HANDOFF_BAD_DIR)/renamed_sdc.log 2>&1; \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/renamed_sdc.log,warnings or errors in a clean session,a port name the block lacks)

# A top pin moved to the opposite edge, and a partition pin moved along its own edge, which keeps
# the plan but no longer matches the table in the integration notes.
pin_table_bad: $(foreach level,$(HANDOFF_LEVELS),build/flow/$(level)/final.def build/flow/$(level)/pin_plan.txt)
	mkdir -p $(HANDOFF_BAD_DIR)
	python3 tests/move_pin.py $(ENGINE_BUILD)/final.def $(HANDOFF_BAD_DIR)/across.def across
	python3 scripts/pin_table.py $(HANDOFF_BAD_DIR)/across.def --plan $(ENGINE_BUILD)/pin_plan.txt --level conv_engine \
	    --write $(HANDOFF_BAD_DIR)/across.rst > $(HANDOFF_BAD_DIR)/across.log 2>&1; \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/across.log,planned on the,a top pin on the wrong edge)
	python3 tests/move_pin.py $(PARTITION_BUILD)/final.def $(HANDOFF_BAD_DIR)/along.def along
	python3 scripts/pin_table.py $(HANDOFF_BAD_DIR)/along.def --plan $(PARTITION_BUILD)/pin_plan.txt --level conv_partition \
	    --check doc/integration.rst > $(HANDOFF_BAD_DIR)/along.log 2>&1; \
	    $(call handoff_rejects,$(HANDOFF_BAD_DIR)/along.log,differs from,a partition pin moved along its edge)

# Manifests of an empty folder with the release's levels, checked against the record and a pending
# list of their own. The one with both levels at PASS must pass. The same claim fails beside a
# pending list that holds a row of the top, a manifest that calls an OPEN top signed off fails, and
# so does one that names another release than the one checked.
MANIFEST_BAD_DIR := $(HANDOFF_BAD_DIR)/manifest
MANIFEST_BAD_RELEASE := $(HANDOFF_RELEASE)
bad_manifest = python3 scripts/handoff_manifest.py $(MANIFEST_BAD_DIR)/views --commit bad --release $(MANIFEST_BAD_RELEASE) \
    --builds conv_engine=build/flow/conv_engine conv_partition=build/flow/conv_partition \
    --configurations conv_engine=conv_engine conv_partition=conv_partition \
    --verdicts $(1) --output $(MANIFEST_BAD_DIR)/$(2).rst
bad_manifest_check = python3 scripts/check_manifest.py $(MANIFEST_BAD_DIR)/$(1).rst --release $(MANIFEST_BAD_RELEASE) \
    --pending $(2) --record runs/signoff.csv --levels $(HANDOFF_LEVELS) > $(MANIFEST_BAD_DIR)/$(1).log 2>&1

handoff_manifest_bad:
	rm -rf $(MANIFEST_BAD_DIR)
	mkdir -p $(MANIFEST_BAD_DIR)/views
	grep -v '^#' signoff/pending > $(MANIFEST_BAD_DIR)/pending_none; \
	    if [ -s $(MANIFEST_BAD_DIR)/pending_none ]; then echo "FAIL the pending list holds rows, so the true claim cannot be built"; exit 1; fi
	cp signoff/pending $(MANIFEST_BAD_DIR)/pending_top
	echo "conv_engine:drc  an open row of the top, written only for this bad input" >> $(MANIFEST_BAD_DIR)/pending_top
	$(call bad_manifest,conv_partition=PASS conv_engine=PASS,true_claim)
	$(call bad_manifest_check,true_claim,signoff/pending) || { cat $(MANIFEST_BAD_DIR)/true_claim.log; exit 1; }
	cp $(MANIFEST_BAD_DIR)/true_claim.rst $(MANIFEST_BAD_DIR)/pass_claim.rst
	$(call bad_manifest_check,pass_claim,$(MANIFEST_BAD_DIR)/pending_top); \
	    $(call handoff_rejects,$(MANIFEST_BAD_DIR)/pass_claim.log,pending list holds,SIGNOFF PASS claimed beside an open row of the top)
	$(call bad_manifest,conv_partition=PASS conv_engine=OPEN,open_claim)
	$(call bad_manifest_check,open_claim,$(MANIFEST_BAD_DIR)/pending_top) || { cat $(MANIFEST_BAD_DIR)/open_claim.log; exit 1; }
	sed -e 's/SIGNOFF OPEN, not signed off/SIGNOFF OPEN, signed off/' $(MANIFEST_BAD_DIR)/open_claim.rst > $(MANIFEST_BAD_DIR)/called.rst
	! cmp -s $(MANIFEST_BAD_DIR)/open_claim.rst $(MANIFEST_BAD_DIR)/called.rst
	$(call bad_manifest_check,called,$(MANIFEST_BAD_DIR)/pending_top); \
	    $(call handoff_rejects,$(MANIFEST_BAD_DIR)/called.log,is called signed off,an OPEN top called signed off)
	sed -e 's/^The views are those of release $(MANIFEST_BAD_RELEASE)\./The views are those of release 1.3./' \
	    $(MANIFEST_BAD_DIR)/true_claim.rst > $(MANIFEST_BAD_DIR)/other_release.rst
	! cmp -s $(MANIFEST_BAD_DIR)/true_claim.rst $(MANIFEST_BAD_DIR)/other_release.rst
	$(call bad_manifest_check,other_release,signoff/pending); \
	    $(call handoff_rejects,$(MANIFEST_BAD_DIR)/other_release.log,names release 1.3,a manifest of another release)

# RELEASE EQUIVALENCE
# Copies of the RTL, each with one term taken out of a clock gate's enable, are synthesized in build
# folders of their own and proved against release 2.0's RTL. Each must end as not equivalent
# (status 1). No answer, a pass or a failed synthesis fails the bad input. Arguments: name, level,
# RTL file that the script under tests/ edits, and what the copy lacks.
EQUIVALENCE_BAD_DIR := $(CHECKS_DIR)/equivalence_release_bad

define equivalence_bad
equivalence_release_bad_$(1):
	rm -rf $(EQUIVALENCE_BAD_DIR)/$(1)
	mkdir -p $(EQUIVALENCE_BAD_DIR)/$(1)
	sed -f tests/$(1)_gate_without_compare.sed $(3) > $(EQUIVALENCE_BAD_DIR)/$(1)/$(notdir $(3))
	! cmp -s $(3) $(EQUIVALENCE_BAD_DIR)/$(1)/$(notdir $(3))
	$$(MAKE) --no-print-directory LEVEL=$(2) FLOW_BUILD=$(EQUIVALENCE_BAD_DIR)/$(1)/flow \
	    RTL_FILES='$$(patsubst $(3),$(EQUIVALENCE_BAD_DIR)/$(1)/$(notdir $(3)),$$(call design_files,$(2)))' \
	    synth equivalence_release; \
	    status=$$$$(cat $(EQUIVALENCE_BAD_DIR)/$(1)/flow/equivalence_release.status 2>/dev/null || echo none); \
	    if [ "$$$$status" = 1 ]; then echo "bad input rejected: $(4)"; \
	    else echo "FAIL bad input not rejected: $(4) (status $$$$status)"; exit 1; fi
endef
$(eval $(call equivalence_bad,result,conv_partition,rtl/mac_copy.sv,result gate enable without the result compare))
$(eval $(call equivalence_bad,control,conv_partition,rtl/mac_copy.sv,configuration gate enable without the input compare))

equivalence_release_bad: equivalence_release_bad_result equivalence_release_bad_control

# RELEASED PARTITION
# The partition built here against another build of it, such as that of a release's own checkout:
# netlist and final DEF byte for byte, and the GDS apart from its header dates, since releases up to
# 1.3 wrote the date of the run there. RELEASE_BUILD is the other build folder or its partition folder.
RELEASE_BUILD ?=
RELEASE_PARTITION = $(if $(wildcard $(RELEASE_BUILD)/flow/conv_partition),$(RELEASE_BUILD)/flow/conv_partition,$(RELEASE_BUILD))

partition_unchanged: $(PARTITION_BUILD)/synth.v $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/final.gds
	@if [ -z "$(RELEASE_BUILD)" ]; then echo "FAIL partition_unchanged: no RELEASE_BUILD given"; exit 1; fi
	failed=0; \
	for file in synth.v final.def; do \
	  if cmp $(PARTITION_BUILD)/$$file $(RELEASE_PARTITION)/$$file; then echo "pass $$file the same byte for byte"; \
	  else echo "FAIL $$file differs from $(RELEASE_PARTITION)/$$file"; failed=1; fi; \
	done; \
	python3 scripts/gds_compare.py $(PARTITION_BUILD)/final.gds $(RELEASE_PARTITION)/final.gds || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL partition_unchanged: the partition differs from $(RELEASE_PARTITION)"; exit 1; fi; \
	echo "pass partition_unchanged: the partition is that of $(RELEASE_PARTITION)"
