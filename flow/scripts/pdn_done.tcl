# Removes the M6 keep-out that pdn.tcl put over the array field

set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "pdn: removed $removed M6 keep-out"
