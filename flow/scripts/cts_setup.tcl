# Clock trunk and macro clock pins, ahead of the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Register clock pins behind a clock net, through buffers, inverters and clock gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Macro clock pins
# The tree builder would give the 20 macros a tree of their own, clocked well
# before the flops around them. Their clock pins come off here, and
# cts_done.tcl hangs each on the nearest leaf of the register tree. The
# predictor banks take the falling edge through an inverter of the netlist,
# which goes too: each of them gets an inverting leaf cell instead.
set ::macro_clocks {}
set clock_inverters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {![string match *clk [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName] has no clock net"
        }
        set inverted 0
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set driver_inst [$driver getInst]
            if {[string match INV* [[$driver_inst getMaster] getName]]} {
                set inverted 1
                set net [[$driver_inst findITerm A] getNet]
                if {[lsearch -exact $clock_inverters $driver_inst] < 0} {
                    lappend clock_inverters $driver_inst
                }
            }
        }
        lappend ::macro_clocks [$inst getName] [[$pin getMTerm] getName] [$net getName] $inverted
        $pin disconnect
    }
}
foreach inverter $clock_inverters {
    set output [[$inverter findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} {
        error "cts: clock inverter [$inverter getName] drives more than macro clock pins"
    }
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
}
puts "cts: [expr {[llength $::macro_clocks] / 4}] macro clock pins taken off the tree,\
    [llength $clock_inverters] clock inverters removed"

# Load centre of clk
set port_net [[$block findBTerm clk] getNet]
set sinks [clock_sinks $port_net]
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {round($sum_x / [llength $sinks])}]
set centre_y [expr {round($sum_y / [llength $sinks])}]
puts [format "cts: %d clk sinks, centre at %.1f %.1f um" [llength $sinks] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# Trunk
# The trunk runs from the clock pin at the southwest corner east along the
# bottom row to below the load centre, and north to it. Its buffers stand
# evenly along that way, at most TRUNK_STEP apart, and the last, at the load
# centre, becomes the root of the balanced tree. A buffer that falls on a
# macro is moved to the nearest free row by the legalizer.
set start_x [expr {[$core xMin] + round(2.0 * $dbu)}]
set bottom [expr {[$core yMin] + round(0.27 * $dbu)}]
set east [expr {$centre_x - $start_x}]
set length [expr {$east + $centre_y - $bottom}]
set count [expr {int(ceil($length / ($::env(TRUNK_STEP) * double($dbu))))}]
set stops {}
for {set i 0} {$i <= $count} {incr i} {
    set along [expr {round($i * double($length) / $count)}]
    if {$along <= $east} {
        lappend stops [list [expr {$start_x + $along}] $bottom]
    } else {
        lappend stops [list $centre_x [expr {$bottom + $along - $east}]]
    }
}

set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_CELL)]
set net $port_net
set sink_iterms [$port_net getITerms]
set index 0
set trunk_nets {}
foreach stop $stops {
    set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_$index"]
    $buffer setLocation {*}$stop
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clk_trunk_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_nets $net
    incr index
}
foreach iterm $sink_iterms {
    $iterm disconnect
    $iterm connect $net
}
global_connect
set ::clock_root_net [$net getName]
puts "cts: trunk of $index buffers, root net $::clock_root_net"

# The trunk keeps its buffers, and its nets get twice the width and spacing on M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach trunk_net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
    set_net_routing -layers M6-M7 [get_nets [$trunk_net getName]]
}
assign_ndr -ndr clock_trunk -net [$port_net getName]
for {set i 0} {$i < $index} {incr i} {
    set_dont_touch [get_cells "clk_trunk_$i"]
}

# Clock gate copies
# The tree builder copies clock gates by load, so that a gated register sits
# one gate behind a leaf of the tree and not a whole tree deeper. The flow
# bars the ICG cells from every step, this one included, so the bar is lifted
# for the tree alone.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) ICG*]
unset_dont_use [get_lib_cells */ICG*]

# Tree
# With CTS_GATE_NETS = 1 the tree is built below the trunk and below every
# clock gate as separate trees, which leaves the gated ones a tree deeper.
# With 0 the tree builder starts below the trunk, whose buffers it keeps, and
# balances the gated branches itself.
set tree_options [list -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_CELLS) \
    -root_buf $::env(CTS_ROOT_CELL) {*}$::env(CTS_OPTIONS)]
if {$::env(CTS_GATE_NETS)} {
    set tree_nets [list $::clock_root_net [[[$block findBTerm pclk] getNet] getName]]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
    lappend tree_options -clk_nets $tree_nets
    puts "cts: trees on [llength $tree_nets] nets"
}
set ::env(CTS_ARGS) $tree_options
