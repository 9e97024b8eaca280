# Scan shift mode: both clocks at 100 MHz and 4 ns at every port

set clk_period 10000
set pclk_period 10000
set reset_input_delay 4000

source constraints/clocks.sdc

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl

# Ports on clk
set clk_inputs [get_ports {disp_valid[*] disp_uop[*] wk_valid[*] wk_preg[*] lm_* fl_valid fl_thread scan_en}]
set clk_outputs [get_ports {disp_ready iss_valid[*] iss_uop[*]}]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend clk_inputs [get_ports "scan_in\[$bit\]"]
    lappend clk_outputs [get_ports "scan_out\[$bit\]"]
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Ports on pclk
set pclk_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[15]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4000 $pclk_inputs
set_input_delay {*}$outside -min 0 $pclk_inputs
set_output_delay {*}$outside -max 4000 $pclk_outputs
set_output_delay {*}$outside -min 0 $pclk_outputs

# scan_en switches between shift and capture and is timed here, free, into
# the flops of both clocks. Its paths into the pclk chain are timed against
# pclk as well as against clk.
set_input_delay {*}$outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]

source constraints/crossings.sdc
