module fvp_fit_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic        z_update,
  input  logic [47:0] state_in,
  input  logic [7:0]  planes_m1,
  input  logic [15:0] z_step,
  output logic        valid_out,
  output logic [23:0] result_out
);

  // The lane has four register stages. Its result is formed after the fourth, in the cycle in
  // which valid_out is high, and the result buffer's entries are its output register.

  typedef struct packed {
    logic [23:0] carry;
    logic [23:0] sum;
  } carry_save_t;

  // one radix-4 digit of the offset times z
  function automatic logic [17:0] digit_product(input logic [1:0] digit, input logic [15:0] z, input logic [17:0] z3);
    case (digit)
      2'd0: digit_product = 18'd0;
      2'd1: digit_product = {2'b00, z};
      2'd2: digit_product = {1'b0, z, 1'b0};
      default: digit_product = z3;
    endcase
  endfunction

  // one restoring quotient bit, returned above the new remainder
  function automatic logic [11:0] divide_step(input logic [10:0] remainder, input logic [10:0] divisor);
    logic [11:0] trial;
    trial = {remainder, 1'b0} - {1'b0, divisor};
    divide_step = trial[11] ? {1'b0, remainder[9:0], 1'b0} : {1'b1, trial[10:0]};
  endfunction

  // three terms to a sum and a carry word
  function automatic carry_save_t compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    compress.sum = a ^ b ^ c;
    compress.carry = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
  endfunction

  logic gclk;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  // lane clock gate
  fvp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(valid_in | valid_1 | valid_2 | valid_3 | valid_4 | z_update | ~rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // valid chain
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= valid_in;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // Local copies of z and 3z, loaded in the two cycles after a start (z_update) and in reset.
  // z_step changes only at a start, and the first word of a stack enters the lanes many cycles
  // later, so both copies are right whenever a word is in the lane; the plane product reads
  // z_local from the lane input on.
  logic [15:0] z_local;
  logic [17:0] z_times_3;

  always_ff @(posedge gclk) begin
    z_local <= z_step;
    z_times_3 <= {1'b0, z_local, 1'b0} + {2'b00, z_local};
  end

  // pixel fields
  logic [9:0]  peak;
  logic [9:0]  below;
  logic [9:0]  above;
  logic [7:0]  plane;
  logic [9:0]  unused_last;

  assign peak = state_in[9:0];
  assign below = state_in[19:10];
  assign above = state_in[29:20];
  assign unused_last = state_in[39:30];
  assign plane = state_in[47:40];

  // curvature, offset magnitude and sign
  logic signed [11:0] curvature;
  logic               negative;
  logic        [9:0]  magnitude;
  logic               top_bit;
  logic               edge_plane;

  assign curvature = $signed({1'b0, peak, 1'b0}) - $signed({2'b00, below}) - $signed({2'b00, above});
  assign negative = above < below;
  assign magnitude = negative ? below - above : above - below;
  assign edge_plane = (plane == 8'd0) || (plane == planes_m1);

  // the offset magnitude never exceeds the curvature, so the quotient's top bit (32) is set
  // exactly when they are equal, which for a valid state means the near neighbour equals the peak
  assign top_bit = negative ? (below == peak) : (above == peak);

  // The height (64p +- q) z is summed from the plane term and then from the quotient digits as
  // they appear, two bits a digit, with the top bit and bit 4 as the first digit. The plane term
  // is reduced to a sum and a carry word beside the curvature.
  logic [23:0] plane_term [8];
  carry_save_t plane_a;
  carry_save_t plane_b;
  carry_save_t plane_c;
  carry_save_t plane_d;
  carry_save_t plane_e;
  carry_save_t plane_product;

  for (genvar i = 0; i < 8; i++) begin : g_plane_term
    assign plane_term[i] = {8'd0, z_local & {16{plane[i]}}} << i;
  end

  assign plane_a = compress(plane_term[0], plane_term[1], plane_term[2]);
  assign plane_b = compress(plane_term[3], plane_term[4], plane_term[5]);
  assign plane_c = compress(plane_a.sum, plane_a.carry, plane_b.sum);
  assign plane_d = compress(plane_b.carry, plane_term[6], plane_term[7]);
  assign plane_e = compress(plane_c.sum, plane_c.carry, plane_d.sum);
  assign plane_product = compress(plane_e.sum, plane_e.carry, plane_d.carry);

  // stage 1
  logic signed [11:0] curvature_1;
  logic               negative_1;
  logic        [9:0]  magnitude_1;
  logic               top_bit_1;
  logic               edge_plane_1;
  logic        [23:0] plane_sum_1;
  logic        [23:1] plane_carry_1;

  always_ff @(posedge gclk) begin
    curvature_1 <= curvature;
    negative_1 <= negative;
    magnitude_1 <= magnitude;
    top_bit_1 <= top_bit;
    edge_plane_1 <= edge_plane;
    plane_sum_1 <= plane_product.sum;
    plane_carry_1 <= plane_product.carry[23:1];
  end

  // fit or not, quotient bit 4, 3 x D and the confidence, plane product resolved
  logic        active;
  logic [10:0] remainder_init;
  logic        quotient_4;
  logic [10:0] rest_4;
  logic [7:0]  confidence;

  assign active = !(edge_plane_1 || (curvature_1 <= 12'sd0));
  assign remainder_init = top_bit_1 ? 11'd0 : {1'b0, magnitude_1};
  assign {quotient_4, rest_4} = divide_step(remainder_init, curvature_1[10:0]);
  assign confidence = !active ? 8'd0 : ((curvature_1[10:8] != 3'd0) ? 8'd255 : curvature_1[7:0]);

  // stage 2
  logic [10:0] remainder_2;
  logic [10:0] divisor_2;
  logic [12:0] divisor_times_3_2;
  logic [1:0]  high_digit_2;
  logic        negative_2;
  logic        active_2;
  logic [7:0]  confidence_2;
  logic [23:0] product_2;

  always_ff @(posedge gclk) begin
    remainder_2 <= rest_4;
    divisor_2 <= curvature_1[10:0];
    divisor_times_3_2 <= {1'b0, curvature_1[10:0], 1'b0} + {2'b00, curvature_1[10:0]};
    high_digit_2 <= {top_bit_1, quotient_4};
    negative_2 <= negative_1;
    active_2 <= active;
    confidence_2 <= confidence;
    product_2 <= plane_sum_1 + {plane_carry_1, 1'b0};
  end

  // Quotient bits 3 and 2 in one step. With r the remainder and D the divisor, bit 3 is
  // 2r >= D, and bit 2 is 4r >= D where bit 3 is clear and 4r >= 3D where it is set; the new
  // remainder is 4r less 0, 1, 2 or 3 times D.
  logic [12:0] four_r_2;
  logic [13:0] less_d_2;
  logic [13:0] less_3d_2;
  logic [12:0] half_2;
  logic        quotient_3;
  logic        quotient_2;
  logic [10:0] rest_2;

  assign four_r_2 = {remainder_2, 2'b00};
  assign half_2 = {1'b0, remainder_2, 1'b0} - {2'b00, divisor_2};
  assign less_d_2 = {1'b0, four_r_2} - {3'b000, divisor_2};
  assign less_3d_2 = {1'b0, four_r_2} - {1'b0, divisor_times_3_2};
  assign quotient_3 = !half_2[12];
  assign quotient_2 = quotient_3 ? !less_3d_2[13] : !less_d_2[13];
  always_comb begin
    case ({quotient_3, quotient_2})
      2'b00: rest_2 = four_r_2[10:0];
      2'b01: rest_2 = less_d_2[10:0];
      2'b10: rest_2 = {half_2[9:0], 1'b0};
      default: rest_2 = less_3d_2[10:0];
    endcase
  end

  // add the high digit
  logic [25:0] high_term;
  logic [25:0] high_sum;

  assign high_term = {8'd0, digit_product(high_digit_2 & {2{active_2}}, z_local, z_times_3)};
  assign high_sum = negative_2 ? {product_2, 2'b00} - high_term : {product_2, 2'b00} + high_term;

  // stage 3
  logic [10:0] remainder_3;
  logic [10:0] divisor_3;
  logic [12:0] divisor_times_3_3;
  logic [1:0]  middle_digit_3;
  logic        negative_3;
  logic        active_3;
  logic [7:0]  confidence_3;
  logic [25:0] sum_3;

  always_ff @(posedge gclk) begin
    remainder_3 <= rest_2;
    divisor_3 <= divisor_2;
    divisor_times_3_3 <= divisor_times_3_2;
    middle_digit_3 <= {quotient_3, quotient_2};
    negative_3 <= negative_2;
    active_3 <= active_2;
    confidence_3 <= confidence_2;
    sum_3 <= high_sum;
  end

  // Quotient bits 1 and 0, add the middle digit. Bit 0 is compared beside the step of bit 1
  // rather than after it: without a restore, 2 (2r - d) >= d is 4r >= 3d.
  logic        quotient_1;
  logic [10:0] unused_rest;
  logic        restored_0;
  logic        subtracted_0;
  logic        quotient_0;
  logic [27:0] middle_term;
  logic [27:0] middle_sum;

  assign {quotient_1, unused_rest} = divide_step(remainder_3, divisor_3);
  assign restored_0 = {remainder_3[9:0], 2'b00} >= {1'b0, divisor_3};
  assign subtracted_0 = {remainder_3, 2'b00} >= divisor_times_3_3;
  assign quotient_0 = quotient_1 ? subtracted_0 : restored_0;
  assign middle_term = {10'd0, digit_product(middle_digit_3 & {2{active_3}}, z_local, z_times_3)};
  assign middle_sum = negative_3 ? {sum_3, 2'b00} - middle_term : {sum_3, 2'b00} + middle_term;

  // stage 4
  logic [1:0]  low_digit_4;
  logic        negative_4;
  logic        active_4;
  logic [7:0]  confidence_4;
  logic [27:0] sum_4;

  always_ff @(posedge gclk) begin
    low_digit_4 <= {quotient_1, quotient_0};
    negative_4 <= negative_3;
    active_4 <= active_3;
    confidence_4 <= confidence_3;
    sum_4 <= middle_sum;
  end

  // add the low digit
  logic [29:0] low_term;
  logic [29:0] low_sum;
  logic [15:0] height;
  logic [13:0] unused_fraction;

  assign low_term = {12'd0, digit_product(low_digit_4 & {2{active_4}}, z_local, z_times_3)};
  assign low_sum = negative_4 ? {sum_4, 2'b00} - low_term : {sum_4, 2'b00} + low_term;
  assign {height, unused_fraction} = low_sum;

  // lane output, registered in the result buffer's entry
  assign valid_out = valid_4;
  assign result_out = {confidence_4, height};

  // the z copies are right wherever a stage reads them
  assert property (@(posedge clk) disable iff (!rst_n) valid_in |-> z_local == z_step);
  assert property (@(posedge clk) disable iff (!rst_n) (valid_2 | valid_3 | valid_4) |-> z_times_3 == 18'(z_step * 3));

endmodule
