set fvp_mode shift
set constraint_dir [file dirname [info script]]
source $constraint_dir/fvp_clocks.sdc

# scan shift mode
# test mode on: reset synchronizers follow their pins, and macro read data come from the bypass
set_case_analysis 1 [get_ports test_mode]
# scan enable on: every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source $constraint_dir/fvp_ports.sdc
source $constraint_dir/fvp_crossings.sdc
