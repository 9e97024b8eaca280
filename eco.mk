# Kit-update ECO on the frozen routed database of the base flow

ECO_BUILD ?= build/eco
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_KIT := $(ECO_BUILD)/kit/asap7
ECO_START := $(RESULTS)/6_final.odb

# Updated kit
# The update writes the libraries that held banned cells without .gz.
ECO_LIB_DIR := $(ECO_KIT)/lib/NLDM
ECO_SLOW_LIBS := $(foreach lib,$(SYNTH_LIBS),$(ECO_LIB_DIR)/$(notdir $(if $(findstring _INVBUF_,$(lib)),$(lib:.gz=),$(lib))))
ECO_FAST_LIBS := $(subst _SS_,_FF_,$(ECO_SLOW_LIBS))
ECO_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    FLOW_DIR=$(CURDIR)/flow \
    FLOW_SDC=$(CURDIR)/$(FLOW_SDC) \
    PLATFORM_DIR=$(abspath $(ECO_KIT)) \
    WORK_HOME=$(abspath $(ECO_BUILD)) \
    RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
    REPORTS_DIR=$(abspath $(ECO_REPORTS)) \
    LOG_DIR=$(abspath $(ECO_LOGS)) \
    OBJECTS_DIR=$(abspath $(ECO_BUILD)/objects) \
    NUM_CORES=$(NUM_CORES) \
    $(LAYOUT_VARS)

.PHONY: eco eco-kit eco-checks eco-banned-cells eco-changes eco-frozen eco-clock-report eco-vt-mix \
    eco-floorplan selftest-eco-frozen selftest-eco-floorplan

eco: $(ECO_RESULTS)/6_final.gds

eco-kit: $(ECO_KIT)/config.mk

$(ECO_KIT)/config.mk: eco/kit_update.tcl
	mkdir -p $(ECO_LOGS)
	tclsh eco/kit_update.tcl $(PLATFORM_DIR) $(ECO_KIT) > $(ECO_LOGS)/kit_update.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/kit_update.log; exit 1; }

# The base database counts by its content: make signoff gives make -o for it,
# so a date would never start the ECO again on a new base (s13: the ECO of
# the run before was kept for a new base, and taken again by hand).
ECO_BASE_STAMP := $(ECO_BUILD)/stamps/base

$(ECO_BASE_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) $(RESULTS)/6_final.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: ECO base changed"; fi

# Swaps, repair and reroute of the changed nets (the base database must exist:
# make gds)
$(ECO_RESULTS)/6_final.odb: $(ECO_BASE_STAMP) $(ECO_KIT)/config.mk eco/eco.tcl $(ECO_REPAIR_HOOK) $(ECO_ROUTE_FINISH_HOOK) flow/scripts/grt_setup.tcl \
        flow/scripts/vt_margin.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_final.*
	ECO_PLATFORM_DIR=$(ECO_KIT) ECO_START_DB=$(ECO_START) ECO_SDC=$(RESULTS)/6_final.sdc \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
	ECO_DONT_USE="$(LAYOUT_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_ROUTE_SETUP=flow/scripts/grt_setup.tcl ECO_VT_MARGIN=flow/scripts/vt_margin.tcl \
	ECO_MIN_LAYER=M2 ECO_MIN_CLOCK_LAYER=M4 ECO_MAX_LAYER=M7 ECO_ROUTE_ITERATIONS=30 \
	ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5 ECO_RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
	    $(call layout_run,eco/eco.tcl,$(ECO_LOGS)/eco.log)
	grep '^eco: ' $(ECO_LOGS)/eco.log
	test -s $@

# GDS merge of the stock flow, on the updated kit
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }
	test -s $@

# Own checks of the ECO
eco-checks: eco-banned-cells eco-changes eco-frozen selftest-eco-frozen eco-clock-report eco-vt-mix eco-floorplan \
    selftest-eco-floorplan

eco-banned-cells:
	@$(MAKE) --no-print-directory banned-cells BANNED_DEF=$(ECO_RESULTS)/6_final.def

eco-changes:
	@python3 scripts/eco_check.py changes $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	    $(ECO_REPORTS)/changed_instances.txt $(CHECK_BANNED_ARGS)

eco-frozen:
	@python3 scripts/eco_check.py frozen $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def

# One array macro moved by a row must fail the check.
selftest-eco-frozen:
	@mkdir -p $(ECO_BUILD)/selftest
	@python3 scripts/eco_check.py move-macro $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/selftest/moved_macro.def \
	    > $(ECO_BUILD)/selftest/moved_macro.txt
	@python3 scripts/eco_check.py frozen $(RESULTS)/6_final.def $(ECO_BUILD)/selftest/moved_macro.def \
	    > $(ECO_BUILD)/selftest/frozen.log 2>&1 || true
	$(call expect_failure,eco-frozen,$$(sed -n 's/^macro: //p' $(ECO_BUILD)/selftest/moved_macro.txt),$(ECO_BUILD)/selftest/frozen.log,$$(head -1 $(ECO_BUILD)/selftest/moved_macro.txt))

# The base flow's clock report, Vt mix and floorplan check on the ECO layout
eco-clock-report:
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(ECO_BUILD) CLOCK_DB=$(ECO_RESULTS)/6_final.odb \
	    FLOW_PLATFORM_DIR=$(abspath $(ECO_KIT))

eco-vt-mix:
	@python3 scripts/cell_count.py vt-mix $(ECO_RESULTS)/6_final.def $(CHECK_VT_ARGS) --source "DEF of the ECO"

eco-floorplan:
	CHECK_DEF=$(ECO_RESULTS)/6_final.def $(call layout_run,scripts/check_floorplan.tcl,$(ECO_LOGS)/check_floorplan.log)
	grep -E '^(ok|MISS|note|check_)' $(ECO_LOGS)/check_floorplan.log

# One signal segment on M8 must fail the routing-layer part of the check.
selftest-eco-floorplan:
	@mkdir -p $(ECO_BUILD)/selftest
	python3 scripts/bad_inputs.py wire $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/selftest/high_wire.def
	CHECK_DEF=$(ECO_BUILD)/selftest/high_wire.def nice $(LAYOUT_EXE) -threads 2 -exit -no_splash scripts/check_floorplan.tcl \
	    > $(ECO_BUILD)/selftest/check_floorplan.log 2>&1 \
	    && { echo "FAIL selftest-eco-floorplan the check passed a signal wire on M8"; exit 1; } || true
	grep -q '^MISS  1 signal nets above M7' $(ECO_BUILD)/selftest/check_floorplan.log \
	    || { echo "FAIL selftest-eco-floorplan the wire on M8 was not found"; tail -5 $(ECO_BUILD)/selftest/check_floorplan.log; exit 1; }
	echo "PASS selftest-eco-floorplan on one signal segment moved to M8: $$(grep -m1 '^MISS  1 signal' $(ECO_BUILD)/selftest/check_floorplan.log)"
