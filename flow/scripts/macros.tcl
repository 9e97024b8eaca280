# Macro placement: the array field at the south edge west of the east band,
# the predictors at the north-west

set block [ord::get_db_block]

# Instances of one master, in dictionary order of their names
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# place_macro leaves the macro locked, so later steps don't move it.
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Array field
# One row of macros at each height of FIELD_ROWS_Y, filled from west to east
# in name order, which is slot order in the RTL, so that each slot's two
# macros stand side by side. Pins face west (R0) into a channel in front of
# every macro.
set arrays [macros_of fakeregfile_64x64]
set rows [llength $::env(FIELD_ROWS_Y)]
set columns [expr {[llength $arrays] / $rows}]
if {[llength $arrays] == 0 || [llength $arrays] % (2 * $rows)} {
    error "macros: [llength $arrays] instances of fakeregfile_64x64 do not fill $rows rows of slot pairs"
}
set index 0
foreach inst $arrays {
    set row [expr {$index / $columns}]
    set column [expr {$index % $columns}]
    set x [expr {$::env(FIELD_X) + $column * $::env(FIELD_PITCH)}]
    set y [lindex $::env(FIELD_ROWS_Y) $row]
    place_fixed $inst $x $y R0
    incr index
}

# Predictors
# Two rows of four at the north-west, mirrored (MY) so that their pins, all on
# the left edge of the LEF, face east into a channel.
set predictors [macros_of fakeram7_256x32]
if {[llength $predictors] != 8} {
    error "macros: [llength $predictors] instances of fakeram7_256x32, 8 expected"
}
set index 0
foreach inst $predictors {
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set x [expr {$::env(PREDICTOR_X) + $column * $::env(PREDICTOR_PITCH)}]
    set y [expr {$::env(PREDICTOR_Y) + $row * $::env(PREDICTOR_ROW_PITCH)}]
    place_fixed $inst $x $y MY
    incr index
}

# Ready-time table region
# The table's twelve read ports each select from all 1,152 stamp bits, so its
# wiring is dense and local, while few wires leave it. Left to itself the
# placer spread it along the whole north of the die, over the array field,
# where its own wires took the tracks that the array data needs. Its cells
# are held in RTT_REGION (um), which the placer keeps all other cells out of. A gate belongs to the unit of the nearest register or macro that
# it feeds.
proc unit_owners {} {
    set block [ord::get_db_block]
    set owner {}
    set frontier {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_* $name]} {
            dict set owner $name [lindex [split $name .] 0]
            lappend frontier $inst
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set from [dict get $owner [$inst getName]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    if {[dict exists $owner [$gate getName]] || [[$gate getMaster] isBlock]} continue
                    dict set owner [$gate getName] $from
                    lappend next $gate
                }
            }
        }
        set frontier $next
    }
    return $owner
}

set owner [unit_owners]
set dbu [$block getDbUnitsPerMicron]
foreach {setting units} {RTT_REGION {u_rtt} ROW_REGION {u_rowcalc}} {
    if {![info exists ::env($setting)]} continue
    set name [string tolower $setting]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach {x0 y0 x1 y1} [lmap value $::env($setting) { expr {round($value * $dbu)} }] {
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region ${name}_cells]
    set count 0
    dict for {cell unit} $owner {
        if {$unit ni $units} continue
        $group addInst [$block findInst $cell]
        incr count
    }
    puts "macros: $count cells of [join $units { and }] held in $::env($setting)"
}
