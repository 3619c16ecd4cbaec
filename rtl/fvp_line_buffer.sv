module fvp_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         step,
  input  logic         flush,
  input  logic [1:0]   line_select,
  input  logic [7:0]   frame_col,
  input  logic [31:0]  beat_luma,
  output logic [127:0] line_luma,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [3:0]   bist_err
);

  logic        beat_step;
  logic        odd_beat;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [3:0]  write_enable;
  logic [63:0] line_word [4];
  logic [31:0] line_half [4];

  assign beat_step = step & !flush;
  assign odd_beat = frame_col[0];

  // a word holds two beats. the even beat writes the low half and the odd beat the
  // high half. the odd beat also reads the next word ahead in every macro, one
  // address above the word being written, so no macro reads and writes one address
  // in a cycle. the filter relies on the macro holding its read data until the next
  // read, two beats later.
  assign read_address = frame_col[7:1] + 7'd1;
  assign write_address = frame_col[7:1];
  assign write_data = {beat_luma, beat_luma};
  assign write_mask = {{32{odd_beat}}, {32{!odd_beat}}};

  assign read_enable = beat_step & odd_beat;

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign write_enable[i] = beat_step & (line_select == 2'(i));
    assign line_half[i] = odd_beat ? line_word[i][63:32] : line_word[i][31:0];
  end

  fvp_sram_line u_line_0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(line_word[0]),
    .wen(write_enable[0]),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[0])
  );

  fvp_sram_line u_line_1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(line_word[1]),
    .wen(write_enable[1]),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[1])
  );

  fvp_sram_line u_line_2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(line_word[2]),
    .wen(write_enable[2]),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[2])
  );

  fvp_sram_line u_line_3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ren(read_enable),
    .raddr(read_address),
    .rdata(line_word[3]),
    .wen(write_enable[3]),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[3])
  );

  // row y is written to macro y mod 4, which still holds row y-4 at the beat's
  // column. rows leave ordered from y-4 to y-1.
  for (genvar j = 0; j < 4; j++) begin : g_order
    assign line_luma[32*j +: 32] = line_half[2'(line_select + 2'(j))];
  end

endmodule
