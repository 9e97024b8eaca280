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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Macro clock pins
# Each macro goes on the leaf net, below the net that it was on, whose driver
# stands nearest its clock pin, so that it is clocked with the flops around it.
foreach {inst_name pin_name net_name} $::macro_clocks {
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set net [$block findNet $net_name]
    set best $net
    set best_distance -1
    foreach leaf [leaf_nets $net] {
        set driver [driver_of $leaf]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
    puts "cts: $inst_name/$pin_name on [$best getName]"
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
