module fvp
  import fvp_pkg::*;
(
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         rst_core_n,
  input  logic         hresetn,

  input  logic [95:0]  pix_tdata,
  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic         pix_tlast,
  input  logic         pix_tuser,

  output logic [159:0] res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,
  output logic         res_tuser,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int COMMAND_WIDTH = 40;
  localparam int STATUS_WIDTH = 8 + MACROS + 8 * MACROS;

  // resets
  logic core_rst_n;
  logic bus_rst_n;
  logic core_rst_hclk_n;
  logic bus_rst_core_n;
  logic bus_link_rst_n;
  logic core_link_rst_n;

  // register file and crossings
  logic                     command_valid;
  logic                     command_busy;
  logic                     command_start;
  logic                     command_abort;
  logic                     command_bist;
  logic [1:0]               command_sequence;
  logic [8:0]               config_planes;
  logic [9:0]               config_strips;
  logic [15:0]              config_z_step;
  logic                     status_valid;
  logic [STATUS_WIDTH-1:0]  status_hclk;
  logic [STATUS_WIDTH-1:0]  status_core;
  logic                     cmd_valid;
  logic [COMMAND_WIDTH-1:0] cmd_data;
  logic                     cmd_start;
  logic                     stack_start;
  logic                     cmd_abort;
  logic                     cmd_bist;
  logic [1:0]               sequence_taken;
  logic [1:0]               sequence_delay;
  logic [1:0]               sequence_done;

  // front end
  logic         ready_next;
  logic         ready;
  logic         beat_valid;
  logic [31:0]  beat_luma;
  logic [63:0]  beat_color;
  logic         beat_last;
  logic         beat_user;
  logic         step;
  logic         flush;
  logic         filter_clear;
  logic [3:0]   frame_row;
  logic [7:0]   frame_col;
  logic [7:0]   plane;
  logic         fit_frame;
  logic         fresh;
  logic         first_fit_frame;
  logic         last_frame;
  logic         drain_valid;
  logic [10:0]  drain_word;
  logic         drain_last;
  logic         drain_first;
  logic         fit_reserve;
  logic         credit_clear;
  logic [7:0]   planes_m1;
  logic [15:0]  z_step;
  logic         seq_idle;
  logic         seq_busy;
  logic         frame_error;
  logic [127:0] line_luma;

  // token interface
  logic         tok_valid;
  logic [10:0]  tok_word;
  logic [39:0]  tok_code;
  logic [63:0]  tok_color;
  logic [7:0]   tok_plane;
  logic         tok_fresh;
  logic         tok_fit;
  logic         tok_write;
  logic         tok_last;
  logic         tok_first;

  // back end
  logic         fit_valid;
  logic [255:0] fit_state;
  logic         fit_last;
  logic         fit_first;
  logic         state_empty;
  logic         result_valid;
  logic [95:0]  result_data;
  logic [63:0]  fit_color;
  logic         result_last;
  logic         result_first;
  logic         lanes_empty;
  logic         fit_room;
  logic         result_empty;
  logic         pipe_empty;
  logic         core_idle;
  logic         start_waiting;

  // memory bist
  logic                    bist_active;
  logic                    bist_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic                    bist_data;
  logic [7:0]              state_bist_err;
  logic [3:0]              line_bist_err;
  logic [3:0]              color_bist_err;
  logic [MACROS-1:0]       fail_vector;
  logic [MACROS*8-1:0]     fail_address;

  // reset synchronizers
  fvp_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  fvp_reset_sync u_bus_reset_sync (
    .clk(hclk),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_out_n(bus_rst_n)
  );

  fvp_reset_sync u_core_reset_hclk_sync (
    .clk(hclk),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_hclk_n)
  );

  fvp_reset_sync u_bus_reset_core_sync (
    .clk(clk_core),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_out_n(bus_rst_core_n)
  );

  // either reset clears both sides of the crossings
  assign bus_link_rst_n = bus_rst_n & core_rst_hclk_n;
  assign core_link_rst_n = core_rst_n & bus_rst_core_n;

  // register file
  fvp_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .bus_rst_n(bus_rst_n),
    .link_rst_n(bus_link_rst_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .command_valid(command_valid),
    .command_busy(command_busy),
    .command_start(command_start),
    .command_abort(command_abort),
    .command_bist(command_bist),
    .command_sequence(command_sequence),
    .config_planes(config_planes),
    .config_strips(config_strips),
    .config_z_step(config_z_step),
    .status_valid(status_valid),
    .status_sequence(status_hclk[1:0]),
    .status_idle(status_hclk[2]),
    .status_busy(status_hclk[3]),
    .status_bist_active(status_hclk[4]),
    .status_bist_done(status_hclk[5]),
    .status_bist_fail(status_hclk[6]),
    .status_frame_error(status_hclk[7]),
    .status_fail_vector(status_hclk[8 +: MACROS]),
    .status_fail_address(status_hclk[8 + MACROS +: 8 * MACROS])
  );

  // command and configuration to the core
  fvp_cdc_handshake #(
    .WIDTH(COMMAND_WIDTH)
  ) u_cmd_cdc (
    .src_clk(hclk),
    .src_rst_n(bus_link_rst_n),
    .src_valid(command_valid),
    .src_data({command_sequence,
               command_bist,
               command_abort,
               command_start,
               config_z_step,
               config_strips,
               config_planes}),
    .src_busy(command_busy),
    .dst_clk(clk_core),
    .dst_rst_n(core_link_rst_n),
    .dst_data_rst_n(core_rst_n),
    .dst_valid(cmd_valid),
    .dst_data(cmd_data)
  );

  assign cmd_start = cmd_valid & cmd_data[35];
  assign cmd_abort = cmd_valid & cmd_data[36];
  assign cmd_bist = cmd_valid & cmd_data[37];

  // the sequence count is reported only once the core state shows the command's effect
  always_ff @(posedge clk_core) begin
    if (!core_link_rst_n) begin
      sequence_taken <= '0;
      sequence_delay <= '0;
      sequence_done <= '0;
    end else begin
      if (cmd_valid) begin
        sequence_taken <= cmd_data[39:38];
      end
      sequence_delay <= sequence_taken;
      sequence_done <= sequence_delay;
    end
  end

  // status to the bus, sent continuously
  assign status_core = {fail_address,
                        fail_vector,
                        frame_error,
                        bist_fail,
                        bist_done,
                        bist_active,
                        seq_busy,
                        core_idle & ~start_waiting,
                        sequence_done};

  fvp_cdc_handshake #(
    .WIDTH(STATUS_WIDTH)
  ) u_status_cdc (
    .src_clk(clk_core),
    .src_rst_n(core_link_rst_n),
    .src_valid(1'b1),
    .src_data(status_core),
    .src_busy(),
    .dst_clk(hclk),
    .dst_rst_n(bus_link_rst_n),
    .dst_data_rst_n(bus_link_rst_n),
    .dst_valid(status_valid),
    .dst_data(status_hclk)
  );

  // idle, and a START is taken only by an idle core
  assign pipe_empty = state_empty & lanes_empty & result_empty;
  assign core_idle = seq_idle & pipe_empty & ~bist_active;
  assign stack_start = (cmd_start | start_waiting) & core_idle;

  // A START that meets a BIST run from the pin has already had OKAY on the bus, so it
  // waits for the run to end; an ABORT withdraws it. Having reached the core, it stays through a
  // bus reset alone, as its configuration in cmd_data does.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_waiting <= 1'b0;
    end else if (cmd_abort | core_idle) begin
      start_waiting <= 1'b0;
    end else if (cmd_start) begin
      start_waiting <= 1'b1;
    end
  end

  // front end
  fvp_pixel_in u_pixel_in (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_core_n),
    .test_mode(test_mode),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .ready_next(ready_next),
    .ready(ready),
    .beat_valid(beat_valid),
    .beat_luma(beat_luma),
    .beat_color(beat_color),
    .beat_last(beat_last),
    .beat_user(beat_user)
  );

  fvp_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_user(beat_user),
    .ready(ready),
    .ready_next(ready_next),
    .cfg_start(stack_start),
    .cfg_planes(cmd_data[8:0]),
    .cfg_strips(cmd_data[18:9]),
    .cfg_z_step(cmd_data[34:19]),
    .cmd_abort(cmd_abort),
    .bist_active(bist_active),
    .fit_room(fit_room),
    .pipe_empty(pipe_empty),
    .step(step),
    .flush(flush),
    .filter_clear(filter_clear),
    .frame_row(frame_row),
    .frame_col(frame_col),
    .plane(plane),
    .fit_frame(fit_frame),
    .fresh(fresh),
    .first_fit_frame(first_fit_frame),
    .last_frame(last_frame),
    .drain_valid(drain_valid),
    .drain_word(drain_word),
    .drain_last(drain_last),
    .drain_first(drain_first),
    .fit_reserve(fit_reserve),
    .credit_clear(credit_clear),
    .planes_m1(planes_m1),
    .z_step(z_step),
    .seq_idle(seq_idle),
    .busy(seq_busy),
    .frame_error(frame_error)
  );

  fvp_line_buffer u_line_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .step(step),
    .flush(flush),
    .line_select(frame_row[1:0]),
    .frame_col(frame_col),
    .beat_luma(beat_luma),
    .line_luma(line_luma),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(line_bist_err)
  );

  fvp_sharpness u_sharpness (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .step(step),
    .flush(flush),
    .filter_clear(filter_clear),
    .frame_row(frame_row),
    .frame_col(frame_col),
    .plane(plane),
    .fit_frame(fit_frame),
    .fresh(fresh),
    .first_fit_frame(first_fit_frame),
    .beat_luma(beat_luma),
    .line_luma(line_luma),
    .drain_valid(drain_valid),
    .drain_word(drain_word),
    .drain_last(drain_last),
    .drain_first(drain_first),
    .tok_valid(tok_valid),
    .tok_word(tok_word),
    .tok_code(tok_code),
    .tok_plane(tok_plane),
    .tok_fresh(tok_fresh),
    .tok_fit(tok_fit),
    .tok_write(tok_write),
    .tok_last(tok_last),
    .tok_first(tok_first)
  );

  fvp_color_delay u_color_delay (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .step(step),
    .flush(flush),
    .beat_color(beat_color),
    .tok_color(tok_color),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(color_bist_err)
  );

  // state loop and fit
  fvp_state_update u_state_update (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tok_valid(tok_valid),
    .tok_word(tok_word),
    .tok_code(tok_code),
    .tok_color(tok_color),
    .tok_plane(tok_plane),
    .tok_fresh(tok_fresh),
    .tok_fit(tok_fit),
    .tok_write(tok_write),
    .tok_last(tok_last),
    .tok_first(tok_first),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_err(state_bist_err),
    .fit_valid(fit_valid),
    .fit_state(fit_state),
    .fit_last(fit_last),
    .fit_first(fit_first),
    .state_empty(state_empty)
  );

  // The colors reach the result entries only with a fit word, so that the long wires and the
  // entries' inputs stay still while the state loop reads words that are not fitted.
  assign fit_color = {fit_state[240 +: 16], fit_state[176 +: 16], fit_state[112 +: 16], fit_state[48 +: 16]}
                   & {64{fit_valid}};

  fvp_fit_array u_fit_array (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fit_valid(fit_valid),
    .fit_state(fit_state),
    .fit_last(fit_last),
    .fit_first(fit_first),
    .z_load(stack_start),
    .planes_m1(planes_m1),
    .z_step(z_step),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .result_first(result_first),
    .lanes_empty(lanes_empty)
  );

  fvp_result_out u_result_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .reset_pin_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .color_valid(fit_valid),
    .color_data(fit_color),
    .lanes_empty(lanes_empty),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_last(result_last),
    .result_first(result_first),
    .fit_reserve(fit_reserve),
    .credit_clear(credit_clear),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser),
    .fit_room(fit_room),
    .result_empty(result_empty)
  );

  // memory bist
  fvp_mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .cmd_bist(cmd_bist),
    .cmd_start(stack_start),
    .core_idle(core_idle),
    .bist_err({color_bist_err, line_bist_err, state_bist_err}),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .fail_vector(fail_vector),
    .fail_address(fail_address)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
