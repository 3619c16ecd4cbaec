module fvp_pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,
  input  logic        test_mode,

  input  logic [95:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,

  input  logic        ready_next,
  output logic        ready,
  output logic        beat_valid,
  output logic [31:0] beat_luma,
  output logic [63:0] beat_color,
  output logic        beat_last,
  output logic        beat_user
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= ready_next;
      beat_valid <= pix_tvalid & ready;
    end
  end

  // loaded in every cycle, so each pin drives one register input and nothing else.
  // beat_valid marks the cycles that hold an accepted beat.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      beat_luma[8*k +: 8] <= pix_tdata[24*k +: 8];
      beat_color[16*k +: 16] <= pix_tdata[24*k + 8 +: 16];
    end
    beat_last <= pix_tlast;
    beat_user <= pix_tuser;
  end

  // reset term from a stage beside the pins
  logic port_rst_n;

  fvp_port_reset u_port_reset (
    .clk(clk),
    .rst_in_n(reset_pin_n),
    .release_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_n)
  );

  assign pix_tready = ready & port_rst_n;

endmodule
