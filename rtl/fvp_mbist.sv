module fvp_mbist
  import fvp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_start,
  input  logic                 cmd_bist,
  input  logic                 cmd_start,
  input  logic                 core_idle,
  input  logic [MACROS-1:0]    bist_err,
  output logic                 bist_active,
  output logic                 bist_ce,
  output logic                 bist_we,
  output logic [7:0]           bist_addr,
  output logic                 bist_data,
  output logic                 bist_done,
  output logic                 bist_fail,
  output logic [MACROS-1:0]    fail_vector,
  output logic [MACROS*8-1:0]  fail_address
);

  localparam int SETTLE_CYCLES = 4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE_IN,
    RUN,
    SETTLE_OUT
  } phase_t;

  phase_t      phase;
  logic [1:0]  settle_count;
  logic [2:0]  element;
  logic        second_op;
  logic        pin_sync;
  logic        pin_last;
  logic        start;
  logic        gated_clk;
  logic        descending;
  logic        two_ops;
  logic        op_last;
  logic        address_last;
  logic        run_last;
  logic        next_we;
  logic        next_data;
  logic [2:0]  next_element;
  logic        next_second;
  logic [7:0]  next_addr;
  logic [7:0]  addr_d1;
  logic [7:0]  addr_d2;

  // start pin synchronizer and edge detect
  // Both stages and pin_last leave reset at 1, so a pin that is high through the core reset, or
  // rises while it is held, is not taken as an edge.
  fvp_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_start),
    .q(pin_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_last <= 1'b1;
    end else begin
      pin_last <= pin_sync;
    end
  end

  // a START in the same cycle wins over the pin edge
  assign start = core_idle & ~bist_active & ~cmd_start & (cmd_bist | (pin_sync & ~pin_last));

  // own clock gate
  fvp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | (phase != IDLE) | ~rst_n),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // march c- element table
  always_comb begin
    descending = (element == 3'd3) || (element == 3'd4);
    two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    op_last = second_op || !two_ops;
    address_last = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
    run_last = op_last && address_last && (element == LAST_ELEMENT);

    next_element = element;
    next_second = 1'b0;
    next_addr = bist_addr;
    if (!op_last) begin
      next_second = 1'b1;
    end else if (address_last) begin
      next_element = element + 3'd1;
      next_addr = ((next_element == 3'd3) || (next_element == 3'd4)) ? 8'd255 : 8'd0;
    end else if (descending) begin
      next_addr = bist_addr - 8'd1;
    end else begin
      next_addr = bist_addr + 8'd1;
    end

    // w0 | r0,w1 | r1,w0 | r0,w1 | r1,w0 | r0
    next_we = (next_element == 3'd0) || next_second;
    case (next_element)
      3'd1,
      3'd3: next_data = next_second;
      3'd2,
      3'd4: next_data = ~next_second;
      default: next_data = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      settle_count <= '0;
      bist_active <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_data <= 1'b0;
      bist_addr <= '0;
      element <= '0;
      second_op <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SETTLE_IN;
            bist_active <= 1'b1;
            settle_count <= '0;
          end
        end
        SETTLE_IN: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
            phase <= RUN;
            bist_ce <= 1'b1;
            bist_we <= 1'b1;
            bist_data <= 1'b0;
            bist_addr <= '0;
            element <= '0;
            second_op <= 1'b0;
          end
        end
        RUN: begin
          if (run_last) begin
            phase <= SETTLE_OUT;
            bist_ce <= 1'b0;
            settle_count <= '0;
          end else begin
            element <= next_element;
            second_op <= next_second;
            bist_addr <= next_addr;
            bist_we <= next_we;
            bist_data <= next_data;
          end
        end
        SETTLE_OUT: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
            phase <= IDLE;
            bist_active <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // compare results return two cycles after the read
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      addr_d1 <= '0;
      addr_d2 <= '0;
    end else begin
      addr_d1 <= bist_addr;
      addr_d2 <= addr_d1;
    end
  end

  // first failing address per macro
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fail_vector <= '0;
      fail_address <= '0;
    end else if (start) begin
      fail_vector <= '0;
      fail_address <= '0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        if (bist_err[i] && !fail_vector[i]) begin
          fail_vector[i] <= 1'b1;
          fail_address[8*i +: 8] <= addr_d2;
        end
      end
    end
  end

  // result pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (phase == SETTLE_OUT && settle_count == 2'(SETTLE_CYCLES - 1)) begin
      bist_done <= 1'b1;
      bist_fail <= |fail_vector;
    end
  end

  // collar select settling
  property settle_quiet;
    @(posedge clk) disable iff (!rst_n)
    (bist_ce || $past(bist_ce, 4)) |->
      (bist_active == $past(bist_active, 1)) &&
      (bist_active == $past(bist_active, 2)) &&
      (bist_active == $past(bist_active, 3)) &&
      (bist_active == $past(bist_active, 4));
  endproperty

  assert property (settle_quiet);

endmodule
