`timescale 1ns/1ps
module fvp_idle_tb;

  localparam int FRAME_BEATS = 3072;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RESULTS = 8192;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PLANES = 12'h00C;
  localparam logic [11:0] ADDR_STRIPS = 12'h010;
  localparam logic [11:0] ADDR_Z_STEP = 12'h014;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;
  localparam logic [31:0] STATUS_CORE_READY = 32'h02;
  localparam logic [31:0] STATUS_BIST_ACTIVE = 32'h08;

  // the beat delays put the beat from 6 cycles ahead of the ABORT to 1 cycle ahead, at both grades
  localparam int BEAT_FROM = 12;
  localparam int BEAT_TO = 17;
  localparam int PIN_FROM = 2;
  localparam int PIN_TO = 5;

  real core_period = 1.0;
  real bus_period = 4.0;
  string case_name = "short";

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;

  logic [95:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  wire pix_tready;
  wire [159:0] res_tdata;
  wire res_tvalid;
  logic res_tready = 1'b1;
  wire res_tlast;
  wire res_tuser;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;
  wire [fvp_pkg::SCAN_CHAINS-1:0] scan_out;

  fvp dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .hresetn(hresetn),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("%t check failed: %s", $realtime, message);
  endtask

  // case
  logic [15:0] case_config [0:2];
  logic [95:0] pixels [0:MAX_BEATS-1];
  logic [163:0] results [0:MAX_RESULTS-1];

  // the first fit rows are rows 4 to 11 of the first frame of the second strip
  int fit_beat = 0;
  int pause_beat = 0;

  int source_index = 0;
  int source_limit = 0;
  longint core_cycle = 0;
  longint last_beat_cycle = 0;
  longint ready_fall_cycle = 0;

  // outputs sampled at the falling edge, inputs driven a tenth of a period after the rising edge
  logic pix_ready_seen = 1'b0;
  logic result_seen = 1'b0;
  logic [161:0] result_beat = '0;
  logic done_seen = 1'b0;

  always @(negedge clk_core) begin
    if (pix_ready_seen && !pix_tready) begin
      ready_fall_cycle = core_cycle;
    end
    pix_ready_seen = pix_tready;
    result_seen = res_tvalid;
    result_beat = {res_tuser, res_tlast, res_tdata};
    done_seen = bist_done;
  end

  // pixel source, up to beat source_limit
  always @(posedge clk_core) begin
    core_cycle++;
    if (pix_tvalid && pix_ready_seen) begin
      source_index++;
      last_beat_cycle = core_cycle;
    end
    #(0.1 * core_period);
    pix_tvalid = source_index < source_limit;
    pix_tdata = pixels[source_index];
    pix_tlast = source_index % FRAME_BEATS == FRAME_BEATS - 1;
    pix_tuser = source_index == 0;
  end

  // result sink and scoreboard
  int result_index = 0;

  always @(posedge clk_core) begin
    if (result_seen && res_tready) begin
      if (result_index >= MAX_RESULTS || result_beat !== results[result_index][161:0]) begin
        fail($sformatf("result %0d differs from the case", result_index));
      end
      result_index++;
    end
  end

  // a run lasts from the fall of bist_done to its rise, and the result port stays quiet in it
  int runs = 0;
  bit run_open = 1'b0;
  logic done_last = 1'b0;

  always @(posedge clk_core) begin
    if (done_last && !done_seen) begin
      runs++;
      run_open = 1'b1;
    end
    if (!done_last && done_seen) begin
      run_open = 1'b0;
    end
    if (run_open && result_seen) begin
      fail($sformatf("result %0d offered in a memory test run", result_index));
      run_open = 1'b0;
    end
    done_last = done_seen;
  end

  // bus, sampled at the falling edge of hclk
  logic bus_ready_seen = 1'b1;
  logic bus_error_seen = 1'b0;
  logic [31:0] bus_data_seen = '0;

  always @(negedge hclk) begin
    bus_ready_seen = ahb_hreadyout;
    bus_error_seen = ahb_hresp;
    bus_data_seen = ahb_hrdata;
  end

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    #(0.05 * bus_period);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge hclk); while (!bus_ready_seen);
    #(0.05 * bus_period);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (!bus_ready_seen);
    read_data = bus_data_seen;
    if (bus_error_seen) begin
      fail($sformatf("ERROR on %s of 0x%03h", write ? "write" : "read", address));
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_transfer(1'b1, address, data, unused);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int reads = 0; reads < 2000; reads++) begin
      bus_transfer(1'b0, ADDR_STATUS, '0, status);
      if ((status & (STATUS_CORE_READY | STATUS_BIST_ACTIVE)) == STATUS_CORE_READY) begin
        return;
      end
    end
    fail("CORE_READY never set");
  endtask

  task automatic pulse_pin();
    #(0.3 * core_period);
    bist_start = 1'b1;
    repeat (3) @(posedge clk_core);
    bist_start = 1'b0;
  endtask

  // One trial. The stack pauses in a fit row until every result has left. One more beat is
  // offered beat_delay cycles into an ABORT write, so that its word can be alone in the fit
  // lanes when the sequencer stops, and bist_start rises pin_delay cycles after pix_tready falls.
  int window_trials = 0;

  task automatic trial(input int beat_delay, input int pin_delay);
    int runs_before;
    int lead;
    int expected;
    source_index = 0;
    source_limit = 0;
    result_index = 0;
    runs_before = runs;
    bus_write(ADDR_CONTROL, CONTROL_START);
    source_limit = pause_beat;
    wait (source_index == pause_beat);
    repeat (60) @(posedge clk_core);

    fork
      bus_write(ADDR_CONTROL, CONTROL_ABORT);
      begin
        repeat (beat_delay) @(posedge clk_core);
        source_limit = pause_beat + 1;
        wait (pix_ready_seen === 1'b0);
        repeat (pin_delay) @(posedge clk_core);
        pulse_pin();
      end
    join

    repeat (40) @(posedge clk_core);
    if (runs != runs_before) begin
      wait (done_seen === 1'b1);
    end
    wait_ready();

    // the ABORT drops a beat taken in the cycle before pix_tready falls
    lead = source_index > pause_beat ? int'(ready_fall_cycle - last_beat_cycle) : 0;
    expected = source_index - fit_beat - 4 - int'(lead == 1);
    $display("beat %0d, pin %0d: beat %0d cycles ahead of the ABORT, %0d results, %0d runs",
             beat_delay, pin_delay, lead, result_index, runs - runs_before);
    if (result_index != expected) begin
      fail($sformatf("%0d results, expected %0d", result_index, expected));
    end
    if (lead >= 2 && lead <= 4) begin
      window_trials++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("case=%s", case_name));
    $readmemh({"tests/cases/", case_name, "_config.hex"}, case_config);
    $readmemh({"tests/cases/", case_name, "_pixels.hex"}, pixels);
    $readmemh({"tests/cases/", case_name, "_results.hex"}, results);
    fit_beat = int'(case_config[0]) * FRAME_BEATS + 4 * 256;
    pause_beat = fit_beat + 16;
    if ($isunknown(case_config[1]) || case_config[1] < 16'd2 || $isunknown(pixels[pause_beat]) || $isunknown(results[15])) begin
      $display("case %s has no second strip to fit", case_name);
      $display("BENCH FAIL");
      $finish;
    end

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(0.3 * core_period);
        forever #(bus_period / 2.0) hclk = ~hclk;
      end
      begin
        #(real'((BEAT_TO - BEAT_FROM + 1) * (PIN_TO - PIN_FROM + 1) * (pause_beat + 6000) + 10000) * core_period);
        $display("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // A falling edge clears the reset synchronizers before the first clock edge, so that the
    // assertions behind them see no register from a random start.
    #(0.1 * core_period);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    wait_ready();
    bus_write(ADDR_PLANES, 32'(case_config[0]));
    bus_write(ADDR_STRIPS, 32'(case_config[1]));
    bus_write(ADDR_Z_STEP, 32'(case_config[2]));

    // a first run sets bist_done, so that each later start shows as its fall
    pulse_pin();
    wait (done_seen === 1'b1);
    wait_ready();

    for (int beat_delay = BEAT_FROM; beat_delay <= BEAT_TO; beat_delay++) begin
      for (int pin_delay = PIN_FROM; pin_delay <= PIN_TO; pin_delay++) begin
        trial(beat_delay, pin_delay);
      end
    end

    if (window_trials < 2 || runs < 1) begin
      fail($sformatf("the sweep left a word in the lanes near the ABORT %0d times and started %0d runs", window_trials, runs));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
