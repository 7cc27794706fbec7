# ECO sources and tests

# Patched copy
# The late change and its tests are patches, applied in name order to a copy of the
# frozen sources, so that the frozen block still builds from rtl/ as it was signed off.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl sim tb tests model design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-source

$(STAMP_DIR)/eco_source.sum: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES))

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_source.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SRC)/design.json
