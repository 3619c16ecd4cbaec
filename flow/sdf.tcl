source [file join [file dirname [info script]] timing.tcl]

# routed layout at the slow corner
read_corner_libraries SS
read_db $::env(LAYOUT_DIR)/7_eco.odb
read_spef $::env(SDF_SPEF)

# shift constraints, for the drivers and loads at the ports
# The case analysis is taken off again, because the writer puts 0 on every arc that a constant
# disables, some 43,000 arcs behind test_mode and scan_en.
read_sdc constraints/fvp_shift.sdc
unset_case_analysis [get_ports {test_mode scan_en}]

# built clock trees
# With ideal clocks the trees get no wire delay and ideal edges, and the file held about half the
# insertion delay (80 ps instead of 158 ps from hclk to the lockup latch).
set_propagated_clock [all_clocks]

# max delays of cells and wires
write_sdf -digits 4 $::env(SDF_FILE)
