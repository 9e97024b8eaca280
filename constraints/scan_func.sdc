# Scan ports under the functional clocks

# The tester uses the chains in shift mode only. Here the clk chains get half a
# clk period each way, which keeps their ends and the scan_en tree short, and
# the pclk chain (15) the APB budget.
set chain_inputs [get_ports scan_en]
set chain_outputs {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend chain_inputs [get_ports "scan_in\[$bit\]"]
    lappend chain_outputs [get_ports "scan_out\[$bit\]"]
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$clk_period / 2}] $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max [expr {$clk_period / 2}] $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
