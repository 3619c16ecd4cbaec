set fvp_mode shift
set constraint_dir [file dirname [info script]]
source $constraint_dir/fvp_clocks.sdc

# scan shift mode
# test mode on: reset synchronizers follow their pins, and macro read data come from the bypass
set_case_analysis 1 [get_ports test_mode]
# scan enable on: every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source $constraint_dir/fvp_ports.sdc

# shift clocks
# In shift the top drives both clocks from one source, so they are one synchronous pair and chain
# 0's step from the hclk flops through its lockup latch into the clk_core flops is timed. The top
# must bring clk_core's rising edge to its pin no more than 2 ns before or after hclk's, and that
# window is added to the uncertainty of every path between the two clocks.
set shift_phase_window 2000
foreach {launch capture} {hclk clk_core clk_core hclk} {
  set_clock_uncertainty -setup [expr {$shift_phase_window + 100}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {$shift_phase_window + 10}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# scan flops' data inputs
# scan_en at 1 makes every scan flop take its scan input, so a path from one clock into the D pin of
# a scan flop on the other carries nothing in shift. The crossings' data and synchronizers end
# there, and keep the bound that they have in functional mode, without a hold check.
set crossing_bound $core_period
foreach {launch capture} {hclk clk_core clk_core hclk} {
  set scan_data_pins [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" [all_registers -clock $capture]] \
    -filter "lib_pin_name == D"]
  # D pins of the capture clock's scan flops, bounded as a crossing
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to $scan_data_pins
  # the same pins, no hold check
  set_false_path -hold -from [get_clocks $launch] -to $scan_data_pins
}

# reset pins into the other clock's synchronizer
# Each reset pin enters the other clock's reset synchronizer asynchronously, as in functional
# mode, and stays released through shift, so those paths keep the bound of an asynchronous input
# and have no removal check.
set bus_reset_pins [get_pins -of_objects [get_cells {u_bus_reset_core_sync.*}] -filter "lib_pin_name == RESETN"]
set core_reset_pins [get_pins -of_objects [get_cells {u_core_reset_hclk_sync.*}] -filter "lib_pin_name == RESETN"]
# hresetn into the clk_core synchronizer
set_max_delay [expr {$bus_test_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports hresetn] -to $bus_reset_pins
# the same paths, no removal check
set_false_path -hold -from [get_ports hresetn] -to $bus_reset_pins
# rst_core_n into the hclk synchronizer
set_max_delay [expr {$core_test_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_pins
# the same paths, no removal check
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_pins
