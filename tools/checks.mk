# Tool calls of the design checks, included by checks.mk

CHECK_LAYOUT_EXE ?= /usr/local/bin/laypnr

# The scripts print their own FAIL line and exit 1. Any other exit is a crash.
check_exit = || { status=$$?; [ $$status -eq 1 ] || echo "FAIL $(1) the check stopped with exit $$status"; exit 1; }

# Netlist and DEF of the newest layout, written by laypnr. The lock keeps two
# checks of one make call from writing them at once.
check_snapshot = mkdir -p $(CHECKS_BUILD) && flock $(CHECK_LAYOUT).lock env CHECK_LAYOUT_EXE=$(CHECK_LAYOUT_EXE) \
    bash tools/layout_snapshot.sh $(RESULTS) $(CHECK_LAYOUT) $(NUM_CORES)

# gatesyn's reference and two eqcheck jobs: $(1) netlist, $(2) work folder, $(3) check name,
# $(4) what the netlist was written from
check_equivalence = env RTL_FILES="$(RTL_FILES)" CHECK_LIBS="$(CHECK_LIBS)" \
    CHECK_PHYSICAL="$(PHYSICAL_CELLS)" CHECK_NAME=$(3) CHECK_INPUT_NAME="$(4)" CHECK_RTL_WORK=$(CHECKS_BUILD)/eqcheck_rtl CHECK_BUDGET_S=$(EQUIVALENCE_BUDGET_S) \
    NUM_CORES=$(NUM_CORES) bash tools/eqcheck.sh $(1) $(2) $(RESULTS) $(call check_exit,$(3))

# Poppy: $(1) netlist, $(2) work folder, $(3) check name, $(4) what the netlist was written from
check_shift = env CHECK_LEFS="$(CHECK_LEFS)" CHECK_CELL_MODELS=$(CHECK_CELL_MODELS) \
    CHECK_MACRO_MODELS="$(CHECK_MACRO_MODELS)" CHECK_NAME=$(3) CHECK_INPUT_NAME="$(4)" NUM_CORES=$(NUM_CORES) \
    bash tools/scan_shift.sh $(1) $(2) $(call check_exit,$(3))
