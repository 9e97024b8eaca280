# Copy of a database with its clock tree and one register clocked straight
# from the clock port, on which the clock report must see the skew. It takes
# the tree before routing, since extraction refuses a routed net whose wires
# no longer reach its pins.

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
    $pin disconnect
    $pin connect $port_net
    puts "bad_clock: [$inst getName]/CLK moved from [$net getName] to [$port_net getName]"
    write_db $::env(BAD_CLOCK_DB)
    exit 0
}
puts "bad_clock: no register on a leaf net of the tree"
exit 1
