# Pin placement from the port table, on the tracks of two layers per edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Bus bits in index order, lowest first
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads the ports evenly between from and to (um) along one edge, on
# alternate layers, each on the nearest free track of its layer.
proc place_on_edge {edge ports from to layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set index 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        if {$edge in {north south}} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set want [expr {round(($from + $index * $step) * $dbu)}]

        # nearest track not yet taken on this edge and layer
        set best ""
        foreach track $tracks {
            if {[info exists ::pin_tracks($edge,$layer_name,$track)]} continue
            if {$best eq "" || abs($track - $want) < abs($best - $want)} {
                set best $track
            }
        }
        set ::pin_tracks($edge,$layer_name,$best) 1
        set along [expr {$best / double($dbu)}]

        set width [expr {[$layer getWidth] / double($dbu)}]
        set depth 0.4
        switch $edge {
            north { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
            south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
            east  { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $width] }
            west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
        }
        if {[$block findBTerm $port] eq "NULL"} {
            error "pins: no port $port"
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# North: dispatch
# Each lane's thread bit (0), load bit (36) and pc field (48:37) feed the
# predictor macros directly, so they stand at the west end, over the
# predictors. Up to s04 the load bit stood with the other dispatch fields
# east of the table, up to 260 um from the banks and registers that it
# selects, and its paths were the worst at SS in s03 and after the tree in
# s04. The register
# fields (27:1) address the ready-time table, so those of all six lanes stand
# next, over the table's region.
set predictor_bits {}
set register_bits {}
set dispatch_bits [bus_bits disp_valid 6]
for {set lane 0} {$lane < 6} {incr lane} {
    for {set bit 0} {$bit < 128} {incr bit} {
        set port "disp_uop\[[expr {128 * $lane + $bit}]\]"
        if {$bit == 0 || ($bit >= 36 && $bit <= 48)} {
            lappend predictor_bits $port
        } elseif {$bit <= 27} {
            lappend register_bits $port
        } else {
            lappend dispatch_bits $port
        }
    }
}
lappend dispatch_bits disp_ready
set predictor_east [expr {$::env(PREDICTOR_X) + 4 * $::env(PREDICTOR_PITCH)}]
set table_east [lindex $::env(RTT_REGION) 2]
place_on_edge north $predictor_bits 3.0 [expr {$predictor_east - 3.0}] {M5 M7}
place_on_edge north $register_bits [expr {$predictor_east + 2.0}] [expr {$table_east - 2.0}] {M5 M7}
place_on_edge north $dispatch_bits $table_east [expr {$die_width - 3.0}] {M5 M7}

# East: issue ports 0 to 2, wakeup and load outcome, issue ports 3 to 5
set east_ports {}
for {set port 0} {$port < 6} {incr port} {
    if {$port == 3} {
        lappend east_ports {*}[bus_bits wk_valid 6] {*}[bus_bits wk_preg 48]
        lappend east_ports lm_valid lm_miss lm_thread {*}[bus_bits lm_preg 8] {*}[bus_bits lm_pc 12]
    }
    lappend east_ports "iss_valid\[$port\]"
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend east_ports "iss_uop\[[expr {128 * $port + $bit}]\]"
    }
}
place_on_edge east [lreverse $east_ports] 2.0 [expr {$die_height - 2.0}] {M4 M6}

# West: flush, APB clock and reset, APB, below the predictors
set west_ports [list fl_valid fl_thread pclk preset_n apb_psel apb_penable apb_pwrite]
lappend west_ports {*}[bus_bits apb_paddr 12] {*}[bus_bits apb_pwdata 32]
lappend west_ports apb_pready apb_pslverr {*}[bus_bits apb_prdata 32]
place_on_edge west [lreverse $west_ports] 3.0 [expr {$::env(PREDICTOR_Y) - 3.0}] {M4 M6}

# South: clock at the corner, reset, scan
place_on_edge south {clk} 2.0 2.0 {M7}
place_on_edge south {rst_n} 8.0 8.0 {M5}
place_on_edge south {scan_in[15] scan_out[15]} 20.0 22.0 {M5 M7}
place_on_edge south {scan_en} [expr {$die_width / 2}] [expr {$die_width / 2}] {M5}

# The clk chains are stitched in strips of equal flop count from west to east,
# so their pins are spread the same way.
set chain_from 40.0
set chain_step [expr {($die_width - 3.0 - $chain_from) / 14.0}]
for {set chain 0} {$chain < 15} {incr chain} {
    set at [expr {$chain_from + $chain * $chain_step}]
    place_on_edge south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$at - 1.0}] [expr {$at + 1.0}] {M5 M7}
}

# Every port must have a pin now.
set missing 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        puts "pins: no pin for [$bterm getName]"
        incr missing
    }
}
if {$missing} {
    error "pins: $missing ports left without a pin"
}
