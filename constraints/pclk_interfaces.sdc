# APB budgets on pclk, counted from the mean clock arrival at the registers

set outside [at_mean_arrival pclk]

set_input_delay {*}$outside -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
