# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets by interface
# shift mode holds every port, the stream and bus ports included, to 40% of its clock
set test_share 0.4
if {$fvp_mode eq "shift"} {
  set pixel_delay [expr {$test_share * $core_period}]
  set result_delay [expr {$test_share * $core_period}]
  set bus_input_delay [expr {$test_share * $bus_period}]
  set bus_output_delay [expr {$test_share * $bus_period}]
} else {
  set pixel_delay 400
  set result_delay 550
  set bus_input_delay 1800
  set bus_output_delay 2000
}
set core_test_delay [expr {$test_share * $core_period}]
set bus_test_delay [expr {$test_share * $bus_period}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# pixel input, west edge
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_outside -max $pixel_delay $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max $pixel_delay [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_tready]

# result output, east edge
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tuser}]
set_output_delay {*}$core_outside -max $result_delay $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max $result_delay [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]

# ahb-lite, south edge
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus_outside -max $bus_input_delay $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max $bus_output_delay $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# resets
# Outside shift rst_core_n is asynchronous and timed only by its bound in fvp_crossings.sdc, which
# ignores clock latency; its delay is therefore given against the clock itself and not the registers'
# mean arrival, which would add the tree's latency to a path that never meets the tree. Shift times
# it as a synchronous input, so there it counts from the mean arrival as the other inputs do.
if {$fvp_mode eq "shift"} {
  set core_reset_outside $core_outside
} else {
  set core_reset_outside [list -clock clk_core]
}
set_input_delay {*}$core_reset_outside -max $core_test_delay [get_ports rst_core_n]
set_input_delay {*}$core_reset_outside -min 0 [get_ports rst_core_n]
# hresetn is released on hclk and the address-phase registers sample it, so it takes the bus's
# input budget in func and bist
set_input_delay {*}$bus_outside -max $bus_input_delay [get_ports hresetn]
set_input_delay {*}$bus_outside -min 0 [get_ports hresetn]

# test and bist pins, south edge
# Chain 0 begins with the hclk flops, so scan_in[0] counts from hclk and the other scan inputs
# from clk_core. It is kept out of the clk_core list, because an input delay given against a
# reference pin can't be replaced.
set chain_head [get_ports {scan_in[0]}]
set test_inputs [get_ports {test_mode scan_en bist_start}]
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[0\]"} {
    lappend test_inputs $port
  }
}
set test_outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay {*}$core_outside -max $core_test_delay $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$bus_outside -max $bus_test_delay $chain_head
set_input_delay {*}$bus_outside -min 0 $chain_head
set_output_delay {*}$core_outside -max $core_test_delay $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
