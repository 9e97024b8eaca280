# Timing repair of the routed database by the layout tool's own command,
# sourced by flow/scripts/route_done.tcl: it repairs on extracted wires,
# routes the changed nets again and keeps a round only if it gains. s03's
# rounds ended 28 ps short with rounds of too little gain left unrouted
# (RCX-0970); -all_gains routes those too, and at a narrow miss also
# shortens late nets that go round and moves late registers' clocks.
repair_routed_timing -rounds 3 -all_gains -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
