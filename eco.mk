# RELEASE 1.1 SOURCES
# The released rtl/, tb/ and model/ stay as they are, so that release 1.0 still builds from them.
# The ECO's changes are patches applied to a copy of the three folders in build/eco1, which is made
# again when a released file or a patch changes. A patch must apply exactly: a hunk that fails, or
# that lands only with an offset or fuzz, stops the build, since the released files never change.
ECO1_DIR := build/eco1
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
ECO1_RELEASED := $(shell find rtl tb model -type f | sort)

.PHONY: eco1_sources eco1_bench
eco1_sources: $(ECO1_DIR)/patched

$(call stamped,$(ECO1_DIR)/patched,$(ECO1_RELEASED) $(ECO1_PATCHES) eco.mk)
$(ECO1_DIR)/patched:
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $@
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb model $(ECO1_DIR)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	        > $(ECO1_DIR)/patch.log 2>&1; status=$$?; cat $(ECO1_DIR)/patch.log; \
	    if [ $$status -ne 0 ] || grep -q '^Hunk' $(ECO1_DIR)/patch.log; then echo "FAIL $$patch"; exit 1; fi; \
	done
	touch $@

# A rule that reads a file of the copy makes the copy first.
$(ECO1_DIR)/rtl/%: $(ECO1_DIR)/patched ;
$(ECO1_DIR)/tb/%: $(ECO1_DIR)/patched ;
$(ECO1_DIR)/model/%: $(ECO1_DIR)/patched ;

# FUNCTION
eco1_bench: eco1_sources
	$(SIGNOFF) run signoff/conv_engine_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_conv_engine_eco1
