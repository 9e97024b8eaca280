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
proc hang_macro_clocks {want_inverted} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macro_master [[ord::get_db] findMaster $::env(CTS_MACRO_CELL)]
    set macro_inverter [[ord::get_db] findMaster $::env(CTS_MACRO_INV_CELL)]
    set macro_pins [dict create]
    foreach {inst_name pin_name net_name inverted} $::macro_clocks {
        if {$inverted != $want_inverted} continue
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
        set name [regsub -all {[^A-Za-z0-9]+} $inst_name _]
        if {$want_inverted} {
            set buffer [odb::dbInst_create $block $macro_inverter "clkinv_macro_$name"]
        } else {
            set buffer [odb::dbInst_create $block $macro_master "clkbuf_macro_$name"]
        }

        # Beside the macro, on the side of its clock pin
        set box [$inst getBBox]
        if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMax] + round(3.0 * $dbu)}]
        } else {
            set x [expr {[$box xMin] - round(3.0 * $dbu)}]
        }
        $buffer setLocation $x [expr {round($pin_y)}]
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
}

hang_macro_clocks 0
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

# Scan chains in the order of the tree's leaves, ahead of the repair
source [file join [file dirname [info script]] scan_reorder.tcl]

# Timing repair
# The port budgets count from the mean clock arrival at the registers, which
# exists only now that the tree is built, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]

# Falling-edge macros
# The predictor banks take the falling edge, each through an inverting leaf
# cell beside it. Evened with the tree, their edge came 126 ps after the flops
# that take their data (t02), tapped beside the nearest leaf 64 ps after
# (t03), and with seven cells on one leaf net 96 ps after (t04). Here one
# buffer at the middle of the banks drives the eight cells, and it is tapped
# from the clock net whose arrival lets the banks' edge come BANK_CLOCK_LEAD
# ps before the mean arrival at the predictor's flops. The lead moves time
# from the half cycle of the address, which is short, to that of the data,
# and is bounded by the clock's skew limit. The nearest taps by an estimate
# of the buffer's and cells' delay are tried in turn, and the one whose
# measured arrival at the banks comes nearest is kept.
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { return "" }
    return $arrival
}

proc mean_arrival {pattern falling {scope u_lpred.*}} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical $pattern] {
        if {![string match $scope [get_full_name $pin]]} continue
        if {!$falling && ![get_property $pin is_register_clock]} continue
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "cts: no clock pin $pattern in u_lpred"
    }
    set mean [expr {$sum / $count}]
    if {$falling} {
        set mean [expr {$mean - [get_property [get_clocks clk] period] / 2.0}]
    }
    return $mean
}

proc nearest_tap {taps x y reach arrival} {
    set best ""
    set best_miss 0
    foreach tap $taps {
        lassign $tap net tap_x tap_y tap_arrival
        if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
        set miss [expr {abs($tap_arrival - $arrival)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $tap
            set best_miss $miss
        }
    }
    if {$best eq ""} {
        error "cts: no clock net within reach of the predictor banks"
    }
    return $best
}

proc hang_falling_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(BANK_TAP_REACH) * $dbu}]
    set inverter [[ord::get_db] findMaster $::env(CTS_MACRO_INV_CELL)]
    set driver [[ord::get_db] findMaster $::env(BANK_DRIVER_CELL)]

    # The lead stops where the banks would stand more than BANK_SKEW_ROOM ps
    # before the latest register (t07: a lead of 30 ps from the mean put them
    # 70 ps before it after routing).
    set latest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    set target [expr {max([mean_arrival */CLK 0] - $::env(BANK_CLOCK_LEAD), $latest - $::env(BANK_SKEW_ROOM))}]
    puts [format "cts: latest register clocked at %.1f ps" $latest]

    # Clock nets that could feed the banks' buffer, with their arrival: the
    # outputs of the tree's buffers reached from the clock pin through
    # buffers alone, so that no clock gate stands before the banks
    set taps {}
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend nets [$output getNet]
            set arrival [clock_arrival [get_pins [$inst getName]/Y]]
            if {$arrival eq ""} continue
            lassign [$output getAvgXY] found x y
            lappend taps [list [$output getNet] $x $y $arrival]
        }
    }

    # Buffer, net and one inverting cell beside each bank
    set bank_net [odb::dbNet_create $block clk_banks]
    $bank_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set banks 0
    foreach {inst_name pin_name net_name inverted} $::macro_clocks {
        if {!$inverted} continue
        set inst [$block findInst $inst_name]
        lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
        set name [regsub -all {[^A-Za-z0-9]+} $inst_name _]
        set cell [odb::dbInst_create $block $inverter "clkinv_macro_$name"]
        set box [$inst getBBox]
        if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMax] + round(3.0 * $dbu)}]
        } else {
            set x [expr {[$box xMin] - round(3.0 * $dbu)}]
        }
        $cell setLocation $x [expr {round($pin_y)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $bank_net
        set macro_net [odb::dbNet_create $block "[$cell getName]_net"]
        $macro_net setSigType CLOCK
        [$cell findITerm Y] connect $macro_net
        [$inst findITerm $pin_name] connect $macro_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + round($pin_y)}]
        incr banks
    }
    set centre_x [expr {$sum_x / $banks}]
    set centre_y [expr {$sum_y / $banks}]
    set buffer [odb::dbInst_create $block $driver clkbuf_banks]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $bank_net

    # The delay from the tap to the banks depends on the tap's place (t09:
    # 117 ps from one net, 147 from the next), so the nearest candidates by
    # the estimated delay are each tried and the banks' arrival measured.
    set candidates {}
    foreach tap $taps {
        lassign $tap net x y arrival
        if {abs($x - $centre_x) + abs($y - $centre_y) > $reach} continue
        lappend candidates [list [expr {abs($arrival + $::env(BANK_DRIVER_DELAY) - $target)}] $tap]
    }
    if {![llength $candidates]} {
        error "cts: no clock net within reach of the predictor banks"
    }
    set input [$buffer findITerm A]
    set best ""
    set best_miss 0
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$::env(BANK_TAP_TRIES) - 1}]] {
        lassign [lindex $candidate 1] feed x y arrival
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $feed
        estimate_parasitics -placement
        set banks_at [mean_arrival */clk 1]
        set miss [expr {abs($banks_at - $target)}]
        puts [format "cts: bank buffer on %s (%.1f ps): banks clocked at %.1f ps, aim %.1f ps" \
            [$feed getName] $arrival $banks_at $target]
        if {$best eq "" || $miss < $best_miss} {
            set best $feed
            set best_miss $miss
        }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    puts [format "cts: bank buffer tapped from %s, banks clocked at %.1f ps" [$best getName] [mean_arrival */clk 1]]
}

hang_falling_macros
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair keeps every cell where it stands, so that the registers stay by the
# leaves of the tree that was built for them. A layout tool can set its price
# of period first.
if {[info exists ::env(REPAIR_PRICE_HOOK)] && $::env(REPAIR_PRICE_HOOK) ne ""} {
    source $::env(REPAIR_PRICE_HOOK)
}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing_helper -skip_cell_moves -skip_placing_again
detailed_placement
check_placement -verbose
