`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chain_map.svh"

  localparam int MARGIN = 4;
  localparam int REPORT_LIMIT = 10;

  real period_ns = 10.0;
  real offset_ns = 0.0;
  int unsigned seed = 1;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire         pix_tready;
  wire [159:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  wire         res_tuser;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         bist_done;
  wire         bist_fail;

  // shift mode: test_mode and scan_en high, resets released, functional inputs idle
  fvp dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_core_n(1'b1),
    .hresetn(1'b1),
    .pix_tdata(96'd0),
    .pix_tvalid(1'b0),
    .pix_tready(pix_tready),
    .pix_tlast(1'b0),
    .pix_tuser(1'b0),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(1'b0),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // clocks
  // offset_ns is clk_core's rising edge less hclk's, at the pins. Every period has one rising edge
  // of each clock, and the testbench samples the chains and presents the next bits at the quiet
  // point, halfway between the later edge and the next edge of the earlier clock. The first edges
  // come one period late, so that the clock trees settle from their unknown start while both
  // clocks are low.
  real core_delay_ns;
  real bus_delay_ns;
  real quiet_ns;
  event quiet;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("offset_ns=%f", offset_ns));
    void'($value$plusargs("seed=%d", seed));
    if (offset_ns <= -period_ns + 1.0 || offset_ns >= period_ns - 1.0) begin
      $display("FAIL scan-shift: offset of %.3f ns leaves less than 1 ns between the edges", offset_ns);
      $fatal(1, "scan shift offset");
    end
    core_delay_ns = offset_ns > 0.0 ? offset_ns : 0.0;
    bus_delay_ns = offset_ns < 0.0 ? -offset_ns : 0.0;
    quiet_ns = (period_ns + core_delay_ns + bus_delay_ns) / 2.0;
    fork
      begin : core_clock
        #(period_ns + core_delay_ns);
        forever begin
          clk_core = 1'b1;
          #(period_ns / 2.0) clk_core = 1'b0;
          #(period_ns / 2.0);
        end
      end
      begin : bus_clock
        #(period_ns + bus_delay_ns);
        forever begin
          hclk = 1'b1;
          #(period_ns / 2.0) hclk = 1'b0;
          #(period_ns / 2.0);
        end
      end
      begin : quiet_point
        #(quiet_ns);
        forever begin
          -> quiet;
          #(period_ns);
        end
      end
    join_none
  end

  // expected QN of every flop: each stage takes the inverse of the stage before it
  logic [LONGEST-1:0] expected [CHAINS];
  logic [LONGEST-1:0] observed [CHAINS];
  int measured_length [CHAINS];
  int mismatches = 0;
  logic [CHAINS-1:0] failing = '0;
  int checked_shifts = 0;

  task automatic report(input int chain, input string text);
    if (mismatches < REPORT_LIMIT) begin
      $display("scan shift: %s", text);
    end
    mismatches++;
    failing[chain] = 1'b1;
  endtask

  task automatic compare(input string phase);
    sample_chains(observed);
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
        if (observed[c][p] !== expected[c][p]) begin
          report(c, $sformatf("%s, chain %0d position %0d holds %b, expected %b", phase, c, p,
                           observed[c][p], expected[c][p]));
        end
      end
      if (scan_out[c] !== expected[c][CHAIN_LENGTH[c] - 1]) begin
        report(c, $sformatf("%s, scan_out[%0d] is %b, expected %b", phase, c, scan_out[c],
                         expected[c][CHAIN_LENGTH[c] - 1]));
      end
    end
    checked_shifts++;
  endtask

  // present one bit to each chain at the quiet point, to be taken at the next rising edges
  task automatic shift(input logic [CHAINS-1:0] bits, input bit check, input string phase);
    @(quiet);
    if (check) begin
      compare(phase);
    end
    scan_in = bits;
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = {~expected[c][LONGEST-2:0], ~bits[c]};
    end
  endtask

  logic [CHAINS-1:0] background;
  logic [CHAINS-1:0] pattern;
  logic [31:0] random_state;
  int shortest;
  int longest_seen;
  int wrong_lengths;
  int lockups;
  string failing_list;
  string latch_words;
  string phase_words;

  task automatic check_lengths();
    for (int c = 0; c < CHAINS; c++) begin
      if (measured_length[c] != CHAIN_LENGTH[c]) begin
        failing[c] = 1'b1;
        wrong_lengths++;
        $display("scan shift: chain %0d is %0d shifts long, the chain list has %0d flops",
                 c, measured_length[c], CHAIN_LENGTH[c]);
      end
      shortest = measured_length[c] < shortest ? measured_length[c] : shortest;
      longest_seen = measured_length[c] > longest_seen ? measured_length[c] : longest_seen;
    end
  endtask

  task automatic run_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      measured_length[c] = -1;
    end

    // flush from the unknown start
    for (int n = 0; n < LONGEST + MARGIN; n++) begin
      shift('0, 1'b0, "flush");
    end

    // walking one: the marker reaches scan_out after as many shifts as the chain has flops
    shift('0, 1'b0, "flush");
    background = scan_out;
    shift('1, 1'b1, "walking one");
    for (int n = 1; n <= LONGEST + MARGIN; n++) begin
      shift('0, 1'b1, "walking one");
      for (int c = 0; c < CHAINS; c++) begin
        if (measured_length[c] < 0 && scan_out[c] !== background[c]) begin
          measured_length[c] = n;
        end
      end
    end
    check_lengths();

    // alternating input, which toggles every flop in every shift
    for (int n = 0; n < LONGEST + MARGIN; n++) begin
      shift({CHAINS{n[0]}}, 1'b1, "alternating");
    end

    // pairs of equal bits
    for (int n = 0; n < LONGEST + MARGIN; n++) begin
      shift({CHAINS{n[1]}}, 1'b1, "pairs");
    end

    // random bits, a different stream on each chain
    for (int n = 0; n < LONGEST + MARGIN; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        pattern[c] = random_state[0];
      end
      shift(pattern, 1'b1, "random");
    end
    shift('0, 1'b1, "random");
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = 'x;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    shortest = LONGEST + MARGIN;
    longest_seen = 0;
    wrong_lengths = 0;

    run_patterns();

    lockups = 0;
    failing_list = "";
    for (int c = 0; c < CHAINS; c++) begin
      lockups += CHAIN_LOCKUPS[c];
      if (failing[c] && failing_list == "") begin
        failing_list = $sformatf("%0d", c);
      end else if (failing[c]) begin
        failing_list = {failing_list, $sformatf(" %0d", c)};
      end
    end
    latch_words = "lockup latches";
    if (lockups == 1) begin
      latch_words = "lockup latch";
    end

    phase_words = $sformatf("clk_core %.3f ns after hclk", offset_ns);
    if (offset_ns < 0.0) begin
      phase_words = $sformatf("clk_core %.3f ns before hclk", -offset_ns);
    end

    if (wrong_lengths == 0 && mismatches == 0) begin
      $display("PASS scan-shift: %0d chains, %0d flops, %0d %s, %0d to %0d shifts long, %0d shifts checked, %s",
               CHAINS, FLOPS, lockups, latch_words, shortest, longest_seen, checked_shifts, phase_words);
      $finish;
    end else begin
      $display("FAIL scan-shift: %0d chains, wrong: %s, %0d to %0d shifts long, %0d mismatches in %0d shifts, %s",
               CHAINS, failing_list, shortest, longest_seen, mismatches, checked_shifts, phase_words);
      $fatal(1, "scan shift failed");
    end
  end

  // watchdog
  initial begin
    #(1ms);
    $display("FAIL scan-shift: no result after 1 ms of simulated time");
    $fatal(1, "scan shift watchdog");
  end

endmodule
