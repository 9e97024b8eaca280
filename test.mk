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

# The bench at 12 slots a row, outside the sign-off build: a copy of the top with SLOTS = 12,
# built and run here on two cores. Each run is named as test[,plusarg...].
SLOTS12_OUT := build/bench_slots12
SLOTS12_RUNS := workload latency chains deep_chains,full_promise rows,full_promise loads flush full holds wrap apb resets \
    random,seed=1 random,seed=2 random,seed=3 random,seed=4
SLOTS12_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SLOTS12_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

$(SLOTS12_OUT)/obj/sim: $(wildcard rtl/*.sv model/*.sv tb/*.sv models/*.v) design.json
	@mkdir -p $(SLOTS12_OUT)
	sed -E 's/(parameter int SLOTS = )[0-9]+/\112/' rtl/cuatrix_iq.sv > $(SLOTS12_OUT)/cuatrix_iq.sv
	grep -q 'parameter int SLOTS = 12' $(SLOTS12_OUT)/cuatrix_iq.sv
	@# The clock gate is a kit cell, modelled here by its function
	printf '%s\n' \
	    'module ICGx4_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	    '  logic enable;' \
	    '  always_latch if (!CLK) enable = ENA | SE;' \
	    '  assign GCLK = CLK & enable;' \
	    'endmodule' > $(SLOTS12_OUT)/kit_cells.sv
	nice verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module cuatrix_iq_tb \
	    --Mdir $(SLOTS12_OUT)/obj -o sim $(SLOTS12_OUT)/kit_cells.sv \
	    models/fakeregfile_64x64.v models/fakeram7_256x32.v \
	    $(filter-out rtl/cuatrix_iq.sv,$(SLOTS12_RTL)) $(SLOTS12_OUT)/cuatrix_iq.sv $(SLOTS12_BENCH) \
	    > $(SLOTS12_OUT)/build.log 2>&1 || { tail -20 $(SLOTS12_OUT)/build.log; exit 1; }

.PHONY: bench-slots12
bench-slots12: $(SLOTS12_OUT)/obj/sim
	@mkdir -p $(SLOTS12_OUT)/logs
	@printf '%s\n' $(SLOTS12_RUNS) | xargs -P 2 -I{} sh -c ' \
	    log=$(SLOTS12_OUT)/logs/$$(echo {} | tr , _).log; \
	    timeout 300 nice $(SLOTS12_OUT)/obj/sim +test=$$(echo {} | sed "s/,/ +/g") +slots=12 +period_ns=0.952 > $$log 2>&1; \
	    rc=$$?; \
	    if [ $$rc -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	        echo "PASS {}"; \
	    else \
	        echo "FAIL {} (exit $$rc, see $$log)"; grep -m 3 -e "%Error" $$log; \
	    fi' | tee $(SLOTS12_OUT)/summary.txt
	@passed=$$(grep -c '^PASS' $(SLOTS12_OUT)/summary.txt); \
	    echo "$$passed of $(words $(SLOTS12_RUNS)) runs passed at SLOTS = 12"; \
	    test $$passed -eq $(words $(SLOTS12_RUNS))

# The light-load rule of the interface where this release misses it, kept out of the
# sign-off bench. two_reader_rows runs with the model's full promise: two producers with a
# reader each, and a reader of each in the next group, where the allocator bumps one of the
# second readers at 6 slots a row. It prints its expected and observed cycles and passes at
# 12. mixed_chains_five and mixed_four_paths send three or four in-group paths from lane 0
# to lane 5 that only the predictor's answers tell apart, and fail at both slot counts while
# RT keeps the wrong two. alloc-rule drives the slot allocator alone with random traffic at every SLOTS from 6 to
# 16 and counts the ops bumped while their target row had a column free and unused. All
# fail while the misses stand.
.PHONY: bench-misses alloc-rule
bench-misses:
	@status=0; \
	RUNS="+test=two_reader_rows +full_promise +slots=6" JOBS=1 scripts/bench.sh || status=1; \
	SLOTS=12 RUNS="+test=two_reader_rows +full_promise" JOBS=1 scripts/bench.sh || status=1; \
	RUNS="+test=mixed_chains_five +full_promise +slots=6;+test=mixed_four_paths +full_promise +slots=6" JOBS=2 scripts/bench.sh || status=1; \
	SLOTS=12 RUNS="+test=mixed_chains_five +full_promise;+test=mixed_four_paths +full_promise" JOBS=2 scripts/bench.sh || status=1; \
	scripts/alloc_rule.sh || status=1; \
	exit $$status

alloc-rule:
	scripts/alloc_rule.sh
