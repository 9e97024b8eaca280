# Timing repair of the routed database by the layout tool's own command,
# sourced by flow/scripts/route_done.tcl: it repairs on extracted wires,
# routes the changed nets again and keeps a round only if it gains. s05's
# three rounds ended 20.7 ps short with the rounds spent (RCX-0970), the last
# of them gaining 27 ps; each repair stopped where a step's area cost more
# than the default price of period (RSZ-9933, 1.9 to 2.2 % of area for 1 % of
# period, with 8,700 um2 of rows free). Ten rounds and the extra ones for a
# closing miss, and period priced at 20 times the area.
set_opt_config -area_per_period 20
repair_routed_timing -rounds 10 -more_rounds -all_gains -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
