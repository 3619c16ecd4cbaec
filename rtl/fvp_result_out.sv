module fvp_result_out #(
  // 13 results in flight at one a cycle, plus the 4 that fit_room keeps free
  parameter int DEPTH = 17
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         color_valid,
  input  logic [63:0]  color_data,
  input  logic         lanes_empty,
  input  logic         result_valid,
  input  logic [95:0]  result_data,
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
  logic taken;

  // pointer and count clock gate
  fvp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(color_valid | result_valid | taken | ~rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // Result buffer. The color of a pixel does not pass through the fit lanes: it is written into
  // the entry that the word's result will take when the word enters the lanes, and the height and
  // confidence follow when the lanes are done. Words leave the lanes in the order in which they
  // entered, one result each, so color_pointer leads write_pointer by the words in the lanes, and
  // the credit keeps that entry free (credit, which counts the words in the lanes and every stored
  // result, stays below DEPTH).
  logic [161:0]          entry [DEPTH];
  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      color_pointer;
  logic [DEPTH-1:0]      read_pointer;
  logic [COUNT_BITS-1:0] stored;

  // Each entry on two gates, loaded only when written. An entry keeps the result word of four
  // pixels of height (16), color (16) and confidence (8), and first and last above it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic         color_clock;
    logic [97:0]  entry_data;
    logic [63:0]  entry_color;

    fvp_clock_gate u_entry_gate (
      .clk(clk),
      .enable((result_valid & write_pointer[i]) | ~rst_n),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    fvp_clock_gate u_color_gate (
      .clk(clk),
      .enable((color_valid & color_pointer[i]) | ~rst_n),
      .test_enable(scan_en),
      .gclk(color_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {result_first, result_last, result_data};
    end

    always_ff @(posedge color_clock) begin
      entry_color <= color_data;
    end

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign entry[i][40*p +: 40] = {entry_data[24*p+16 +: 8], entry_color[16*p +: 16], entry_data[24*p +: 16]};
    end
    assign entry[i][161:160] = entry_data[97:96];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      color_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      stored <= '0;
    end else begin
      if (result_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (color_valid) begin
        color_pointer <= {color_pointer[DEPTH-2:0], color_pointer[DEPTH-1]};
      end
      if (taken) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      stored <= stored + COUNT_BITS'(result_valid) - COUNT_BITS'(taken);
    end
  end

  // head of the buffer
  logic [161:0] head;
  logic         head_valid;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {162{read_pointer[i]}});
    end
  end

  assign head_valid = (stored != '0);

  // Two-entry output buffer. Its entries are loaded from registered state alone, so res_tready
  // reaches only the read pointer, its copies and the count flags. An entry freed at an edge is
  // refilled at the next one while the other entry is on the port, which keeps one beat a cycle.
  logic       read_slot;
  logic       write_slot;
  logic       output_valid;
  logic       output_full;
  logic [1:0] slot_load;

  assign taken = head_valid && !output_full;
  assign write_slot = read_slot ^ output_valid;
  assign slot_load = {taken && write_slot, taken && !write_slot};

  logic [161:0] slot [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clock;
    logic [159:0] slot_data;
    logic [1:0]   slot_flags;

    fvp_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[s] | ~rst_n),
      .test_enable(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= head[159:0];
    end

    // last and user reach the port, so they leave reset known
    always_ff @(posedge slot_clock) begin
      if (!rst_n) begin
        slot_flags <= '0;
      end else begin
        slot_flags <= head[161:160];
      end
    end

    assign slot[s] = {slot_flags, slot_data};
  end

  // Port side. Every next value is formed for a beat taken and for a beat held, and res_tready
  // only selects between them.
  localparam int GROUPS = 11;

  logic [GROUPS-1:0] select_0;
  logic [GROUPS-1:0] select_1;
  logic              valid_held;
  logic              full_held;

  assign valid_held = output_valid || taken;
  assign full_held = output_full || (output_valid && taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      select_0 <= '1;
      select_1 <= '0;
      output_valid <= 1'b0;
      output_full <= 1'b0;
    end else if (res_tready) begin
      read_slot <= read_slot ^ output_valid;
      select_0 <= select_0 ^ {GROUPS{output_valid}};
      select_1 <= select_1 ^ {GROUPS{output_valid}};
      output_valid <= output_full || taken;
      output_full <= 1'b0;
    end else begin
      output_valid <= valid_held;
      output_full <= full_held;
    end
  end

  // Each group of 16 bits, and last with user, has its own copy of the read pointer, held one-hot
  // in two registers, so that the multiplexer takes both selects straight from flops.
  for (genvar g = 0; g < GROUPS - 1; g++) begin : g_group
    assign res_tdata[16*g +: 16] = (slot[0][16*g +: 16] & {16{select_0[g]}})
                                 | (slot[1][16*g +: 16] & {16{select_1[g]}});
  end

  assign res_tlast = (slot[0][160] & select_0[GROUPS-1]) | (slot[1][160] & select_1[GROUPS-1]);
  assign res_tuser = (slot[0][161] & select_0[GROUPS-1]) | (slot[1][161] & select_1[GROUPS-1]);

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

  // Credit of reserved results not yet accepted at the port. fit_reserve comes late from the
  // command crossing and res_tready from the port, so all four next values are formed from the
  // registers and the two only select one.
  logic [COUNT_BITS-1:0] credit;
  logic [COUNT_BITS-1:0] credit_sent;
  logic [COUNT_BITS-1:0] credit_next [4];
  logic [3:0]            room_next;

  assign credit_sent = credit - COUNT_BITS'(output_valid);
  assign credit_next[0] = credit;
  assign credit_next[1] = credit + COUNT_BITS'(1);
  assign credit_next[2] = credit_sent;
  assign credit_next[3] = credit_sent + COUNT_BITS'(1);

  for (genvar c = 0; c < 4; c++) begin : g_room
    assign room_next[c] = (credit_next[c] <= COUNT_BITS'(DEPTH - 4));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || credit_clear) begin
      credit <= '0;
      fit_room <= 1'b1;
    end else begin
      credit <= credit_next[{res_tready, fit_reserve}];
      fit_room <= room_next[{res_tready, fit_reserve}];
    end
  end

  // the color pointer meets the write pointer whenever the lanes are empty; that the entry it
  // writes is free follows from the credit bound below
  assert property (@(posedge clk) disable iff (!rst_n) lanes_empty |-> color_pointer == write_pointer);

  // buffer and credit bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && stored == COUNT_BITS'(DEPTH) && !taken));
  assert property (@(posedge clk) disable iff (!rst_n || credit_clear) !(res_tready && output_valid && credit == '0 && !fit_reserve));
  assert property (@(posedge clk) disable iff (!rst_n || credit_clear) credit_next[{1'b0, fit_reserve}] <= COUNT_BITS'(DEPTH));

endmodule
