set fvp_mode flow
set constraint_dir [file dirname [info script]]
source $constraint_dir/fvp_clocks.sdc
source $constraint_dir/fvp_collar.sdc

# synthesis and layout leave test_mode, scan_en and bist-active free. With scan_en held at 1 the
# timer would pass no clock through the clock gates, and the shift paths would get no hold repair.

# the bist controller waits 4 cycles after each change of bist-active before the first access and
# before bist-active falls (an assertion in the RTL checks it), so the collar selects have 4 cycles.
set_multicycle_path 4 -setup -from $bist_active_registers -to $collar_macros
# hold stays at the launch edge for the same 4-cycle collar paths
set_multicycle_path 3 -hold -from $bist_active_registers -to $collar_macros
# The macro clock gates' enables are timed in one cycle, since the assertion covers only the
# macro pins.

# test_mode is static within each mode, and the sign-off modes hold it by case analysis, so the flow
# gives its paths through the reset and read data bypasses two cycles
set_multicycle_path 2 -setup -from [get_ports test_mode]
# hold of the test_mode paths stays at the launch edge
set_multicycle_path 1 -hold -from [get_ports test_mode]

source $constraint_dir/fvp_ports.sdc
source $constraint_dir/fvp_crossings.sdc

# test_mode also reaches the hclk reset synchronizer's bypass, so that crossing carries the pin's own
# budget on top of the crossing bound, as the reset pins do
set_max_delay [expr {$core_test_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports test_mode] -to [get_clocks hclk]
