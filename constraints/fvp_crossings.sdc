# hclk and clk_core
# the two clocks are asynchronous. Data cross in toggle handshakes that hold them stable until the
# synchronized request is seen, two destination cycles or more after launch, and single bits enter
# two-flop synchronizers. One clk_core period bounds the logic and wire of every such path.
set crossing_bound $core_period

# hclk to clk_core, bounded as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# hclk to clk_core, no hold check: the handshake decides when the data are taken
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# clk_core to hclk, bounded as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# clk_core to hclk, no hold check: the handshake decides when the data are taken
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# reset pins
# rst_core_n clears the clk_core reset synchronizer at once, enters the hclk one, and passes the
# test-mode bypass of both, whose multiplexers synthesis builds with a consensus term that stays
# live with test_mode at 0. Its paths get the bound of an asynchronous input: its own budget outside
# the block plus the crossing bound.
set_max_delay [expr {$core_test_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n gets no hold check: its fall reaches pix_tready and res_tvalid through the
# synchronizer's clear, asynchronously as specified, and its rise reaches the registers only
# through the synchronizer. Shift, which has no crossings, keeps the check, since test_mode there
# passes the pin itself.
set_false_path -hold -from [get_ports rst_core_n]
# hresetn into the clk_core reset synchronizer and its bypass, bounded the same way
set_max_delay [expr {$bus_input_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
