rtl/fvp_pkg.sv
rtl/fvp_sync.sv
rtl/fvp_reset_sync.sv
rtl/fvp_port_reset.sv
rtl/fvp_clock_gate.sv
rtl/fvp_cdc_handshake.sv
rtl/fvp_ahb_regs.sv
rtl/fvp_mbist.sv
rtl/fvp_pixel_in.sv
rtl/fvp_sequencer.sv
rtl/fvp_sram_line.sv
rtl/fvp_sram_state.sv
rtl/fvp_line_buffer.sv
rtl/fvp_sharpness.sv
rtl/fvp_color_delay.sv
rtl/fvp_state_update.sv
rtl/fvp_fit_lane.sv
rtl/fvp_fit_array.sv
rtl/fvp_result_out.sv
rtl/fvp.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/INVx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
tb/models/fakeram7_256x256.sv
tb/models/fakeregfile_128x64.sv
tb/fvp_tb_axis_checker.sv
tb/fvp_tb_ahb_checker.sv
tb/fvp_tb.sv
