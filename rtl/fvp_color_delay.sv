module fvp_color_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        step,
  input  logic        flush,
  input  logic [63:0] beat_color,
  output logic [63:0] tok_color,

  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [3:0]  bist_err
);

  // the filter depth of the sharpness unit, in steps
  localparam int REGISTER_STAGES = 4;

  logic        beat_step;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [1:0]  read_select;
  logic [63:0] color_word [4];
  logic        delay_clock;
  logic [63:0] delay [REGISTER_STAGES];

  assign beat_step = step & !flush;

  // ring of 512 words over the four macros, advanced by beats. the read runs one
  // address ahead of the write, so a word is read 511 beats after it was written
  // and no macro reads and writes one address in a cycle.
  assign read_pointer = write_pointer + 9'd1;

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign read_enable[i] = beat_step & (read_pointer[8:7] == 2'(i));
    assign write_enable[i] = beat_step & (write_pointer[8:7] == 2'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= '0;
    end else if (beat_step) begin
      write_pointer <= read_pointer;
      read_select <= read_pointer[8:7];
    end
  end

  fvp_sram_line u_color_0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ren(read_enable[0]),
    .raddr(read_pointer[6:0]),
    .rdata(color_word[0]),
    .wen(write_enable[0]),
    .waddr(write_pointer[6:0]),
    .wdata(beat_color),
    .wmask({64{1'b1}}),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[0])
  );

  fvp_sram_line u_color_1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ren(read_enable[1]),
    .raddr(read_pointer[6:0]),
    .rdata(color_word[1]),
    .wen(write_enable[1]),
    .waddr(write_pointer[6:0]),
    .wdata(beat_color),
    .wmask({64{1'b1}}),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[1])
  );

  fvp_sram_line u_color_2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ren(read_enable[2]),
    .raddr(read_pointer[6:0]),
    .rdata(color_word[2]),
    .wen(write_enable[2]),
    .waddr(write_pointer[6:0]),
    .wdata(beat_color),
    .wmask({64{1'b1}}),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[2])
  );

  fvp_sram_line u_color_3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ren(read_enable[3]),
    .raddr(read_pointer[6:0]),
    .rdata(color_word[3]),
    .wen(write_enable[3]),
    .waddr(write_pointer[6:0]),
    .wdata(beat_color),
    .wmask({64{1'b1}}),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(bist_err[3])
  );

  // the rest of the delay advances with every filter step
  fvp_clock_gate u_delay_gate (
    .clk(clk),
    .enable(step | !rst_n),
    .test_enable(scan_en),
    .gclk(delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay[0] <= color_word[read_select];
    for (int i = 1; i < REGISTER_STAGES; i++) begin
      delay[i] <= delay[i - 1];
    end
    tok_color <= delay[REGISTER_STAGES - 1];
  end

endmodule
