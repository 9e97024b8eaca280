# Constraints of one release in one mode, with the port budgets resolved
#
# The budgets count from the mean clock arrival at the registers, which needs
# the tree and its wires, so the written file names the register clock pin
# that stands for that arrival at SS.

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set design cuatrix_iq

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 3 $out/${design}_$mode.sdc
puts "handoff: $mode constraints written, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
