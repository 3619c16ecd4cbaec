# periods by mode
# The grade sets the clk_core period in ps by the variable CORE_PERIOD_PS, which the sign-off
# configuration of each grade gives its modes and the flow's make files export: 1000 for the
# 1.0 GHz grade, 832 for the 1.2 GHz grade. A constraint read without it stops here.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: 1000 for the 1.0 GHz grade, 832 for the 1.2 GHz grade"
}
if {$fvp_mode eq "shift"} {
  set core_period 10000
  set bus_period 10000
} else {
  set core_period $::env(CORE_PERIOD_PS)
  set bus_period 4000
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# hclk
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so the macros get twice the derate of the cells
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
