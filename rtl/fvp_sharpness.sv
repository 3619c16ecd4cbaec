module fvp_sharpness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         step,
  input  logic         flush,
  input  logic         filter_clear,
  input  logic [3:0]   frame_row,
  input  logic [7:0]   frame_col,
  input  logic [7:0]   plane,
  input  logic         fit_frame,
  input  logic         fresh,
  input  logic         first_fit_frame,
  input  logic [31:0]  beat_luma,
  input  logic [127:0] line_luma,

  input  logic         drain_valid,
  input  logic [10:0]  drain_word,
  input  logic         drain_last,
  input  logic         drain_first,

  output logic         tok_valid,
  output logic [10:0]  tok_word,
  output logic [39:0]  tok_code,
  output logic [7:0]   tok_plane,
  output logic         tok_fresh,
  output logic         tok_fit,
  output logic         tok_write,
  output logic         tok_last,
  output logic         tok_first
);

  localparam int TAG_BITS = 23;

  logic                filter_clock;
  logic                token_clock;

  logic                beat_token;
  logic [TAG_BITS-1:0] beat_tag;
  logic                beat_col_first;
  logic                beat_col_last;

  logic [4:0][3:0][7:0] incoming;
  logic [4:0][3:0][7:0] window_0;
  logic [4:0][3:0][7:0] window_1;
  logic [4:0][1:0][7:0] left_1;
  logic [4:0][1:0][7:0] right_1;
  logic                 valid_0;
  logic                 valid_1;
  logic [TAG_BITS-1:0]  tag_0;
  logic [TAG_BITS-1:0]  tag_1;
  logic                 col_first_0;
  logic                 col_last_0;

  logic [7:0]           pixel [5][8];
  logic [8:0]           horizontal_next [3][6];
  logic [8:0]           vertical_next [3][6];
  logic [8:0]           horizontal_sum [6];
  logic [8:0]           horizontal_carry [6];
  logic [8:0]           vertical_sum [6];
  logic [8:0]           vertical_carry [6];
  logic                 valid_2;
  logic [TAG_BITS-1:0]  tag_2;

  logic [13:0]          sum_next [4];
  logic [13:0]          sum [4];
  logic                 valid_3;
  logic [TAG_BITS-1:0]  tag_3;

  logic [39:0]          code;

  // the filter moves only on steps
  fvp_clock_gate u_filter_gate (
    .clk(clk),
    .enable(step | filter_clear | !rst_n),
    .test_enable(scan_en),
    .gclk(filter_clock)
  );

  fvp_clock_gate u_token_gate (
    .clk(clk),
    .enable(step | drain_valid | !rst_n),
    .test_enable(scan_en),
    .gclk(token_clock)
  );

  // token tag of the stepped beat: word, plane, fresh, fit, last, first
  assign beat_token = step & !flush & (frame_row[3] | frame_row[2]);
  assign beat_tag = {frame_row[2:0] - 3'd4, frame_col, plane, fresh, fit_frame,
                     (frame_row == 4'd11) & (frame_col == 8'd255),
                     first_fit_frame & (frame_row == 4'd4) & (frame_col == 8'd0)};
  assign beat_col_first = (frame_col == 8'd0);
  assign beat_col_last = (frame_col == 8'd255);

  // valid bits
  always_ff @(posedge filter_clock) begin
    if (!rst_n || filter_clear) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_0 <= beat_token;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // line buffer rows y-4 .. y-1, then the beat's own row y
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        incoming[r][k] = line_luma[32*r + 8*k +: 8];
      end
    end
    for (int k = 0; k < 4; k++) begin
      incoming[4][k] = beat_luma[8*k +: 8];
    end
  end

  // The row ends are repeated here, one step ahead of the laplacian, so that
  // the wide column select stays out of the laplacian stage.
  always_ff @(posedge filter_clock) begin
    window_0 <= incoming;
    window_1 <= window_0;
    for (int r = 0; r < 5; r++) begin
      left_1[r][0] <= col_first_0 ? window_0[r][0] : window_1[r][2];
      left_1[r][1] <= col_first_0 ? window_0[r][0] : window_1[r][3];
      right_1[r][0] <= col_last_0 ? window_0[r][3] : incoming[r][0];
      right_1[r][1] <= col_last_0 ? window_0[r][3] : incoming[r][1];
    end
    tag_0 <= beat_tag;
    tag_1 <= tag_0;
    tag_2 <= tag_1;
    tag_3 <= tag_2;
    col_first_0 <= beat_col_first;
    col_last_0 <= beat_col_last;
  end

  // pixels 4m-2 .. 4m+5
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      pixel[r][0] = left_1[r][0];
      pixel[r][1] = left_1[r][1];
      for (int k = 0; k < 4; k++) begin
        pixel[r][k + 2] = window_1[r][k];
      end
      pixel[r][6] = right_1[r][0];
      pixel[r][7] = right_1[r][1];
    end
  end

  // second differences of pixels 4m-1 .. 4m+4 on rows y-3 .. y-1
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < 6; j++) begin
        horizontal_next[r][j] = difference_magnitude(pixel[r + 1][j + 1],
                                                     pixel[r + 1][j], pixel[r + 1][j + 2]);
        vertical_next[r][j] = difference_magnitude(pixel[r + 1][j + 1],
                                                   pixel[r][j + 1], pixel[r + 2][j + 1]);
      end
    end
  end

  // The three rows of each column are registered in carry-save form, one
  // full-adder level, so that every carry chain of the sum falls in the next stage.
  always_ff @(posedge filter_clock) begin
    for (int j = 0; j < 6; j++) begin
      horizontal_sum[j] <= horizontal_next[0][j] ^ horizontal_next[1][j] ^ horizontal_next[2][j];
      horizontal_carry[j] <= (horizontal_next[0][j] & horizontal_next[1][j])
                             | (horizontal_next[0][j] & horizontal_next[2][j])
                             | (horizontal_next[1][j] & horizontal_next[2][j]);
      vertical_sum[j] <= vertical_next[0][j] ^ vertical_next[1][j] ^ vertical_next[2][j];
      vertical_carry[j] <= (vertical_next[0][j] & vertical_next[1][j])
                           | (vertical_next[0][j] & vertical_next[2][j])
                           | (vertical_next[1][j] & vertical_next[2][j]);
    end
  end

  // sum over the 3x3 neighbours
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum_next[k] = '0;
      for (int j = 0; j < 3; j++) begin
        sum_next[k] = sum_next[k] + 14'(horizontal_sum[k + j]) + {4'd0, horizontal_carry[k + j], 1'b0}
                      + 14'(vertical_sum[k + j]) + {4'd0, vertical_carry[k + j], 1'b0};
      end
    end
  end

  always_ff @(posedge filter_clock) begin
    sum <= sum_next;
  end

  // log code
  for (genvar k = 0; k < 4; k++) begin : g_code
    assign code[10*k +: 10] = log_code(sum[k]);
  end

  // token register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= (step & valid_3) | drain_valid;
    end
  end

  // the token source select relies on this
  assert property (@(posedge clk) disable iff (!rst_n) !((step === 1'b1) && (drain_valid === 1'b1)));

  always_ff @(posedge token_clock) begin
    tok_code <= code;
    if (drain_valid) begin
      tok_word <= drain_word;
      tok_fresh <= 1'b0;
      tok_fit <= 1'b1;
      tok_write <= 1'b0;
      tok_last <= drain_last;
      tok_first <= drain_first;
    end else begin
      tok_word <= tag_3[22:12];
      tok_fresh <= tag_3[3];
      tok_fit <= tag_3[2];
      tok_write <= 1'b1;
      tok_last <= tag_3[1];
      tok_first <= tag_3[0];
    end
    tok_plane <= tag_3[11:4];
  end

  // |2 center - left - right|
  function automatic logic [8:0] difference_magnitude(input logic [7:0] center,
                                                      input logic [7:0] left,
                                                      input logic [7:0] right);
    logic [9:0] difference;
    difference = {1'b0, center, 1'b0} - {2'b00, left} - {2'b00, right};
    return difference[9] ? (9'd0 - difference[8:0]) : difference[8:0];
  endfunction

  // leading one found by a four-step normalizing shift
  function automatic logic [9:0] log_code(input logic [13:0] value);
    logic [13:0] shifted;
    logic [3:0]  zeros;
    shifted = value;
    zeros = '0;
    if (shifted[13:6] == '0) begin
      shifted = {shifted[5:0], 8'd0};
      zeros[3] = 1'b1;
    end
    if (shifted[13:10] == '0) begin
      shifted = {shifted[9:0], 4'd0};
      zeros[2] = 1'b1;
    end
    if (shifted[13:12] == '0) begin
      shifted = {shifted[11:0], 2'd0};
      zeros[1] = 1'b1;
    end
    if (!shifted[13]) begin
      shifted = {shifted[12:0], 1'b0};
      zeros[0] = 1'b1;
    end
    if (!shifted[13]) begin
      return '0;
    end
    return {4'd13 - zeros, shifted[12:7]};
  endfunction

endmodule
