# WORKLOAD POWER TABLES
POWER_DIR := build/power
SIGNOFF_DIR ?= $(SIGNOFF_OUT)/$(LEVEL)
power_table_run = python3 scripts/power_table.py $(1) --level $(2) --out $(3)

.PHONY: power_table power_table_bad

power_table:
	$(call power_table_run,$(SIGNOFF_DIR),$(LEVEL),$(POWER_DIR)/$(LEVEL).txt)

# Two copies of the partition's run, made of links to its files. In one, instances.tsv has a line
# that is not a row of the table. In the other, the activity file is gone.
POWER_BAD_DIR := $(POWER_DIR)/bad
POWER_BAD_RUN ?= $(SIGNOFF_OUT)/conv_partition
POWER_BAD_FILES := report.json power/power.log power/instances.tsv activity/activity.tcl layout/final.v layout/final.def
power_table_copy = rm -rf $(POWER_BAD_DIR)/$(1); \
    $(foreach file,$(POWER_BAD_FILES),mkdir -p $(dir $(POWER_BAD_DIR)/$(1)/$(file)); \
    ln -s $(abspath $(POWER_BAD_RUN)/$(file)) $(POWER_BAD_DIR)/$(1)/$(file);)
power_table_rejects = status=$$?; grep -E '^(pass|FAIL)' $(1); \
    if [ $$status -ne 0 ] && grep -qE '^FAIL power table: .*$(2)' $(1); then echo "bad input rejected: $(3)"; \
    else echo "FAIL bad input not rejected: $(3)"; exit 1; fi

power_table_bad:
	$(call power_table_copy,unparsed)
	rm $(POWER_BAD_DIR)/unparsed/power/instances.tsv
	sed '1000a u_copy0/weight_q[0]$$_DFF_PN0_\tsg13g2_sdfrbpq_1\t0.0' $(POWER_BAD_RUN)/power/instances.tsv \
	    > $(POWER_BAD_DIR)/unparsed/power/instances.tsv
	$(call power_table_run,$(POWER_BAD_DIR)/unparsed,conv_partition,$(POWER_BAD_DIR)/unparsed.txt) > $(POWER_BAD_DIR)/unparsed.log 2>&1; \
	    $(call power_table_rejects,$(POWER_BAD_DIR)/unparsed.log,instances.tsv:1001: not parsed,row with three fields in instances.tsv)
	$(call power_table_copy,no_activity)
	rm $(POWER_BAD_DIR)/no_activity/activity/activity.tcl
	$(call power_table_run,$(POWER_BAD_DIR)/no_activity,conv_partition,$(POWER_BAD_DIR)/no_activity.txt) > $(POWER_BAD_DIR)/no_activity.log 2>&1; \
	    $(call power_table_rejects,$(POWER_BAD_DIR)/no_activity.log,activity.tcl: missing,no activity file)
