# Abstract and netlists of one release

set out $::env(HANDOFF_OUT)
set design cuatrix_iq

read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Netlists
# The logical netlist leaves out the cells without logic (fill, taps, decaps),
# as the flow's final netlist does. The supply netlist keeps every instance.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match -nocase *DECAP* [$master getName]] || [string match -nocase *TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_supplies.v
puts "handoff: abstract and netlists written, [llength $physical] cell types without logic left out of $design.v"
