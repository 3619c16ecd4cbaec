module fvp_fit_array
  import fvp_pkg::*;
#(
  parameter int LANES = FIT_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fit_valid,
  input  logic [255:0] fit_state,
  input  logic         fit_last,
  input  logic         fit_first,
  input  logic         z_load,
  input  logic [7:0]   planes_m1,
  input  logic [15:0]  z_step,
  output logic         result_valid,
  output logic [95:0]  result_data,
  output logic         result_last,
  output logic         result_first,
  output logic         lanes_empty
);

  localparam int LANE_LATENCY = 4;
  localparam int PASSES = (4 + LANES - 1) / LANES;
  localparam int DELAY = LANE_LATENCY + PASSES - 1;

  logic             gclk;
  logic [DELAY:1]   valid_delay;
  logic [DELAY:1]   last_delay;
  logic [DELAY:1]   first_delay;

  // array clock gate
  fvp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(fit_valid | (|valid_delay) | ~rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // the lanes copy z_step in the two cycles after a start, when the sequencer has loaded it
  logic [1:0] z_load_delay;
  logic       z_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_load_delay <= '0;
    end else begin
      z_load_delay <= {z_load_delay[0], z_load};
    end
  end

  assign z_update = |z_load_delay;

  // word flags, aligned with the lane outputs
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-1:1], fit_valid};
    end
  end

  always_ff @(posedge gclk) begin
    last_delay <= {last_delay[DELAY-1:1], fit_last};
    first_delay <= {first_delay[DELAY-1:1], fit_first};
  end

  assign result_valid = valid_delay[DELAY];
  assign result_last = last_delay[DELAY];
  assign result_first = first_delay[DELAY];
  assign lanes_empty = ~|valid_delay;

  // lane inputs and outputs
  logic [LANES-1:0]    lane_valid_in;
  logic [47:0]         lane_state_in [LANES];
  logic [LANES-1:0]    lane_valid_out;
  logic [23:0]         lane_result [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    fvp_fit_lane u_fit_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .valid_in(lane_valid_in[i]),
      .z_update(z_update),
      .state_in(lane_state_in[i]),
      .planes_m1(planes_m1),
      .z_step(z_step),
      .valid_out(lane_valid_out[i]),
      .result_out(lane_result[i])
    );
  end

  if (PASSES == 1) begin : g_single_pass

    for (genvar i = 0; i < LANES; i++) begin : g_pixel
      assign lane_valid_in[i] = fit_valid;
      assign lane_state_in[i] = fit_state[64*i +: 48];
      assign result_data[24*i +: 24] = lane_result[i];
    end

  end else begin : g_two_passes

    // second-pass pixels and first-pass results each wait one cycle
    logic [64*(4-LANES)-1:0] pending_state;
    logic [24*LANES-1:0]     gathered;

    always_ff @(posedge gclk) begin
      pending_state <= fit_state[255:64*LANES];
    end

    for (genvar i = 0; i < LANES; i++) begin : g_pass
      if (LANES + i < 4) begin : g_second
        assign lane_valid_in[i] = fit_valid | valid_delay[1];
        assign lane_state_in[i] = valid_delay[1] ? pending_state[64*i +: 48] : fit_state[64*i +: 48];
        assign result_data[24*(LANES+i) +: 24] = lane_result[i];
      end else begin : g_first_only
        assign lane_valid_in[i] = fit_valid;
        assign lane_state_in[i] = fit_state[64*i +: 48];
      end

      always_ff @(posedge gclk) begin
        gathered[24*i +: 24] <= lane_result[i];
      end
    end

    assign result_data[24*LANES-1:0] = gathered;

    // fit words arrive at most every other cycle with two passes
    assert property (@(posedge clk) disable iff (!rst_n) !(fit_valid && valid_delay[1]));

  end

  // the lanes copy z_step at their own clock edges, which is right only while it holds
  assert property (@(posedge clk) disable iff (!rst_n) (fit_valid || !lanes_empty) |-> $stable(z_step));

  // each lane's valid output matches the word flags
  for (genvar i = 0; i < LANES; i++) begin : g_check
    if (PASSES > 1 && LANES + i < 4) begin : g_two
      assert property (@(posedge clk) disable iff (!rst_n)
        lane_valid_out[i] == (valid_delay[LANE_LATENCY] | valid_delay[LANE_LATENCY+1]));
    end else begin : g_one
      assert property (@(posedge clk) disable iff (!rst_n) lane_valid_out[i] == valid_delay[LANE_LATENCY]);
    end
  end

endmodule
