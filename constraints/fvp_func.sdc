set fvp_mode func
set constraint_dir [file dirname [info script]]
source $constraint_dir/fvp_clocks.sdc
source $constraint_dir/fvp_collar.sdc

# functional mode
# test mode off: reset synchronizers and macro read data are not bypassed
set_case_analysis 0 [get_ports test_mode]
# scan enable off: scan flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# bist-active 0, collars on the functional inputs; the flops have only a QN output, which reads 1
set_case_analysis 1 [get_pins -of_objects $bist_active_registers -filter "lib_pin_name == QN"]

source $constraint_dir/fvp_ports.sdc
source $constraint_dir/fvp_crossings.sdc
