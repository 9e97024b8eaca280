# Layer resistance of the top grid and macro power, ahead of the drop analysis

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro power in W
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(MACRO_POWER_MW) $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(MACRO_POWER_MW) $master] * 1e-3}]
    }
}

# Bumps of each rail 50 um apart, a VDD and a VSS bump in turn
set_pdnsim_source_settings -bump_dx 25 -bump_dy 25 -bump_size 16 -bump_interval 2
