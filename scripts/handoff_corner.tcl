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

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_MODEL)
puts "handoff: $corner model and parasitics written, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Minimum period of each clock
# The model writer states a clock's minimum period at the largest transition
# that its pin allows (the libraries' 320 ps), and at such a ramp the half-cycle
# paths of the falling-edge banks lose tens of ps. The view takes the period of
# the register paths under sign-off's port drivers instead (handoff_period.py).
# A half-cycle path has half a period, so it needs the period less twice its
# slack. The open timer's report_clock_min_period leaves those paths out.
read_sdc $::env(HANDOFF_MODEL_SDC)/port_drivers.sdc
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

proc register_period {clock} {
    set period [get_property $clock period]
    set least ""
    foreach launch {rise fall} {
        foreach capture {rise fall} {
            set cycles [expr {$launch eq $capture ? 1.0 : 0.5}]
            foreach path [find_timing_paths -path_delay max -${launch}_from $clock -${capture}_to $clock] {
                set slack [get_property $path slack]
                if {![string is double -strict $slack] || abs($slack) > 1e20} continue
                set need [expr {$period - $slack / $cycles}]
                if {$least eq "" || $need > $least} { set least $need }
            }
        }
    }
    return $least
}

set periods [open $::env(HANDOFF_PERIODS) w]
puts $periods "time_unit [sta::unit_scale time]"
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    set least [register_period $clock]
    if {$least eq ""} continue
    puts $periods "$name [format %.3f $least]"
    puts "handoff: $corner register paths of $name need [format %.1f $least] ps"
}
close $periods
