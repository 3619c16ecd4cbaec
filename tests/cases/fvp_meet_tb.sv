`timescale 1ns/1ps
module fvp_meet_tb;

  localparam int FRAME_BEATS = 3072;
  localparam int STRIP_RESULTS = 2048;
  localparam int MAX_RESULTS = 2048;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PLANES = 12'h00C;
  localparam logic [11:0] ADDR_STRIPS = 12'h010;
  localparam logic [11:0] ADDR_Z_STEP = 12'h014;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;

  localparam logic [31:0] STATUS_CORE_UP = 32'h01;
  localparam logic [31:0] STATUS_CORE_READY = 32'h02;
  localparam logic [31:0] STATUS_BUSY = 32'h04;
  localparam logic [31:0] STATUS_BIST_ACTIVE = 32'h08;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h10;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h20;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h40;

  // stack of every case
  localparam int PLANES = 2;
  localparam int STRIPS = 1;
  localparam logic [15:0] Z_STEP = 16'h1234;
  localparam int STACK_BEATS = PLANES * STRIPS * FRAME_BEATS;
  localparam int STACK_RESULTS = STRIPS * STRIP_RESULTS;

  // a run takes about 2,570 cycles
  localparam int RUN_SHORTEST = 2400;
  localparam int RUN_LONGEST = 2800;

  // either reset released to CORE_UP is about 6 hclk cycles and CORE_READY one more, and the read
  // that shows it may end a status capture and 2 cycles later
  localparam real READY_BUS_CYCLES = 12.0;

  real core_period = 1.0;
  real bus_period = 4.0;
  string case_name = "waiting_start_bus_reset";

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

  task automatic finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Plane 0 is flat and every later plane a checkerboard, so every pixel peaks on plane 1, the
  // last plane. Its result is then height (64 x Z_STEP) >> 14, confidence 0 and the color of
  // plane 1, and each color names its pixel.
  function automatic logic [23:0] pixel(input int plane, input int row, input int column);
    logic [13:0] place;
    place = 14'(row * 1024 + column);
    if (plane == 0) begin
      return {2'b10, place, 8'h40};
    end
    return {2'b01, place ^ 14'h2AAA, ((row + column) % 2 == 1) ? 8'hF0 : 8'h10};
  endfunction

  function automatic logic [95:0] pixel_beat(input int beat);
    int frame;
    int row;
    int column;
    logic [95:0] data;
    frame = beat / FRAME_BEATS;
    row = (beat % FRAME_BEATS) / 256;
    column = 4 * (beat % 256);
    for (int k = 0; k < 4; k++) begin
      data[24 * k +: 24] = pixel(frame % PLANES, row, column + k);
    end
    return data;
  endfunction

  function automatic logic [161:0] result_beat(input int word);
    int row;
    int column;
    logic [15:0] height;
    logic [23:0] peak;
    logic [159:0] data;
    row = (word % STRIP_RESULTS) / 256;
    column = 4 * (word % 256);
    height = 16'((64 * (PLANES - 1) * int'(Z_STEP)) >> 14);
    for (int k = 0; k < 4; k++) begin
      peak = pixel(PLANES - 1, row + 2, column + k);
      data[40 * k +: 40] = {8'h00, peak[23:8], height};
    end
    return {word == 0, word % STRIP_RESULTS == STRIP_RESULTS - 1, data};
  endfunction

  // outputs sampled at the falling edge, inputs driven a tenth of a period after the rising edge
  int core_cycle = 0;
  logic pix_ready_seen = 1'b0;
  logic result_seen = 1'b0;
  logic [161:0] result_data_seen = '0;
  logic done_seen = 1'b0;
  logic fail_seen = 1'b0;

  // edges of bist_done and pix_tready, by core cycle
  int done_fall_cycle = -1;
  int done_rise_cycle = -1;
  int ready_rise_cycle = -1;
  int done_falls = 0;
  int done_rises = 0;
  int ready_rises = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  always @(negedge clk_core) begin
    if (done_seen === 1'b1 && bist_done === 1'b0) begin
      done_fall_cycle = core_cycle;
      done_falls++;
    end
    if (done_seen === 1'b0 && bist_done === 1'b1) begin
      done_rise_cycle = core_cycle;
      done_rises++;
    end
    if (pix_ready_seen === 1'b0 && pix_tready === 1'b1) begin
      ready_rise_cycle = core_cycle;
      ready_rises++;
    end
    pix_ready_seen = pix_tready;
    result_seen = res_tvalid;
    result_data_seen = {res_tuser, res_tlast, res_tdata};
    done_seen = bist_done;
    fail_seen = bist_fail;
  end

  // pixel source, up to beat source_limit
  int source_index = 0;
  int source_limit = 0;

  always @(posedge clk_core) begin
    if (pix_tvalid && pix_ready_seen) begin
      source_index++;
    end
    #(0.1 * core_period);
    pix_tvalid = source_index < source_limit;
    pix_tdata = pixel_beat(source_index);
    pix_tlast = source_index % FRAME_BEATS == FRAME_BEATS - 1;
    pix_tuser = source_index == 0;
  end

  // result sink, checked against the expected stack and kept for the comparison between runs
  int result_index = 0;
  int result_errors = 0;
  logic [161:0] results [0:MAX_RESULTS-1];

  always @(posedge clk_core) begin
    if (result_seen && res_tready) begin
      if (result_index >= STACK_RESULTS) begin
        fail($sformatf("result %0d beyond the stack", result_index));
      end else begin
        results[result_index] = result_data_seen;
        if (result_data_seen !== result_beat(result_index)) begin
          result_errors++;
          if (result_errors <= 4) begin
            fail($sformatf("result %0d is %h, expected %h", result_index, result_data_seen, result_beat(result_index)));
          end
        end
      end
      result_index++;
    end
  end

  // bus, sampled at the falling edge of hclk
  logic bus_ready_seen = 1'b1;
  logic bus_error_seen = 1'b0;
  logic [31:0] bus_data_seen = '0;
  event address_taken;

  always @(negedge hclk) begin
    bus_ready_seen = ahb_hreadyout;
    bus_error_seen = ahb_hresp;
    bus_data_seen = ahb_hrdata;
  end

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    @(posedge hclk);
    #(0.05 * bus_period);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge hclk); while (!bus_ready_seen);
    -> address_taken;
    #(0.05 * bus_period);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (!bus_ready_seen);
    read_data = bus_data_seen;
    error = bus_error_seen;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_transfer(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("ERROR on write of 0x%03h", address));
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bus_transfer(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("ERROR on read of 0x%03h", address));
    end
  endtask

  task automatic wait_ready(input int reads);
    logic [31:0] status;
    for (int count = 0; count < reads; count++) begin
      bus_read(ADDR_STATUS, status);
      if ((status & (STATUS_CORE_UP | STATUS_CORE_READY | STATUS_BIST_ACTIVE)) == (STATUS_CORE_UP | STATUS_CORE_READY)) begin
        return;
      end
    end
    fail($sformatf("CORE_READY not set after %0d reads, STATUS 0x%02h", reads, status));
  endtask

  task automatic wait_done(input logic level, input int cycles, output bit seen);
    seen = 1'b0;
    for (int count = 0; count < cycles; count++) begin
      if (done_seen === level) begin
        seen = 1'b1;
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic pulse_pin(input int cycles);
    #(0.3 * core_period);
    bist_start = 1'b1;
    repeat (cycles) @(posedge clk_core);
    bist_start = 1'b0;
  endtask

  task automatic power_up();
    #(0.1 * core_period);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(0.05 * bus_period);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
  endtask

  task automatic configure();
    bus_write(ADDR_PLANES, PLANES);
    bus_write(ADDR_STRIPS, STRIPS);
    bus_write(ADDR_Z_STEP, 32'(Z_STEP));
  endtask

  task automatic start_source();
    source_index = 0;
    source_limit = STACK_BEATS;
    result_index = 0;
    result_errors = 0;
  endtask

  // the stack ends with its last result, then CORE_READY
  task automatic finish_stack(input string name);
    logic [31:0] status;
    for (int count = 0; count < 4 * STACK_BEATS && result_index < STACK_RESULTS; count++) begin
      @(posedge clk_core);
    end
    if (result_index != STACK_RESULTS) begin
      fail($sformatf("%s: %0d of %0d results, %0d pixel beats taken", name, result_index, STACK_RESULTS, source_index));
      return;
    end
    wait_ready(100);
    bus_read(ADDR_STATUS, status);
    if (source_index != STACK_BEATS) begin
      fail($sformatf("%s: %0d pixel beats taken, expected %0d", name, source_index, STACK_BEATS));
    end
    if ((status & STATUS_FRAME_ERROR) != 0) begin
      fail($sformatf("%s: FRAME_ERROR set", name));
    end
    if (result_errors != 0) begin
      fail($sformatf("%s: %0d results differ from the expected stack", name, result_errors));
    end
    $display("%t %s: %0d pixel beats, %0d results, %0d of them wrong", $realtime, name, source_index, result_index, result_errors);
  endtask

  // one run ahead of a waiting START
  int run_cycles = 0;
  int start_delay = 0;

  task automatic check_run(input string name, output bit started);
    bit seen;
    logic [31:0] status;
    started = 1'b0;
    wait_done(1'b1, RUN_LONGEST + 100, seen);
    if (!seen) begin
      fail($sformatf("%s: bist_done did not rise", name));
      return;
    end
    run_cycles = done_rise_cycle - done_fall_cycle;
    if (run_cycles < RUN_SHORTEST || run_cycles > RUN_LONGEST || fail_seen !== 1'b0) begin
      fail($sformatf("%s: run of %0d cycles, bist_fail %b", name, run_cycles, fail_seen));
    end

    // START in the core to pix_tready is 2 cycles, and STATUS may be 27 ns old
    repeat (40) @(posedge clk_core);
    bus_read(ADDR_STATUS, status);
    started = ready_rise_cycle > done_rise_cycle && ready_rise_cycle - done_rise_cycle <= 10;
    start_delay = ready_rise_cycle - done_rise_cycle;
    if (started) begin
      $display("%t %s: run of %0d cycles, pix_tready %0d cycles after bist_done, STATUS 0x%02h", $realtime, name, run_cycles, start_delay, status);
    end else begin
      $display("%t %s: run of %0d cycles, pix_tready low after it, STATUS 0x%02h", $realtime, name, run_cycles, status);
    end
    if ((status & (STATUS_CORE_READY | STATUS_BUSY | STATUS_BIST_ACTIVE | STATUS_BIST_DONE)) != (STATUS_BUSY | STATUS_BIST_DONE)) begin
      fail($sformatf("%s: STATUS 0x%02h after the run, expected BUSY and BIST_DONE without CORE_READY", name, status));
    end
    if (!started) begin
      fail($sformatf("%s: the stack did not start within 10 cycles of the end of the run", name));
    end
  endtask

  // waiting START and a bus reset
  // bist_start reaches the idle core first and the START waits behind the run. 500 cycles into the
  // run hresetn is low for 4 hclk cycles. The first pass has no bus reset and gives the reference.
  logic [161:0] reference_results [0:MAX_RESULTS-1];
  int reference_run_cycles = 0;

  task automatic waiting_start_pass(input bit bus_reset, input string name);
    bit started;
    int falls_before;
    logic [31:0] status;
    logic [31:0] planes;
    realtime release_time;
    realtime up_time;

    falls_before = done_falls;
    start_source();
    #(0.3 * core_period);
    bist_start = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk_core);
        bist_start = 1'b0;
      end
      begin
        repeat (6) @(posedge clk_core);
        bus_write(ADDR_CONTROL, CONTROL_START);
      end
    join
    if (done_falls != falls_before + 1) begin
      fail($sformatf("%s: bist_done did not fall", name));
      return;
    end

    if (bus_reset) begin
      wait (core_cycle == done_fall_cycle + 500);
      @(posedge hclk);
      #(0.05 * bus_period);
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      #(0.05 * bus_period);
      hresetn = 1'b1;
      release_time = $realtime;

      for (int count = 0; count < 20; count++) begin
        bus_read(ADDR_STATUS, status);
        if ((status & STATUS_CORE_UP) != 0) begin
          break;
        end
      end
      up_time = $realtime - release_time;
      bus_read(ADDR_PLANES, planes);
      $display("%t %s: STATUS 0x%02h %0.1f ns after the bus reset, PLANES %0d", $realtime, name, status, up_time, planes);
      if (up_time > READY_BUS_CYCLES * bus_period) begin
        fail($sformatf("%s: CORE_UP %0.1f ns after the bus reset", name, up_time));
      end
      if ((status & (STATUS_CORE_UP | STATUS_CORE_READY | STATUS_BIST_ACTIVE)) != (STATUS_CORE_UP | STATUS_BIST_ACTIVE)) begin
        fail($sformatf("%s: STATUS 0x%02h after the bus reset, expected CORE_UP and BIST_ACTIVE", name, status));
      end
      if (planes != 1) begin
        fail($sformatf("%s: PLANES reads %0d after the bus reset", name, planes));
      end
    end

    check_run(name, started);
    if (started) begin
      finish_stack(name);
    end
  endtask

  task automatic waiting_start_bus_reset();
    bit identical;
    bit seen;
    configure();

    // a first run sets bist_done, so that the next start shows as its fall
    pulse_pin(3);
    wait_done(1'b1, RUN_LONGEST + 100, seen);
    wait_ready(100);

    waiting_start_pass(1'b0, "reference");
    reference_results = results;
    reference_run_cycles = run_cycles;

    waiting_start_pass(1'b1, "bus reset");
    identical = result_index == STACK_RESULTS;
    for (int word = 0; word < STACK_RESULTS && identical; word++) begin
      identical = results[word] === reference_results[word];
    end
    if (!identical || run_cycles != reference_run_cycles) begin
      fail($sformatf("bus reset: run of %0d cycles and results %s, against %0d cycles in the reference",
                     run_cycles, identical ? "identical" : "different", reference_run_cycles));
    end
  endtask

  // held bist_start and a core reset
  // After each core reset below the pin is high with no rising edge, so no run may start.
  // CORE_READY must follow within the release latency and stay, BIST_ACTIVE and bist_done must
  // stay low past the length of a run, and a START must get OKAY.
  task automatic check_no_run(input string name);
    logic [31:0] status;
    int release_cycle;
    realtime release_time;
    realtime ready_time;
    bit ready = 1'b0;
    bit active = 1'b0;
    int done_rises_before;
    int ready_rises_before;
    logic [31:0] unused;
    bit error;

    release_cycle = core_cycle;
    release_time = $realtime;
    done_rises_before = done_rises;
    for (int count = 0; count < 20; count++) begin
      bus_read(ADDR_STATUS, status);
      if ((status & STATUS_CORE_READY) != 0) begin
        ready = 1'b1;
        break;
      end
    end
    ready_time = $realtime - release_time;
    if (!ready || ready_time > READY_BUS_CYCLES * bus_period) begin
      fail($sformatf("%s: CORE_READY %s %0.1f ns after the core reset, STATUS 0x%02h", name, ready ? "set" : "not set", ready_time, status));
    end

    while (core_cycle < release_cycle + RUN_LONGEST + 200) begin
      bus_read(ADDR_STATUS, status);
      if ((status & STATUS_BIST_ACTIVE) != 0 && !active) begin
        active = 1'b1;
        fail($sformatf("%s: BIST_ACTIVE %0d cycles after the core reset", name, core_cycle - release_cycle));
      end
      if (ready && (status & STATUS_CORE_READY) == 0) begin
        ready = 1'b0;
        fail($sformatf("%s: CORE_READY fell %0d cycles after the core reset, STATUS 0x%02h", name, core_cycle - release_cycle, status));
      end
    end
    if (done_rises != done_rises_before || done_seen !== 1'b0) begin
      fail($sformatf("%s: bist_done rose %0d cycles after the core reset", name, done_rise_cycle - release_cycle));
    end

    // a START is taken, then withdrawn, since no beat is offered
    ready_rises_before = ready_rises;
    bus_transfer(1'b1, ADDR_CONTROL, CONTROL_START, unused, error);
    if (error) begin
      fail($sformatf("%s: START after the core reset got ERROR", name));
    end else begin
      repeat (20) @(posedge clk_core);
      if (ready_rises == ready_rises_before) begin
        fail($sformatf("%s: pix_tready did not rise after the START", name));
      end
      bus_write(ADDR_CONTROL, CONTROL_ABORT);
    end
    wait_ready(100);
    $display("%t %s: CORE_READY %0.1f ns after the core reset, STATUS 0x%02h %0d cycles after it", $realtime, name,
             ready_time, status, core_cycle - release_cycle);
  endtask

  // a real edge still starts a run
  task automatic check_real_edge(input string name);
    logic [31:0] status;
    bit seen;
    int rise_cycle;
    repeat (8) @(posedge clk_core);
    rise_cycle = core_cycle;
    pulse_pin(3);
    repeat (40) @(posedge clk_core);
    bus_read(ADDR_STATUS, status);
    if ((status & STATUS_BIST_ACTIVE) == 0 || done_seen !== 1'b0) begin
      fail($sformatf("%s: a rising edge started no run, STATUS 0x%02h", name, status));
      return;
    end
    wait_done(1'b1, RUN_LONGEST + 100, seen);
    if (!seen || done_rise_cycle - rise_cycle < RUN_SHORTEST || done_rise_cycle - rise_cycle > RUN_LONGEST + 10) begin
      fail($sformatf("%s: the run after a rising edge did not end in time", name));
    end
    wait_ready(100);
    $display("%t %s: a rising edge started a run of %0d cycles", $realtime, name, done_rise_cycle - rise_cycle);
  endtask

  task automatic held_pin_core_reset();
    logic [31:0] status;
    int rise_cycle;
    repeat (8) @(posedge clk_core);
    rise_cycle = core_cycle;
    #(0.3 * core_period);
    bist_start = 1'b1;
    repeat (50) @(posedge clk_core);
    bus_read(ADDR_STATUS, status);
    if ((status & STATUS_BIST_ACTIVE) == 0) begin
      fail($sformatf("held pin: the first edge started no run, STATUS 0x%02h", status));
    end
    wait (core_cycle == rise_cycle + 103);
    #(0.45 * core_period);
    rst_core_n = 1'b0;
    #16.0;
    rst_core_n = 1'b1;
    fork
      begin
        #85.0;
        bist_start = 1'b0;
      end
      check_no_run("held pin");
    join
    check_real_edge("held pin");
  endtask

  task automatic pin_high_at_power_up();
    fork
      begin
        #85.0;
        bist_start = 1'b0;
      end
      check_no_run("pin high at power-up");
    join
    check_real_edge("pin high at power-up");
  endtask

  task automatic pin_rise_in_core_reset();
    repeat (8) @(posedge clk_core);
    #(0.45 * core_period);
    rst_core_n = 1'b0;
    #8.0;
    bist_start = 1'b1;
    #8.0;
    rst_core_n = 1'b1;
    fork
      begin
        #85.0;
        bist_start = 1'b0;
      end
      check_no_run("pin rise in core reset");
    join
    check_real_edge("pin rise in core reset");
  endtask

  // waiting START and the collar settling
  // The START is written and the pin rises lead cycles after the address phase, so for most
  // leads the run starts first and the START waits. The stack then starts as the run ends,
  // which brings the first macro writes close to the change of the collar select.
  localparam int LEAD_FROM = 0;
  localparam int LEAD_TO = 12;

  int waiting_trials = 0;

  task automatic collar_trial(input int lead, input bit pin);
    string name;
    bit started;
    bit run;
    bit identical;
    int falls_before;
    name = pin ? $sformatf("lead %0d", lead) : "reference";
    falls_before = done_falls;
    start_source();
    fork
      bus_write(ADDR_CONTROL, CONTROL_START);
      if (pin) begin
        @(address_taken);
        #(lead * core_period);
        bist_start = 1'b1;
        repeat (3) @(posedge clk_core);
        bist_start = 1'b0;
      end
    join
    repeat (20) @(posedge clk_core);

    run = done_falls != falls_before;
    if (run) begin
      waiting_trials++;
      check_run(name, started);
      if (!started) begin
        return;
      end
    end else if (ready_rises == 0 || core_cycle - ready_rise_cycle > 40) begin
      fail($sformatf("%s: neither a run nor the stack started", name));
      return;
    end else if (pin) begin
      $display("%t %s: the START won and the pin edge was dropped", $realtime, name);
    end
    finish_stack(name);
    if (done_seen !== 1'b1 || done_falls != falls_before + int'(run)) begin
      fail($sformatf("%s: more than one run", name));
    end

    identical = 1'b1;
    for (int word = 0; word < STACK_RESULTS && identical; word++) begin
      identical = results[word] === reference_results[word];
    end
    if (pin && !identical) begin
      fail($sformatf("%s: results differ from the stack without a run", name));
    end
  endtask

  task automatic waiting_start_collar();
    bit seen;
    configure();
    pulse_pin(3);
    wait_done(1'b1, RUN_LONGEST + 100, seen);
    wait_ready(100);

    collar_trial(0, 1'b0);
    reference_results = results;
    for (int lead = LEAD_FROM; lead <= LEAD_TO; lead++) begin
      collar_trial(lead, 1'b1);
    end
    if (waiting_trials < 3) begin
      fail($sformatf("only %0d leads left the START waiting behind a run", waiting_trials));
    end
  endtask

  initial begin
    int watchdog_cycles;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("case=%s", case_name));

    case (case_name)
      "waiting_start_bus_reset": watchdog_cycles = 3 * RUN_LONGEST + 2 * 3 * STACK_BEATS;
      "waiting_start_collar": watchdog_cycles = (LEAD_TO - LEAD_FROM + 3) * (RUN_LONGEST + 3 * STACK_BEATS);
      default: watchdog_cycles = 3 * RUN_LONGEST + 2000;
    endcase

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(0.3 * core_period);
        forever #(bus_period / 2.0) hclk = ~hclk;
      end
      begin
        repeat (watchdog_cycles) @(posedge clk_core);
        fail("watchdog");
        finish_bench();
      end
    join_none

    // the pin is high from before the first reset in one case
    if (case_name == "pin_high_at_power_up") begin
      bist_start = 1'b1;
    end
    power_up();
    if (case_name != "pin_high_at_power_up") begin
      wait_ready(100);
    end

    case (case_name)
      "waiting_start_bus_reset": waiting_start_bus_reset();
      "held_pin_core_reset": held_pin_core_reset();
      "pin_high_at_power_up": pin_high_at_power_up();
      "pin_rise_in_core_reset": pin_rise_in_core_reset();
      "waiting_start_collar": waiting_start_collar();
      default: fail($sformatf("no case %s", case_name));
    endcase
    finish_bench();
  end

endmodule
