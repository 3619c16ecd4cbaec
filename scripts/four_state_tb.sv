`timescale 1ns/1ps
module four_state_tb;

  localparam int REPORT_LIMIT = 10;
  localparam int WAIT_LIMIT = 2000;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PLANES = 12'h00C;
  localparam logic [11:0] ADDR_STRIPS = 12'h010;
  localparam logic [11:0] ADDR_Z_STEP = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4656_5001;
  localparam logic [31:0] STATUS_CORE_READY = 32'h2;

  // the specification's minimum reset: 8 clk_core and 4 hclk cycles, 16 ns at the nominal clocks
  real core_period_ns = 1.0;
  real bus_period_ns = 4.0;
  real bus_phase_ns = 0.3;
  real reset_ns = 16.0;
  real drive_ns = 0.1;
  int idle_cycles = 300;
  int beats = 8;
  string label = "rtl";

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n;
  logic hresetn;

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
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;
  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;

  // one subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  // functional mode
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
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // clocks
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("bus_period_ns=%f", bus_period_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("beats=%d", beats));
    void'($value$plusargs("label=%s", label));
    fork
      forever begin
        #(core_period_ns / 2.0) clk_core = ~clk_core;
      end
      begin
        #(bus_phase_ns);
        forever begin
          #(bus_period_ns / 2.0) hclk = ~hclk;
        end
      end
    join_none
  end

  // control outputs
  int unknowns = 0;
  int wrong = 0;
  int samples = 0;
  bit in_reset = 1'b0;
  bit after_reset = 1'b0;
  int reset_core_edges = 0;
  int unknown_outputs [string];
  string unknown_list;

  function automatic void known(input string name, input logic value, input string domain);
    if ($isunknown(value)) begin
      if (unknowns < REPORT_LIMIT) begin
        $display("four-state: %s is %b at %.3f ns (%s sample)", name, value, $realtime, domain);
      end
      if (!unknown_outputs.exists(name)) begin
        unknown_outputs[name] = 0;
      end
      unknown_outputs[name]++;
      unknowns++;
    end
  endfunction

  function automatic void expect_value(input string name, input logic value, input logic level);
    if (value !== level) begin
      if (wrong < REPORT_LIMIT) begin
        $display("four-state: %s is %b at %.3f ns in reset, the specification gives %b", name, value,
                 $realtime, level);
      end
      wrong++;
    end
  endfunction

  function automatic void check_outputs(input string domain);
    known("pix_tready", pix_tready, domain);
    known("res_tvalid", res_tvalid, domain);
    known("res_tlast", res_tlast, domain);
    known("res_tuser", res_tuser, domain);
    known("ahb_hreadyout", ahb_hreadyout, domain);
    known("ahb_hresp", ahb_hresp, domain);
    known("bist_done", bist_done, domain);
    known("bist_fail", bist_fail, domain);
    for (int i = 0; i < 12; i++) begin
      known($sformatf("scan_out[%0d]", i), scan_out[i], domain);
    end
    samples++;
  endfunction

  // ports held by the reset from the pins' fall, and the BIST pins from the first edge
  function automatic void check_reset_values();
    expect_value("pix_tready", pix_tready, 1'b0);
    expect_value("res_tvalid", res_tvalid, 1'b0);
    expect_value("ahb_hreadyout", ahb_hreadyout, 1'b1);
    expect_value("ahb_hresp", ahb_hresp, 1'b0);
    if (reset_core_edges > 0) begin
      expect_value("bist_done", bist_done, 1'b0);
      expect_value("bist_fail", bist_fail, 1'b0);
    end
  endfunction

  always @(posedge clk_core) begin
    if (in_reset) begin
      reset_core_edges++;
    end
  end

  always @(negedge clk_core) begin
    if (after_reset) begin
      check_outputs("clk_core");
    end else if (in_reset) begin
      check_reset_values();
    end
  end

  always @(negedge hclk) begin
    if (after_reset) begin
      check_outputs("hclk");
    end else if (in_reset) begin
      check_reset_values();
    end
  end

  int problems = 0;
  logic [31:0] read_data;
  logic response;
  int accepted;
  int waited;

  // bus transfers: one subordinate, no pipelining between transfers
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic resp);
    int waits;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < WAIT_LIMIT);
    #(drive_ns);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : '0;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < WAIT_LIMIT);
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    #(drive_ns);
    if (waits >= WAIT_LIMIT) begin
      problems++;
      $display("four-state: transfer to 0x%03h never completed", address);
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    bus_transfer(1'b1, address, data, read_data, response);
    if (response !== 1'b0) begin
      problems++;
      $display("four-state: write of 0x%08h to 0x%03h got response %b", data, address, response);
    end
  endtask

  initial begin
    // both resets from an unknown start, for the minimum length, with both clocks running.
    // The pins fall at once, so no assertion is judged on the unknown state before the reset.
    #(0.01);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(0.01);
    in_reset = 1'b1;
    #(reset_ns - 0.01);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    in_reset = 1'b0;
    after_reset = 1'b1;

    // idle inputs
    repeat (idle_cycles) @(posedge clk_core);

    // short bus access, then a stack start
    bus_transfer(1'b0, ADDR_ID, '0, read_data, response);
    if (read_data !== ID_VALUE || response !== 1'b0) begin
      problems++;
      $display("four-state: ID reads 0x%08h with response %b", read_data, response);
    end
    waited = 0;
    do begin
      bus_transfer(1'b0, ADDR_STATUS, '0, read_data, response);
      waited++;
    end while ((read_data & STATUS_CORE_READY) !== STATUS_CORE_READY && waited < 50);
    bus_write(ADDR_PLANES, 32'd2);
    bus_write(ADDR_STRIPS, 32'd1);
    bus_write(ADDR_Z_STEP, 32'h0180);
    bus_write(ADDR_CONTROL, 32'h1);

    // a few pixel beats
    @(posedge clk_core);
    #(drive_ns);
    accepted = 0;
    waited = 0;
    while (accepted < beats && waited < WAIT_LIMIT) begin
      pix_tvalid = 1'b1;
      pix_tuser = (accepted == 0);
      for (int k = 0; k < 3; k++) begin
        pix_tdata[32*k +: 32] = $urandom();
      end
      @(posedge clk_core);
      if (pix_tready === 1'b1) begin
        accepted++;
      end
      waited++;
      #(drive_ns);
    end
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    if (accepted < beats) begin
      problems++;
      $display("four-state: %0d of %0d pixel beats taken", accepted, beats);
    end
    repeat (100) @(posedge clk_core);

    if (unknowns == 0 && wrong == 0 && problems == 0) begin
      $display("PASS four-state: %s, no unknown control output in %0d samples after reset, %0d beats taken",
               label, samples, accepted);
      $finish;
    end else begin
      unknown_list = "";
      foreach (unknown_outputs[name]) begin
        if (unknown_list != "") begin
          unknown_list = {unknown_list, ", "};
        end
        unknown_list = {unknown_list, $sformatf("%s in %0d", name, unknown_outputs[name])};
      end
      if (unknown_list == "") begin
        unknown_list = "none";
      end
      $display("FAIL four-state: %s, unknown control outputs in %0d samples (%s), %0d wrong in reset, %0d testbench errors",
               label, samples, unknown_list, wrong, problems);
      $fatal(1, "four-state check failed");
    end
  end

  // watchdog
  initial begin
    #(100us);
    $display("FAIL four-state: %s, no result after 100 us of simulated time", label);
    $fatal(1, "four-state watchdog");
  end

endmodule
