# UNIT CELLS
# A second synthesis of the top keeps every unit apart, only to count the cells of each. The layout
# uses the flat one, whose total is a little lower, since it shares logic across unit borders.
UNIT_KEEP := ahb_port broadcast_set cam_port layer_seq line_buffers line_writer majority_voter pixel_fifo \
    reg_file register_handshake reset_control result_stream sync_2ff tile_loader weight_store \
    secded_72_64_decoder secded_30_24_decoder
UNIT_BUILD := build/flow/conv_engine/units

.PHONY: unit_cells
unit_cells: build/flow/conv_engine/synth.v
	mkdir -p $(UNIT_BUILD)
	SYNTH_KEEP='$(UNIT_KEEP)' SYNTH_BLOCKS='$(SYNTH_BLOCKS_conv_engine)' $(SYNTHESIS) tools/synth.tcl conv_engine $(UNIT_BUILD) \
	    constraints/conv_engine/func.sdc $(RTL_FILES) > $(UNIT_BUILD)/synth.log 2>&1 || { tail -20 $(UNIT_BUILD)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(UNIT_BUILD)/synth_cells.rpt conv_engine | tee $(UNIT_BUILD)/unit_cells.txt
