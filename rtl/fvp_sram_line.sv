module fvp_sram_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_err
);

  logic        collar_select;
  logic        bist_take;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        compare_pending;
  logic        expected_bit;

  // local copy of the collar select, placed beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_select <= 1'b0;
    end else begin
      collar_select <= bist_active;
    end
  end

  // bist collar
  assign bist_take = bist_ce & !bist_addr[7];
  assign macro_ren = collar_select ? (bist_take & !bist_we) : ren;
  assign macro_raddr = collar_select ? bist_addr[6:0] : raddr;
  assign macro_wen = collar_select ? (bist_take & bist_we) : wen;
  assign macro_waddr = collar_select ? bist_addr[6:0] : waddr;
  assign macro_wdata = collar_select ? {64{bist_data}} : wdata;
  assign macro_wmask = collar_select ? {64{1'b1}} : wmask;

  // macro clock gates: each clock pin sees an edge only in a cycle that uses its port, with the
  // enable that reaches that port after the collar, so the macro sees the same accesses and holds
  // its read data between reads as before. The scan stage joins the test enables to scan_en, as it
  // does for every clock gate of the block.
  logic read_clk;
  logic write_clk;

  fvp_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_ren),
    .test_enable(1'b0),
    .gclk(read_clk)
  );

  fvp_clock_gate u_write_gate (
    .clk(clk),
    .enable(macro_wen),
    .test_enable(1'b0),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(macro_rdata),
    .wclk(write_clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
  );

  // scan bypass
  assign rdata = test_mode ? macro_wdata : macro_rdata;

  // march compare on the macro's own output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      bist_err <= 1'b0;
    end else begin
      compare_pending <= collar_select & bist_take & !bist_we;
      bist_err <= compare_pending & (macro_rdata != {64{expected_bit}});
    end
  end

  always_ff @(posedge clk) begin
    expected_bit <= bist_data;
  end

  // collar settling
  // The paths from the collar select to the macro pins are 3-cycle paths in the constraints, so
  // no access, functional or March, may reach the macro in the 2 cycles after the select changes.
  property collar_settled;
    @(posedge clk) disable iff (!rst_n)
    (macro_ren || macro_wen) |->
      (collar_select == $past(collar_select, 1)) &&
      (collar_select == $past(collar_select, 2));
  endproperty

  assert property (collar_settled);

endmodule
