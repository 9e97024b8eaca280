# Parasitics and timing model of one release at one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set design cuatrix_iq

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Wires, on the rules of the release's kit
# The extraction reaches the timer only through a SPEF file. ASAP7's rules
# have a single corner, so the three files of a release hold the same wires.
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set spef $out/${design}_$corner.spef
write_spef $spef
read_spef $spef

# Timing model
# The constraints come from a copy without set_driving_cell. The model would
# otherwise count the slow library's port driver into every arc (about 25 ps),
# and the parent would read hold at the boundary that much too optimistic.
set ::clock_tree_built 1
set here [pwd]
cd $::env(HANDOFF_MODEL_SDC)
read_sdc constraints/func.sdc
cd $here
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "handoff: $corner model and parasitics written, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
