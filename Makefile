# Synthesis and layout of cuatrix_iq

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := cuatrix_iq
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES ?= 4

RESULTS := $(FLOW_BUILD)/results
REPORTS := $(FLOW_BUILD)/reports
LOGS := $(FLOW_BUILD)/logs
STAMPS := $(FLOW_BUILD)/stamps

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Cells the flow never uses: the platform's own list, and DFFHQx4, which has
# no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Layout may use SLVT cells too. The flow's check holds their share to the
# 32% that the design allows.
LAYOUT_DONT_USE := $(DONT_USE)

include tools/tools.mk

# For the one-off layout scripts
export FLOW_RESULTS := $(abspath $(RESULTS))
export FLOW_REPORTS := $(abspath $(REPORTS))
export FLOW_SDC_PATH := $(CURDIR)/$(FLOW_SDC)
export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_SLOW_LIBS := $(SYNTH_LIBS)
FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SYNTH_LIBS))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    FLOW_DIR=$(CURDIR)/flow \
    FLOW_SDC=$(CURDIR)/$(FLOW_SDC) \
    WORK_HOME=$(abspath $(FLOW_BUILD)) \
    RESULTS_DIR=$(abspath $(RESULTS)) \
    REPORTS_DIR=$(abspath $(REPORTS)) \
    LOG_DIR=$(abspath $(LOGS)) \
    OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
    $(LAYOUT_VARS)

.PHONY: all synth floorplan place cts grt route gds picture clock-report ci-flow clean \
    selftest-clock-report selftest-floorplan \
    check-floorplan cut-budget early tool-versions FORCE
all: place

# Stamps
# A stage starts from the database of the stage before and runs again only
# when the content of one of its inputs changes. Its stamp holds the hashes of
# those inputs and is rewritten only when one of them differs, so a file that
# is rewritten unchanged (a netlist from an edit of a comment) starts nothing.
# $(1) stage, $(2) input files, $(3) settings that count as inputs too
# $(4) targets that must be up to date before the hashes are taken
define stamp
$(STAMPS)/$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2) /dev/null; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.v $(SDC_FILES) flow/config.mk \
    flow/scripts/floorplan_setup.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl flow/scripts/macros.tcl \
    flow/scripts/tapcell.tcl flow/scripts/pdn.tcl
PLACE_INPUTS := $(STAMPS)/floorplan flow/config.mk flow/scripts/scan_stitch.tcl \
    flow/scripts/report_place.tcl
CTS_INPUTS := $(STAMPS)/place flow/config.mk $(SDC_FILES) flow/scripts/cts_setup.tcl tools/clock_balance.tcl tools/repair_price.tcl \
    flow/scripts/cts_done.tcl flow/scripts/scan_reorder.tcl
ROUTE_INPUTS := $(STAMPS)/cts flow/config.mk flow/scripts/grt_start.tcl flow/scripts/grt_setup.tcl flow/scripts/route_done.tcl \
    flow/scripts/vt_margin.tcl \
    tools/routed_repair.tcl
FINAL_INPUTS := $(STAMPS)/route flow/config.mk flow/scripts/final_setup.tcl

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(DESIGN) $(RTL_FILES) $(DONT_USE),))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_DONT_USE),$(RESULTS)/1_synth.v))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(LAYOUT_DONT_USE),$(RESULTS)/2_floorplan.odb))
$(eval $(call stamp,cts,$(CTS_INPUTS),$(LAYOUT_DONT_USE),$(RESULTS)/3_place.def))
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(LAYOUT_DONT_USE),$(RESULTS)/4_cts.odb))
$(eval $(call stamp,final,$(FINAL_INPUTS),$(LAYOUT_DONT_USE),$(RESULTS)/5_route.odb))

# Synthesis
synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(synth_run)
	python3 flow/scripts/count_cells.py $@ > $(REPORTS)/synth_units.txt
	cat $(REPORTS)/synth_units.txt

# Floorplan: pins, scan flops, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	cp $(RESULTS)/1_synth.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement, with the scan chains stitched after global placement
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(STAMPS)/place
	$(ORFS) do-place
	$(call layout_run,flow/scripts/report_place.tcl,$(LOGS)/3_report.log)
	cat $(REPORTS)/3_timing_summary.txt

# Clock tree, with timing repair at both corners behind it
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

# Global route with repair, detailed route, filler
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-route
	grep -E 'GRT-9038|GRT-9010|DRT-0199|Total wire length' $(LOGS)/5_1_grt.log $(LOGS)/5_2_route.log | tail -6 || true

# Final database, extraction, drop analysis and the merged GDS
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish
	$(ORFS) do-gds
	test -s $@

# Picture of the final layout
picture: $(REPORTS)/layout.png

$(REPORTS)/layout.png: $(RESULTS)/6_final.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	    nice openroad -threads 4 -exit -no_splash flow/scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }
	test -s $@

# Insertion delay, skew and clock-pin slew at each corner and mode
CLOCK_DB ?= $(RESULTS)/6_final.odb
clock-report:
	rm -f $(REPORTS)/clock_*.txt
	for corner in slow typical fast; do \
	    case $$corner in slow) libs="$(SYNTH_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" \
	        nice $(LAYOUT_EXE) -threads 2 -exit -no_splash flow/scripts/clock_report.tcl > $(LOGS)/clock_$$corner.log 2>&1 & \
	done; wait
	cat $(REPORTS)/clock_slow.txt $(REPORTS)/clock_typical.txt $(REPORTS)/clock_fast.txt
	! grep -q -E ' (over|no tree)' $(REPORTS)/clock_slow.txt $(REPORTS)/clock_typical.txt $(REPORTS)/clock_fast.txt

# Self-test of the clock report: one register of the clock tree's database
# clocked straight from the port must show as skew
CLOCK_SELFTEST := $(FLOW_BUILD)/selftest
selftest-clock-report: $(RESULTS)/4_cts.odb
	mkdir -p $(CLOCK_SELFTEST)
	CLOCK_DB=$(RESULTS)/4_cts.odb BAD_CLOCK_DB=$(CLOCK_SELFTEST)/port_clocked.odb \
	    $(call layout_run,tests/cases/bad_clock.tcl,$(CLOCK_SELFTEST)/bad_clock.log,2)
	CLOCK_DB=$(CLOCK_SELFTEST)/port_clocked.odb CLOCK_CORNER=slow CLOCK_LIBS="$(SYNTH_LIBS)" FLOW_REPORTS=$(abspath $(CLOCK_SELFTEST)) \
	    nice $(LAYOUT_EXE) -threads 2 -exit -no_splash flow/scripts/clock_report.tcl > $(CLOCK_SELFTEST)/clock_slow.log 2>&1 \
	    && { echo "FAIL selftest-clock-report the report passed a register clocked from the port"; exit 1; } || true
	grep -q 'over: .*skew' $(CLOCK_SELFTEST)/clock_slow.txt \
	    || { echo "FAIL selftest-clock-report no skew miss on a register clocked from the port"; cat $(CLOCK_SELFTEST)/clock_slow.txt; exit 1; }
	echo "PASS selftest-clock-report on $$(grep -o 'bad_clock: .*' $(CLOCK_SELFTEST)/bad_clock.log): $$(grep -m1 over $(CLOCK_SELFTEST)/clock_slow.txt)"

# Self-test of the floorplan check: the clock pin moved to the north edge
selftest-floorplan: $(RESULTS)/3_place.def
	mkdir -p $(CLOCK_SELFTEST)
	python3 scripts/bad_inputs.py pin $(RESULTS)/3_place.def $(CLOCK_SELFTEST)/moved_pin.def --port clk
	CHECK_DEF=$(CLOCK_SELFTEST)/moved_pin.def nice $(LAYOUT_EXE) -threads 2 -exit -no_splash scripts/check_floorplan.tcl \
	    > $(CLOCK_SELFTEST)/check_floorplan.log 2>&1 \
	    && { echo "FAIL selftest-floorplan the check passed a clock pin on the north edge"; exit 1; } || true
	grep -q '^MISS  port clk on the north edge' $(CLOCK_SELFTEST)/check_floorplan.log \
	    || { echo "FAIL selftest-floorplan the moved clock pin was not named"; tail -5 $(CLOCK_SELFTEST)/check_floorplan.log; exit 1; }
	echo "PASS selftest-floorplan on the clock pin moved to the north edge: $$(grep -m1 '^MISS  port clk' $(CLOCK_SELFTEST)/check_floorplan.log)"

# The flow at full size through detailed routing, held to its checks
# Each mode and corner is timed in a session of its own, on extracted wires.
ci-flow: $(RESULTS)/5_route.odb
	rm -f $(REPORTS)/check_*.txt
	for run in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    libs="$(SYNTH_LIBS)"; if [ $$corner = FF ]; then libs="$(FAST_LIBS)"; fi; \
	    layout=""; if [ $$run = func:SS ]; then layout=1; fi; \
	    CHECK_DB=$(RESULTS)/5_route.odb CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	    CHECK_REPORT=$(REPORTS)/check_$${mode}_$$corner.txt CHECK_LAYOUT=$$layout \
	        nice $(LAYOUT_EXE) -threads 2 -exit -no_splash flow/scripts/check_route.tcl \
	        > $(LOGS)/check_$${mode}_$$corner.log 2>&1 & \
	done; wait
	python3 flow/scripts/flow_checks.py --design $(DESIGN) --pending signoff/pending \
	    --logs $(LOGS)/check_func_SS.log $(LOGS)/check_func_FF.log $(LOGS)/check_shift_SS.log $(LOGS)/check_shift_FF.log \
	    --reports $(REPORTS)/check_func_SS.txt $(REPORTS)/check_func_FF.txt $(REPORTS)/check_shift_SS.txt $(REPORTS)/check_shift_FF.txt

# Own checks of the placed design
check-floorplan: $(RESULTS)/3_place.def
	CHECK_DEF=$(RESULTS)/3_place.def $(call layout_run,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	grep -E '^(ok|MISS|note|check_)' $(LOGS)/check_floorplan.log

cut-budget: $(RESULTS)/3_place.def flow/scripts/grt_setup.tcl
	$(call layout_run,flow/scripts/cut_budget.tcl,$(LOGS)/cut_budget.log)
	cat $(REPORTS)/cut_budget.txt

# Constraints and taps of the placed design, by the sign-off command
early: $(RESULTS)/3_place.def
	nice signoff run -j $(NUM_CORES) signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def --out $(FLOW_BUILD)/early

clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs \
	    $(FLOW_BUILD)/objects $(FLOW_BUILD)/stamps

FORCE:

tool-versions:
	@$(TOOL_VERSIONS)

# Own checks of the design and the test command
include checks.mk
include test.mk
include eco.mk

# Hand-off views of each release
include handoff.mk

# Sign-off: every result rebuilt from the checkout, then the sign-off command
# and the own checks, and after them the kit-update ECO with its own sign-off
# and checks. Its failures are the next work.
.PHONY: signoff
# The own checks and the ECO stage run beside the sign-off command, which
# reads only the flow's results, and any that fails fails the target once all
# are done. The ECO stage takes ECO_CORES threads so that the three together
# fit the machine, and -o keeps it from looking at the base flow's stamps,
# which the own checks read at the same time.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
OWN_CHECKS := clock-report checks check-floorplan selftest selftest-clock-report selftest-floorplan selftest-handoff
ECO_CORES ?= 4
signoff:
	$(MAKE) --no-print-directory gds picture
	@mkdir -p build/signoff
	rm -f build/signoff/own_checks.failed build/signoff/eco_stage.failed
	{ $(MAKE) --no-print-directory -k $(OWN_CHECKS) > build/signoff/own_checks.log 2>&1 \
	    || touch build/signoff/own_checks.failed; } & own=$$!; \
	    { $(MAKE) --no-print-directory eco NUM_CORES=$(ECO_CORES) -o $(ECO_START) > build/signoff/eco_stage.log 2>&1 \
	    || touch build/signoff/eco_stage.failed; } & eco_stage=$$!; \
	    status=0; nice signoff run -j $(NUM_CORES) signoff/$(DESIGN).toml -D flow=$(FLOW_BUILD) \
	        --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS) || status=$$?; \
	    wait $$own; \
	    grep -E '^(PASS|FAIL|ok|MISS|mode|func|shift) ' build/signoff/own_checks.log || true; \
	    if [ -e build/signoff/own_checks.failed ]; then echo "FAIL own checks: see build/signoff/own_checks.log"; status=1; fi; \
	    wait $$eco_stage; eco=0; \
	    grep '^eco: ' build/signoff/eco_stage.log || true; \
	    if [ -e build/signoff/eco_stage.failed ]; then eco=1; echo "FAIL ECO stage: see build/signoff/eco_stage.log"; tail -5 build/signoff/eco_stage.log; fi; \
	    if [ $$eco = 0 ]; then \
	        nice signoff run -j $(NUM_CORES) signoff/$(DESIGN)_eco.toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) \
	            --out build/signoff/$(DESIGN)_eco $(SIGNOFF_ARGS) || eco=$$?; \
	        $(MAKE) --no-print-directory -k eco-checks > build/signoff/eco_checks.log 2>&1 \
	            || { eco=1; echo "FAIL ECO own checks: see build/signoff/eco_checks.log"; }; \
	        grep -E '^(PASS|FAIL|ok|MISS|swap) ' build/signoff/eco_checks.log || true; \
	    fi; \
	    if [ $$status != 0 ]; then exit $$status; fi; \
	    exit $$eco
