# Kit-update ECO on the frozen routed database

set kit $::env(ECO_PLATFORM_DIR)
set rules $kit/rcx_patterns.rules
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

# Updated kit at both repair corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Masters at the start, for the list of changed instances
proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]}
}
set start_master [dict create]
foreach inst [$block getInsts] {
    if {![is_physical [$inst getMaster]]} {
        dict set start_master [$inst getName] [[$inst getMaster] getName]
    }
}

# Banned cells to their nearest allowed twin
# The scan flops keep their size and go from SLVT to LVT, and the inverters
# take INVxp67, whose layout is that of INVxp33. Buffers and hold buffers
# grow by one site, so only these move and need new wires.
set moved {}
set swap_count [dict create]
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $old -> base vt]} {
        continue
    }
    set new ""
    switch -glob -- $base {
        BUFx2 { set new BUFx3_ASAP7_75t_$vt }
        HB1xp67 { set new HB2xp67_ASAP7_75t_$vt }
        INVxp33 { set new INVxp67_ASAP7_75t_$vt }
        SDF[HL]* {
            if {$vt eq "SL"} {
                set new ${base}_ASAP7_75t_L
            }
        }
    }
    if {$new eq ""} {
        continue
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
        error "eco: no master $new for [$inst getName]"
    }
    $inst swapMaster $master
    dict incr swap_count "$old -> $new"
    if {[$master getWidth] != [[$db findMaster $old] getWidth]} {
        lappend moved $inst
    }
}
dict for {kind count} $swap_count {
    puts "eco: swapped $count $kind"
}

# Constraints and wire values of the updated kit
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

proc report_slack {stage} {
    extract_parasitics -ext_model_file $::rules
    set spef $::reports/eco_$stage.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach corner {slow fast} {
        set scene [sta::find_corner $corner]
        puts [format "eco: %s %s setup %.1f hold %.1f" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    report_tns
    set limits $::reports/eco_${stage}_limits.txt
    report_check_types -max_slew -max_capacitance -violators > $limits
    set text [open $limits]
    puts "eco: $stage limits [regexp -all {VIOLATED} [read $text]] violated"
    close $text
}

# Room for the grown cells
remove_fillers
set ::env(MIN_ROUTING_LAYER) $::env(ECO_MIN_LAYER)
set ::env(MIN_CLK_ROUTING_LAYER) $::env(ECO_MIN_CLOCK_LAYER)
set ::env(MAX_ROUTING_LAYER) $::env(ECO_MAX_LAYER)
source $kit/fastroute.tcl
source $::env(ECO_ROUTE_SETUP)
global_route -start_incremental -allow_congestion

# Only the swapped cells that grew are legalized, the rest held where they are.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# New wires for every net on a cell that grew or moved
set rerouted [dict create]
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [llength $moved] cells legalized, [dict size $rerouted] nets rerouted"
global_route -end_incremental
proc route_changed_nets {} {
    detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::reports/eco_route_drc.rpt -verbose 1
}
proc route_markers {} {
    set text [open $::reports/eco_route_drc.rpt]
    set count [regexp -all -line {^violation type:} [read $text]]
    close $text
    return $count
}
route_changed_nets

# Markers the router left
# On the s04 layout the first call left two shorts beside grown buffers, and
# extraction refuses a layout with shorts, so the router goes on from its own
# wires while markers remain, and then the finishing hook mends the rest.
set markers [route_markers]
for {set call 2} {$markers > 0 && $call <= 3} {incr call} {
    puts "eco: $markers router markers left, routing call $call"
    route_changed_nets
    set markers [route_markers]
}
if {$markers > 0 && [info exists ::env(ECO_ROUTE_FINISH_HOOK)] && $::env(ECO_ROUTE_FINISH_HOOK) ne ""} {
    source $::env(ECO_ROUTE_FINISH_HOOK)
}
puts "eco: $markers router markers left"

# Timing at the new capacitance, before any repair
# The extraction refuses the swapped layout until the grown cells are
# legalized and routed, so this is the first point it can be read.
report_slack swapped

# SLVT on the paths under the ECO's setup margin: a change of threshold is one
# of size, with the same layout, so nothing moves or is routed again.
source $::env(ECO_VT_MARGIN)
vt_margin_run slow $::env(ECO_SETUP_MARGIN)
report_slack threshold

# Repair on extracted wires by the router's own command, where it has one
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
    source $::env(ECO_REPAIR_HOOK)
} else {
    puts "eco: no repair hook, timing left as swapped"
}
report_slack repaired

# Filler and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Results under the flow's names
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# Every changed instance with its old and new master
set counts [dict create swapped 0 resized 0 added 0 removed 0]
set seen [dict create]
set list [open $reports/changed_instances.txt w]
puts $list [format "%-60s %-28s %-28s %s" instance old_master new_master change]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
        continue
    }
    set name [$inst getName]
    set new [$master getName]
    dict set seen $name 1
    if {![dict exists $start_master $name]} {
        set change added
        set old -
    } else {
        set old [dict get $start_master $name]
        if {$old eq $new} {
            continue
        }
        set change [expr {[dict exists $swap_count "$old -> $new"] ? "swapped" : "resized"}]
    }
    dict incr counts $change
    puts $list [format "%-60s %-28s %-28s %s" $name $old $new $change]
}
dict for {name old} $start_master {
    if {![dict exists $seen $name]} {
        dict incr counts removed
        puts $list [format "%-60s %-28s %-28s %s" $name $old - removed]
    }
}
close $list
puts "eco: changed instances [join [lmap {kind count} $counts {list $kind $count}] {, }]"
