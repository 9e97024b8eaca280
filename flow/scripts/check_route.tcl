# Routed design against the flow's checks, in one mode at one corner
#
# Writes one line per item to CHECK_REPORT: the check and item as sign-off
# names them, the figure, and ok or fail. With CHECK_LAYOUT not empty it also holds
# the macros, supplies, wiring and router markers to their rules.

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set results $::env(FLOW_RESULTS)
set lines {}
proc item {check name figure passed} {
    lappend ::lines [format "%-12s %-28s %12s %s" $check $name $figure [expr {$passed ? "ok" : "fail"}]]
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing on extracted wires
# The constraints are read after extraction, as sign-off does, because the
# port budgets count from the mean clock arrival that the wires give.
# The extraction reaches the timer only through a SPEF file.
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(FLOW_REPORTS)/check_${mode}_${corner}.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
item slack setup/$mode/$corner [format %.1f $setup] [expr {$setup >= 0}]
item slack hold/$mode/$corner [format %.1f $hold] [expr {$hold >= 0}]
set paths $::env(FLOW_REPORTS)/check_${mode}_${corner}_paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -digits 1 >> $paths

set unconstrained $::env(FLOW_REPORTS)/check_${mode}_${corner}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained
set count 0
set text [open $unconstrained]
foreach line [split [read $text] "\n"] {
    if {[regexp {^\s+\S+/\S+|^\s+\S+$} $line]} { incr count }
}
close $text
item constrained unconstrained/$mode/$corner $count [expr {$count == 0}]

if {$::env(CHECK_LAYOUT) ne ""} {
    # Macros inside the core, fixed, on the grid and apart
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
            ![$inst isFixed] || [$box xMin] % $grid || [$box yMin] % $grid} {
            puts "check: macro [$inst getName] out of the core, not fixed or off the grid"
            incr illegal
        }
        foreach other $macros {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                puts "check: macros [$inst getName] and [$other getName] overlap"
                incr illegal
            }
        }
        lappend macros $inst
    }
    item macros illegal $illegal [expr {$illegal == 0 && [llength $macros] == 20}]

    # Supplies
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supplies
            }
        }
    }
    foreach supply {VDD VSS} {
        if {[catch {check_power_grid -net $supply} message]} {
            puts "check: $supply grid: $message"
            incr open_supplies
        }
    }
    item grid unconnected $open_supplies [expr {$open_supplies == 0}]

    # Signal nets without wires
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    item routing unrouted $unrouted [expr {$unrouted == 0}]

    # SLVT share of the instances, fill and taps aside
    set instances 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![$master isBlock]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr instances
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set share [expr {100.0 * $slvt / $instances}]
    item vt slvt_pct [format %.1f $share] [expr {$share <= 32.0}]

    # Markers that the router left
    set markers 0
    set drc [open $::env(FLOW_REPORTS)/5_route_drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $drc
    item routing router_violations $markers [expr {$markers == 0}]
}

set out [open $::env(CHECK_REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
