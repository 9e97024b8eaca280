# Holds a placed or routed DEF of cuatrix_iq to the floorplan and scan targets
# and to the flow's settings in flow/config.mk. Prints one line per miss and
# exits 1 if there is any. Run by `make check-floorplan`.

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/results/3_place.def"}]
set platform [expr {[info exists ::env(FLOW_PLATFORM_DIR)] ? $::env(FLOW_PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

set misses 0
proc miss {text} {
    puts "MISS  $text"
    incr ::misses
}
proc pass {text} {
    puts "ok    $text"
}

# Settings of the flow
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\+?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "check: flow/config.mk sets no $name"
    }
    return [dict get $::settings $name]
}

# Design
if {![file exists $def_file]} {
    error "check: no DEF at $def_file"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Outline
set core_wanted [lmap value [setting CORE_AREA] { expr {round($value * $dbu)} }]
set core_found [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$core_wanted ne $core_found} {
    miss "core [lmap v $core_found { um $v }] against CORE_AREA [setting CORE_AREA]"
} else {
    pass "core as CORE_AREA"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 1.8 || $aspect > 2.2} {
    miss [format "core aspect %.2f, not about 2:1 with the long side east-west" $aspect]
} else {
    pass [format "core aspect %.2f" $aspect]
}

# Macros
# Positions and orientations as the settings give them: arrays R0 in
# the rows of FIELD_ROWS_Y, predictors mirrored (MY) in two rows of four.
set arrays 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { incr arrays }
}
set columns [expr {$arrays / [llength [setting FIELD_ROWS_Y]]}]
set wanted {}
foreach y [setting FIELD_ROWS_Y] {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[setting FIELD_X] + $column * [setting FIELD_PITCH]}]
        dict set wanted fakeregfile_64x64,[expr {round($x * $dbu)}],[expr {round($y * $dbu)}] R0
    }
}
for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {[setting PREDICTOR_X] + $column * [setting PREDICTOR_PITCH]}]
        set y [expr {[setting PREDICTOR_Y] + $row * [setting PREDICTOR_ROW_PITCH]}]
        dict set wanted fakeram7_256x32,[expr {round($x * $dbu)}],[expr {round($y * $dbu)}] MY
    }
}
set macros {}
set field {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$master getName] eq "fakeregfile_64x64"} {
        if {$field eq ""} {
            set field [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $field x0 y0 x1 y1
        set field [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set key [$master getName],[$box xMin],[$box yMin]
    if {![dict exists $wanted $key]} {
        miss "macro [$inst getName] ([$master getName]) at [um [$box xMin]] [um [$box yMin]], not a planned place"
        continue
    }
    if {[$inst getOrient] ne [dict get $wanted $key]} {
        miss "macro [$inst getName] turned [$inst getOrient], [dict get $wanted $key] wanted"
    }
    if {![$inst isFixed]} {
        miss "macro [$inst getName] is not fixed"
    }
    dict unset wanted $key
}
if {[dict size $wanted]} {
    miss "[dict size $wanted] planned macro places are empty"
} else {
    pass "[llength $macros] macros at their places, turned as planned"
}
set east_band [expr {[um [$core xMax]] - [um [lindex $field 2]]}]
if {$east_band < 60.0} {
    miss [format "east band %.2f um, under 60" $east_band]
} else {
    pass [format "east band %.2f um" $east_band]
}

# Utilization: cells, taps and macros over the core
set used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
if {$utilization < 0.50 || $utilization > 0.70} {
    miss [format "utilization %.1f%%, outside 50 to 70%%" [expr {100 * $utilization}]]
} else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

# Keep-outs
# No cell within the macro halo, and no M6 strap over the array field.
set halo_x [expr {round([setting MACRO_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            if {$intruders < 10} {
                miss "cell [$inst getName] within the halo of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    miss "$intruders cells within macro halos"
} else {
    pass "no cell within a macro halo"
}
set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            # The M5 to M8 via stacks leave square landing pads on M6; only a
            # long shape is a strap.
            if {[$box dx] < 4 * [$box dy]} continue
            lassign $field x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr straps
            }
        }
    }
}
if {$straps} {
    miss "$straps M6 supply shapes over the array field"
} else {
    pass "no M6 strap over the array field"
}

# Pins
# Side of every port, the clock at the south-west corner, the predictor's
# dispatch bits over the predictors, and every pin on a track of a layer that
# runs across its edge.
proc side_of {name} {
    switch -glob -- $name {
        disp_* { return north }
        iss_* - wk_* - lm_* { return east }
        fl_* - apb_* - pclk - preset_n { return west }
        default { return south }
    }
}
set predictor_east [expr {[setting PREDICTOR_X] + 4 * [setting PREDICTOR_PITCH]}]
set pin_misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        miss "port $name has [llength $pins] pins"
        incr pin_misses
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list north [expr {[$die yMax] - [$box yMax]}] south [$box yMin] \
                        east [expr {[$die xMax] - [$box xMax]}] west [$box xMin]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$edge ne [side_of $name]} {
        miss "port $name on the $edge edge, [side_of $name] wanted"
        incr pin_misses
        continue
    }
    if {$name eq "clk" && hypot([um $x], [um $y]) > 10.0} {
        miss "clk [um $x] [um $y] is not at the south-west corner"
        incr pin_misses
    }
    if {[regexp {^disp_uop\[(\d+)\]$} $name -> bit]} {
        set field_bit [expr {$bit % 128}]
        if {($field_bit == 0 || ($field_bit >= 37 && $field_bit <= 48)) && [um $x] > $predictor_east} {
            miss "port $name at x [um $x], east of the predictors"
            incr pin_misses
        }
    }
    set direction [$layer getDirection]
    if {($edge in {north south}) != ($direction eq "VERTICAL")} {
        miss "port $name on [$layer getName], which runs along its edge"
        incr pin_misses
    }
    if {[$layer getRoutingLevel] > [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel] ||
        [$layer getRoutingLevel] < [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]} {
        miss "port $name on [$layer getName], outside the routing layers"
        incr pin_misses
    }
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set along [expr {$direction eq "VERTICAL" ? $x : $y}]
    if {[lsearch -exact -integer -sorted $tracks $along] < 0} {
        miss "port $name at [um $along] is off the [$layer getName] tracks"
        incr pin_misses
    }
}
if {!$pin_misses} {
    pass "[llength [$block getBTerms]] ports on their sides and tracks"
}

# Routing layers
# Signals stay between the routing layers; M8 and M9 carry the supply alone,
# with the block pins on M9.
set top_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set high_wires 0
# The routed nets are read from the DEF text, because decoding every wire of
# a routed block through the database took over half an hour.
set text [open $def_file]
set in_nets 0
set counted 0
while {[gets $text line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- } $line]} {
        set counted 0
        continue
    }
    if {!$counted && [regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line -> layer_name]} {
        set layer [$tech findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
            set counted 1
        }
    }
}
close $text
if {$high_wires} {
    miss "$high_wires signal nets above [setting MAX_ROUTING_LAYER]"
} else {
    pass "no signal wire above [setting MAX_ROUTING_LAYER]"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set top_pins 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M9"} { incr top_pins }
                }
            }
        }
    }
    if {!$top_pins} {
        miss "$supply has no block pin on M9"
    } else {
        pass "$supply has $top_pins block pins on M9"
    }
}

# Scan chains
# Traced from scan_in[i] through the SI pins to scan_out[i], with buffers and
# inverters seen through, the clock inverters (CKINVDC) too, which the
# repairs also use on data nets. Every scan flop lies on one chain, a chain keeps to
# one clock, and a synchronizer's first stage is always followed by its
# second stage.
proc transparent {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc sinks_through {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[transparent $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}
proc source_through {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {[transparent $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $inst [[$driver getMTerm] getName]]
        }
    }
    return {}
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $name]} {
        dict set scan_flops $inst [lindex [source_through [[$inst findITerm CLK] getNet]] 1]
    } elseif {[regexp {^DFF} $name]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    miss "$plain_flops flops without scan"
}
set first_stages {}
dict for {inst clock} $scan_flops {
    set source [source_through [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port"} {
        if {[lindex $source 1] in {rst_n preset_n}} { dict set first_stages $inst 1 }
    } elseif {[dict exists $scan_flops [lindex $source 0]] && [dict get $scan_flops [lindex $source 0]] ne $clock} {
        dict set first_stages $inst 1
    }
}

set stitched [expr {[dict size $scan_flops] > 0}]
if {$stitched} {
    set si [[lindex [dict keys $scan_flops] 0] findITerm SI]
    set stitched [expr {[$si getNet] ne "NULL"}]
}
if {!$stitched} {
    puts "note  scan chains not stitched yet: [dict size $scan_flops] scan flops"
} else {
    set on_chain {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set wanted_clock [expr {$chain == [setting SCAN_PCLK_CHAIN] ? "pclk" : "clk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous ""
        set length 0
        set ended 0
        while {$net ne "NULL"} {
            set next ""
            foreach sink [sinks_through $net] {
                lassign $sink inst pin
                if {$inst eq "port" && $pin eq "scan_out\[$chain\]"} { set ended 1 }
                if {$inst ne "port" && $pin eq "SI"} { lappend next $inst }
            }
            if {$ended || [llength $next] != 1} break
            set flop [lindex $next 0]
            if {[dict exists $on_chain $flop]} {
                miss "chain $chain meets [$flop getName] a second time"
                break
            }
            dict set on_chain $flop $chain
            if {[dict get $scan_flops $flop] ne $wanted_clock} {
                miss "chain $chain ($wanted_clock) holds [$flop getName] on [dict get $scan_flops $flop]"
            }
            if {$previous ne "" && [dict exists $first_stages $previous] &&
                [lindex [source_through [[$flop findITerm D] getNet]] 0] ne $previous} {
                miss "chain $chain goes on from synchronizer stage [$previous getName] to [$flop getName]"
            }
            set previous $flop
            set net [[$flop findITerm QN] getNet]
            incr length
        }
        if {!$ended} {
            miss "chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
        } elseif {$previous ne "" && [dict exists $first_stages $previous]} {
            miss "chain $chain ends on synchronizer stage [$previous getName]"
        } else {
            pass "chain $chain: $length flops on $wanted_clock"
        }
    }
    set off [expr {[dict size $scan_flops] - [dict size $on_chain]}]
    if {$off} {
        miss "$off scan flops on no chain"
    } else {
        pass "all [dict size $scan_flops] scan flops on a chain, [dict size $first_stages] synchronizer first stages followed by their second"
    }
}

puts "check_floorplan: $misses misses in $def_file"
if {$misses} {
    exit 1
}
exit 0
