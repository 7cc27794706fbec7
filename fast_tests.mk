# Mutants of the grade's token copies
#
# Each patch in tests/cases/fast_mutants breaks the token copies of one requantizer lane
# in a copy of the grade's sources. The output stage's unit bench, alone in that copy,
# must fail, run to its verdict and name a value that it read. It runs once on an intact
# copy first, where it must pass.

FAST_MUTANT_CASES := tests/cases/fast_mutants
FAST_MUTANTS := $(sort $(basename $(notdir $(wildcard $(FAST_MUTANT_CASES)/*.patch))))
FAST_MUTANT_DIR := $(FAST_TESTS)/mutants
FAST_MUTANT_BENCH := npu_output

# A copy that misses the reset is loaded again at the first edge after it, before any
# token uses it, so no output of the stage can show it (make fast-output-proofs). Only
# the bench's comparison of the copies with the token bits (case token_copies) catches
# these mutants. Every other mutant must also fail a case that checks the stage's outputs.
FAST_MUTANTS_HIDDEN := lane7_copies_keep_reset

.PHONY: fast-unit-mutants

fast-unit-mutants: $(FAST_SRC)/design.json
	@test -n "$(FAST_MUTANTS)" || { echo "FAIL  fast-unit-mutants: no patch in $(FAST_MUTANT_CASES)"; exit 1; }
	@test -f $(FAST_SRC)/tests/unit/$(FAST_MUTANT_BENCH)_tb.sv \
	    || { echo "FAIL  fast-unit-mutants: $(FAST_SRC) has no tests/unit/$(FAST_MUTANT_BENCH)_tb.sv"; exit 1; }
	@rm -rf $(FAST_MUTANT_DIR) && mkdir -p $(FAST_MUTANT_DIR)
	@for name in intact $(FAST_MUTANTS); do \
	    dir=$(abspath $(FAST_MUTANT_DIR))/$$name; \
	    mkdir -p $$dir && cp -r $(FAST_SRC) $$dir/src || exit 1; \
	    if [ $$name != intact ]; then \
	        patch -p1 --forward --no-backup-if-mismatch --quiet -d $$dir/src < $(FAST_MUTANT_CASES)/$$name.patch \
	            || { echo "FAIL  fast-unit-mutants: $$name.patch does not apply to the copy"; exit 1; }; \
	    fi; \
	    find $$dir/src/tests/unit -name '*_tb.sv' ! -name $(FAST_MUTANT_BENCH)_tb.sv -delete; \
	    echo "unit bench on $$name"; \
	    UNIT_BUILD=$$dir/unit bash $$dir/src/tests/run_units.sh > $$dir/unit.log 2>&1; \
	    echo $$? > $$dir/status; \
	    sed 's/^/    /' $$dir/unit.log; \
	    if [ $$name = intact ]; then \
	        [ "$$(cat $$dir/status)" = 0 ] && grep -qx 'PASS  $(FAST_MUTANT_BENCH)' $$dir/unit.log \
	            || { echo "FAIL  fast-unit-mutants: the bench fails on the intact copy, see $$dir/unit.log"; exit 1; }; \
	    fi; \
	done
	@survivors=""; caught=0; \
	for name in $(FAST_MUTANTS); do \
	    dir=$(FAST_MUTANT_DIR)/$$name; \
	    log=$$dir/unit/$(FAST_MUTANT_BENCH)_tb/run.log; \
	    values='^FAIL [a-z0-9_]+: .* reads [0-9a-f]+, expected [0-9a-f]+$$'; \
	    case " $(FAST_MUTANTS_HIDDEN) " in *" $$name "*) hidden=1 ;; *) hidden=0 ;; esac; \
	    failures=$$(grep -Ec "$$values" $$log 2>/dev/null); \
	    outputs=$$(grep -E "$$values" $$log 2>/dev/null | grep -vc '^FAIL token_copies:'); \
	    if [ "$$(cat $$dir/status)" = 0 ]; then \
	        echo "survived $$name: the unit bench passes"; survivors="$$survivors $$name"; \
	    elif ! grep -Eq '^FAIL $(FAST_MUTANT_BENCH), [0-9]+ errors$$' $$log 2>/dev/null; then \
	        echo "survived $$name: the bench did not run to its verdict, see $$dir/unit.log"; survivors="$$survivors $$name"; \
	    elif [ "$${failures:-0}" -eq 0 ]; then \
	        echo "survived $$name: no case failed on a value"; survivors="$$survivors $$name"; \
	    elif [ $$hidden = 0 ] && [ "$${outputs:-0}" -eq 0 ]; then \
	        echo "survived $$name: only token_copies failed, no output of the stage"; survivors="$$survivors $$name"; \
	    else \
	        echo "caught $$name by$$(grep -E "$$values" $$log | cut -d: -f1 | sed 's/^FAIL / /' | sort -u | tr -d '\n')"; \
	        grep -E "$$values" $$log | grep -v '^FAIL token_copies:' | sed -n '1,2s/^/    /p'; \
	        grep -E "$$values" $$log | grep '^FAIL token_copies:' | sed -n '1s/^/    /p'; \
	        caught=$$((caught + 1)); \
	    fi; \
	done; \
	if [ -n "$$survivors" ]; then \
	    echo "FAIL  fast-unit-mutants: not caught:$$survivors"; exit 1; \
	fi; \
	echo "PASS  fast-unit-mutants: $$caught mutants caught"

# Proof of the hidden mutant
# The intact and the lane 7 stage, side by side from the same inputs, give the same
# writes, tile ends and residual requests, and their lanes read the same operands
# wherever a token is. The lane 5 mutant must fail the same proof. Outside CI, as the
# proof takes about 10 minutes.
.PHONY: fast-output-proofs
fast-output-proofs: $(FAST_SRC)/design.json
	bash tests/mutants/fast_output_copies.sh $(FAST_SRC) $(FAST_TESTS)/proofs
