module fvp_result_out #(
  // 13 results in flight at one a cycle, plus the 4 that fit_room keeps free
  parameter int DEPTH = 17
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         result_valid,
  input  logic [159:0] result_data,
  input  logic         result_last,
  input  logic         result_first,
  input  logic         fit_reserve,
  input  logic         credit_clear,
  input  logic         res_tready,
  output logic [159:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  output logic         res_tuser,
  output logic         fit_room,
  output logic         result_empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic gclk;
  logic popped;

  // pointer and count clock gate
  fvp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(result_valid | popped | ~rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // result buffer
  logic [161:0]          entry [DEPTH];
  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      read_pointer;
  logic [DEPTH-1:0]      head_pointer;
  logic [COUNT_BITS-1:0] stored;

  // each entry on its own gate, loaded only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [161:0] entry_data;

    fvp_clock_gate u_entry_gate (
      .clk(clk),
      .enable((result_valid & write_pointer[i]) | ~rst_n),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {result_first, result_last, result_data};
    end

    assign entry[i] = entry_data;
  end

  // the entry copied to the output register at the last edge is popped only now, from the
  // registered handshake, so the head skips it for the next copy
  assign head_pointer = popped ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      stored <= '0;
    end else begin
      if (result_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      read_pointer <= head_pointer;
      stored <= stored + COUNT_BITS'(result_valid) - COUNT_BITS'(popped);
    end
  end

  // head of the buffer
  logic [161:0] head;
  logic         head_valid;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {162{head_pointer[i]}});
    end
  end

  assign head_valid = popped ? (stored > COUNT_BITS'(1)) : (stored != '0);

  // output register, loaded straight from res_tready
  logic load;
  logic output_valid;

  assign load = res_tready || !output_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      res_tlast <= 1'b0;
      res_tuser <= 1'b0;
      popped <= 1'b0;
    end else begin
      if (load) begin
        output_valid <= head_valid;
        res_tlast <= head[160];
        res_tuser <= head[161];
      end
      popped <= load && head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_tdata <= head[159:0];
    end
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

  assign res_tvalid = output_valid && port_rst_n;
  assign result_empty = (stored == '0) && !output_valid;

  // credit of reserved results not yet accepted at the port, with both next values ready
  // before res_tready arrives to select one
  logic [COUNT_BITS-1:0] credit;
  logic [COUNT_BITS-1:0] credit_kept;
  logic [COUNT_BITS-1:0] credit_sent;

  assign credit_kept = credit + COUNT_BITS'(fit_reserve);
  assign credit_sent = credit_kept - COUNT_BITS'(output_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || credit_clear) begin
      credit <= '0;
      fit_room <= 1'b1;
    end else if (res_tready) begin
      credit <= credit_sent;
      fit_room <= (credit_sent <= COUNT_BITS'(DEPTH - 4));
    end else begin
      credit <= credit_kept;
      fit_room <= (credit_kept <= COUNT_BITS'(DEPTH - 4));
    end
  end

  // buffer and credit bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && stored == COUNT_BITS'(DEPTH) && !popped));
  assert property (@(posedge clk) disable iff (!rst_n || credit_clear) !(res_tready && output_valid && credit_kept == '0));
  assert property (@(posedge clk) disable iff (!rst_n || credit_clear) credit_kept <= COUNT_BITS'(DEPTH));

endmodule
