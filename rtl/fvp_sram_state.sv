module fvp_sram_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_err
);

  // BIST collar
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {256{bist_data}} : wdata;

  // macro clock gate: the macro's clock pin sees an edge only in a cycle that accesses it, with the
  // enable that reaches its ce_in after the collar, so the macro sees the same accesses and holds its
  // read data between reads as before. The scan stage joins the test enable to scan_en, as it does
  // for every clock gate of the block.
  logic macro_clk;

  fvp_clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_ce),
    .test_enable(1'b0),
    .gclk(macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk(macro_clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  // the bank select is high only in the cycle after a functional read, because reads of
  // different banks come in consecutive cycles and a held select would OR two banks together
  logic bank_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
    end else begin
      bank_select <= ce && !we && !bist_active;
    end
  end

  // scan bypass and bank gating
  logic [255:0] bypass_rdata;

  assign bypass_rdata = test_mode ? macro_wdata : macro_rdata;
  assign rdata = bypass_rdata & {256{bank_select}};

  // March read compare
  logic bist_compare;
  logic bist_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_compare <= 1'b0;
      bist_err <= 1'b0;
    end else begin
      bist_compare <= bist_active && bist_ce && !bist_we;
      bist_err <= bist_compare && (|(macro_rdata ^ {256{bist_expected}}));
    end
  end

  always_ff @(posedge clk) begin
    bist_expected <= bist_data;
  end

  // collar settling
  // The paths from bist_active to the macro pins are 3-cycle paths in the constraints, so no
  // access, functional or March, may reach the macro in the 2 cycles after bist_active changes.
  property collar_settled;
    @(posedge clk) disable iff (!rst_n)
    macro_ce |->
      (bist_active == $past(bist_active, 1)) &&
      (bist_active == $past(bist_active, 2));
  endproperty

  assert property (collar_settled);

endmodule
