module fvp_port_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic release_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;

  // Cleared at once by the pin, and released from the domain's synchronizer one edge later. The
  // synchronizer's output is still low at the first edge after the pin rises, so this flop
  // samples 0 there whatever its recovery time. Kept out of the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= release_n;
    end
  end

  // The test-mode bypass is built from kit cells, as in the reset synchronizer, so that
  // synthesis adds no consensus term that takes the raw pin to the port in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(test_mode_n),
    .B2(stage),
    .Y(rst_out_n)
  );

endmodule
