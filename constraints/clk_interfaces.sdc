# Functional budgets of the clk interfaces, counted from the mean clock arrival
# at the registers

set outside [at_mean_arrival clk]

# Dispatch
set_input_delay {*}$outside -max 380 [get_ports {disp_valid[*] disp_uop[*]}]
set_input_delay {*}$outside -min 0 [get_ports {disp_valid[*] disp_uop[*]}]
set_output_delay {*}$outside -max 380 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# Issue
set_output_delay {*}$outside -max 500 [get_ports {iss_valid[*] iss_uop[*]}]
set_output_delay {*}$outside -min 0 [get_ports {iss_valid[*] iss_uop[*]}]

# Wakeup and load outcome
set_input_delay {*}$outside -max 450 [get_ports {wk_valid[*] wk_preg[*] lm_*}]
set_input_delay {*}$outside -min 0 [get_ports {wk_valid[*] wk_preg[*] lm_*}]

# Flush
set_input_delay {*}$outside -max 520 [get_ports {fl_valid fl_thread}]
set_input_delay {*}$outside -min 0 [get_ports {fl_valid fl_thread}]
