# Macro clock pins back on the register tree, then timing repair with port
# budgets that follow the tree

set block [ord::get_db_block]

# Leaf nets below a clock net: nets that reach register clock pins through
# buffers and an even number of inverters. Clock gates start a tree of their
# own and are not followed.
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set reaches_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inverted ^ [string match INV* $master]}]
                }
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
                set reaches_register 1
            }
        }
        if {$reaches_register && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Macro clock pins
# A macro clock pin loads 25 fF, as much as 40 flops, so a leaf net that took
# one on slowed its flops by up to 170 ps. Each macro gets a leaf buffer of its
# own instead, beside its clock pins and fed from the net that feeds the leaf
# buffer nearest to it, so that it is clocked with the flops around it.
set macro_master [[ord::get_db] findMaster $::env(CTS_MACRO_CELL)]
set macro_pins [dict create]
foreach {inst_name pin_name net_name} $::macro_clocks {
    dict lappend macro_pins $inst_name $pin_name $net_name
}
dict for {inst_name pins} $macro_pins {
    set inst [$block findInst $inst_name]
    lassign $pins pin_name net_name
    lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
    set net [$block findNet $net_name]
    set feed $net
    set best_distance -1
    foreach leaf [leaf_nets $net] {
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set feed [$input getNet]
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $macro_master "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"]
    set west [expr {[[$inst getBBox] xMin] - round(3.0 * [$block getDbUnitsPerMicron])}]
    $buffer setLocation $west [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set macro_net [odb::dbNet_create $block "[$buffer getName]_net"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    foreach {pin_name net_name} $pins {
        [$inst findITerm $pin_name] connect $macro_net
    }
    puts "cts: $inst_name clock pins on [$buffer getName], fed from [$feed getName]"
}
global_connect

# Leaf buffers of the table region
# The placer keeps the tree's buffers out of the ready-time table's region,
# so r07 hung the table's flops on leaf buffers at its edges, up to 70 um
# away, and clocked them up to 60 ps after the rest. Each leaf buffer or
# gate copy whose loads all belong to the region moves to the centre of its
# loads and joins the region's cells, where legalizing keeps it.
set table_group [$block findGroup rtt_region_cells]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clone)_} [$inst getName]] || [$inst isDoNotTouch]} continue
    set driver [driver_of_inst $inst]
    if {$driver eq "" || [$driver getNet] eq "NULL"} continue
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {![llength $loads]} continue
    set inside 1
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        if {[$load getGroup] eq "NULL" || [[$load getGroup] getName] ne [$table_group getName]} {
            set inside 0
            break
        }
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {!$inside} continue
    $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
    $table_group addInst $inst
    incr moved
}
detailed_placement
puts "cts: $moved leaf buffers and gate copies moved into the table region"

# Tree evening, where the layout tool has a step of its own for it
if {[info exists ::env(CLOCK_TREE_HOOK)] && $::env(CLOCK_TREE_HOOK) ne ""} {
    source $::env(CLOCK_TREE_HOOK)
}

# Timing repair
# The port budgets count from the mean clock arrival at the registers, which
# exists only now that the tree is built, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]
report_clock_skew -digits 1

# Repair keeps every cell where it stands, so that the registers stay by the
# leaves of the tree that was built for them.
repair_timing_helper -skip_cell_moves -skip_placing_again
detailed_placement
check_placement -verbose
