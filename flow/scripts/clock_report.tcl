# Insertion delay, skew and clock-pin slew of clk at one corner, in every mode
#
# Run once for each corner (CLOCK_CORNER slow, typical or fast) on the
# database in CLOCK_DB. Exits 1 when a limit is missed, and when the layout
# has no clock tree or no register of clk, so that a report that could not be
# made never passes.

set corner $::env(CLOCK_CORNER)
set report $::env(FLOW_REPORTS)/clock_$corner.txt
set insertion_limit 380.0
set skew_limit 60.0
# The clock-pin slew limit of sign-off holds at the typical corner.
set slew_limit [expr {$corner eq "typical" ? 60.0 : ""}]

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set out [open $report w]
puts $out "# made by flow/scripts/clock_report.tcl from [file tail $::env(CLOCK_DB)], corner $corner"
puts $out "# limits: insertion $insertion_limit ps, skew $skew_limit ps[expr {$slew_limit ne "" ? ", clock-pin slew $slew_limit ps" : ""}]"
puts $out [format "%-6s %9s %9s %9s %9s %7s  %s" mode sinks insertion earliest skew slew result]

set failed 0
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    if {$routed} {
        # The extraction reaches the timer only through a SPEF file.
        extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
        set spef $::env(FLOW_REPORTS)/clock_$corner.spef
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }

    # Arrival at each clock pin of a register or macro on clk, from its active edge
    set latest ""
    set earliest ""
    set slew 0.0
    set sinks 0
    set half [expr {[get_property [get_clocks clk] period] / 2.0}]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} continue
        if {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set arrival [expr {[get_property $pin arrival_max_fall] - $half}]
        } else {
            set arrival [get_property $pin arrival_max_rise]
        }
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        incr sinks
    }
    # A macro behind an inverting leaf (the predictor banks) acts on the falling edge.
    foreach pin [get_pins -hierarchical {*/clk */wclk */rclk}] {
        if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} continue
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[string match INV* [get_property $leaf ref_name]]} {
            set arrival [expr {[get_property $pin arrival_max_rise] - $half}]
        } else {
            set arrival [get_property $pin arrival_max_rise]
        }
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        incr sinks
    }

    set result ok
    if {$sinks == 0 || $latest == 0.0} {
        set result "no tree"
        set latest 0.0
        set earliest 0.0
    } else {
        set misses {}
        if {$latest > $insertion_limit} { lappend misses insertion }
        if {$latest - $earliest > $skew_limit} { lappend misses skew }
        if {$slew_limit ne "" && $slew > $slew_limit} { lappend misses slew }
        if {[llength $misses]} { set result "over: [join $misses {, }]" }
    }
    if {$result ne "ok"} { incr failed }
    puts $out [format "%-6s %9d %9.1f %9.1f %9.1f %7.1f  %s" $mode $sinks $latest $earliest \
        [expr {$latest - $earliest}] $slew $result]
}
close $out

set text [open $report]
puts [read $text]
close $text
if {$failed} {
    puts "clock: $failed of 2 modes miss a limit at corner $corner"
    exit 1
}
