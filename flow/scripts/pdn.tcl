# Power grid: M1/M2 rails, M5 straps over everything, M6 straps outside the
# array field, and an M8/M9 mesh with the block pins on M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Array field outline from the placed macros
set block [ord::get_db_block]
set field {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    if {$field eq ""} {
        set field [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $field x0 y0 x1 y1
        set field [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}

# Only M6 crosses the array field east-west, and its signal wires need every
# track there. A temporary M6 obstruction over the field keeps the M6 straps
# out of it. pdn_done.tcl removes it once the grid is built.
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 {*}$field

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 8.1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 bars across the full width, which the M5 straps cross.
define_pdn_grid -macro -name macros -cells {fakeregfile_64x64 fakeram7_256x32} -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M5}
