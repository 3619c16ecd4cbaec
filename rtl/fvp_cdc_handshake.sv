module fvp_cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_data_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             request_sync;
  logic             send;
  logic             arrive;
  logic [WIDTH-1:0] hold_data;

  // source side
  fvp_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign src_busy = request ^ acknowledge_sync;
  assign send = src_valid & ~src_busy;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= ~request;
    end
  end

  // held from the send until the acknowledge returns, so the destination samples stable bits
  always_ff @(posedge src_clk) begin
    if (send) begin
      hold_data <= src_data;
    end
  end

  // destination side
  fvp_sync #(.WIDTH(1)) u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign arrive = request_sync ^ acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      dst_valid <= arrive;
    end
  end

  // the received data have a reset of their own, which may be narrower than the handshake's
  always_ff @(posedge dst_clk) begin
    if (!dst_data_rst_n) begin
      dst_data <= '0;
    end else if (arrive) begin
      dst_data <= hold_data;
    end
  end

endmodule
