# Repair of the last timing misses on the routed design

# The routed database before the repair is kept for comparison.
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# SLVT on the paths short of the setup margin that the kit update takes
source [file join [file dirname [info script]] vt_margin.tcl]
vt_margin_extract $::env(RCX_RULES) $::env(RESULTS_DIR)/5_2_route_vt.spef $::env(CORNERS)
vt_margin_run slow $::env(VT_MARGIN_SLACK)

# Delay cells for hold
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# The layout tool's own repair on extracted wires, where it has one
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
    source $::env(ROUTED_REPAIR_HOOK)
}
