# Constraints for synthesis and layout: the functional clocks with scan_en left
# free, so that the flow also repairs the shift paths

set clk_period 952
set pclk_period 10000
set reset_input_delay 0

source constraints/clocks.sdc
source constraints/electrical.sdc
source /opt/signoff/sdc.tcl
source constraints/clk_interfaces.sdc
source constraints/pclk_interfaces.sdc
source constraints/scan_func.sdc
source constraints/crossings.sdc
