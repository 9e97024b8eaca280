# Timing repair of the routed database by the layout tool's own command,
# sourced by flow/scripts/route_done.tcl: it repairs on extracted wires,
# routes the changed nets again and keeps a round only if it gains.
repair_routed_timing -rounds 3 -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
