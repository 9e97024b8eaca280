# Cut budget of the array field, and congestion, from a global route of the
# placed design
#
# At north-south cuts through the field, the east-west signal wires (nets with
# pins on both sides, and route guides on horizontal layers that cross the cut)
# are held against 70% of the M6 tracks over the macros, half the M4 and M6
# tracks of the cell rows beside the field, and a quarter of their M2 tracks,
# of which the cells' own wiring and the rails take the rest.

read_db $::env(FLOW_RESULTS)/3_place.odb
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(FLOW_SDC_PATH)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
source flow/scripts/grt_setup.tcl
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(FLOW_REPORTS)/cut_congestion.rpt

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Field outline from the array macros
set field {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    if {$field eq ""} { set field [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $field x0 y0 x1 y1
    set field [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $field field_x0 field_y0 field_x1 field_y1

proc tracks {layer height} {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitchY]
    if {$pitch == 0} { set pitch [[[ord::get_db_tech] findLayer $layer] getPitch] }
    expr {$height / $pitch}
}
# Macro rows that a cut meets; the channel between them counts as cell rows.
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    dict set macro_rows [[$inst getBBox] yMin] [[$inst getBBox] dy]
}
set over_field [tcl::mathop::+ {*}[dict values $macro_rows]]
set rows [expr {[$core dy] - $over_field}]
set capacity [expr {0.7 * [tracks M6 $over_field] + 0.5 * ([tracks M4 $rows] + [tracks M6 $rows]) + 0.25 * [tracks M2 $rows]}]

# Cuts at every channel and macro middle, west to east
set cuts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    if {[$box yMin] != $field_y0} continue
    lappend cuts [expr {[$box xMin] - 4 * $dbu}] [expr {([$box xMin] + [$box xMax]) / 2}]
}
lappend cuts [expr {$field_x1 - $dbu / 2}]
set cuts [lsort -integer $cuts]

# Net spans from pin places
set spans {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {[llength $xs] > 1} {
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $net]
    }
}

set out [open $::env(FLOW_REPORTS)/cut_budget.txt w]
puts $out "# made by flow/scripts/cut_budget.tcl from 3_place.odb"
puts $out [format "field %.2f..%.2f x %.2f..%.2f um; capacity per cut %.0f wires (0.7 x %d M6 over macros + 0.5 x (%d M4 + %d M6) + 0.25 x %d M2 in %.1f um of rows)" \
    [expr {$field_x0 / double($dbu)}] [expr {$field_x1 / double($dbu)}] \
    [expr {$field_y0 / double($dbu)}] [expr {$field_y1 / double($dbu)}] \
    $capacity [tracks M6 $over_field] [tracks M4 $rows] [tracks M6 $rows] [tracks M2 $rows] [expr {$rows / double($dbu)}]]
puts $out [format "%10s %10s %12s %12s %12s %12s %8s" cut_um spanning routed_M4 routed_M6 routed_M2 routed_all use]
set worst 0.0
foreach cut $cuts {
    set spanning 0
    set routed [dict create M2 0 M4 0 M6 0]
    foreach span $spans {
        lassign $span low high net
        if {$low >= $cut || $high <= $cut} continue
        incr spanning
        set crossed {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            if {[dict exists $routed $layer] && [$box xMin] < $cut && [$box xMax] > $cut} {
                dict set crossed $layer 1
            }
        }
        foreach layer [dict keys $crossed] {
            dict incr routed $layer
        }
    }
    set total [expr {[dict get $routed M2] + [dict get $routed M4] + [dict get $routed M6]}]
    set use [expr {double(max($spanning, $total)) / $capacity}]
    set worst [expr {max($worst, $use)}]
    puts $out [format "%10.2f %10d %12d %12d %12d %12d %7.0f%%" [expr {$cut / double($dbu)}] $spanning \
        [dict get $routed M4] [dict get $routed M6] [dict get $routed M2] $total [expr {100 * $use}]]
}
puts $out [format "worst cut at %.0f%% of its budget" [expr {100 * $worst}]]
close $out
