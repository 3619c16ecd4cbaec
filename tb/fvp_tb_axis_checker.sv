`timescale 1ns/1ps
module fvp_tb_axis_checker #(
  parameter int WIDTH = 8
) (
  input logic clk,
  input logic enable,
  input logic tvalid,
  input logic tready,
  input logic [WIDTH-1:0] tdata,
  input logic tlast,
  input logic tuser
);

  // sampled at the falling edge, where the bench's inputs and the block's outputs have settled

  // handshake rules
  valid_held: assert property (@(negedge clk) disable iff (!enable)
    tvalid && !tready |=> tvalid)
    else $error("%m: TVALID fell before TREADY");

  payload_stable: assert property (@(negedge clk) disable iff (!enable)
    tvalid && !tready |=> $stable(tdata) && $stable(tlast) && $stable(tuser))
    else $error("%m: payload changed while TVALID waited for TREADY");

  // no unknown handshake after reset
  always @(negedge clk) begin
    if (enable) begin
      if ($isunknown(tvalid) || $isunknown(tready)) begin
        $error("%m: unknown TVALID or TREADY");
      end
      if (tvalid === 1'b1 && $isunknown({tdata, tlast, tuser})) begin
        $error("%m: unknown payload with TVALID high");
      end
    end
  end

endmodule
