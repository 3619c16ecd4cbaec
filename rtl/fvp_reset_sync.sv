module fvp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // asynchronous assertion, synchronous release; kept out of the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The test-mode bypass is built from kit cells. Written as a multiplexer, synthesis adds a
  // consensus term that lets the raw pin reach every synchronously reset register in functional
  // mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(test_mode_n),
    .B2(stage2),
    .Y(rst_out_n)
  );

endmodule
