{
  "top": "fvp",
  "files": [
    "rtl/fvp_pkg.sv",
    "rtl/fvp_sync.sv",
    "rtl/fvp_reset_sync.sv",
    "rtl/fvp_port_reset.sv",
    "rtl/fvp_clock_gate.sv",
    "rtl/fvp_sram_line.sv",
    "rtl/fvp_sram_state.sv",
    "rtl/fvp_pixel_in.sv",
    "rtl/fvp_sequencer.sv",
    "rtl/fvp_line_buffer.sv",
    "rtl/fvp_sharpness.sv",
    "rtl/fvp_color_delay.sv",
    "rtl/fvp_state_update.sv",
    "rtl/fvp_fit_lane.sv",
    "rtl/fvp_fit_array.sv",
    "rtl/fvp_result_out.sv",
    "rtl/fvp_cdc_handshake.sv",
    "rtl/fvp_ahb_regs.sv",
    "rtl/fvp_mbist.sv",
    "rtl/fvp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fvp_tb",
    "files": [
      "tb/fvp_tb_axis_checker.sv",
      "tb/fvp_tb_ahb_checker.sv",
      "tb/fvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +stuck_macro=u_bank_5 +stuck_addr=77 +stuck_bit=200 +stuck_value=1 +start=pin",
      "+test=bist_fault +stuck_macro=u_line_2 +stuck_addr=100 +stuck_bit=13 +stuck_value=0 +bus_period_ns=4.0137",
      "+test=bist_fault +stuck_macro=u_color_3 +stuck_addr=5 +stuck_bit=63 +stuck_value=1 +bus_period_ns=3.9871",
      "+test=registers",
      "+test=resets +seed=1 +bus_period_ns=4.0137 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +bus_period_ns=3.9713 +verilator+rand+reset+1",
      "+test=backpressure +seed=2 +bus_period_ns=4.021",
      "+test=backpressure +seed=3 +case=workload",
      "+test=framing",
      "+test=collision"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fvp_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fvp_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 3072
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
