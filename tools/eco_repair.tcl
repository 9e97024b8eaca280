# Routed repair of the ECO at the new capacitance, sourced by eco/eco.tcl:
# repairs on extracted wires, routes the changed nets again and keeps a
# round only where it gains.
repair_routed_timing -rounds 3 -all_gains -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)]
