module fvp_sequencer
  import fvp_pkg::*;
#(
  parameter int LANES = FIT_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic        beat_user,
  input  logic        ready,
  output logic        ready_next,

  input  logic        cfg_start,
  input  logic [8:0]  cfg_planes,
  input  logic [9:0]  cfg_strips,
  input  logic [15:0] cfg_z_step,
  input  logic        cmd_abort,
  input  logic        bist_active,
  input  logic        fit_room,
  input  logic        pipe_empty,

  output logic        step,
  output logic        flush,
  output logic        filter_clear,
  output logic [3:0]  frame_row,
  output logic [7:0]  frame_col,
  output logic [7:0]  plane,
  output logic        fit_frame,
  output logic        fresh,
  output logic        first_fit_frame,
  output logic        last_frame,

  output logic        drain_valid,
  output logic [10:0] drain_word,
  output logic        drain_last,
  output logic        drain_first,

  output logic        fit_reserve,
  output logic        credit_clear,
  output logic [7:0]  planes_m1,
  output logic [15:0] z_step,
  output logic        seq_idle,
  output logic        busy,
  output logic        frame_error
);

  // the filter depth of the sharpness unit, in steps
  localparam int FLUSH_STEPS = 4;
  localparam int WRITE_WAIT_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FLUSH,
    WRITE_WAIT,
    DRAIN,
    EMPTY_WAIT
  } state_t;

  state_t      state;
  logic [9:0]  strips_m1;
  logic [9:0]  strip;
  logic        last_strip;
  logic        after_fit;
  logic        first_beat;
  logic        step_q;
  logic [1:0]  flush_count;
  logic [2:0]  wait_count;
  logic        drain_pending;
  logic [10:0] drain_next;

  logic        start;
  logic        running;
  logic        beat_step;
  logic        flush_step;
  logic        col_end;
  logic        row_end;
  logic        plane_end;
  logic        token_row;
  logic        at_last;
  logic        at_second_last;
  logic        end_block;
  logic        credit_zone;
  logic        pace_zone;
  logic        credit_block;
  logic        pace_block;
  logic        drain_issue;
  logic        next_strip_last;

  assign seq_idle = (state == IDLE);
  assign busy = !seq_idle;
  assign credit_clear = seq_idle;
  assign start = seq_idle & cfg_start;
  assign filter_clear = start;
  assign running = (state == RUN);

  // steps
  assign beat_step = beat_valid & running & !cmd_abort;
  assign flush_step = (state == FLUSH) & !cmd_abort & ((LANES >= 4) | !step_q);
  assign step = beat_step | flush_step;
  assign flush = flush_step;

  // beat position
  assign col_end = (frame_col == 8'd255);
  assign row_end = (frame_row == 4'd11);
  assign plane_end = (plane == planes_m1);
  assign token_row = frame_row[3] | frame_row[2];
  assign next_strip_last = ((strip + 10'd1) == strips_m1);

  // ready_next opens the port for the beat after the one that the next edge may take.
  // beat_valid and ready count the beats already taken or in flight, so that no beat
  // after the last one of the stack is taken and none before it waits.
  assign at_last = last_frame & row_end & col_end;
  assign at_second_last = last_frame & row_end & (frame_col == 8'd254);
  assign end_block = (at_last & (beat_valid | ready)) | (at_second_last & beat_valid & ready);
  assign credit_zone = fit_frame & (token_row | ((frame_row == 4'd3) & (frame_col >= 8'd254)));
  assign credit_block = credit_zone & !fit_room;

  // with fewer than four lanes the steps that issue fit tokens come every other cycle.
  // those are the steps of the fit rows shifted by the filter depth, so the zone runs
  // into the first beats of the next frame.
  assign pace_zone = (fit_frame & (token_row | ((frame_row == 4'd3) & (frame_col >= 8'd252))))
                   | (after_fit & (frame_row == 4'd0) & (frame_col < 8'd8));
  assign pace_block = (LANES < 4) & pace_zone & ready;

  assign ready_next = running & !cmd_abort & !bist_active & !end_block & !credit_block & !pace_block;

  // credit
  assign drain_valid = drain_pending & !cmd_abort;
  assign fit_reserve = (beat_step & fit_frame & token_row) | drain_valid;
  assign drain_issue = (state == DRAIN) & fit_room & !cmd_abort & ((LANES >= 4) | !drain_pending);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step_q <= 1'b0;
      flush_count <= '0;
      wait_count <= '0;
      drain_pending <= 1'b0;
      drain_next <= '0;
      drain_word <= '0;
      drain_last <= 1'b0;
      drain_first <= 1'b0;
    end else begin
      step_q <= step;
      drain_pending <= drain_issue;

      if (drain_issue) begin
        drain_word <= drain_next;
        drain_last <= (drain_next == 11'd2047);
        drain_first <= (drain_next == 11'd0) & (strips_m1 == 10'd0);
        drain_next <= drain_next + 11'd1;
      end

      if (cmd_abort && !seq_idle) begin
        state <= EMPTY_WAIT;
        wait_count <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (cfg_start) begin
              state <= RUN;
            end
          end

          RUN: begin
            if (beat_step && at_last) begin
              state <= FLUSH;
              flush_count <= '0;
            end
          end

          FLUSH: begin
            if (flush_step) begin
              flush_count <= flush_count + 2'd1;
              if (flush_count == 2'(FLUSH_STEPS - 1)) begin
                state <= WRITE_WAIT;
                wait_count <= '0;
              end
            end
          end

          WRITE_WAIT: begin
            wait_count <= wait_count + 3'd1;
            if (wait_count == 3'(WRITE_WAIT_CYCLES - 1)) begin
              state <= DRAIN;
              drain_next <= '0;
            end
          end

          DRAIN: begin
            if (drain_issue && (drain_next == 11'd2047)) begin
              state <= EMPTY_WAIT;
              wait_count <= '0;
            end
          end

          EMPTY_WAIT: begin
            if (wait_count != 3'(SETTLE_CYCLES)) begin
              wait_count <= wait_count + 3'd1;
            end else if (pipe_empty) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // stack configuration and beat counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planes_m1 <= '0;
      strips_m1 <= '0;
      z_step <= '0;
      strip <= '0;
      plane <= '0;
      frame_row <= '0;
      frame_col <= '0;
      fresh <= 1'b1;
      fit_frame <= 1'b0;
      first_fit_frame <= 1'b0;
      last_frame <= 1'b0;
      last_strip <= 1'b0;
      after_fit <= 1'b0;
      first_beat <= 1'b0;
      frame_error <= 1'b0;
    end else if (start) begin
      planes_m1 <= 8'(cfg_planes - 9'd1);
      strips_m1 <= cfg_strips - 10'd1;
      z_step <= cfg_z_step;
      strip <= '0;
      plane <= '0;
      frame_row <= '0;
      frame_col <= '0;
      fresh <= 1'b1;
      fit_frame <= 1'b0;
      first_fit_frame <= 1'b0;
      last_frame <= (cfg_planes == 9'd1) & (cfg_strips == 10'd1);
      last_strip <= (cfg_strips == 10'd1);
      after_fit <= 1'b0;
      first_beat <= 1'b1;
      frame_error <= 1'b0;
    end else if (beat_step) begin
      first_beat <= 1'b0;

      // framing check, the counters rule
      if ((beat_last != (row_end & col_end)) || (beat_user != first_beat)) begin
        frame_error <= 1'b1;
      end

      frame_col <= frame_col + 8'd1;
      if (col_end) begin
        if (row_end) begin
          frame_row <= '0;
          after_fit <= fit_frame;
          if (plane_end) begin
            plane <= '0;
            strip <= strip + 10'd1;
            fresh <= 1'b1;
            fit_frame <= 1'b1;
            first_fit_frame <= (strip == 10'd0);
            last_strip <= next_strip_last;
            last_frame <= next_strip_last & (planes_m1 == 8'd0);
          end else begin
            plane <= plane + 8'd1;
            fresh <= 1'b0;
            fit_frame <= 1'b0;
            first_fit_frame <= 1'b0;
            last_frame <= last_strip & ((plane + 8'd1) == planes_m1);
          end
        end else begin
          frame_row <= frame_row + 4'd1;
        end
      end
    end
  end

endmodule
