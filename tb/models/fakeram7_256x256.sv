module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // stuck-at fault on one bit of one address, chosen by plusargs
  string  fault_macro;
  int     fault_addr;
  int     fault_bit;
  int     fault_value;
  bit     fault_here;
  string  instance_path;

  function automatic bit name_contains(input string name, input string part);
    if (part.len() == 0 || part.len() > name.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    fault_here = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", fault_macro)) begin
      if (name_contains(instance_path, fault_macro)) begin
        fault_here = 1'b1;
        void'($value$plusargs("stuck_addr=%d", fault_addr));
        void'($value$plusargs("stuck_bit=%d", fault_bit));
        void'($value$plusargs("stuck_value=%d", fault_value));
        $display("%s: bit %0d of address %0d reads as %0d", instance_path, fault_bit, fault_addr, fault_value);
      end
    end
  end

  function automatic logic [255:0] faulty(input logic [7:0] address, input logic [255:0] data);
    logic [255:0] result;
    result = data;
    if (fault_here && address == 8'(fault_addr)) begin
      result[fault_bit] = fault_value[0];
    end
    return result;
  endfunction

  // an unknown enable, or an unknown write enable or address in an access, may have written
  // anywhere, so the whole array and the read port become unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= faulty(addr_in, memory[addr_in]);
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in !== 1'b0) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
