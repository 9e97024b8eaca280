# Clock domain crossings and asynchronous resets, shared by every mode

# Resets
# rst_n and preset_n change at any time and each enters a two-flop synchronizer
# (iq_sync) in its own domain. The port delay keeps the check tool's port rule,
# and the bound below keeps the wire to the first stage within one period of the
# capturing clock. There is no hold relation to any clock edge.
set_input_delay {*}[at_mean_arrival clk] -max $reset_input_delay [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -max $reset_input_delay [get_ports preset_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports preset_n]

# rst_n is asynchronous to clk and is sampled by u_rst_sync only.
set_max_delay -ignore_clock_latency [expr {$reset_input_delay + $clk_period}] -from [get_ports rst_n]
# rst_n has no hold relation to clk, since it goes to a synchronizer.
set_false_path -hold -from [get_ports rst_n]

# preset_n is asynchronous to pclk and is sampled by its synchronizer only.
set_max_delay -ignore_clock_latency [expr {$reset_input_delay + $pclk_period}] -from [get_ports preset_n]
# preset_n has no hold relation to pclk, since it goes to a synchronizer.
set_false_path -hold -from [get_ports preset_n]

# APB handshake
# The pclk side raises a request that clk samples through iq_sync, and the clk
# side answers through iq_sync as well. Address, write data and read data are
# held stable while the request or the acknowledge that qualifies them is high,
# so every crossing path only has to settle within one period of the faster
# clock, long before the two synchronizer stages hand the qualifier on.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Data from pclk is held stable while it is sampled by clk, so no hold relation exists.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Read data and the acknowledge from clk are held stable while pclk samples them.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Data from clk is held stable while it is sampled by pclk, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
