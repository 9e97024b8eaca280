# Scan chain order by clock leaf, once the clock tree is built
#
# The chains are stitched by location after the first global placement,
# before the tree exists, so neighbours in a chain often hang on different
# leaves of it. In run s07, 6,726 of the 9,750 shift paths between two flops
# crossed from one leaf to another, and every one of the 2,061 hold cells on
# scan inputs stood on such a path; the 3,024 paths within one leaf needed
# none. Each chain is therefore ordered here so that the flops of one leaf
# follow each other: the leaves come in the order in which the chain first
# reached them, and the flops of a leaf keep their order. The leaf of the
# chain's last flop comes last. Each chain keeps its flops, its length, its
# first and its last flop, and a flop that takes its data from the flop
# before it in the chain (a synchronizer's second stage among them) stays
# behind that flop.
#
# Sourced by cts_done.tcl ahead of the timing repair, which then sees the new
# shift paths. Buffers that only drove a scan input before are removed.

namespace eval scan_reorder {
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }

    # The flop whose output reaches the net through buffers, or a port name
    proc source_flop {net} {
        for {set depth 0} {$depth < 64} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
            set driver [driver_of $net]
            if {$driver eq ""} { return {} }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set net [[$inst findITerm A] getNet]
                if {$net eq "NULL"} { return {} }
            } else {
                return [list flop $inst]
            }
        }
        return {}
    }

    # Scan inputs reached from the net through buffers and pairs of inverters,
    # which the repairs in placement put in
    proc scan_loads {net} {
        set loads {}
        set nets [list $net 0]
        while {[llength $nets]} {
            set nets [lassign $nets net inverted]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    if {$inverted} {
                        error "scan: [$inst getName] takes its scan input inverted"
                    }
                    lappend loads $inst
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$inverted ^ [regexp {INV} $master]}]
                    }
                }
            }
        }
        return $loads
    }

    proc clock_net {inst} {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { return "" }
        return [$net getName]
    }

    # The chain from scan_in[index], as its flops in order
    proc trace {index} {
        set block [ord::get_db_block]
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan: no net on scan_in\[$index\]"
        }
        set net [$bterm getNet]
        set flops {}
        set seen [dict create]
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] == 0} break
            if {[llength $loads] > 1} {
                error "scan: [$net getName] reaches [llength $loads] scan inputs in chain $index"
            }
            set flop [lindex $loads 0]
            if {[dict exists $seen $flop]} {
                error "scan: chain $index loops at [$flop getName]"
            }
            dict set seen $flop 1
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "scan: [$flop getName] drives nothing in chain $index"
            }
        }
        if {![reaches_port $net "scan_out\[$index\]"]} {
            error "scan: chain $index ends at [[lindex $flops end] getName], which does not reach scan_out\[$index\]"
        }
        return $flops
    }

    # Whether the net reaches the port through buffers
    proc reaches_port {net port} {
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        return 0
    }

    # Removes buffers and inverters left without loads, and their nets
    proc sweep {net} {
        set block [ord::get_db_block]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads} return
            set driver [driver_of $net]
            if {$driver eq ""} {
                odb::dbNet_destroy $net
                return
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} return
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr ::scan_reorder::removed
            set net $input
        }
    }

    proc reorder {index} {
        set flops [trace $index]
        set count [llength $flops]
        if {$count < 3} { return [list $count 0 0 0] }

        # Units: a flop stays behind the one before it when it takes that
        # flop's data
        set units {}
        set unit {}
        set before ""
        foreach flop $flops {
            set source [source_flop [[$flop findITerm D] getNet]]
            if {$before ne "" && [lindex $source 0] eq "flop" && [lindex $source 1] eq $before} {
                lappend unit $flop
            } else {
                if {[llength $unit]} { lappend units $unit }
                set unit [list $flop]
            }
            set before $flop
        }
        lappend units $unit

        # Leaves in the order the chain first reaches them. The last unit ends
        # the chain: its leaf comes last, or, when that is the first leaf, the
        # unit alone.
        set last [lindex $units end]
        set order {}
        set groups [dict create]
        foreach unit [lrange $units 0 end-1] {
            set leaf [clock_net [lindex $unit 0]]
            if {![dict exists $groups $leaf]} { lappend order $leaf }
            dict lappend groups $leaf $unit
        }
        set last_leaf [clock_net [lindex $last 0]]
        if {[lindex $order 0] ne $last_leaf && [dict exists $groups $last_leaf]} {
            set order [concat [lsearch -all -inline -exact -not $order $last_leaf] [list $last_leaf]]
        }
        set sequence {}
        foreach leaf $order {
            foreach unit [dict get $groups $leaf] { lappend sequence {*}$unit }
        }
        lappend sequence {*}$last
        if {[llength $sequence] != $count || [lindex $sequence 0] ne [lindex $flops 0] || [lindex $sequence end] ne [lindex $flops end]} {
            error "scan: chain $index reordered wrongly"
        }

        # Each flop's scan input on the output of the flop now before it,
        # unless that was its neighbour already
        set old_before [dict create]
        for {set i 1} {$i < $count} {incr i} {
            dict set old_before [lindex $flops $i] [lindex $flops [expr {$i - 1}]]
        }
        set moved 0
        set freed {}
        for {set i 1} {$i < $count} {incr i} {
            set flop [lindex $sequence $i]
            set previous [lindex $sequence [expr {$i - 1}]]
            if {[dict get $old_before $flop] eq $previous} continue
            set input [$flop findITerm SI]
            lappend freed [$input getNet]
            $input disconnect
            $input connect [[$previous findITerm QN] getNet]
            incr moved
        }
        foreach net $freed { sweep $net }

        set before_same 0
        set after_same 0
        for {set i 1} {$i < $count} {incr i} {
            incr before_same [expr {[clock_net [lindex $flops $i]] eq [clock_net [lindex $flops [expr {$i - 1}]]]}]
            incr after_same [expr {[clock_net [lindex $sequence $i]] eq [clock_net [lindex $sequence [expr {$i - 1}]]]}]
        }
        if {[trace $index] ne $sequence} {
            error "scan: chain $index does not trace as reordered"
        }
        return [list $count $moved $before_same $after_same]
    }
}

set scan_reorder::removed 0
set block [ord::get_db_block]
set chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { incr chains }
}
set total_pairs 0
set total_before 0
set total_after 0
for {set index 0} {$index < $chains} {incr index} {
    lassign [scan_reorder::reorder $index] count moved before_same after_same
    puts "scan: chain $index of $count flops, $moved scan inputs moved, shift paths within one leaf $before_same before and $after_same after"
    incr total_pairs [expr {$count - 1}]
    incr total_before $before_same
    incr total_after $after_same
}
puts "scan: $chains chains reordered by clock leaf, shift paths within one leaf $total_before before and $total_after after, of $total_pairs; $scan_reorder::removed buffers removed"
