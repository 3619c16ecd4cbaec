`timescale 1ns/1ps
module fvp_tb_ahb_checker (
  input logic hclk,
  input logic hresetn,
  input logic enable,
  input logic hsel,
  input logic [1:0] htrans,
  input logic hready,
  input logic hreadyout,
  input logic hresp
);

  int wait_run = 0;

  // sampled at the falling edge, where the bench's inputs and the block's outputs have settled

  // ready in reset
  always @(negedge hclk) begin
    if (enable && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      $error("%m: HREADYOUT not high or HRESP not OKAY while HRESETn is low");
    end
  end

  always @(negedge hresetn) begin
    #0.001;
    if (enable && hreadyout !== 1'b1) begin
      $error("%m: HREADYOUT not high after HRESETn fell");
    end
  end

  // two-cycle error response
  error_second: assert property (@(negedge hclk) disable iff (!hresetn || !enable)
    hresp && !hreadyout |=> hresp && hreadyout)
    else $error("%m: ERROR response without its second cycle");

  error_first: assert property (@(negedge hclk) disable iff (!hresetn || !enable)
    hresp && hreadyout |-> $past(hresp && !hreadyout))
    else $error("%m: ERROR response without its first cycle");

  // idle or unselected address phase: zero-wait OKAY
  idle_okay: assert property (@(negedge hclk) disable iff (!hresetn || !enable)
    hready && !(hsel && htrans[1]) |=> hreadyout && !hresp)
    else $error("%m: IDLE transfer not given a zero-wait OKAY");

  // bounded wait states and known response
  always @(negedge hclk) begin
    if (enable && hresetn) begin
      if ($isunknown({hreadyout, hresp})) begin
        $error("%m: unknown HREADYOUT or HRESP");
      end
      if (hreadyout === 1'b0) begin
        wait_run <= wait_run + 1;
        if (wait_run >= 16) begin
          $error("%m: more than 16 wait states");
        end
      end else begin
        wait_run <= 0;
      end
    end else begin
      wait_run <= 0;
    end
  end

endmodule
