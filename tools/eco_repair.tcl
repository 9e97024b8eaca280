# Routed repair of the ECO at the new capacitance, sourced by eco/eco.tcl:
# repairs on extracted wires, routes the changed nets again and keeps a
# round only where it gains. e02's three rounds ended with all rounds spent
# (RCX-0970), setup 99.8 ps short and 5 pins past their slew limit, and the
# wires are crowded, so each round changes few cells: ten rounds and the
# extra ones for limits and closing misses, and period priced at 20 times
# the area (RSZ-9933 read 1.6 to 1.7 % at the default; rows are not short).
set_opt_config -area_per_period 20
repair_routed_timing -rounds 10 -more_rounds -all_gains -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)]
