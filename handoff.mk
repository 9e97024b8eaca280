# Hand-off views of each release, included by the top-level Makefile

HANDOFF ?= build/handoff
SIGNOFF_RECORDS ?= build/signoff
ECO_RESULTS ?= build/eco/results
ECO_KIT ?= build/eco/kit/asap7
HANDOFF_THREADS ?= 2

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

handoff_corners := SS TT FF
handoff_libs_SS := $(SYNTH_LIBS)
handoff_libs_TT := $(TYPICAL_LIBS)
handoff_libs_FF := $(FAST_LIBS)

# A corner's libraries as the kit in $(2) holds them. The kit update rewrites
# the libraries it bans cells from without compression.
handoff_kit_libs = $(foreach lib,$(handoff_libs_$(1)),$(firstword \
    $(wildcard $(2)/lib/NLDM/$(notdir $(lib)) $(2)/lib/NLDM/$(notdir $(lib:.gz=))) $(2)/lib/NLDM/$(notdir $(lib))))

# $(1) release, $(2) its results folder, $(3) the target that builds it, $(4) its kit,
# $(5) its sign-off limits
# The results are named by their absolute paths, so that make takes them as
# they are and never starts the flow to renew them.
define handoff_release
$(1)_out := $(HANDOFF)/$(1)
$(1)_work := $(HANDOFF)/work/$(1)
$(1)_results := $(abspath $(2))
$(1)_db := $$($(1)_results)/6_final.odb
$(1)_kit := $(4)
$(1)_views := $$($(1)_out)/$(DESIGN).gds $$($(1)_out)/$(DESIGN).lef \
    $$($(1)_out)/$(DESIGN).v $$($(1)_out)/$(DESIGN)_supplies.v \
    $$(foreach corner,$(handoff_corners),$$($(1)_out)/$(DESIGN)_$$(corner).lib $$($(1)_out)/$(DESIGN)_$$(corner).spef) \
    $$($(1)_out)/$(DESIGN)_func.sdc $$($(1)_out)/$(DESIGN)_shift.sdc \
    $$($(1)_out)/signoff.txt $$($(1)_out)/signoff_report.json

.PHONY: $(3) handoff-inputs-$(1)
$(3): $$($(1)_views)
	python3 scripts/handoff_check.py --limits $(5) $$($(1)_out)
	@grep -E '^(Verdict|Checks failed)' $$($(1)_out)/signoff.txt

# Every view needs the routed release and its sign-off record, so a missing
# one stops the target before any view is written.
handoff-inputs-$(1):
	@for file in $$($(1)_db) $$($(1)_results)/6_final.gds $(4)/rcx_patterns.rules $(SIGNOFF_RECORDS)/$(1)/report.json; do \
	    test -s $$$$file || { echo "handoff: $(1) is not ready, $$$$file is missing"; exit 1; }; \
	done

$$($(1)_out)/$(DESIGN).gds: $$(wildcard $$($(1)_results)/6_final.gds) | handoff-inputs-$(1)
	@mkdir -p $$(@D)
	cp $$($(1)_results)/6_final.gds $$@

$$($(1)_out)/$(DESIGN).lef $$($(1)_out)/$(DESIGN).v $$($(1)_out)/$(DESIGN)_supplies.v &: \
        $$(wildcard $$($(1)_db)) scripts/handoff_layout.tcl | handoff-inputs-$(1)
	@mkdir -p $$(@D) $$($(1)_work)
	HANDOFF_DB=$$($(1)_db) HANDOFF_OUT=$$($(1)_out) \
	    $$(call layout_run,scripts/handoff_layout.tcl,$$($(1)_work)/layout.log,$(HANDOFF_THREADS))
	grep '^handoff:' $$($(1)_work)/layout.log

# Constraints for the timing models, without the port driver, and the driver
# alone for the models' minimum period
$$($(1)_work)/model/constraints/func.sdc $$($(1)_work)/model/port_drivers.sdc &: $(SDC_FILES) | handoff-inputs-$(1)
	@mkdir -p $$(@D)
	for file in $(SDC_FILES); do sed '/^set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); done
	! grep -l set_driving_cell $$(@D)/*.sdc
	grep -h '^set_driving_cell' $(SDC_FILES) > $$($(1)_work)/model/port_drivers.sdc

$$(foreach corner,$(handoff_corners),$$(eval $$(call handoff_corner,$(1),$$(corner))))

$$($(1)_out)/$(DESIGN)_%.sdc: $$($(1)_out)/$(DESIGN)_SS.spef scripts/handoff_sdc.tcl $(SDC_FILES) | handoff-inputs-$(1)
	HANDOFF_MODE=$$* HANDOFF_DB=$$($(1)_db) HANDOFF_OUT=$$($(1)_out) HANDOFF_LIBS="$$(call handoff_kit_libs,SS,$(4))" \
	HANDOFF_SPEF=$$($(1)_out)/$(DESIGN)_SS.spef \
	    $$(call layout_run,scripts/handoff_sdc.tcl,$$($(1)_work)/sdc_$$*.log,$(HANDOFF_THREADS))
	grep '^handoff:' $$($(1)_work)/sdc_$$*.log

$$($(1)_out)/signoff.txt $$($(1)_out)/signoff_report.json &: \
        $$(wildcard $(SIGNOFF_RECORDS)/$(1)/report.json) scripts/handoff_record.py | handoff-inputs-$(1)
	@mkdir -p $$(@D)
	python3 scripts/handoff_record.py $(SIGNOFF_RECORDS)/$(1)/report.json $(1) $$($(1)_out)/signoff.txt
	cp $(SIGNOFF_RECORDS)/$(1)/report.json $$($(1)_out)/signoff_report.json
endef

# Each corner is written in a session of its own: with several corners
# loaded, the fast model takes the slow clock-to-output and hides hold misses
# at the parent.
# The model writer's view and the minimum periods that the session measured
# stay in the work folder, and handoff_period.py writes the view handed off.
# $(1) release, $(2) corner
define handoff_corner
$$($(1)_work)/$(DESIGN)_$(2).model.lib $$($(1)_work)/$(DESIGN)_$(2).periods $$($(1)_out)/$(DESIGN)_$(2).spef &: \
        $$(wildcard $$($(1)_db)) $$($(1)_work)/model/constraints/func.sdc $$($(1)_work)/model/port_drivers.sdc \
        scripts/handoff_corner.tcl | handoff-inputs-$(1)
	@mkdir -p $$($(1)_out) $$($(1)_work)
	HANDOFF_CORNER=$(2) HANDOFF_DB=$$($(1)_db) HANDOFF_OUT=$$($(1)_out) HANDOFF_LIBS="$$(call handoff_kit_libs,$(2),$$($(1)_kit))" \
	HANDOFF_RULES=$$($(1)_kit)/rcx_patterns.rules HANDOFF_MODEL_SDC=$$($(1)_work)/model \
	HANDOFF_MODEL=$$($(1)_work)/$(DESIGN)_$(2).model.lib HANDOFF_PERIODS=$$($(1)_work)/$(DESIGN)_$(2).periods \
	    $$(call layout_run,scripts/handoff_corner.tcl,$$($(1)_work)/corner_$(2).log,$(HANDOFF_THREADS))
	grep '^handoff:' $$($(1)_work)/corner_$(2).log

$$($(1)_out)/$(DESIGN)_$(2).lib: $$($(1)_work)/$(DESIGN)_$(2).model.lib $$($(1)_work)/$(DESIGN)_$(2).periods \
        scripts/handoff_period.py scripts/handoff_check.py
	python3 scripts/handoff_period.py $$< $$(word 2,$$^) $$@
endef

$(eval $(call handoff_release,$(DESIGN),$(RESULTS),handoff-base,$(PLATFORM_DIR),signoff/$(DESIGN).limits.toml))
$(eval $(call handoff_release,$(DESIGN)_eco,$(ECO_RESULTS),handoff-eco,$(ECO_KIT),signoff/$(DESIGN)_eco.limits.toml))

# Self-test of the hand-off check: a release whose SS model states a minimum
# period above the limits' clk period must fail it, and the same release with
# the period set by handoff_period.py must pass
.PHONY: selftest-handoff
selftest-handoff:
	python3 scripts/handoff_selftest.py --limits signoff/$(DESIGN).limits.toml $(HANDOFF)/selftest
