# Scan flop swap: every DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same
# drive and flavour, with SE on scan_en and SI left open for the stitch after
# global placement.
#
# The layout tool's own scan_replace crashes on this kit, and the masters
# differ in pins, so each flop is rebuilt under its own name with the same
# connections.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
        if {[string match DFF* $name]} {
            lappend left "[$inst getName] ($name)"
        }
        continue
    }
    set master [$db findMaster "SDF${edge}${drive}_ASAP7_75t_${flavour}"]
    if {$master eq "NULL"} {
        lappend left "[$inst getName] ($name)"
        continue
    }

    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setOrient $orientation
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
if {[llength $left]} {
    puts "scan: flops without a scan twin:\n  [join $left "\n  "]"
    error "scan: [llength $left] flops cannot be scanned"
}
