# Worst setup slack by class of end, on a sign-off output folder's layout and parasitics.
# Run in OpenROAD: SO_DIR=build/signoff/cuatrix_iq SO_CORNER=SS SO_ROOT=$PWD SO_LIBS="..." \
#   openroad -no_init -exit scripts/setup_classes.tcl (SO_LIBS: the corner's Liberty files).
set dir $::env(SO_DIR)
suppress_message STA 1212
foreach lib [regexp -all -inline {\S+} $::env(SO_LIBS)] {
    read_liberty $lib
}
read_db $dir/layout/final.odb
set spef $dir/parasitics/$::env(SO_CORNER).spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $::env(SO_ROOT)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc worst {name args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "no path for class $name"
    }
    set path [lindex $paths 0]
    puts [format "%-24s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst "bank reads" -from [get_cells -hier {u_lpred.g_bank*u_macro}]
worst "ROW to the table" -to [get_cells -hier {u_rtt.write_stamp*}]
worst "ROW registers" -to [get_cells -hier {u_rowcalc.alloc_target* u_rowcalc.prev_stamp*}]
worst "allocator" -to [get_cells -hier {u_alloc.*}]
worst "RT registers" -to [get_cells -hier {u_dispatch.*}]
worst "table reads" -to [get_cells -hier {u_rtt.row_src*}]
worst "head" -to [get_cells -hier {u_head.*}]
