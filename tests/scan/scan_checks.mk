# Scan chain checks

SCAN_CHECK_DEFS ?= $(LAYOUT_DIR)/6_detail_place.def $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def
SCAN_BREAK_DEF ?= $(LAYOUT_DIR)/final.def
SCAN_CHECK_DIR ?= $(BUILD)/scan_checks
SCAN_CHECK_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: scan-chains-check scan-chains-fails

# Check the chains of each DEF
# Every DEF is checked, and the target fails if any is missing or fails.
scan-chains-check:
	@mkdir -p $(SCAN_CHECK_DIR)
	@failed=0; \
	for def in $(SCAN_CHECK_DEFS); do \
	    report=$(SCAN_CHECK_DIR)/$$(echo $$def | tr / _).rpt; \
	    if [ ! -s $$def ]; then \
	        echo "FAIL  scan-chains-check: no $$def"; failed=$$((failed + 1)); continue; \
	    fi; \
	    python3 scripts/check_scan_chains.py $$def --lef $(SCAN_CHECK_LEFS) > $$report; \
	    status=$$?; cat $$report; \
	    if [ $$status -eq 0 ] && grep -qx 'scan chain check passed' $$report; then \
	        echo "PASS  scan-chains-check: $$def"; \
	    else \
	        echo "FAIL  scan-chains-check: $$def, exit $$status"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# Show the check failing on broken chains
# A copy of the DEF gets a crossing receiver moved to the end of its chain and a ring
# flop moved into a core chain. The check must name each fault and end with its count.
scan-chains-fails:
	@mkdir -p $(SCAN_CHECK_DIR)
	@test -s $(SCAN_BREAK_DEF) || { echo "FAIL  scan-chains-fails: no $(SCAN_BREAK_DEF)"; exit 1; }
	python3 tests/scan/break_scan_def.py $(SCAN_BREAK_DEF) $(SCAN_CHECK_DIR)/broken.def \
	    --lef $(SCAN_CHECK_LEFS) --expect $(SCAN_CHECK_DIR)/broken_expected.txt
	python3 scripts/check_scan_chains.py $(SCAN_CHECK_DIR)/broken.def --lef $(SCAN_CHECK_LEFS) \
	    > $(SCAN_CHECK_DIR)/broken.rpt; \
	status=$$?; cat $(SCAN_CHECK_DIR)/broken.rpt; \
	test $$status -eq 1 || { echo "FAIL  scan-chains-fails: the check ended with $$status, not 1"; exit 1; }
	@test $$(grep -c . $(SCAN_CHECK_DIR)/broken_expected.txt) -ge 4 || { echo "FAIL  scan-chains-fails: no expected lines"; exit 1; }
	@while read -r failure; do \
	    grep -Eq -- "$$failure" $(SCAN_CHECK_DIR)/broken.rpt || { echo "FAIL  scan-chains-fails: missing $$failure"; exit 1; }; \
	done < $(SCAN_CHECK_DIR)/broken_expected.txt
	@echo "PASS  scan-chains-fails: the check rejects a chain ending on a crossing receiver and a ring flop in a core chain"
