# Threshold voltage for setup margin on a routed design
#
# The kit-update ECO costs a class of paths 1 to 43 ps at SS (run s07), and
# it may only resize cells, so the margin for it has to stand in the base,
# and what the ECO still misses it can take from the threshold voltage, which
# is a change of size. The repairs stop where their price of area is reached
# and leave deep logic in RVT and LVT: in trial t13 the ECO missed setup by
# 10.8 ps on ROW's stamp arithmetic, whose worst base path held 250 ps of
# LVT cells. Here each logic cell on the worst paths to an end with less than
# the given setup slack at the given corner takes its SLVT twin, which has
# the same layout, so no cell moves and no wire changes. Registers, clock
# cells, clock gates, delay cells and hold buffers keep their threshold (the
# kit update bans SLVT scan flops), and a twin without a timing view at the
# corner is not taken (a banned cell). Rounds go on while they change cells,
# since a path that is made faster uncovers the next one to the same end.
#
# Used by flow/scripts/route_done.tcl ahead of the routed repair, which then
# mends hold where the faster cells take it, and by the kit-update ECO ahead
# of its repair. Both source it inside a procedure, so its settings are global.

set ::vt_margin_paths 20
set ::vt_margin_rounds 8

proc vt_margin_twin {master_name} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master_name -> base vt]} { return "" }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB|TAP|FILL|DECAP|TIE)} $base]} { return "" }
    set twin ${base}_ASAP7_75t_SL
    if {[llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
    return $twin
}

# One round: returns the number of ends under the slack and of cells changed
proc vt_margin_swap {corner slack_max} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped [dict create]
    set ends [dict create]
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
            -endpoint_path_count $::vt_margin_paths -slack_max $slack_max -sort_by_slack] {
        dict set ends [get_full_name [get_property $path endpoint]] 1
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $swapped $name]} continue
            if {[regexp {^(hold|clk|clkbuf|clkinv|clone)} $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set twin [vt_margin_twin [[$inst getMaster] getName]]
            if {$twin eq ""} continue
            set master [$db findMaster $twin]
            if {$master eq "NULL"} continue
            $inst swapMaster $master
            dict set swapped $name 1
        }
    }
    return [list [dict size $ends] [dict size $swapped]]
}

proc vt_margin_run {corner slack_max} {
    set total 0
    for {set round 1} {$round <= $::vt_margin_rounds} {incr round} {
        lassign [vt_margin_swap $corner $slack_max] ends changed
        puts "vt: round $round, $ends ends under $slack_max ps at $corner, $changed cells to SLVT"
        incr total $changed
        if {$changed == 0} break
    }
    puts "vt: $total cells to SLVT"
    return $total
}

# Extracted parasitics for every corner of the session
proc vt_margin_extract {rules spef corners} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
