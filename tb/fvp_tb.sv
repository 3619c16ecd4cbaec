`timescale 1ns/1ps
module fvp_tb;

  localparam int FRAME_BEATS = 3072;
  localparam int STRIP_RESULTS = 2048;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RESULTS = 8192;
  localparam int BIST_LIMIT = 40000;
  localparam int FRAME_LIMIT = 3072;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PLANES = 12'h00C;
  localparam logic [11:0] ADDR_STRIPS = 12'h010;
  localparam logic [11:0] ADDR_Z_STEP = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h020;
  localparam logic [11:0] ADDR_BIST_ADDR = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4656_5001;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;
  localparam logic [31:0] CONTROL_BIST = 32'h4;

  localparam logic [31:0] STATUS_CORE_UP = 32'h01;
  localparam logic [31:0] STATUS_CORE_READY = 32'h02;
  localparam logic [31:0] STATUS_BUSY = 32'h04;
  localparam logic [31:0] STATUS_BIST_ACTIVE = 32'h08;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h10;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h20;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h40;
  localparam logic [31:0] STATUS_IDLE = STATUS_CORE_UP | STATUS_CORE_READY;

  localparam bit OKAY = 1'b0;
  localparam bit ERROR = 1'b1;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // clocks and resets
  real core_period = 1.0;
  real bus_period = 4.0;
  real bus_phase = 0.3;
  real reset_ns = 16.0;
  real core_skew = 0.1;
  real bus_skew = 0.2;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  longint core_cycle = 0;
  realtime core_edge_time = 0.0;
  int hclk_cycle = 0;

  // pixel input
  logic [95:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  wire pix_tready;

  // result output
  wire [159:0] res_tdata;
  wire res_tvalid;
  logic res_tready = 1'b0;
  wire res_tlast;
  wire res_tuser;

  // bus
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // test and bist pins
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;
  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;

  assign ahb_hready = ahb_hreadyout;

  // outputs sampled at the falling edge hold through the next rising edge, because
  // the bench drives its inputs a skew after each rising edge
  logic pix_tready_s = 1'b0;
  logic res_tvalid_s = 1'b0;
  logic [159:0] res_tdata_s = '0;
  logic res_tlast_s = 1'b0;
  logic res_tuser_s = 1'b0;
  logic hreadyout_s = 1'b1;
  logic hresp_s = 1'b0;
  logic [31:0] hrdata_s = '0;

  realtime core_snapshot_time = 0.0;
  realtime core_reset_fall_time = -1.0;

  always @(negedge rst_core_n) begin
    core_reset_fall_time = $realtime;
  end

  // a core reset that falls between the snapshot and the edge has closed both ports
  function automatic bit core_ports_open();
    return core_reset_fall_time <= core_snapshot_time && rst_core_n === 1'b1;
  endfunction

  always @(negedge clk_core) begin
    core_snapshot_time = $realtime;
    pix_tready_s = pix_tready;
    res_tvalid_s = res_tvalid;
    res_tdata_s = res_tdata;
    res_tlast_s = res_tlast;
    res_tuser_s = res_tuser;
  end

  always @(negedge hclk) begin
    hreadyout_s = ahb_hreadyout;
    hresp_s = ahb_hresp;
    hrdata_s = ahb_hrdata;
  end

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
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // bench state
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  int unsigned test_random = 32'h1;
  int unsigned source_random = 32'h2;
  int unsigned sink_random = 32'h3;
  int failures = 0;
  int mismatches = 0;
  bit armed = 1'b0;
  real watchdog_ns = 0.0;

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(xorshift(test_random) % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("%t check failed: %s", $realtime, message);
    if (failures >= 25) begin
      $display("BENCH FAIL (too many failed checks)");
      $finish;
    end
  endtask

  // expected data
  logic [15:0] config_mem [0:2];
  logic [95:0] pixel_mem [0:MAX_BEATS-1];
  logic [163:0] result_mem [0:MAX_RESULTS-1];
  int case_planes = 1;
  int case_strips = 1;
  logic [15:0] case_z_step = 16'h0100;
  int case_beats = 0;
  int case_results = 0;
  int file_strips = 1;
  int file_beats = 1;
  int file_results = 1;

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, "_config.hex"}, config_mem);
    case_planes = int'(config_mem[0]);
    case_strips = int'(config_mem[1]);
    case_z_step = config_mem[2];
    file_beats = case_planes * case_strips * FRAME_BEATS;
    file_results = case_strips * STRIP_RESULTS;
    if ($isunknown({config_mem[0], config_mem[1], config_mem[2]}) || file_beats < 1 || file_beats > MAX_BEATS || file_results > MAX_RESULTS) begin
      fail($sformatf("case %s has an unusable configuration", name));
      $display("BENCH FAIL");
      $finish;
    end

    // the two top bits of a result line are never set, so they mark a short file
    result_mem[file_results - 1] = '1;
    $readmemh({"tests/cases/", name, "_pixels.hex"}, pixel_mem);
    $readmemh({"tests/cases/", name, "_results.hex"}, result_mem);
    if ($isunknown(pixel_mem[file_beats - 1]) || result_mem[file_results - 1][163:162] !== 2'b00) begin
      fail($sformatf("case %s files are shorter than its configuration", name));
      $display("BENCH FAIL");
      $finish;
    end
    file_strips = case_strips;
    case_beats = file_beats;
    case_results = file_results;
    $display("case %s: PLANES %0d, STRIPS %0d, Z_STEP 0x%04h, %0d beats, %0d results", name, case_planes, case_strips, case_z_step, case_beats, case_results);
  endtask

  // a strip's results depend on its own frames alone, so a stack may repeat the case's strips
  task automatic repeat_case(input int count);
    case_strips = file_strips * count;
    case_beats = file_beats * count;
    case_results = file_results * count;
  endtask

  // only the first result beat of the stack carries res_tuser
  function automatic logic [163:0] expected_result(input int index);
    logic [163:0] expected;
    expected = result_mem[index % file_results];
    if (index >= file_results) begin
      expected[161] = 1'b0;
    end
    return expected;
  endfunction

  // clocks
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // pixel source
  int source_total = 0;
  int source_index = 0;
  bit source_on = 1'b0;
  bit source_flush = 1'b0;
  bit source_continue = 1'b0;
  int source_gap_percent = 0;
  int source_hold = MAX_BEATS * 1024;
  int tlast_flip [0:3] = '{-1, -1, -1, -1};
  int tuser_flip [0:3] = '{-1, -1, -1, -1};
  bit stack_open = 1'b0;
  bit first_beat_seen = 1'b0;
  bit last_beat_seen = 1'b0;
  longint first_beat_cycle = 0;
  longint frame_start_cycle = 0;
  longint frame_cycles_max = 0;
  longint stall_cycles = 0;
  int stall_run = 0;

  // with four fit lanes a running stack holds pix_tready low only for credit, in the rows
  // of a fit frame that reserve results (rows 4 to 11, and from column 254 of row 3 on)
  bit stall_rule = 1'b0;
  int stall_reported = -1;

  // the design also closes the port for one cycle before the last beat of a stack when the
  // DMA pauses right before that beat, which is counted and printed, not failed
  int last_beat_stalls = 0;

  function automatic bit credit_row(input int index);
    int frame;
    int row;
    int column;
    frame = index / FRAME_BEATS;
    row = index % FRAME_BEATS / 256;
    column = index % 256;
    if (index < 0 || frame % case_planes != 0 || frame < case_planes) begin
      return 1'b0;
    end
    return row >= 4 || (row == 3 && column >= 254);
  endfunction

  // the ready register decides two beats ahead, so a stall may reach two beats past the rows
  function automatic bit stall_allowed(input int index);
    return credit_row(index) || credit_row(index - 1) || credit_row(index - 2);
  endfunction

  function automatic bit tlast_flipped(input int index);
    for (int i = 0; i < 4; i++) begin
      if (tlast_flip[i] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit tuser_flipped(input int index);
    for (int i = 0; i < 4; i++) begin
      if (tuser_flip[i] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    bit handshake;
    bit gap;
    int next;
    longint span;

    #(core_skew);
    handshake = pix_tvalid === 1'b1 && pix_tready_s === 1'b1 && core_ports_open();
    next = source_index;

    // accepted beat
    if (handshake) begin
      if (!stack_open) begin
        fail($sformatf("pixel beat %0d accepted with no stack started", source_index));
      end
      if (source_index >= source_total) begin
        fail($sformatf("beat %0d of the next stack accepted before its START", source_index - source_total));
      end
      if (source_index % FRAME_BEATS == 0) begin
        frame_start_cycle = core_cycle;
      end
      if (source_index % FRAME_BEATS == FRAME_BEATS - 1) begin
        span = core_cycle - frame_start_cycle + 1;
        if (span > frame_cycles_max) begin
          frame_cycles_max = span;
        end
      end
      if (source_index == 0) begin
        first_beat_seen = 1'b1;
        first_beat_cycle = core_cycle;
      end
      if (source_index == source_total - 1) begin
        last_beat_seen = 1'b1;
      end
      next = source_index + 1;
      source_index = next;
    end

    // stall accounting
    if (pix_tvalid === 1'b1 && pix_tready_s !== 1'b1) begin
      stall_run = stall_run + 1;
      if (first_beat_seen && !last_beat_seen) begin
        stall_cycles = stall_cycles + 1;
        if (stall_rule && source_index == source_total - 1 && !credit_row(source_index)) begin
          last_beat_stalls++;
          $display("%t pix_tready low for the last beat of the stack", $realtime);
        end else if (stall_rule && !stall_allowed(source_index) && source_index != stall_reported) begin
          stall_reported = source_index;
          fail($sformatf("pix_tready low for beat %0d (frame %0d, row %0d, column %0d) outside the rows that reserve results",
                         source_index, source_index / FRAME_BEATS, source_index % FRAME_BEATS / 256, source_index % 256));
        end
      end
    end else begin
      stall_run = 0;
    end

    // next beat
    gap = source_gap_percent > 0 && (xorshift(source_random) % 100) < source_gap_percent;
    if (source_flush) begin
      pix_tvalid = 1'b0;
    end else if (pix_tvalid === 1'b1 && !handshake) begin
      pix_tvalid = 1'b1;
    end else if (source_on && next < source_total && next < source_hold && !gap) begin
      pix_tvalid = 1'b1;
      pix_tdata = pixel_mem[next % file_beats];
      pix_tlast = (next % FRAME_BEATS == FRAME_BEATS - 1) ^ tlast_flipped(next);
      pix_tuser = (next == 0) ^ tuser_flipped(next);
    end else if (source_continue && next >= source_total && source_total > 0) begin
      // the DMA already offers the first beat of the next stack
      pix_tvalid = 1'b1;
      pix_tdata = pixel_mem[0];
      pix_tlast = 1'b0;
      pix_tuser = 1'b1;
    end else begin
      pix_tvalid = 1'b0;
      pix_tdata = {xorshift(source_random), xorshift(source_random), xorshift(source_random)};
      pix_tlast = xorshift(source_random) % 2 == 1;
      pix_tuser = xorshift(source_random) % 2 == 1;
    end
  end

  // result sink and scoreboard
  int expect_total = 0;
  int expect_index = 0;
  bit sink_open = 1'b0;
  int sink_mode = 0;
  int sink_percent = 50;
  int sink_run = 0;
  bit sink_low_stretch = 1'b0;
  longint last_result_cycle = 0;
  longint result_wait_cycles = 0;

  task automatic report_mismatch(input int index, input logic [163:0] expected);
    logic [39:0] seen_pixel;
    logic [39:0] expected_pixel;
    $display("%t result %0d (strip %0d, word %0d) differs: tuser %b/%b, tlast %b/%b (seen/expected)",
             $realtime, index, index / STRIP_RESULTS, index % STRIP_RESULTS, res_tuser_s, expected[161], res_tlast_s, expected[160]);
    for (int k = 0; k < 4; k++) begin
      seen_pixel = res_tdata_s[40*k +: 40];
      expected_pixel = expected[40*k +: 40];
      if (seen_pixel !== expected_pixel) begin
        $display("    pixel %0d: height %0d/%0d, texture %04h/%04h, confidence %0d/%0d",
                 k, seen_pixel[15:0], expected_pixel[15:0], seen_pixel[31:16], expected_pixel[31:16], seen_pixel[39:32], expected_pixel[39:32]);
      end
    end
  endtask

  always @(posedge clk_core) begin
    logic [163:0] expected;

    // accepted result
    #(core_skew);
    if (armed && res_tvalid_s === 1'b1 && res_tready === 1'b1 && core_ports_open()) begin
      if (!sink_open || expect_index >= expect_total) begin
        fail($sformatf("result beat accepted beyond the %0d expected (beat %0d)", expect_total, expect_index));
      end else begin
        expected = expected_result(expect_index);
        if (res_tdata_s !== expected[159:0] || res_tlast_s !== expected[160] || res_tuser_s !== expected[161]) begin
          mismatches++;
          if (mismatches <= 8) begin
            report_mismatch(expect_index, expected);
          end
          fail($sformatf("result beat %0d does not match the model", expect_index));
        end
      end
      expect_index = expect_index + 1;
      last_result_cycle = core_cycle;
    end
    if (res_tvalid_s === 1'b1 && res_tready !== 1'b1) begin
      result_wait_cycles = result_wait_cycles + 1;
    end

    // next ready
    case (sink_mode)
      0: res_tready = 1'b1;
      1: res_tready = (xorshift(sink_random) % 100) < sink_percent;
      2: res_tready = 1'b0;
      default: begin
        if (sink_run == 0) begin
          sink_low_stretch = xorshift(sink_random) % 2 == 1;
          sink_run = sink_low_stretch ? 50 + int'(xorshift(sink_random) % 400) : 30 + int'(xorshift(sink_random) % 300);
        end
        sink_run = sink_run - 1;
        res_tready = sink_low_stretch ? 1'b0 : xorshift(sink_random) % 2 == 1;
      end
    endcase
  end

  // ports closed in reset and during bist
  bit bist_window = 1'b0;

  always @(negedge clk_core) begin
    if (armed && !rst_core_n && core_reset_fall_time < $realtime && (pix_tready !== 1'b0 || res_tvalid !== 1'b0)) begin
      fail($sformatf("pix_tready %b res_tvalid %b while rst_core_n is low (fell at %t)", pix_tready, res_tvalid, core_reset_fall_time));
    end
    if (armed && bist_window && (pix_tready !== 1'b0 || res_tvalid !== 1'b0)) begin
      fail("pix_tready or res_tvalid high while the memory test runs");
    end
  end

  always @(negedge rst_core_n) begin
    #0.001;
    if (pix_tready !== 1'b0 || res_tvalid !== 1'b0) begin
      fail("pix_tready or res_tvalid not low at the fall of rst_core_n");
    end
  end

  // bist pins
  logic bist_done_last = 1'b0;
  int bist_done_rises = 0;
  int bist_done_falls = 0;
  longint bist_done_rise_cycle = 0;
  longint bist_done_fall_cycle = 0;
  realtime bist_done_rise_time = 0.0;
  realtime bist_done_fall_time = 0.0;
  bit bist_run_open = 1'b0;

  always @(negedge clk_core) begin
    if (armed && rst_core_n) begin
      if ($isunknown({bist_done, bist_fail})) begin
        fail("bist_done or bist_fail unknown");
      end
      if (bist_done === 1'b1 && bist_done_last !== 1'b1) begin
        bist_done_rises++;
        bist_done_rise_cycle = core_cycle;
        bist_done_rise_time = core_edge_time;
        bist_run_open = 1'b0;
      end
      if (bist_done === 1'b0 && bist_done_last === 1'b1) begin
        bist_done_falls++;
        bist_done_fall_cycle = core_cycle;
        bist_done_fall_time = core_edge_time;
        bist_run_open = 1'b1;
      end

      // a run lasts from the fall of bist_done to its rise, and only an idle core starts one
      if (bist_run_open && (pix_tready !== 1'b0 || res_tvalid !== 1'b0)) begin
        fail($sformatf("pix_tready %b res_tvalid %b in a memory test run that started at the fall of bist_done", pix_tready, res_tvalid));
        bist_run_open = 1'b0;
      end
    end else begin
      bist_run_open = 1'b0;
    end
    bist_done_last = bist_done;
  end

  // first rise of pix_tready after the mark is cleared, for the START latency
  longint ready_rise_cycle = 0;

  always @(negedge clk_core) begin
    if (ready_rise_cycle < 0 && pix_tready === 1'b1) begin
      ready_rise_cycle = core_cycle;
    end
  end

  // protocol checkers
  fvp_tb_axis_checker #(.WIDTH(96)) u_pixel_checker (
    .clk(clk_core),
    .enable(armed && rst_core_n && !source_flush),
    .tvalid(pix_tvalid),
    .tready(pix_tready),
    .tdata(pix_tdata),
    .tlast(pix_tlast),
    .tuser(pix_tuser)
  );

  fvp_tb_axis_checker #(.WIDTH(160)) u_result_checker (
    .clk(clk_core),
    .enable(armed && rst_core_n),
    .tvalid(res_tvalid),
    .tready(res_tready),
    .tdata(res_tdata),
    .tlast(res_tlast),
    .tuser(res_tuser)
  );

  fvp_tb_ahb_checker u_bus_checker (
    .hclk(hclk),
    .hresetn(hresetn),
    .enable(armed),
    .hsel(ahb_hsel),
    .htrans(ahb_htrans),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // functional coverage
  covergroup bus_coverage @(posedge hclk);
    response: coverpoint {ahb_hreadyout, ahb_hresp} iff (hresetn) {
      bins okay = {2'b10};
      bins wait_state = {2'b00};
      bins error_first = {2'b01};
      bins error_second = {2'b11};
    }
  endgroup

  covergroup stream_coverage @(posedge clk_core);
    pixel: coverpoint {pix_tvalid, pix_tready} iff (rst_core_n);
    result: coverpoint {res_tvalid, res_tready} iff (rst_core_n);
    result_flags: coverpoint {res_tuser, res_tlast} iff (res_tvalid && res_tready) {
      bins plain = {2'b00};
      bins last = {2'b01};
      bins first = {2'b10};
    }
  endgroup

  bus_coverage bus_coverage_inst = new;
  stream_coverage stream_coverage_inst = new;

  // bus manager
  bit op_write [0:7];
  logic [11:0] op_address [0:7];
  logic [31:0] op_wdata [0:7];
  logic [2:0] op_size [0:7];
  logic [31:0] op_rdata [0:7];
  bit op_resp [0:7];
  int op_waits [0:7];
  int op_sample_edge [0:7];
  realtime op_done_time [0:7];
  realtime bus_release_time = -1000.0;

  function automatic bit bus_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address >= ADDR_BIST_ADDR && address < ADDR_BIST_ADDR + 12'h040) begin
      return 1'b1;
    end
    return address <= ADDR_Z_STEP || address == ADDR_BIST_FAIL;
  endfunction

  // errors found in the address phase take no wait state, a write otherwise takes one
  function automatic int bus_expected_waits(input bit write, input logic [11:0] address, input logic [2:0] size);
    if (!bus_mapped(address) || size != SIZE_WORD) begin
      return 0;
    end
    if (write && (address == ADDR_ID || address == ADDR_STATUS || address >= ADDR_BIST_FAIL)) begin
      return 0;
    end
    return write ? 1 : 0;
  endfunction

  // a transfer sampled at the first or second edge after hresetn rises waits for the register file
  function automatic int bus_release_waits(input int edge_number);
    return edge_number >= 1 && edge_number <= 2 ? 3 - edge_number : 0;
  endfunction

  realtime bus_aligned_time = -1.0;

  task automatic bus_align();
    @(posedge hclk);
    #(bus_skew);
    bus_aligned_time = $realtime;
  endtask

  task automatic bus_present(input int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_haddr = 12'(xorshift(test_random));
    end else begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = op_write[index];
      ahb_haddr = op_address[index];
      ahb_hsize = op_size[index];
      ahb_hburst = 3'b000;
      ahb_hprot = 4'b0011;
    end
  endtask

  // address phase of op i overlaps the data phase of op i-1
  task automatic bus_sequence(input int count);
    int address_index;
    int data_index;
    if ($realtime != bus_aligned_time) begin
      bus_align();
    end
    address_index = 0;
    data_index = -1;
    for (int i = 0; i < count; i++) begin
      op_waits[i] = 0;
    end
    bus_present(0);
    forever begin
      @(posedge hclk);
      #(bus_skew);
      if (data_index >= 0 && hreadyout_s === 1'b0 && hresp_s === 1'b0) begin
        op_waits[data_index]++;
      end
      if (hreadyout_s === 1'b1) begin
        if (data_index >= 0) begin
          op_rdata[data_index] = hrdata_s;
          op_resp[data_index] = hresp_s;
          op_done_time[data_index] = $realtime - bus_skew;
        end
        if (address_index < count) begin
          data_index = address_index;
          op_sample_edge[data_index] = int'(($realtime - bus_release_time) / bus_period);
          ahb_hwdata = op_write[data_index] ? op_wdata[data_index] : xorshift(test_random);
          address_index++;
          bus_present(address_index < count ? address_index : -1);
        end else begin
          break;
        end
      end
    end
    bus_aligned_time = $realtime;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input bit expect_resp = OKAY, input logic [2:0] size = SIZE_WORD);
    op_write[0] = 1'b1;
    op_address[0] = address;
    op_wdata[0] = data;
    op_size[0] = size;
    bus_sequence(1);
    if (op_resp[0] !== expect_resp) begin
      fail($sformatf("write 0x%08h to 0x%03h (size %0d): %s, expected %s", data, address, size,
                     op_resp[0] ? "ERROR" : "OKAY", expect_resp ? "ERROR" : "OKAY"));
    end
    bus_check_waits(0);
  endtask

  task automatic bus_check_waits(input int index);
    int expected;
    expected = bus_expected_waits(op_write[index], op_address[index], op_size[index]) + bus_release_waits(op_sample_edge[index]);
    if (hresetn && op_waits[index] != expected) begin
      fail($sformatf("%s of 0x%03h took %0d wait states, expected %0d", op_write[index] ? "write" : "read",
                     op_address[index], op_waits[index], expected));
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, input bit expect_resp = OKAY, input logic [2:0] size = SIZE_WORD);
    op_write[0] = 1'b0;
    op_address[0] = address;
    op_size[0] = size;
    bus_sequence(1);
    data = op_rdata[0];
    if (op_resp[0] !== expect_resp) begin
      fail($sformatf("read of 0x%03h (size %0d): %s, expected %s", address, size,
                     op_resp[0] ? "ERROR" : "OKAY", expect_resp ? "ERROR" : "OKAY"));
    end
    bus_check_waits(0);
  endtask

  task automatic bus_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bus_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_reads, input string what);
    logic [31:0] status;
    for (int reads = 0; reads < max_reads; reads++) begin
      bus_read(ADDR_STATUS, status);
      if ((status & mask) === value) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed %s (last 0x%08h)", what, status));
  endtask

  task automatic read_status(output logic [31:0] status);
    bus_read(ADDR_STATUS, status);
  endtask

  // resets
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    stack_open = 1'b0;
    sink_open = 1'b0;
  endtask

  task automatic bus_reset_assert();
    hresetn = 1'b0;
  endtask

  task automatic bus_reset_release();
    bus_align();
    hresetn = 1'b1;
    bus_release_time = $realtime;
  endtask

  task automatic source_stop();
    source_on = 1'b0;
    source_flush = 1'b1;
    repeat (3) @(posedge clk_core);
    source_flush = 1'b0;
    source_index = 0;
  endtask

  task automatic boot();
    #(0.1 * core_period);
    core_reset_assert();
    bus_reset_assert();
    #(reset_ns);
    rst_core_n = 1'b1;
    bus_reset_release();
    armed = 1'b1;

    // a read on the first edge after release waits for the register file
    bus_check(ADDR_ID, ID_VALUE);
    if (op_sample_edge[0] != 1 || op_waits[0] != 2) begin
      fail("the first read after reset was not sampled at the first edge with two wait states");
    end
    wait_status(STATUS_IDLE, STATUS_IDLE, 100, "CORE_UP and CORE_READY after reset");
  endtask

  // stacks
  longint start_cycle = 0;

  task automatic configure(input int planes, input int strips, input logic [15:0] z_step);
    bus_write(ADDR_PLANES, planes);
    bus_write(ADDR_STRIPS, strips);
    bus_write(ADDR_Z_STEP, {16'h0, z_step});
  endtask

  task automatic stack_arm();
    source_total = case_beats;
    source_index = 0;
    first_beat_seen = 1'b0;
    last_beat_seen = 1'b0;
    frame_cycles_max = 0;
    stall_cycles = 0;
    expect_total = case_results;
    expect_index = 0;
    mismatches = 0;
    sink_open = 1'b1;
    stack_open = 1'b1;
    source_on = 1'b1;
  endtask

  task automatic stack_begin();
    stack_arm();
    bus_write(ADDR_CONTROL, CONTROL_START);
    start_cycle = core_cycle;
  endtask

  task automatic wait_beats(input int count, input int max_cycles);
    for (int i = 0; i < max_cycles; i++) begin
      if (source_index >= count) begin
        return;
      end
      @(posedge clk_core);
    end
    fail($sformatf("only %0d of %0d pixel beats accepted in %0d cycles", source_index, count, max_cycles));
  endtask

  task automatic wait_results(input int count, input int max_cycles);
    for (int i = 0; i < max_cycles; i++) begin
      if (expect_index >= count) begin
        return;
      end
      @(posedge clk_core);
    end
    fail($sformatf("only %0d of %0d result beats seen in %0d cycles", expect_index, count, max_cycles));
  endtask

  task automatic stack_end(input int max_cycles);
    wait_beats(source_total, max_cycles);
    wait_results(expect_total, max_cycles);
    wait_status(STATUS_BUSY | STATUS_CORE_READY, STATUS_CORE_READY, 200, "the core idle after the stack");
    repeat (64) @(posedge clk_core);
    if (expect_index != expect_total) begin
      fail($sformatf("%0d result beats seen, %0d expected", expect_index, expect_total));
    end
    source_on = 1'b0;
    stack_open = 1'b0;
    sink_open = 1'b0;
  endtask

  task automatic run_case_stack(input int max_cycles);
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    stack_end(max_cycles);
  endtask

  // abort, then the core idle and the port closed
  task automatic abort_and_settle();
    int taken;
    bus_write(ADDR_CONTROL, CONTROL_ABORT);
    wait_status(STATUS_BUSY | STATUS_CORE_READY, STATUS_CORE_READY, 400, "the core idle after ABORT");
    taken = source_index;
    repeat (40) @(posedge clk_core);
    if (source_index != taken) begin
      fail("pixel beats accepted after an ABORT was acted on");
    end
    source_stop();
    stack_open = 1'b0;
  endtask

  // bist helpers
  task automatic pulse_bist_pin();
    #(0.37 * core_period);
    bist_start = 1'b1;
    repeat (6) @(posedge clk_core);
    #(0.21 * core_period);
    bist_start = 1'b0;
  endtask

  task automatic wait_bist_done(input int rises_before, input int max_cycles);
    for (int i = 0; i < max_cycles; i++) begin
      if (bist_done_rises > rises_before) begin
        return;
      end
      @(posedge clk_core);
    end
    fail($sformatf("bist_done did not rise within %0d cycles", max_cycles));
  endtask

  task automatic check_bist_results(input int failing_macro, input int failing_address, input bit done = 1'b1);
    logic [31:0] expected_vector;
    expected_vector = failing_macro < 0 ? 32'h0 : 32'h1 << failing_macro;
    if (bist_done !== done || bist_fail !== (failing_macro >= 0)) begin
      fail($sformatf("bist_done %b bist_fail %b, expected %0d and %0d", bist_done, bist_fail, done, failing_macro >= 0));
    end
    bus_check(ADDR_STATUS, (done ? STATUS_BIST_DONE : 0) | (failing_macro >= 0 ? STATUS_BIST_FAIL : 0),
              STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_BIST_ACTIVE);
    bus_check(ADDR_BIST_FAIL, expected_vector);
    for (int i = 0; i < 16; i++) begin
      bus_check(ADDR_BIST_ADDR + 12'(4 * i), i == failing_macro ? 32'h8000_0000 | failing_address : 32'h0);
    end
  endtask

  // one memory test run, by pin or by register, timed to bist_done
  task automatic run_bist(input bit by_pin, output longint cycles);
    int rises;
    int falls;
    bit was_done;
    logic [31:0] status;
    rises = bist_done_rises;
    falls = bist_done_falls;
    was_done = bist_done === 1'b1;
    source_total = case_beats;
    source_index = 0;
    source_on = 1'b1;
    if (by_pin) begin
      #(0.37 * core_period);
      start_cycle = core_cycle;
      bist_start = 1'b1;
      bist_window = 1'b0;
    end else begin
      bus_write(ADDR_CONTROL, CONTROL_BIST);
      start_cycle = core_cycle;
    end

    // ports closed and commands refused while it runs, and ABORT does not stop it
    repeat (12) @(posedge clk_core);
    bist_window = 1'b1;
    wait_status(STATUS_BIST_ACTIVE, STATUS_BIST_ACTIVE, 20, "BIST_ACTIVE during the memory test");
    bus_read(ADDR_STATUS, status);
    if ((status & (STATUS_BIST_ACTIVE | STATUS_CORE_READY | STATUS_BIST_DONE | STATUS_BUSY)) !== STATUS_BIST_ACTIVE) begin
      fail($sformatf("STATUS 0x%08h while the memory test runs, expected BIST_ACTIVE alone", status));
    end
    bus_write(ADDR_CONTROL, CONTROL_START, ERROR);
    bus_write(ADDR_CONTROL, CONTROL_BIST, ERROR);
    bus_write(ADDR_CONTROL, CONTROL_ABORT);
    wait_bist_done(rises, BIST_LIMIT + 1000);
    cycles = bist_done_rise_cycle - start_cycle;
    bist_window = 1'b0;

    // a pin held high past the end starts nothing more
    if (by_pin) begin
      repeat (200) @(posedge clk_core);
      #(0.21 * core_period);
      bist_start = 1'b0;
    end
    source_stop();
    if (bist_done_falls - falls != int'(was_done)) begin
      fail($sformatf("bist_done fell %0d times in a run, expected %0d", bist_done_falls - falls, was_done));
    end
    wait_status(STATUS_IDLE, STATUS_IDLE, 50, "CORE_READY after the memory test");
  endtask

  function automatic int macro_number(input string name);
    string prefix [0:2];
    int base [0:2];
    prefix[0] = "u_bank_";
    prefix[1] = "u_line_";
    prefix[2] = "u_color_";
    base[0] = 0;
    base[1] = 8;
    base[2] = 12;
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i + prefix[p].len() < name.len(); i++) begin
        if (name.substr(i, i + prefix[p].len() - 1) == prefix[p]) begin
          return base[p] + (name.getc(i + prefix[p].len()) - "0");
        end
      end
    end
    return -1;
  endfunction

  // workload
  task automatic test_workload();
    logic [31:0] status;
    load_case(case_name == "" ? "workload" : case_name);
    boot();
    stall_rule = 1'b1;
    source_continue = 1'b1;
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    stack_end(200000);
    repeat (200) @(posedge clk_core);
    bus_read(ADDR_STATUS, status);
    if (status & STATUS_FRAME_ERROR) begin
      fail("FRAME_ERROR set by a well-framed stack");
    end
    $display("first beat taken %0d cycles after the START write", first_beat_cycle - start_cycle);
    $display("FIGURE frame_cycles %0d", frame_cycles_max);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE cycles %0d", last_result_cycle - start_cycle);
    if (frame_cycles_max > FRAME_LIMIT) begin
      fail($sformatf("a strip frame took %0d cycles, limit %0d", frame_cycles_max, FRAME_LIMIT));
    end
    if (stall_cycles > 0) begin
      fail($sformatf("%0d stall cycles with pix_tvalid high", stall_cycles));
    end
  endtask

  // memory test by pin and by register, and a start while streaming
  task automatic test_bist();
    longint pin_cycles;
    longint register_cycles;
    longint most;
    int falls;
    int rises;
    load_case(case_name == "" ? "short" : case_name);
    boot();
    check_bist_results(-1, 0, 1'b0);

    run_bist(1'b1, pin_cycles);
    check_bist_results(-1, 0);
    $display("memory test by pin: %0d cycles", pin_cycles);
    run_bist(1'b0, register_cycles);
    check_bist_results(-1, 0);
    $display("memory test by register: %0d cycles", register_cycles);
    most = pin_cycles > register_cycles ? pin_cycles : register_cycles;
    $display("FIGURE bist_cycles %0d", most);
    if (most >= BIST_LIMIT) begin
      fail($sformatf("memory test took %0d cycles, limit %0d", most, BIST_LIMIT));
    end

    // pin and command together start one run
    falls = bist_done_falls;
    rises = bist_done_rises;
    fork
      bus_write(ADDR_CONTROL, CONTROL_BIST);
      begin
        #(bus_period * 0.8);
        bist_start = 1'b1;
        repeat (6) @(posedge clk_core);
        bist_start = 1'b0;
      end
    join
    wait_bist_done(rises, BIST_LIMIT + 1000);
    repeat (3000) @(posedge clk_core);
    if (bist_done_falls != falls + 1 || bist_done_rises != rises + 1) begin
      fail($sformatf("pin and command together gave %0d runs", bist_done_rises - rises));
    end
    check_bist_results(-1, 0);

    // a start while streaming is not taken, and the stack runs over the march data
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    falls = bist_done_falls;
    wait_beats(1000, 20000);
    pulse_bist_pin();
    bus_write(ADDR_CONTROL, CONTROL_BIST, ERROR);
    wait_beats(FRAME_BEATS + 1500, 20000);
    pulse_bist_pin();

    // and after the last frame, with a result beat waiting at the output
    wait_beats(case_beats - 1, 20000);
    sink_mode = 2;
    wait_beats(case_beats, 200);
    repeat (300) @(posedge clk_core);
    if (res_tvalid_s !== 1'b1) begin
      fail("no result beat offered in the drain with res_tready low");
    end
    pulse_bist_pin();
    bus_write(ADDR_CONTROL, CONTROL_BIST, ERROR);
    repeat (100) @(posedge clk_core);
    if (res_tvalid_s !== 1'b1) begin
      fail("a memory test start withdrew the offered result beat");
    end
    sink_mode = 0;
    stack_end(40000);
    repeat (4000) @(posedge clk_core);
    if (bist_done_falls != falls || bist_done !== 1'b1) begin
      fail("a memory test start during a stack was taken");
    end
    bus_check(ADDR_STATUS, STATUS_BIST_DONE | STATUS_IDLE, STATUS_BIST_DONE | STATUS_BIST_ACTIVE | STATUS_IDLE | STATUS_BUSY);

    // START beside a pin start waits for the run, unless an ABORT withdraws it
    start_during_pin_run(1'b0);
    start_during_pin_run(1'b1);

    // pin start behind an ABORT, swept
    for (int delay = 10; delay <= 13; delay++) begin
      pin_start_behind_abort(delay);
    end
  endtask

  // pin start behind an ABORT that leaves one fit token in the fit lanes. after a pause in a fit
  // row one beat steps the filter just before the ABORT arrives, and the pin rises while that
  // token is still in the lanes. the beat's delay is swept over the crossing latency.
  task automatic pin_start_behind_abort(input int beat_delay);
    int rises;
    int falls;
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    wait_beats(case_planes * FRAME_BEATS + 4 * 256 + 16, 20000);
    source_hold = source_index;
    repeat (40) @(posedge clk_core);
    rises = bist_done_rises;
    falls = bist_done_falls;
    bus_align();
    fork
      bus_write(ADDR_CONTROL, CONTROL_ABORT);
      begin
        repeat (beat_delay) @(posedge clk_core);
        source_hold = source_index + 1;
        repeat (6) @(posedge clk_core);
        #(0.37 * core_period);
        bist_start = 1'b1;
        repeat (3) @(posedge clk_core);
        #(0.21 * core_period);
        bist_start = 1'b0;
      end
    join
    repeat (20) @(posedge clk_core);
    if (bist_done_falls != falls) begin
      wait_bist_done(rises, BIST_LIMIT + 1000);
    end
    wait_status(STATUS_BUSY | STATUS_CORE_READY | STATUS_BIST_ACTIVE, STATUS_CORE_READY, 400, "the core idle after an ABORT and a pin start");
    $display("beat %0d cycles into an ABORT write, then a pin start: %0d runs, %0d results", beat_delay, bist_done_falls - falls, expect_index);
    source_hold = MAX_BEATS * 1024;
    source_stop();
    stack_open = 1'b0;
    sink_open = 1'b0;
  endtask

  // START written with a pin start, so that it reaches the core during the run
  task automatic start_during_pin_run(input bit abort);
    int rises;
    int falls;
    int reads;
    bit active_seen;
    bit abort_sent;
    logic [31:0] status;
    configure(case_planes, case_strips, case_z_step);
    wait_status(STATUS_IDLE | STATUS_BUSY | STATUS_BIST_ACTIVE, STATUS_IDLE, 100, "the core idle before a START beside a pin start");
    rises = bist_done_rises;
    falls = bist_done_falls;
    stack_arm();
    bus_align();

    // the pin rises about one hclk cycle before the edge that samples the START
    fork
      bus_write(ADDR_CONTROL, CONTROL_START);
      begin
        #(0.37 * core_period);
        bist_start = 1'b1;
        repeat (6) @(posedge clk_core);
        bist_start = 1'b0;
      end
    join
    start_cycle = core_cycle;

    // the run, with the START waiting
    active_seen = 1'b0;
    abort_sent = 1'b0;
    reads = 0;
    while (bist_done_rises == rises && reads < 2000) begin
      bus_read(ADDR_STATUS, status);
      reads++;
      if (status & STATUS_CORE_READY) begin
        fail($sformatf("CORE_READY set while a START waits for a memory test run (STATUS 0x%08h)", status));
      end
      if (status & STATUS_BIST_ACTIVE) begin
        active_seen = 1'b1;
      end
      if (abort && active_seen && !abort_sent && reads >= 20) begin
        bus_write(ADDR_CONTROL, CONTROL_ABORT);
        abort_sent = 1'b1;
      end
    end
    if (bist_done_falls != falls + 1 || bist_done_rises != rises + 1 || !active_seen || abort != abort_sent) begin
      fail($sformatf("a pin start with a START behind it gave %0d runs (BIST_ACTIVE seen %0d, ABORT sent %0d)", bist_done_rises - rises, active_seen, abort_sent));
    end

    // a withdrawn START starts nothing
    if (abort) begin
      wait_status(STATUS_IDLE | STATUS_BUSY, STATUS_IDLE, 100, "CORE_READY after the run with the START withdrawn");
      repeat (200) @(posedge clk_core);
      if (source_index != 0) begin
        fail($sformatf("%0d pixel beats taken after an ABORT withdrew the waiting START", source_index));
      end
      check_bist_results(-1, 0);
      source_stop();
      stack_open = 1'b0;
      sink_open = 1'b0;
      return;
    end

    // the stack starts after the run, and CORE_READY stays 0 until it is done
    wait_beats(1, 200);
    if (first_beat_seen && first_beat_cycle <= bist_done_rise_cycle) begin
      fail("the waiting START took a pixel beat before the memory test run ended");
    end
    while (expect_index < expect_total && reads < 8000) begin
      bus_read(ADDR_STATUS, status);
      reads++;
      if (status & STATUS_CORE_READY) begin
        fail($sformatf("CORE_READY set in the stack that waited for a memory test run (STATUS 0x%08h, %0d results)", status, expect_index));
        break;
      end
    end
    stack_end(40000);
    check_bist_results(-1, 0);
  endtask

  // memory test with a stuck bit
  task automatic test_bist_fault();
    string stuck_macro;
    int stuck_address;
    int macro;
    longint cycles;
    string start_by;
    stuck_macro = "";
    stuck_address = -1;
    start_by = "register";
    void'($value$plusargs("stuck_macro=%s", stuck_macro));
    void'($value$plusargs("stuck_addr=%d", stuck_address));
    void'($value$plusargs("start=%s", start_by));
    macro = macro_number(stuck_macro);
    if (macro < 0 || stuck_address < 0) begin
      fail("bist_fault needs +stuck_macro=u_bank_N, u_line_N or u_color_N and +stuck_addr=N");
      return;
    end
    $display("stuck bit in macro %0d (%s) at address %0d", macro, stuck_macro, stuck_address);
    load_case(case_name == "" ? "short" : case_name);
    boot();
    run_bist(start_by == "pin", cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    check_bist_results(macro, stuck_address);

    // every read returns one whole status capture. with hclk off 4 ns the capture phase
    // drifts against clk_core over these reads.
    for (int i = 0; i < 64; i++) begin
      bus_check(ADDR_BIST_FAIL, 32'h1 << macro);
      bus_check(ADDR_BIST_ADDR + 12'(4 * macro), 32'h8000_0000 | stuck_address);
      repeat (random_range(0, 3)) @(posedge hclk);
    end

    // a second run clears and repeats the result
    run_bist(start_by != "pin", cycles);
    check_bist_results(macro, stuck_address);

    // a bus reset clears the bus copy only, and the core's values return
    bus_reset_assert();
    #(reset_ns);
    bus_reset_release();
    wait_status(STATUS_IDLE, STATUS_IDLE, 100, "CORE_READY after a bus reset");
    check_bist_results(macro, stuck_address);

    // a core reset clears them
    core_reset_assert();
    repeat (2) @(posedge clk_core);
    #(0.2 * core_period);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail not low in core reset");
    end
    #(reset_ns);
    rst_core_n = 1'b1;
    wait_status(STATUS_IDLE, STATUS_IDLE, 100, "CORE_READY after a core reset");
    check_bist_results(-1, 0, 1'b0);
  endtask

  // register access
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    load_case(case_name == "" ? "short" : case_name);
    boot();

    // reset values
    bus_check(ADDR_ID, ID_VALUE);
    bus_check(ADDR_CONTROL, 0);
    bus_check(ADDR_STATUS, STATUS_IDLE);
    bus_check(ADDR_PLANES, 1);
    bus_check(ADDR_STRIPS, 1);
    bus_check(ADDR_Z_STEP, 32'h0100);
    bus_check(ADDR_BIST_FAIL, 0);
    for (int i = 0; i < 16; i++) begin
      bus_check(ADDR_BIST_ADDR + 12'(4 * i), 0);
    end

    // read and write
    bus_write(ADDR_PLANES, 256);
    bus_check(ADDR_PLANES, 256);
    bus_write(ADDR_PLANES, 171);
    bus_check(ADDR_PLANES, 171);
    bus_write(ADDR_STRIPS, 1023);
    bus_check(ADDR_STRIPS, 1023);
    bus_write(ADDR_STRIPS, 341);
    bus_check(ADDR_STRIPS, 341);
    bus_write(ADDR_Z_STEP, 32'hFFFF);
    bus_check(ADDR_Z_STEP, 32'hFFFF);
    bus_write(ADDR_Z_STEP, 32'h5A5A);
    bus_check(ADDR_Z_STEP, 32'h5A5A);
    bus_write(ADDR_Z_STEP, 0);
    bus_check(ADDR_Z_STEP, 0);
    bus_write(ADDR_Z_STEP, 32'hABCD_1234);
    bus_check(ADDR_Z_STEP, 32'h1234);
    bus_write(ADDR_Z_STEP, 0);
    bus_write(ADDR_CONTROL, 0);
    bus_write(ADDR_CONTROL, 32'h8000_0000);
    bus_check(ADDR_STATUS, STATUS_IDLE);
    bus_write(ADDR_CONTROL, CONTROL_ABORT);
    wait_status(STATUS_IDLE, STATUS_IDLE, 40, "CORE_READY after an ABORT while idle");

    // out-of-range configuration is refused and not taken
    bus_write(ADDR_PLANES, 0, ERROR);
    bus_write(ADDR_PLANES, 257, ERROR);
    bus_check(ADDR_PLANES, 171);
    bus_write(ADDR_PLANES, 32'h0000_1005, ERROR);
    bus_write(ADDR_PLANES, 32'h8000_0001, ERROR);
    bus_check(ADDR_PLANES, 171);
    bus_write(ADDR_STRIPS, 0, ERROR);
    bus_write(ADDR_STRIPS, 1024, ERROR);
    bus_write(ADDR_STRIPS, 32'h0001_0002, ERROR);
    bus_check(ADDR_STRIPS, 341);

    // unmapped addresses
    bus_read(12'h018, data, ERROR);
    bus_write(12'h018, 1, ERROR);
    bus_read(12'h01C, data, ERROR);
    bus_read(12'h024, data, ERROR);
    bus_read(12'h03C, data, ERROR);
    bus_read(12'h080, data, ERROR);
    bus_write(12'h080, 1, ERROR);
    bus_read(12'h800, data, ERROR);
    bus_read(12'hFFC, data, ERROR);
    bus_read(12'h00D, data, ERROR);
    bus_read(12'h042, data, ERROR);
    bus_write(12'h00E, 5, ERROR);
    bus_check(ADDR_PLANES, 171);

    // sizes other than a word
    bus_read(ADDR_ID, data, ERROR, SIZE_BYTE);
    bus_read(ADDR_ID, data, ERROR, SIZE_HALF);
    bus_write(ADDR_PLANES, 9, ERROR, SIZE_HALF);
    bus_write(ADDR_Z_STEP, 32'h77, ERROR, SIZE_BYTE);
    bus_write(ADDR_CONTROL, CONTROL_START, ERROR, SIZE_BYTE);
    bus_check(ADDR_PLANES, 171);
    bus_check(ADDR_Z_STEP, 0);

    // read-only registers
    bus_write(ADDR_ID, 0, ERROR);
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF, ERROR);
    bus_write(ADDR_BIST_FAIL, 32'hFFFF, ERROR);
    bus_write(ADDR_BIST_ADDR, 32'h8000_00FF, ERROR);
    bus_write(ADDR_BIST_ADDR + 12'h3C, 32'h8000_00FF, ERROR);
    bus_check(ADDR_ID, ID_VALUE);
    bus_check(ADDR_BIST_FAIL, 0);
    bus_check(ADDR_BIST_ADDR, 0);
    bus_check(ADDR_BIST_ADDR + 12'h3C, 0);

    // more than one command bit, nothing starts
    bus_write(ADDR_CONTROL, CONTROL_START | CONTROL_BIST, ERROR);
    bus_write(ADDR_CONTROL, CONTROL_START | CONTROL_ABORT, ERROR);
    bus_write(ADDR_CONTROL, CONTROL_ABORT | CONTROL_BIST, ERROR);
    bus_write(ADDR_CONTROL, 32'h7, ERROR);
    repeat (40) @(posedge clk_core);
    bus_check(ADDR_STATUS, STATUS_IDLE);
    if (bist_done !== 1'b0) begin
      fail("a refused CONTROL write started the memory test");
    end

    // START then BIST_START at once, configuration while busy
    configure(case_planes, case_strips, case_z_step);
    stack_arm();
    op_write[0] = 1'b1;
    op_address[0] = ADDR_CONTROL;
    op_wdata[0] = CONTROL_START;
    op_size[0] = SIZE_WORD;
    op_write[1] = 1'b1;
    op_address[1] = ADDR_CONTROL;
    op_wdata[1] = CONTROL_BIST;
    op_size[1] = SIZE_WORD;
    op_write[2] = 1'b1;
    op_address[2] = ADDR_PLANES;
    op_wdata[2] = 6;
    op_size[2] = SIZE_WORD;
    op_write[3] = 1'b0;
    op_address[3] = ADDR_STATUS;
    op_size[3] = SIZE_WORD;
    bus_sequence(4);
    if (op_resp[0] !== OKAY || op_resp[1] !== ERROR || op_resp[2] !== OKAY) begin
      fail($sformatf("START, BIST_START, PLANES at once gave %b %b %b, expected OKAY, ERROR, OKAY", op_resp[0], op_resp[1], op_resp[2]));
    end
    if (op_rdata[3] & STATUS_CORE_READY) begin
      fail("CORE_READY still set in the cycle after START");
    end
    wait_beats(500, 20000);
    bus_read(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_CORE_READY | STATUS_BIST_ACTIVE)) !== STATUS_BUSY) begin
      fail($sformatf("STATUS 0x%08h during a stack", status));
    end
    bus_write(ADDR_CONTROL, CONTROL_START, ERROR);
    bus_write(ADDR_CONTROL, CONTROL_BIST, ERROR);
    bus_write(ADDR_PLANES, 6);
    bus_write(ADDR_STRIPS, 3);
    bus_write(ADDR_Z_STEP, 32'h1234);
    stack_end(40000);
    bus_check(ADDR_PLANES, 6);
    bus_check(ADDR_STRIPS, 3);
    bus_check(ADDR_Z_STEP, 32'h1234);
    if (bist_done !== 1'b0) begin
      fail("BIST_START refused after START ran the memory test");
    end

    // ABORT behind a START still on the bus side: the stack starts and is aborted
    configure(case_planes, case_strips, case_z_step);
    op_write[0] = 1'b1;
    op_address[0] = ADDR_CONTROL;
    op_wdata[0] = CONTROL_START;
    op_size[0] = SIZE_WORD;
    op_write[1] = 1'b1;
    op_address[1] = ADDR_CONTROL;
    op_wdata[1] = CONTROL_ABORT;
    op_size[1] = SIZE_WORD;
    stack_arm();
    bus_sequence(2);
    if (op_resp[0] !== OKAY || op_resp[1] !== OKAY) begin
      fail($sformatf("START then ABORT at once gave %b %b, expected OKAY twice", op_resp[0], op_resp[1]));
    end
    wait_status(STATUS_BUSY | STATUS_CORE_READY, STATUS_CORE_READY, 100, "the core idle after START then ABORT");
    $display("START then ABORT at once: %0d pixel beats taken", source_index);
    if (source_index == 0) begin
      fail("the START ahead of an ABORT never started the stack");
    end
    source_stop();
    stack_open = 1'b0;
    sink_open = 1'b0;

    // abort while stalled by the result sink
    configure(case_planes, case_strips, case_z_step);
    sink_mode = 2;
    stack_begin();
    for (int i = 0; i < 40000 && stall_run < 300; i++) begin
      @(posedge clk_core);
    end
    if (stall_run < 300) begin
      fail("the stack never stalled with res_tready low");
    end
    $display("stalled at beat %0d with %0d results out", source_index, expect_index);
    bus_write(ADDR_CONTROL, CONTROL_ABORT);
    repeat (200) @(posedge clk_core);
    sink_mode = 0;
    wait_status(STATUS_BUSY | STATUS_CORE_READY, STATUS_CORE_READY, 400, "the core idle after ABORT");
    repeat (200) @(posedge clk_core);
    $display("abort left %0d of %0d beats accepted and %0d results", source_index, source_total, expect_index);
    if (expect_index == 0 || expect_index >= expect_total) begin
      fail($sformatf("%0d results after an abort in the fit frame", expect_index));
    end
    source_stop();
    stack_open = 1'b0;
    sink_open = 1'b0;

    // abort while the source stalls mid-frame
    stack_begin();
    wait_beats(700, 20000);
    source_on = 1'b0;
    repeat (100) @(posedge clk_core);
    abort_and_settle();
    if (expect_index != 0) begin
      fail("results from an aborted first strip");
    end

    // the aborts leave no credit behind
    run_case_stack(40000);
    if (frame_cycles_max > FRAME_LIMIT || stall_cycles > 0) begin
      fail($sformatf("stack after the aborts took %0d cycles a frame with %0d stall cycles", frame_cycles_max, stall_cycles));
    end

    // commands while the core is in reset
    core_reset_assert();
    wait_status(STATUS_CORE_UP, 0, 20, "CORE_UP clear in core reset");
    bus_write(ADDR_CONTROL, CONTROL_START, ERROR);
    bus_write(ADDR_CONTROL, CONTROL_ABORT, ERROR);
    bus_write(ADDR_CONTROL, CONTROL_BIST, ERROR);
    bus_write(ADDR_PLANES, case_planes);
    bus_check(ADDR_PLANES, case_planes);
    #(reset_ns);
    rst_core_n = 1'b1;
    wait_status(STATUS_IDLE, STATUS_IDLE, 100, "CORE_READY after the core reset");

    // a whole stack after the aborts
    run_case_stack(40000);
    bus_check(ADDR_STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_BUSY | STATUS_FRAME_ERROR | STATUS_BIST_ACTIVE);
  endtask

  // recovery check after a reset: idle, then START and ABORT still work
  task automatic recover_and_probe(input string what);
    logic [31:0] status;
    source_stop();
    stack_open = 1'b0;
    sink_open = 1'b0;
    wait_status(STATUS_CORE_UP, STATUS_CORE_UP, 100, {"CORE_UP after ", what});
    read_status(status);
    if (status & STATUS_BUSY) begin
      bus_write(ADDR_CONTROL, CONTROL_ABORT);
    end
    wait_status(STATUS_IDLE | STATUS_BUSY, STATUS_IDLE, 200, {"the core idle after ", what});
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    wait_beats(40, 2000);
    source_on = 1'b0;
    abort_and_settle();
    sink_open = 1'b0;
  endtask

  // resets
  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] data;
    real offset;
    load_case(case_name == "" ? "short" : case_name);
    boot();

    // core reset mid-traffic, then a beat and a START in the first cycles after it
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    wait_beats(FRAME_BEATS + random_range(1024, 2900), 30000);
    #(0.29 * core_period);
    core_reset_assert();
    #(reset_ns);
    source_stop();
    source_total = case_beats;
    source_on = 1'b1;
    bus_align();
    rst_core_n = 1'b1;
    bus_write(ADDR_CONTROL, CONTROL_START, ERROR);
    bus_read(ADDR_STATUS, status);
    wait_status(STATUS_IDLE, STATUS_IDLE, 100, "CORE_READY after the core reset");
    if (source_index != 0) begin
      fail("a pixel beat was accepted after the core reset before START");
    end
    bus_check(ADDR_PLANES, case_planes);
    stack_arm();
    bus_write(ADDR_CONTROL, CONTROL_START);
    stack_end(40000);

    // core reset in the drain, with results flowing
    sink_mode = 1;
    sink_percent = 70;
    stack_begin();
    wait_beats(case_beats, 40000);
    wait_results(STRIP_RESULTS + random_range(20, 2000), 20000);
    #(0.63 * core_period);
    core_reset_assert();
    #(reset_ns + 0.4);
    rst_core_n = 1'b1;
    sink_mode = 0;
    recover_and_probe("a core reset in the drain");

    // bus reset mid-traffic: the stack goes on, registers return to reset values
    sink_mode = 3;
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    wait_beats(FRAME_BEATS + random_range(100, 2000), 30000);
    #(1.3);
    bus_reset_assert();
    if (ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout low while hresetn is low");
    end

    // a transfer while in reset is not taken
    bus_write(ADDR_PLANES, 77);
    repeat (2) @(posedge hclk);
    #(reset_ns);

    // address phase on the first edge after release
    bus_reset_release();
    bus_write(ADDR_Z_STEP, 32'h0BEE);
    if (op_sample_edge[0] != 1) begin
      fail("the write was not sampled at the first edge after hresetn rose");
    end
    bus_check(ADDR_Z_STEP, 32'h0BEE);
    bus_check(ADDR_PLANES, 1);
    bus_check(ADDR_STRIPS, 1);
    bus_check(ADDR_ID, ID_VALUE);
    wait_status(STATUS_CORE_UP | STATUS_BUSY, STATUS_CORE_UP | STATUS_BUSY, 100, "the stack still running after the bus reset");
    sink_mode = 0;
    stack_end(40000);

    // bus reset in the wait state of a write
    bus_align();
    op_write[0] = 1'b1;
    op_address[0] = ADDR_Z_STEP;
    op_wdata[0] = 32'h0055;
    op_size[0] = SIZE_WORD;
    bus_present(0);
    @(posedge hclk);
    #(bus_skew);
    ahb_hwdata = op_wdata[0];
    bus_present(-1);
    #(0.3 * bus_period);
    if (ahb_hreadyout !== 1'b0) begin
      fail("no wait state in the data phase of a write");
    end
    bus_reset_assert();
    #0.001;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("ahb_hreadyout not high at the fall of hresetn in a wait state");
    end
    #(reset_ns);
    bus_reset_release();
    bus_check(ADDR_Z_STEP, 32'h0100);
    wait_status(STATUS_IDLE, STATUS_IDLE, 100, "CORE_READY after a bus reset");

    // read on the first edge after a bus reset
    bus_reset_assert();
    #(reset_ns);
    bus_reset_release();
    bus_check(ADDR_ID, ID_VALUE);
    wait_status(STATUS_IDLE, STATUS_IDLE, 100, "CORE_READY after a bus reset");

    // core reset asserted at each point of a START crossing
    configure(case_planes, case_strips, case_z_step);
    for (int k = 0; k < 40; k++) begin
      offset = 0.13 + 0.5 * k;
      bus_write(ADDR_CONTROL, CONTROL_START);
      stack_open = 1'b1;
      #(offset);
      core_reset_assert();
      #(reset_ns);
      rst_core_n = 1'b1;
      recover_and_probe($sformatf("a core reset %0.2f ns after START", offset));
    end

    // bus reset asserted at each point of a START crossing
    for (int k = 0; k < 40; k++) begin
      offset = 0.13 + 0.5 * k;
      configure(case_planes, case_strips, case_z_step);
      bus_write(ADDR_CONTROL, CONTROL_START);
      stack_open = 1'b1;
      #(offset);
      bus_reset_assert();
      #(reset_ns);
      bus_reset_release();
      recover_and_probe($sformatf("a bus reset %0.2f ns after START", offset));
    end

    // release of each reset swept over the status crossing
    for (int k = 0; k < 16; k++) begin
      #(0.07 + 0.25 * k);
      core_reset_assert();
      #(reset_ns + 0.25 * k);
      rst_core_n = 1'b1;
      recover_and_probe($sformatf("a core reset released %0.2f ns late", 0.25 * k));
    end
    for (int k = 0; k < 8; k++) begin
      #(0.11 + 0.5 * k);
      bus_reset_assert();
      #(reset_ns);
      repeat (k) @(posedge hclk);
      bus_reset_release();
      recover_and_probe($sformatf("a bus reset released %0d cycles late", k));
    end

    // both resets together in mid-traffic, and at a small skew
    for (int k = 0; k < 2; k++) begin
      sink_mode = 3;
      configure(case_planes, case_strips, case_z_step);
      stack_begin();
      wait_beats(random_range(1000, case_beats - 1), 30000);
      #(0.41);
      core_reset_assert();
      if (k == 1) begin
        #(1.7);
      end
      bus_reset_assert();
      #(reset_ns);
      if (k == 0) begin
        rst_core_n = 1'b1;
        bus_reset_release();
      end else begin
        bus_reset_release();
        #(2.3);
        rst_core_n = 1'b1;
      end
      sink_mode = 0;
      recover_and_probe("both resets");
    end

    // a whole stack at the end
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    stack_end(40000);
  endtask

  // back-pressure on the result stream
  task automatic test_backpressure();
    int boundary;
    int crossed;
    load_case(case_name == "" ? "short" : case_name);
    boot();
    stall_rule = 1'b1;
    sink_mode = 3;
    source_gap_percent = 10;
    source_continue = 1'b1;
    configure(case_planes, case_strips, case_z_step);
    stack_begin();
    stack_end(400000);
    repeat (200) @(posedge clk_core);
    $display("%0d cycles with a result waiting for res_tready", result_wait_cycles);
    if (result_wait_cycles < 1000) begin
      fail("too little back-pressure on the result stream");
    end
    sink_mode = 1;
    sink_percent = 20;
    source_gap_percent = 0;
    stack_begin();
    stack_end(400000);

    // res_tready falls in the last beats of a fit frame that another fit frame follows, so the
    // buffer stays full over the next frame's halo rows, which must stream all the same
    if (case_planes == 1) begin
      repeat_case(3);
      sink_mode = 0;
      crossed = 0;
      configure(case_planes, case_strips, case_z_step);
      stack_begin();
      for (int k = 1; k <= 4; k++) begin
        boundary = (k + 1) * FRAME_BEATS;
        wait_beats(boundary - k, 40000);
        sink_mode = 2;
        repeat (1200) @(posedge clk_core);
        if (source_index >= boundary + 3 * 256) begin
          crossed++;
        end
        sink_mode = 0;
      end
      stack_end(100000);
      $display("%0d of 4 fit frame ends passed with res_tready low", crossed);
      if (crossed == 0) begin
        fail("no halo rows streamed with res_tready low after a fit frame");
      end
      repeat_case(1);
    end
    $display("%0d cycles with pix_tready low for the last beat of a stack", last_beat_stalls);
  endtask

  // framing errors
  task automatic expect_frame_error(input bit expected, input string what);
    logic [31:0] status;
    for (int reads = 0; reads < 20; reads++) begin
      bus_read(ADDR_STATUS, status);
      if (((status & STATUS_FRAME_ERROR) != 0) == expected) begin
        return;
      end
    end
    fail($sformatf("FRAME_ERROR %0d after %s, expected %0d", (status & STATUS_FRAME_ERROR) != 0, what, expected));
  endtask

  task automatic test_framing();
    load_case(case_name == "" ? "short" : case_name);
    boot();
    configure(case_planes, case_strips, case_z_step);

    // each kind alone, found early, then aborted
    tuser_flip[0] = 0;
    stack_begin();
    wait_beats(200, 4000);
    expect_frame_error(1'b1, "pix_tuser missing on the first beat");
    abort_and_settle();

    tuser_flip[0] = 1500;
    stack_begin();
    wait_beats(1000, 4000);
    expect_frame_error(1'b0, "a START and clean beats");
    wait_beats(1700, 4000);
    expect_frame_error(1'b1, "pix_tuser on beat 1500");
    abort_and_settle();

    tuser_flip[0] = -1;
    tlast_flip[0] = 900;
    stack_begin();
    wait_beats(1100, 4000);
    expect_frame_error(1'b1, "pix_tlast on beat 900");
    abort_and_settle();

    tlast_flip[0] = FRAME_BEATS - 1;
    stack_begin();
    wait_beats(FRAME_BEATS - 100, 8000);
    expect_frame_error(1'b0, "clean beats");
    wait_beats(FRAME_BEATS + 300, 8000);
    expect_frame_error(1'b1, "pix_tlast missing at the end of a frame");
    abort_and_settle();

    // all kinds in one stack, results unchanged
    tuser_flip[0] = 0;
    tuser_flip[1] = FRAME_BEATS;
    tlast_flip[0] = 5;
    tlast_flip[1] = FRAME_BEATS - 1;
    tlast_flip[2] = case_beats - 2;
    stack_begin();
    stack_end(40000);
    expect_frame_error(1'b1, "a stack with framing errors");

    // the next START clears it
    tuser_flip = '{-1, -1, -1, -1};
    tlast_flip = '{-1, -1, -1, -1};
    stack_begin();
    wait_beats(300, 4000);
    expect_frame_error(1'b0, "the next START");
    stack_end(40000);
    expect_frame_error(1'b0, "a clean stack");
  endtask

  // START against a bist_start edge, the pin rising at an offset in clk_core cycles from the
  // first clk_core edge after the START write completes. Offset -8 follows the write's address
  // phase, and at offset 3 the synchronized edge comes after pix_tready has opened, which takes 3
  // to 4 edges for the START and 2 more, so each pass meets the START's cycle in the core once.
  // The passes place the write on each hclk cycle of the 3-cycle status rhythm, so that some
  // status capture falls in every clk_core cycle around the end of a run.
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 3;
  localparam int SWEEP_PASSES = 3;
  localparam int SWEEP_STEPS = (SWEEP_LAST - SWEEP_FIRST + 1) * SWEEP_PASSES;
  localparam int POLL_LIMIT = 6000;
  localparam real STATUS_AGE_NS = 27.0;

  int step_pass [0:SWEEP_STEPS-1];
  int step_offset [0:SWEEP_STEPS-1];
  longint step_first_edge [0:SWEEP_STEPS-1];
  longint step_pin_edge [0:SWEEP_STEPS-1];
  int step_falls [0:SWEEP_STEPS-1];
  int step_rises [0:SWEEP_STEPS-1];
  longint step_fall [0:SWEEP_STEPS-1];
  longint step_rise [0:SWEEP_STEPS-1];
  longint step_ready [0:SWEEP_STEPS-1];
  longint step_first_beat [0:SWEEP_STEPS-1];
  int step_results [0:SWEEP_STEPS-1];
  int step_reads [0:SWEEP_STEPS-1];
  int step_active_reads [0:SWEEP_STEPS-1];
  int step_between_reads [0:SWEEP_STEPS-1];
  int step_busy_reads [0:SWEEP_STEPS-1];
  real status_age_most = 0.0;

  // STATUS read on every hclk cycle from the START write until the stack has given its last
  // result and CORE_READY is back
  task automatic poll_collision_window(input int step, input int falls, input int rises);
    logic [31:0] status;
    logic [2:0] state;
    bit presenting;
    bit in_data;
    bit seen_active;
    bit seen_busy;
    bit stack_over;
    bit ready_seen;
    bit first_active;
    bit first_over;
    int reads;
    int reads_done;
    int ready_reads;
    string stage;
    realtime read_time;
    real age;
    seen_active = 1'b0;
    seen_busy = 1'b0;
    stack_over = 1'b0;
    ready_seen = 1'b0;
    first_active = 1'b1;
    first_over = 1'b1;
    reads = 0;
    reads_done = 0;
    ready_reads = 0;
    step_active_reads[step] = 0;
    step_between_reads[step] = 0;
    step_busy_reads[step] = 0;
    op_write[0] = 1'b0;
    op_address[0] = ADDR_STATUS;
    op_size[0] = SIZE_WORD;
    bus_present(0);
    presenting = 1'b1;
    in_data = 1'b0;
    while (presenting || in_data) begin
      @(posedge hclk);
      #(bus_skew);
      if (hreadyout_s !== 1'b1) begin
        fail("a STATUS read took a wait state");
        continue;
      end
      if (in_data) begin
        status = hrdata_s;
        read_time = $realtime - bus_skew;
        reads++;
        if (expect_index >= expect_total) begin
          reads_done++;
        end

        // bits that hold through the whole window
        if (hresp_s !== OKAY || (status & (STATUS_CORE_UP | STATUS_BIST_FAIL | STATUS_FRAME_ERROR)) !== STATUS_CORE_UP) begin
          fail($sformatf("collision step %0d: STATUS 0x%08h (response %b), expected CORE_UP and no BIST_FAIL or FRAME_ERROR with OKAY", step, status, hresp_s));
        end
        if (status & STATUS_CORE_READY) begin
          if (expect_index < expect_total) begin
            ready_reads++;
            if (ready_reads == 1) begin
              if (seen_busy) begin
                stage = "in its stack";
              end else if (seen_active) begin
                stage = "waiting behind the run";
              end else begin
                stage = "crossing";
              end
              fail($sformatf("collision step %0d: CORE_READY read 1 with the START %s (STATUS 0x%08h, read %0d after the write)", step, stage, status, reads));
            end
          end else begin
            ready_seen = 1'b1;
          end
        end

        // run, then stack, in that order and never back
        state = {(status & STATUS_BIST_ACTIVE) != 0, (status & STATUS_BUSY) != 0, (status & STATUS_BIST_DONE) != 0};
        case (state)
          3'b001: begin
            if (seen_busy) begin
              stack_over = 1'b1;
            end else if (seen_active) begin
              step_between_reads[step]++;
            end
          end
          3'b100: begin
            step_active_reads[step]++;
            seen_active = 1'b1;
            if (seen_busy || step_between_reads[step] > 0) begin
              fail($sformatf("collision step %0d: BIST_ACTIVE again after the run had ended (STATUS 0x%08h)", step, status));
            end
            if (bist_done_falls == falls || read_time <= bist_done_fall_time) begin
              fail($sformatf("collision step %0d: BIST_ACTIVE read before bist_done fell", step));
            end else if (first_active) begin
              age = read_time - bist_done_fall_time;
              status_age_most = age > status_age_most ? age : status_age_most;
              if (age > STATUS_AGE_NS + bus_period) begin
                fail($sformatf("collision step %0d: BIST_ACTIVE first read %0.1f ns after bist_done fell", step, age));
              end
            end
            first_active = 1'b0;
          end
          3'b011: begin
            step_busy_reads[step]++;
            seen_busy = 1'b1;
            if (stack_over) begin
              fail($sformatf("collision step %0d: BUSY again after the stack had ended, so the START ran twice", step));
            end
          end
          default: begin
            fail($sformatf("collision step %0d: STATUS 0x%08h shows BIST_ACTIVE, BUSY and BIST_DONE in no state of a START beside a run", step, status));
          end
        endcase

        // the end of the run is read only after bist_done rose, and within the status age
        if (seen_active && state[2] == 1'b0 && state[0] == 1'b1) begin
          if (bist_done_rises == rises || read_time <= bist_done_rise_time) begin
            fail($sformatf("collision step %0d: the end of the run read before bist_done rose (STATUS 0x%08h)", step, status));
          end else if (first_over) begin
            age = read_time - bist_done_rise_time;
            status_age_most = age > status_age_most ? age : status_age_most;
            if (age > STATUS_AGE_NS + bus_period) begin
              fail($sformatf("collision step %0d: the end of the run first read %0.1f ns after bist_done rose", step, age));
            end
          end
          first_over = 1'b0;
        end
        if (reads == POLL_LIMIT) begin
          fail($sformatf("collision step %0d: %0d STATUS reads and the stack has given %0d of %0d results", step, reads, expect_index, expect_total));
        end
      end

      // the address phase presented before this edge was sampled here
      in_data = presenting;
      if (presenting && (ready_seen || reads_done >= 200 || reads >= POLL_LIMIT)) begin
        bus_present(-1);
        presenting = 1'b0;
      end
    end
    bus_aligned_time = $realtime;
    step_reads[step] = reads;
    if (ready_reads > 1) begin
      $display("collision step %0d: CORE_READY read 1 on %0d reads before the stack's last result", step, ready_reads);
    end
  endtask

  // one step: START written, the pin raised at the offset, the result read out
  task automatic collision_step(input int step, input int pass, input int offset);
    int falls;
    int rises;
    int edges;
    realtime write_edge;
    realtime first_edge_time;
    realtime pin_time;
    wait_status(STATUS_IDLE | STATUS_BUSY | STATUS_BIST_ACTIVE, STATUS_IDLE, 100, "the core idle before a collision step");
    step_pass[step] = pass;
    step_offset[step] = offset;
    falls = bist_done_falls;
    rises = bist_done_rises;
    ready_rise_cycle = -1;
    first_beat_cycle = -1;
    stack_arm();
    bus_align();
    while (hclk_cycle % SWEEP_PASSES != pass) begin
      bus_align();
    end

    // a write takes its address phase at the next edge and completes two edges later
    write_edge = bus_aligned_time - bus_skew + 3.0 * bus_period;
    edges = int'($floor((write_edge - core_edge_time) / core_period)) + 1;
    first_edge_time = core_edge_time + edges * core_period;
    pin_time = first_edge_time + (offset + 0.37) * core_period;
    fork
      begin
        bus_write(ADDR_CONTROL, CONTROL_START);
        if (op_done_time[0] < write_edge - 0.001 || op_done_time[0] > write_edge + 0.001) begin
          fail($sformatf("collision step %0d: the START write completed at %t, expected %t", step, op_done_time[0], write_edge));
        end
        poll_collision_window(step, falls, rises);
      end
      begin
        #(pin_time - $realtime);
        bist_start = 1'b1;
        step_pin_edge[step] = core_cycle + 1;
        repeat (6) @(posedge clk_core);
        #(0.21 * core_period);
        bist_start = 1'b0;
      end
      begin
        #(first_edge_time - $realtime + 0.1 * core_period);
        step_first_edge[step] = core_cycle;
        if (core_edge_time < first_edge_time - 0.001 || core_edge_time > first_edge_time + 0.001) begin
          fail($sformatf("collision step %0d: no clk_core edge at %t", step, first_edge_time));
        end
      end
    join
    stack_end(20000);
    check_bist_results(-1, 0);
    step_falls[step] = bist_done_falls - falls;
    step_rises[step] = bist_done_rises - rises;
    step_fall[step] = bist_done_fall_cycle;
    step_rise[step] = bist_done_rise_cycle;
    step_ready[step] = ready_rise_cycle;
    step_first_beat[step] = first_beat_cycle;
    step_results[step] = expect_index;
  endtask

  // each step's outcome against the cycle in which the pin edge and the START reach the core
  task automatic collision_verdict();
    int pin_edges;
    int start_edges;
    int latency;
    int difference;
    int same_cycle [0:SWEEP_PASSES-1];
    int runs;
    int stacks_alone;
    int between_steps;
    int reads;
    bit run_expected;
    string relation;
    string outcome;
    pin_edges = -1;
    start_edges = -1;
    runs = 0;
    stacks_alone = 0;
    between_steps = 0;
    reads = 0;
    for (int p = 0; p < SWEEP_PASSES; p++) begin
      same_cycle[p] = 0;
    end

    // edges from the pin's first sampling edge to the fall of bist_done, and from the first
    // clk_core edge after the write to pix_tready high, in the steps that show each
    for (int s = 0; s < SWEEP_STEPS; s++) begin
      if (step_falls[s] == 1) begin
        latency = int'(step_fall[s] - step_pin_edge[s]) + 1;
        if (pin_edges < 0) begin
          pin_edges = latency;
        end else if (latency != pin_edges) begin
          fail($sformatf("collision step %0d: bist_done fell %0d edges after the pin rose, %0d in an earlier step", s, latency, pin_edges));
        end
      end else if (step_ready[s] >= 0) begin
        latency = int'(step_ready[s] - step_first_edge[s]) + 1;
        if (start_edges < 0) begin
          start_edges = latency;
        end else if (latency != start_edges) begin
          fail($sformatf("collision step %0d: pix_tready rose %0d edges after the START write, %0d in an earlier step", s, latency, start_edges));
        end
      end
    end
    if (pin_edges < 0 || start_edges < 0) begin
      fail($sformatf("the collision sweep reached only one side (pin to bist_done %0d edges, START to pix_tready %0d edges)", pin_edges, start_edges));
      return;
    end
    if (start_edges < 5 || start_edges > 6) begin
      fail($sformatf("pix_tready rose %0d edges after the START write, expected 3 to 4 for the crossing and 2 more", start_edges));
    end

    for (int s = 0; s < SWEEP_STEPS; s++) begin
      // the cycles in which the pin edge and the START act, counted by the edge that ends them
      difference = int'((step_pin_edge[s] + pin_edges - 1) - (step_first_edge[s] + start_edges - 2));
      run_expected = difference < 0;
      if (difference == 0) begin
        relation = "pin edge in the START's cycle";
        same_cycle[step_pass[s]]++;
      end else if (difference == -1) begin
        relation = "pin edge 1 cycle ahead of the START";
      end else if (difference < 0) begin
        relation = $sformatf("pin edge %0d cycles ahead of the START", -difference);
      end else if (difference == 1) begin
        relation = "pin edge 1 cycle behind the START";
      end else begin
        relation = $sformatf("pin edge %0d cycles behind the START", difference);
      end
      if (step_falls[s] == 1 && step_rises[s] == 1 && step_results[s] == case_results) begin
        outcome = "memory test, then the stack";
      end else if (step_falls[s] == 0 && step_results[s] == case_results) begin
        outcome = "the stack, pin edge dropped";
      end else begin
        outcome = $sformatf("%0d runs and %0d of %0d results", step_falls[s], step_results[s], case_results);
      end
      $display("collision step %0d: bus phase %0d, pin offset %0d, %s: %s (%0d STATUS reads, %0d with BIST_ACTIVE, %0d between run and stack)",
               s, step_pass[s], step_offset[s], relation, outcome, step_reads[s], step_active_reads[s], step_between_reads[s]);

      // the specified outcome
      if (run_expected) begin
        runs++;
        if (step_falls[s] != 1 || step_rises[s] != 1 || step_active_reads[s] == 0) begin
          fail($sformatf("collision step %0d: %s, expected one memory test run (bist_done falls %0d, rises %0d, reads with BIST_ACTIVE %0d)",
                         s, relation, step_falls[s], step_rises[s], step_active_reads[s]));
        end
        if (step_first_beat[s] >= 0 && step_first_beat[s] <= step_rise[s]) begin
          fail($sformatf("collision step %0d: the waiting START took a pixel beat before bist_done rose", s));
        end
      end else begin
        stacks_alone++;
        if (step_falls[s] != 0 || step_active_reads[s] != 0) begin
          fail($sformatf("collision step %0d: %s, expected the START to win and the pin edge to be dropped (bist_done falls %0d, reads with BIST_ACTIVE %0d)",
                         s, relation, step_falls[s], step_active_reads[s]));
        end
      end
      if (step_busy_reads[s] == 0) begin
        fail($sformatf("collision step %0d: BUSY never read during the stack", s));
      end
      if (step_results[s] != case_results || step_first_beat[s] < 0) begin
        fail($sformatf("collision step %0d: %s, the START gave %0d of %0d results", s, relation, step_results[s], case_results));
      end
      if (step_between_reads[s] > 0) begin
        between_steps++;
      end
      reads += step_reads[s];
    end
    for (int p = 0; p < SWEEP_PASSES; p++) begin
      if (same_cycle[p] != 1) begin
        fail($sformatf("bus phase %0d of the collision sweep put the pin edge in the START's cycle %0d times, expected once", p, same_cycle[p]));
      end
    end
    $display("collision sweep: %0d steps, %0d with the memory test first, %0d with the START winning; START write to pix_tready %0d edges, pin to bist_done %0d edges",
             SWEEP_STEPS, runs, stacks_alone, start_edges, pin_edges);
    $display("collision sweep: %0d STATUS reads on consecutive hclk cycles, %0d steps read a capture between the run and the stack, status age at most %0.1f ns",
             reads, between_steps, status_age_most);
  endtask

  task automatic test_collision();
    longint cycles;
    int step;
    load_case(case_name == "" ? "short" : case_name);
    boot();

    // one strip of the case keeps each step short, and a strip's results depend on its own frames
    case_strips = 1;
    case_beats = case_planes * FRAME_BEATS;
    case_results = STRIP_RESULTS;
    stall_rule = 1'b1;
    source_continue = 1'b1;

    // a first run, so that a dropped pin edge shows as bist_done staying high
    run_bist(1'b0, cycles);
    check_bist_results(-1, 0);
    configure(case_planes, case_strips, case_z_step);
    step = 0;
    for (int pass = 0; pass < SWEEP_PASSES; pass++) begin
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        collision_step(step, pass, offset);
        step++;
      end
    end
    collision_verdict();
  endtask

  // main
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("bus_period_ns=%f", bus_period));
    test_random = 32'h9E37_79B9 ^ seed;
    source_random = 32'h85EB_CA6B ^ (seed * 3);
    sink_random = 32'hC2B2_AE35 ^ (seed * 7);
    reset_ns = 8.0 * core_period > 4.0 * bus_period ? 8.0 * core_period : 4.0 * bus_period;
    bus_phase = 0.3 * core_period;
    core_skew = 0.1 * core_period;
    bus_skew = 0.05 * bus_period;
    $display("test %s, seed %0d, clk_core %0.3f ns, hclk %0.3f ns, reset %0.1f ns", test_name, seed, core_period, bus_period, reset_ns);

    // clocks
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(bus_phase);
        forever begin
          #(bus_period / 2.0);
          hclk = ~hclk;
        end
      end
    join_none

    // watchdog
    case (test_name)
      "workload": watchdog_ns = 300000.0;
      "bist": watchdog_ns = 200000.0;
      "bist_fault": watchdog_ns = 100000.0;
      "registers": watchdog_ns = 200000.0;
      "resets": watchdog_ns = 400000.0;
      "backpressure": watchdog_ns = 600000.0;
      "framing": watchdog_ns = 200000.0;
      "collision": watchdog_ns = 800000.0;
      default: watchdog_ns = 1000.0;
    endcase
    fork
      begin
        #(watchdog_ns * core_period);
        $display("%t watchdog: test %s did not finish", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "registers": test_registers();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "collision": test_collision();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk_core);
    if ($test$plusargs("coverage")) begin
      $display("coverage: bus responses %0.1f%%, stream handshakes %0.1f%%",
               bus_coverage_inst.get_coverage(), stream_coverage_inst.get_coverage());
    end
    if (failures == 0) begin
      $display("test %s done at %t", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d checks failed", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
