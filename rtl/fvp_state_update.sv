module fvp_state_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         tok_valid,
  input  logic [10:0]  tok_word,
  input  logic [39:0]  tok_code,
  input  logic [63:0]  tok_color,
  input  logic [7:0]   tok_plane,
  input  logic         tok_fresh,
  input  logic         tok_fit,
  input  logic         tok_write,
  input  logic         tok_last,
  input  logic         tok_first,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [7:0]   bist_err,
  output logic         fit_valid,
  output logic [255:0] fit_state,
  output logic         fit_last,
  output logic         fit_first,
  output logic         state_empty
);

  logic gclk;
  logic read_valid;
  logic old_valid;
  logic write_valid;

  // state update clock gate
  fvp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(tok_valid | read_valid | old_valid | write_valid | ~rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // bank access: the token's read now, the write-back of the token three cycles older
  logic         read_issue;
  logic [7:0]   write_bank;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic [7:0]   read_select;
  logic [7:0]   write_select;
  logic [255:0] bank_rdata [8];

  // a fresh token that feeds no fit does not need its old state
  assign read_issue = tok_valid && (tok_fit || !tok_fresh);

  for (genvar i = 0; i < 8; i++) begin : g_bank
    assign read_select[i] = read_issue && (tok_word[2:0] == 3'(i));
    assign write_select[i] = write_valid && write_bank[i];

    assert property (@(posedge clk) disable iff (!rst_n) !(read_select[i] && write_select[i]));
  end

  fvp_sram_state u_bank_0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(read_select[0] | write_select[0]),
    .we(write_select[0]),
    .addr(write_select[0] ? write_addr : tok_word[10:3]),
    .wdata(write_data),
    .rdata(bank_rdata[0]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[0])
  );

  fvp_sram_state u_bank_1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(read_select[1] | write_select[1]),
    .we(write_select[1]),
    .addr(write_select[1] ? write_addr : tok_word[10:3]),
    .wdata(write_data),
    .rdata(bank_rdata[1]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[1])
  );

  fvp_sram_state u_bank_2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(read_select[2] | write_select[2]),
    .we(write_select[2]),
    .addr(write_select[2] ? write_addr : tok_word[10:3]),
    .wdata(write_data),
    .rdata(bank_rdata[2]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[2])
  );

  fvp_sram_state u_bank_3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(read_select[3] | write_select[3]),
    .we(write_select[3]),
    .addr(write_select[3] ? write_addr : tok_word[10:3]),
    .wdata(write_data),
    .rdata(bank_rdata[3]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[3])
  );

  fvp_sram_state u_bank_4 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(read_select[4] | write_select[4]),
    .we(write_select[4]),
    .addr(write_select[4] ? write_addr : tok_word[10:3]),
    .wdata(write_data),
    .rdata(bank_rdata[4]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[4])
  );

  fvp_sram_state u_bank_5 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(read_select[5] | write_select[5]),
    .we(write_select[5]),
    .addr(write_select[5] ? write_addr : tok_word[10:3]),
    .wdata(write_data),
    .rdata(bank_rdata[5]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[5])
  );

  fvp_sram_state u_bank_6 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(read_select[6] | write_select[6]),
    .we(write_select[6]),
    .addr(write_select[6] ? write_addr : tok_word[10:3]),
    .wdata(write_data),
    .rdata(bank_rdata[6]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[6])
  );

  fvp_sram_state u_bank_7 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ce(read_select[7] | write_select[7]),
    .we(write_select[7]),
    .addr(write_select[7] ? write_addr : tok_word[10:3]),
    .wdata(write_data),
    .rdata(bank_rdata[7]),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[7])
  );

  // token behind its read
  logic [10:0] read_word;
  logic [39:0] read_code;
  logic [63:0] read_color;
  logic [7:0]  read_plane;
  logic [7:0]  read_plane_before;
  logic        read_fresh;
  logic        read_fit;
  logic        read_write;
  logic        read_last;
  logic        read_first;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= tok_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_word <= tok_word;
    read_code <= tok_code;
    read_color <= tok_color;
    read_plane <= tok_plane;
    read_plane_before <= tok_plane - 8'd1;
    read_fresh <= tok_fresh;
    read_fit <= tok_fit;
    read_write <= tok_write;
    read_last <= tok_last;
    read_first <= tok_first;
  end

  // bank mux: pairs facing one channel, then the four pair buses
  logic [255:0] pair_rdata [4];

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_rdata[k] = bank_rdata[2*k] | bank_rdata[2*k+1];
  end

  // old state register
  logic [255:0] old_state;
  logic [10:0]  old_word;
  logic [39:0]  old_code;
  logic [63:0]  old_color;
  logic [7:0]   old_plane;
  logic [7:0]   old_plane_before;
  logic         old_fresh;
  logic         old_fit;
  logic         old_write;
  logic         old_last;
  logic         old_first;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      old_valid <= 1'b0;
    end else begin
      old_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk) begin
    old_state <= pair_rdata[0] | pair_rdata[1] | pair_rdata[2] | pair_rdata[3];
    old_word <= read_word;
    old_code <= read_code;
    old_color <= read_color;
    old_plane <= read_plane;
    old_plane_before <= read_plane_before;
    old_fresh <= read_fresh;
    old_fit <= read_fit;
    old_write <= read_write;
    old_last <= read_last;
    old_first <= read_first;
  end

  // old state to the fit lanes
  assign fit_valid = old_valid && old_fit;
  assign fit_state = old_state;
  assign fit_last = old_last;
  assign fit_first = old_first;

  // update of the four pixels
  logic [255:0] new_state;

  for (genvar k = 0; k < 4; k++) begin : g_pixel
    logic [9:0]  code;
    logic [15:0] color;
    logic [9:0]  peak;
    logic [9:0]  below;
    logic [9:0]  above;
    logic [9:0]  last;
    logic [7:0]  plane;
    logic [15:0] peak_color;

    assign code = old_code[10*k +: 10];
    assign color = old_color[16*k +: 16];
    assign peak = old_state[64*k +: 10];
    assign below = old_state[64*k+10 +: 10];
    assign above = old_state[64*k+20 +: 10];
    assign last = old_state[64*k+30 +: 10];
    assign plane = old_state[64*k+40 +: 8];
    assign peak_color = old_state[64*k+48 +: 16];

    always_comb begin
      if (old_fresh) begin
        new_state[64*k +: 64] = {color, 8'd0, code, 10'd0, 10'd0, code};
      end else if (code > peak) begin
        new_state[64*k +: 64] = {color, old_plane, code, 10'd0, last, code};
      end else if (plane == old_plane_before) begin
        new_state[64*k +: 64] = {peak_color, plane, code, code, below, peak};
      end else begin
        new_state[64*k +: 64] = {peak_color, plane, code, above, below, peak};
      end
    end
  end

  // write-back register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= old_valid && old_write;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      write_bank[i] <= (old_word[2:0] == 3'(i));
    end
    write_addr <= old_word[10:3];
    write_data <= new_state;
  end

  assign state_empty = !(read_valid || old_valid || write_valid);

endmodule
