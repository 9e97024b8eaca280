# Synthesis and layout tools, included by the top-level Makefile

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Synthesis at the slow corner
# LVT comes first, so its library gives the units (ps, fF). The macro views,
# in ns and pF, come last.
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeregfile_64x64.lib \
    $(LIB_DIR)/fakeram7_256x32.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

define synth_run
	SYNTH_TOP=$(DESIGN) \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_OUT_DIR=$(RESULTS) \
	SYNTH_REPORT_DIR=$(REPORTS) \
	nice $(SYNTH_EXE) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(LOGS)/1_synth.log || true
endef

# Layout runs the stock flow scripts with the layout tool in place of OpenROAD.
# The tool takes no repair settings from make variables: the routed-repair
# hooks set them by set_opt_config.
LAYOUT_VARS := OPENROAD_EXE=$(LAYOUT_EXE) CLOCK_TREE_HOOK=$(CURDIR)/tools/clock_balance.tcl \
    REPAIR_PRICE_HOOK=$(CURDIR)/tools/repair_price.tcl ROUTED_REPAIR_HOOK=$(CURDIR)/tools/routed_repair.tcl

# Routed repair of the kit-update ECO (eco/eco.tcl)
export ECO_REPAIR_HOOK := tools/eco_repair.tcl
export ECO_ROUTE_FINISH_HOOK := tools/eco_route_finish.tcl

# One-off layout scripts outside the stock flow: script, log, and threads if
# fewer than NUM_CORES
define layout_run
	nice $(LAYOUT_EXE) -threads $(if $(3),$(3),$(NUM_CORES)) -exit -no_splash $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(LAYOUT_EXE) -version
