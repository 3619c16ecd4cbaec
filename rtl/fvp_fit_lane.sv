module fvp_fit_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [63:0] state_in,
  input  logic [7:0]  planes_m1,
  input  logic [15:0] z_step,
  input  logic [17:0] z_times_3,
  input  logic [18:0] z_times_5,
  input  logic [18:0] z_times_7,
  output logic        valid_out,
  output logic [39:0] result_out
);

  // one radix-4 digit times z
  function automatic logic [17:0] digit_product(input logic [1:0] digit, input logic [15:0] z, input logic [17:0] z3);
    case (digit)
      2'd0: digit_product = 18'd0;
      2'd1: digit_product = {2'b00, z};
      2'd2: digit_product = {1'b0, z, 1'b0};
      default: digit_product = z3;
    endcase
  endfunction

  logic gclk;
  logic valid_1;
  logic valid_2;
  logic valid_3;

  // lane clock gate
  fvp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(valid_in | valid_1 | valid_2 | valid_3 | valid_out | ~rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // pixel fields
  logic [9:0]  peak;
  logic [9:0]  below;
  logic [9:0]  above;
  logic [7:0]  plane;
  logic [15:0] color;
  logic [9:0]  unused_last;

  assign peak = state_in[9:0];
  assign below = state_in[19:10];
  assign above = state_in[29:20];
  assign plane = state_in[47:40];
  assign color = state_in[63:48];
  assign unused_last = state_in[39:30];

  // curvature, offset magnitude and sign
  logic signed [11:0] curvature;
  logic               negative;
  logic        [9:0]  magnitude;
  logic               edge_plane;
  logic               flat;
  logic               zero;
  logic               top_bit;
  logic        [7:0]  confidence;
  logic        [8:0]  coarse;

  assign curvature = $signed({1'b0, peak, 1'b0}) - $signed({2'b00, below}) - $signed({2'b00, above});
  assign negative = above < below;
  assign magnitude = negative ? below - above : above - below;
  assign edge_plane = (plane == 8'd0) || (plane == planes_m1);
  assign flat = (curvature <= 12'sd0);
  assign zero = edge_plane || flat;

  // the offset magnitude never exceeds the curvature, so the quotient's top bit (32) is set
  // exactly when they are equal, which for a valid state means the near neighbour equals the peak
  assign top_bit = negative ? (below == peak) : (above == peak);

  assign confidence = zero ? 8'd0 : ((curvature > 12'sd255) ? 8'd255 : curvature[7:0]);

  // the height (64p +- q) z is summed from the quotient digits as they appear, starting
  // from 2p, 2p + 1 or 2p - 1 times 32z, the plane with the quotient's top bit folded in
  always_comb begin
    if (zero || !top_bit) begin
      coarse = {plane, 1'b0};
    end else if (negative) begin
      coarse = {plane - 8'd1, 1'b1};
    end else begin
      coarse = {plane, 1'b1};
    end
  end

  // stage 1
  logic [10:0] remainder_1;
  logic [10:0] divisor_1;
  logic        negative_1;
  logic        active_1;
  logic [8:0]  coarse_1;
  logic [7:0]  confidence_1;
  logic [15:0] color_1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_in;
    end
  end

  always_ff @(posedge gclk) begin
    remainder_1 <= top_bit ? 11'd0 : {1'b0, magnitude};
    divisor_1 <= curvature[10:0];
    negative_1 <= negative;
    active_1 <= !zero;
    coarse_1 <= coarse;
    confidence_1 <= confidence;
    color_1 <= color;
  end

  // quotient bits 4 and 3, product of the coarse position
  logic [11:0] trial_q4;
  logic [10:0] rest_q4;
  logic [11:0] trial_q3;
  logic [10:0] rest_q3;
  logic [24:0] coarse_product;

  assign trial_q4 = {remainder_1, 1'b0} - {1'b0, divisor_1};
  assign rest_q4 = trial_q4[11] ? {remainder_1[9:0], 1'b0} : trial_q4[10:0];
  assign trial_q3 = {rest_q4, 1'b0} - {1'b0, divisor_1};
  assign rest_q3 = trial_q3[11] ? {rest_q4[9:0], 1'b0} : trial_q3[10:0];

  assign coarse_product = {7'd0, digit_product(coarse_1[1:0], z_step, z_times_3)}
                        + {5'd0, digit_product(coarse_1[3:2], z_step, z_times_3), 2'd0}
                        + {3'd0, digit_product(coarse_1[5:4], z_step, z_times_3), 4'd0}
                        + {1'd0, digit_product(coarse_1[7:6], z_step, z_times_3), 6'd0}
                        + {1'd0, z_step & {16{coarse_1[8]}}, 8'd0};

  // stage 2
  logic [10:0] remainder_2;
  logic [10:0] divisor_2;
  logic [1:0]  quotient_2;
  logic        negative_2;
  logic        active_2;
  logic [24:0] product_2;
  logic [7:0]  confidence_2;
  logic [15:0] color_2;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gclk) begin
    remainder_2 <= rest_q3;
    divisor_2 <= divisor_1;
    quotient_2 <= {!trial_q4[11], !trial_q3[11]};
    negative_2 <= negative_1;
    active_2 <= active_1;
    product_2 <= coarse_product;
    confidence_2 <= confidence_1;
    color_2 <= color_1;
  end

  // quotient bits 2 and 1, add bits 4 and 3
  logic [11:0] trial_q2;
  logic [10:0] rest_q2;
  logic [11:0] trial_q1;
  logic [10:0] rest_q1;
  logic [26:0] middle_term;
  logic [26:0] middle_sum;

  assign trial_q2 = {remainder_2, 1'b0} - {1'b0, divisor_2};
  assign rest_q2 = trial_q2[11] ? {remainder_2[9:0], 1'b0} : trial_q2[10:0];
  assign trial_q1 = {rest_q2, 1'b0} - {1'b0, divisor_2};
  assign rest_q1 = trial_q1[11] ? {rest_q2[9:0], 1'b0} : trial_q1[10:0];

  assign middle_term = {9'd0, digit_product(quotient_2 & {2{active_2}}, z_step, z_times_3)};
  assign middle_sum = negative_2 ? {product_2, 2'b00} - middle_term : {product_2, 2'b00} + middle_term;

  // stage 3
  logic [10:0] remainder_3;
  logic [10:0] divisor_3;
  logic [1:0]  quotient_3;
  logic        negative_3;
  logic        active_3;
  logic [26:0] product_3;
  logic [7:0]  confidence_3;
  logic [15:0] color_3;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge gclk) begin
    remainder_3 <= rest_q1;
    divisor_3 <= divisor_2;
    quotient_3 <= {!trial_q2[11], !trial_q1[11]};
    negative_3 <= negative_2;
    active_3 <= active_2;
    product_3 <= middle_sum;
    confidence_3 <= confidence_2;
    color_3 <= color_2;
  end

  // quotient bit 0 selects between the sums for an even and an odd low digit
  logic        quotient_0;
  logic [1:0]  late_digits;
  logic [29:0] even_term;
  logic [29:0] odd_term;
  logic [29:0] even_sum;
  logic [29:0] odd_sum;
  logic [15:0] height;
  logic [13:0] unused_fraction;

  assign quotient_0 = ({remainder_3, 1'b0} >= {1'b0, divisor_3}) && active_3;
  assign late_digits = quotient_3 & {2{active_3}};

  always_comb begin
    case (late_digits)
      2'd0: begin
        even_term = 30'd0;
        odd_term = {14'd0, z_step};
      end
      2'd1: begin
        even_term = {13'd0, z_step, 1'b0};
        odd_term = {12'd0, z_times_3};
      end
      2'd2: begin
        even_term = {12'd0, z_step, 2'b00};
        odd_term = {11'd0, z_times_5};
      end
      default: begin
        even_term = {11'd0, z_times_3, 1'b0};
        odd_term = {11'd0, z_times_7};
      end
    endcase
  end

  assign even_sum = negative_3 ? {product_3, 3'b000} - even_term : {product_3, 3'b000} + even_term;
  assign odd_sum = negative_3 ? {product_3, 3'b000} - odd_term : {product_3, 3'b000} + odd_term;
  assign {height, unused_fraction} = quotient_0 ? odd_sum : even_sum;

  // stage 4, lane output
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_3;
    end
  end

  always_ff @(posedge gclk) begin
    result_out <= {confidence_3, color_3, height};
  end

endmodule
