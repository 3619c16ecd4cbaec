set fvp_mode settle
set constraint_dir [file dirname [info script]]
source $constraint_dir/fvp_clocks.sdc
source $constraint_dir/fvp_collar.sdc

# bist-active settling
# The layout's own mode for the paths that leave the bist-active registers, which func and bist hold
# constant. It is func and bist together, with bist-active left free.
# test mode off, as in func and bist
set_case_analysis 0 [get_ports test_mode]
# scan enable off, as in func and bist
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/fvp_ports.sdc
source $constraint_dir/fvp_crossings.sdc
