set fvp_mode bist
set constraint_dir [file dirname [info script]]
source $constraint_dir/fvp_clocks.sdc
source $constraint_dir/fvp_collar.sdc

# memory bist mode
# test mode off: the compare reads the macro itself, and the bypass is not in the path
set_case_analysis 0 [get_ports test_mode]
# scan enable off: scan flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# bist-active 1, collars on the bist bus; the flops have only a QN output, which reads 0
set_case_analysis 0 [get_pins -of_objects $bist_active_registers -filter "lib_pin_name == QN"]

source $constraint_dir/fvp_ports.sdc
source $constraint_dir/fvp_crossings.sdc
