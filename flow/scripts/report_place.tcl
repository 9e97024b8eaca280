# Placed design: DEF, and timing at the slow corner in the functional mode

read_db $::env(FLOW_RESULTS)/3_place.odb
write_def $::env(FLOW_RESULTS)/3_place.def

foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_REPORTS)/3_timing.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report

set summary $::env(FLOW_REPORTS)/3_timing_summary.txt
set out [open $summary w]
puts $out "# made by flow/scripts/report_place.tcl: functional mode, slow corner, placement parasitics"
puts $out "setup wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
puts $out "hold wns [format %.1f [sta::worst_slack -min]] ps, tns [format %.1f [sta::total_negative_slack -min]] ps"
close $out
report_checks -path_delay max -group_path_count 15 -format end -digits 1 >> $summary
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $summary

set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    incr area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set dbu [$block getDbUnitsPerMicron]
set out [open $summary a]
puts $out [format "cells %d (%.0f um2), SLVT %.1f%%" $cells [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $slvt / max($cells, 1)}]]
close $out
