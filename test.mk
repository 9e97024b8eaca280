# The test command of the README: what CI runs on every landing
# Each step prints a PASS or FAIL line; the last line counts them. The
# function checks run beside the flow, which they don't share files with.

TEST_OUT := build/test
TEST_STEPS := function flow floorplan early equivalence

.PHONY: test $(addprefix test-,$(TEST_STEPS))

test:
	@mkdir -p $(TEST_OUT)
	@rm -f $(TEST_OUT)/*.result
	@run_step() { \
	    if $(MAKE) --no-print-directory test-$$1 > $(TEST_OUT)/$$1.log 2>&1; then \
	        echo "PASS $$1" > $(TEST_OUT)/$$1.result; \
	    else \
	        echo "FAIL $$1 (see $(TEST_OUT)/$$1.log)" > $(TEST_OUT)/$$1.result; \
	    fi; \
	    cat $(TEST_OUT)/$$1.result; \
	}; \
	run_step function & \
	for step in $(filter-out function,$(TEST_STEPS)); do run_step $$step; done; \
	wait
	@for result in $(TEST_OUT)/*.result; do \
	    if grep -q '^FAIL' $$result; then tail -25 $(TEST_OUT)/$$(basename $$result .result).log; fi; \
	done
	@passed=$$(cat $(TEST_OUT)/*.result | grep -c '^PASS' || true); \
	    failed=$$(cat $(TEST_OUT)/*.result | grep -c '^FAIL' || true); \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Lock, design, bench, coverage (the RTL is frozen) and mutants by the sign-off command
test-function:
	signoff run -j $(NUM_CORES) signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(TEST_OUT)/signoff_function

# The flow at full size through detailed routing, held to its checks
test-flow:
	$(MAKE) --no-print-directory ci-flow

# Floorplan and scan targets of the placed design
test-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# Constraints and taps of the placed design
test-early:
	signoff run -j $(NUM_CORES) signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def --out $(TEST_OUT)/signoff_early

# The last netlist of the flow against the RTL
test-equivalence:
	$(MAKE) --no-print-directory equivalence
