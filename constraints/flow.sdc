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

# scan_en is timed here against clk, for its buffer tree. Its paths into the
# pclk flops would be a crossing that the ratio of the two periods makes
# 8 ps long, which no tree meets, so they are cut in layout only. Sign-off's
# shift mode times them against pclk, setup and hold.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# scan_en holds still in functional operation and changes only between shift
# and capture, at the tester's 10 ns, so its tree across the die gets four
# clk cycles here rather than half of one. These two exceptions stand in this
# file alone. Sign-off's func mode holds scan_en at 0, and its shift mode
# leaves scan_en free and times every path from it at 10 ns, setup and hold,
# under the 4 ns port budget and without these exceptions. That timing is
# the proof that the relaxed paths are safe.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
