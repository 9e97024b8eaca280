# Scan chain stitch by location, after the first global placement
#
# The clk flops form SCAN_CLK_CHAINS chains in strips of equal flop count
# from west to east, and the pclk flops chain SCAN_PCLK_CHAIN. Each chain runs
# north through the west half of its strip and back south through the east
# half, so that both its ends lie at the south edge by its pins. ASAP7 scan
# flops have QN only, so every stage inverts the shifted data.
#
# A synchronizer's first stage may only drive its second stage, so the two
# always follow each other in a chain, and no chain ends on a first stage.

set block [ord::get_db_block]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# The cell driving a net, seen through buffers and inverters, as
# {inst pin} or {port name}
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [net_of $inst A]
        } elseif {[string match ICG* $master]} {
            set net [net_of $inst CLK]
        } else {
            return [list $inst [[$driver getMTerm] getName]]
        }
    }
    return {}
}

# Scan flops by clock port
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        set clock [source_of [net_of $inst CLK]]
        if {[lindex $clock 0] ne "port"} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict lappend flops [lindex $clock 1] $inst
    }
}
dict for {clock members} $flops {
    puts "scan: [llength $members] flops on $clock"
}
if {[lsort [dict keys $flops]] ne {clk pclk}} {
    error "scan: flops on clocks [dict keys $flops], expected clk and pclk"
}

# Synchronizer first stages: D comes from an asynchronous reset port or from a
# flop of the other clock. The second stage is the flop that the first drives.
set domain {}
dict for {clock members} $flops {
    foreach inst $members { dict set domain $inst $clock }
}
set second_of {}
foreach inst [dict keys $domain] {
    set source [source_of [net_of $inst D]]
    set from [lindex $source 0]
    set asynchronous 0
    if {$from eq "port"} {
        set asynchronous [expr {[lindex $source 1] in {rst_n preset_n}}]
    } elseif {$from ne "" && [dict exists $domain $from]} {
        set asynchronous [expr {[dict get $domain $from] ne [dict get $domain $inst]}]
    }
    if {!$asynchronous} continue
    set next {}
    foreach other [dict keys $domain] {
        if {[lindex [source_of [net_of $other D]] 0] eq $inst} {
            lappend next $other
        }
    }
    if {[llength $next] != 1} {
        puts "scan: [$inst getName] takes data from another clock but drives [llength $next] flops, so it is no synchronizer stage"
        continue
    }
    dict set second_of $inst [lindex $next 0]
    puts "scan: synchronizer [$inst getName] -> [[lindex $next 0] getName]"
}

# Units that a chain keeps together: a first stage with its second stage, or one flop
proc units_of {members second_of} {
    set paired {}
    dict for {first second} $second_of { dict set paired $second 1 }
    set units {}
    foreach inst $members {
        if {[dict exists $paired $inst]} continue
        if {[dict exists $second_of $inst]} {
            lappend units [list $inst [dict get $second_of $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc x_of {unit} { lindex [[lindex $unit 0] getLocation] 0 }
proc y_of {unit} { lindex [[lindex $unit 0] getLocation] 1 }

# North through the west half, south through the east half
proc serpentine {units} {
    set by_x [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} $units]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -command {apply {{a b} { expr {[y_of $a] - [y_of $b]} }}} [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -command {apply {{a b} { expr {[y_of $b] - [y_of $a]} }}} [lrange $by_x $half end]]
    return [concat $west $east]
}

# The net that the chain starts from: the port's, or that of its port buffer
proc chain_input_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [net_of $inst Y]
        }
    }
    return $net
}

# Hangs the port's buffer on the chain's last net, and removes the tie cell
# that held the port low before. A port that the tie drove straight gets a
# buffer of its own beside it, so that no port meets a flop directly.
proc connect_chain_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $port_net
    }
    set buffer ""
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set buffer $inst
        } elseif {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {$buffer eq ""} {
        set name "scan_out_buffer_[regsub -all {[^0-9]} $port {}]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_CELL)] $name]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $port_net
        puts "scan: $port gets its own buffer [$buffer getName]"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old eq "NULL"} return
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

proc stitch {chain units} {
    set net [chain_input_net "scan_in\[$chain\]"]
    set length 0
    foreach unit $units {
        foreach inst $unit {
            [$inst findITerm SI] connect $net
            set net [net_of $inst QN]
            incr length
        }
    }
    connect_chain_output "scan_out\[$chain\]" $net
    puts "scan: chain $chain has $length flops, from [[lindex $units 0 0] getName] to [[lindex $units end end] getName]"
}

# pclk chain
stitch $::env(SCAN_PCLK_CHAIN) [serpentine [units_of [dict get $flops pclk] $second_of]]

# clk chains in strips of equal flop count
set units [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} [units_of [dict get $flops clk] $second_of]]
set total [llength [dict get $flops clk]]
set chains $::env(SCAN_CLK_CHAINS)
set chain 0
set strip {}
set counted 0
foreach unit $units {
    lappend strip $unit
    incr counted [llength $unit]
    if {$chain < $chains - 1 && $counted >= ($chain + 1) * $total / double($chains)} {
        stitch $chain [serpentine $strip]
        set strip {}
        incr chain
    }
}
stitch $chain [serpentine $strip]
global_connect
