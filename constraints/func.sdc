# Functional mode

set clk_period 952
set pclk_period 10000
set reset_input_delay 0

source constraints/clocks.sdc

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/clk_interfaces.sdc
source constraints/pclk_interfaces.sdc
source constraints/scan_func.sdc
source constraints/crossings.sdc
