# Design checks of the newest layout: equivalence, scan shift, Vt mix and banned cells

CHECKS_BUILD ?= build/checks
CHECK_LAYOUT := $(CHECKS_BUILD)/layout
CHECK_SELFTEST := $(CHECKS_BUILD)/selftest

# Kit views
CHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CHECK_LIBS := $(foreach vt,LVT RVT SLVT, \
    $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(CHECK_LIB_DIR)/fakeregfile_64x64.lib \
    $(CHECK_LIB_DIR)/fakeram7_256x32.lib
CHECK_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CHECK_LEF_ARGS := $(addprefix --lef ,$(CHECK_LEFS))
CHECK_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CHECK_MACRO_MODELS := models/fakeregfile_64x64.v models/fakeram7_256x32.v

# Limits
EQUIVALENCE_BUDGET_S := 1200
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
SLVT_CELLS := *_ASAP7_75t_SL
SLVT_LIMIT := 32
BANNED_CELLS := $(foreach vt,R L SL,BUFx2_ASAP7_75t_$(vt) HB1xp67_ASAP7_75t_$(vt) INVxp33_ASAP7_75t_$(vt)) \
    SDFH*_ASAP7_75t_SL SDFL*_ASAP7_75t_SL
BANNED_DEF ?= $(CHECK_LAYOUT)/layout.def

include tools/checks.mk

CHECK_VT_ARGS := --pattern '$(SLVT_CELLS)' $(foreach cell,$(PHYSICAL_CELLS),--physical '$(cell)') --limit $(SLVT_LIMIT)
CHECK_BANNED_ARGS := $(foreach cell,$(BANNED_CELLS),--pattern '$(cell)')
check_source = $$(cat $(CHECK_LAYOUT)/name)
check_banned_source = $(if $(filter $(CHECK_LAYOUT)/layout.def,$(BANNED_DEF)),--source "DEF of $(check_source)")

# $(1) check name
snapshot_or_fail = $(check_snapshot) || { echo "FAIL $(1) the newest layout could not be written out"; exit 1; }

# A self-test passes when its check failed for the expected reason.
# $(1) check name, $(2) text of the expected failure, $(3) log of the check, $(4) what was broken
define expect_failure
@if grep -q '^PASS $(1) ' $(3) || ! grep '^FAIL $(1) ' $(3) | grep -qF "$(2)"; then \
    echo "FAIL selftest-$(1) the check did not fail on $(4):"; grep -E '^(PASS|FAIL) ' $(3) || tail -5 $(3); exit 1; \
fi
@echo "PASS selftest-$(1) on $(4): $$(grep -m1 '^FAIL $(1) ' $(3) | cut -c1-300)"
endef

.PHONY: checks equivalence scan-shift xcheck vt-mix banned-cells banned-cells-report \
    selftest selftest-equivalence selftest-scan-shift selftest-xcheck selftest-vt-mix selftest-banned-cells

checks: equivalence scan-shift xcheck vt-mix banned-cells-report

# Equivalence of the newest netlist with the RTL, through the synthesized one
# (11 minutes at 4 threads when the RTL or the synthesis changed, else about 1;
# each of the two proofs stops at 20)
equivalence:
	@$(call snapshot_or_fail,equivalence)
	@$(call check_equivalence,$(CHECK_LAYOUT)/netlist.v,$(CHECKS_BUILD)/equivalence,equivalence,$(check_source))

# Scan shift through all chains of the newest netlist (under a minute)
scan-shift:
	@$(call snapshot_or_fail,scan-shift)
	@$(call check_shift,$(CHECK_LAYOUT)/netlist.v,$(CHECKS_BUILD)/scan_shift,scan-shift,$(check_source))

# Four-state simulation of the RTL from reset: no control output unknown
# (about a minute)
xcheck:
	@mkdir -p $(CHECKS_BUILD)
	@if tools/xcheck.sh > $(CHECKS_BUILD)/xcheck.log 2>&1; then \
	    echo "PASS xcheck no control output unknown after reset in the four-state simulation of the RTL"; \
	else \
	    tail -8 $(CHECKS_BUILD)/xcheck.log; echo "FAIL xcheck a control output unknown after reset, or the simulation failed"; exit 1; \
	fi

# SLVT share of the newest layout (seconds)
vt-mix:
	@$(call snapshot_or_fail,vt-mix)
	@python3 scripts/cell_count.py vt-mix $(CHECK_LAYOUT)/layout.def $(CHECK_VT_ARGS) --source "DEF of $(check_source)"

# Banned cells of the kit update in BANNED_DEF, a DEF or a netlist (seconds).
# The ECO must leave none, and on the base design the count is only reported.
banned-cells:
	$(if $(filter $(CHECK_LAYOUT)/layout.def,$(BANNED_DEF)),@$(call snapshot_or_fail,banned-cells))
	@python3 scripts/cell_count.py banned-cells $(BANNED_DEF) $(CHECK_BANNED_ARGS) $(check_banned_source)

banned-cells-report:
	$(if $(filter $(CHECK_LAYOUT)/layout.def,$(BANNED_DEF)),@$(call snapshot_or_fail,banned-cells-report))
	@python3 scripts/cell_count.py banned-cells $(BANNED_DEF) $(CHECK_BANNED_ARGS) $(check_banned_source) --name banned-cells-report --report

# Self-tests
# Each runs its check on a copy of the real build with one fault put in by
# scripts/bad_inputs.py.
selftest: selftest-equivalence selftest-scan-shift selftest-xcheck selftest-vt-mix selftest-banned-cells

# One gate before an iss_valid register turned (about a minute). The check
# must name that register. A clk output is taken, because a turned gate in
# the APB block left the proof without an answer (s03), which fails the check
# but names nothing.
selftest-equivalence:
	@$(call snapshot_or_fail,selftest-equivalence)
	@mkdir -p $(CHECK_SELFTEST)
	@python3 scripts/bad_inputs.py gate $(CHECK_LAYOUT)/netlist.v $(CHECK_SELFTEST)/changed_gate.v \
	    --port iss_valid $(CHECK_LEF_ARGS) > $(CHECK_SELFTEST)/changed_gate.txt
	@($(call check_equivalence,$(CHECK_SELFTEST)/changed_gate.v,$(CHECK_SELFTEST)/equivalence,equivalence,changed_gate.v)) \
	    > $(CHECK_SELFTEST)/equivalence.log 2>&1 || true
	$(call expect_failure,equivalence,$$(sed -n 's/^register: //p' $(CHECK_SELFTEST)/changed_gate.txt),$(CHECK_SELFTEST)/equivalence.log,$$(head -1 $(CHECK_SELFTEST)/changed_gate.txt | cut -d' ' -f2-))

# One link of chain 3 tied low (under a minute)
selftest-scan-shift:
	@$(call snapshot_or_fail,selftest-scan-shift)
	@mkdir -p $(CHECK_SELFTEST)
	@python3 scripts/bad_inputs.py chain $(CHECK_LAYOUT)/netlist.v $(CHECK_SELFTEST)/broken_chain.v \
	    $(CHECK_LEF_ARGS) > $(CHECK_SELFTEST)/broken_chain.txt
	@($(call check_shift,$(CHECK_SELFTEST)/broken_chain.v,$(CHECK_SELFTEST)/scan_shift,scan-shift,broken_chain.v)) \
	    > $(CHECK_SELFTEST)/scan_shift.log 2>&1 || true
	@grep -q 'SHIFT FAIL' $(CHECK_SELFTEST)/scan_shift/sim.log \
	    || { echo "FAIL selftest-scan-shift the simulation did not see the broken link"; exit 1; }
	$(call expect_failure,scan-shift,chains are not whole,$(CHECK_SELFTEST)/scan_shift.log,$$(head -1 $(CHECK_SELFTEST)/broken_chain.txt | cut -d' ' -f2-))

# iss_valid taken through a flop without reset (about a minute)
selftest-xcheck:
	@mkdir -p $(CHECK_SELFTEST)
	@if tools/xcheck.sh --unreset-flop > $(CHECK_SELFTEST)/xcheck.log 2>&1; then \
	    echo "PASS selftest-xcheck on iss_valid through a flop without reset: $$(grep -m1 -i 'iss_valid' build/tb/xcheck_bad/sim.log | cut -c1-200)"; \
	else \
	    tail -8 $(CHECK_SELFTEST)/xcheck.log; echo "FAIL selftest-xcheck the check did not fail on iss_valid through a flop without reset"; exit 1; \
	fi

# Cells made SLVT up to 40% of the logic (seconds)
selftest-vt-mix:
	@$(call snapshot_or_fail,selftest-vt-mix)
	@mkdir -p $(CHECK_SELFTEST)
	@python3 scripts/bad_inputs.py slvt $(CHECK_LAYOUT)/layout.def $(CHECK_SELFTEST)/slvt_swapped.def \
	    > $(CHECK_SELFTEST)/slvt_swapped.txt
	@python3 scripts/cell_count.py vt-mix $(CHECK_SELFTEST)/slvt_swapped.def $(CHECK_VT_ARGS) \
	    > $(CHECK_SELFTEST)/vt_mix.log 2>&1 || true
	$(call expect_failure,vt-mix,SLVT,$(CHECK_SELFTEST)/vt_mix.log,$$(head -1 $(CHECK_SELFTEST)/slvt_swapped.txt | cut -d' ' -f2-))

# Banned cells replaced, then one BUFx2 (seconds). The clean copy must pass.
selftest-banned-cells:
	@$(call snapshot_or_fail,selftest-banned-cells)
	@mkdir -p $(CHECK_SELFTEST)
	@python3 scripts/bad_inputs.py banned $(CHECK_LAYOUT)/layout.def $(CHECK_SELFTEST)/banned_none.def \
	    $(CHECK_SELFTEST)/banned_one.def > $(CHECK_SELFTEST)/banned.txt
	@python3 scripts/cell_count.py banned-cells $(CHECK_SELFTEST)/banned_none.def $(CHECK_BANNED_ARGS) \
	    > $(CHECK_SELFTEST)/banned_none.log 2>&1 \
	    || { echo "FAIL selftest-banned-cells the copy without banned cells failed:"; cat $(CHECK_SELFTEST)/banned_none.log; exit 1; }
	@python3 scripts/cell_count.py banned-cells $(CHECK_SELFTEST)/banned_one.def $(CHECK_BANNED_ARGS) \
	    > $(CHECK_SELFTEST)/banned_one.log 2>&1 || true
	$(call expect_failure,banned-cells,banned-cells 1 banned instances,$(CHECK_SELFTEST)/banned_one.log,one BUFx2)
