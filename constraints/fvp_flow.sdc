set fvp_mode flow
set constraint_dir [file dirname [info script]]
source $constraint_dir/fvp_clocks.sdc
source $constraint_dir/fvp_collar.sdc

# Synthesis reads this mode alone. test_mode, scan_en and bist-active are left free, because
# synthesis takes case analysis for constant logic and would remove the scan bypasses.

# test_mode is static within each mode, and the sign-off modes hold it by case analysis, so synthesis
# gives its paths through the reset and read data bypasses two cycles
set_multicycle_path 2 -setup -from [get_ports test_mode]
# hold of the test_mode paths stays at the launch edge
set_multicycle_path 1 -hold -from [get_ports test_mode]

source $constraint_dir/fvp_ports.sdc
source $constraint_dir/fvp_crossings.sdc

# test_mode also reaches the hclk reset synchronizer's bypass, so that crossing carries the pin's own
# budget on top of the crossing bound, as the reset pins do
set_max_delay [expr {$core_test_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports test_mode] -to [get_clocks hclk]
