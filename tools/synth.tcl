# Synthesis of cuatrix_iq with gatesyn, run by tools/tools.mk

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set report_dir $::env(SYNTH_REPORT_DIR)
file mkdir $out_dir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first library sets the units (ps, fF). The macro views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Register rules
# Every register of the RTL keeps its own flop, with its value rather than its
# complement, so that the equivalence and sign-off checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $report_dir/synth_results.txt
report_estimate > $report_dir/synth_estimate.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_checks.txt
write_netlist $out_dir/1_synth.v
