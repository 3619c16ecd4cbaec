module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  string stuck_macro;
  int    stuck_addr;
  int    stuck_bit;
  int    stuck_value;
  bit    stuck_here;

  function automatic bit name_contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fault injection, address, bit and value 0 unless given
  initial begin
    stuck_here = 1'b0;
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      stuck_here = name_contains($sformatf("%m"), stuck_macro);
      if (stuck_here) begin
        void'($value$plusargs("stuck_addr=%d", stuck_addr));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("stuck_value=%d", stuck_value));
        if (stuck_addr < 0 || stuck_addr > 127 || stuck_bit < 0 || stuck_bit > 63) begin
          $fatal(1, "%m: +stuck_addr must be 0..127 and +stuck_bit 0..63");
        end
        $display("%m: address %0d bit %0d reads as %0d", stuck_addr, stuck_bit, stuck_value);
      end
    end
  end

  // read port, data held until the next read
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if ((wen_in === 1'b1) && (raddr_in == waddr_in)) begin
        $fatal(1, "%m: read and write of address %0d in one cycle", raddr_in);
      end
      rdata_out <= memory[raddr_in];
      if (stuck_here && (raddr_in == 7'(stuck_addr))) begin
        rdata_out[stuck_bit] <= (stuck_value != 0);
      end
    end
  end

  // write port with bit mask. an unknown enable or address may have written
  // anywhere, so the whole array becomes unknown.
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
