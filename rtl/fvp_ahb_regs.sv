module fvp_ahb_regs
  import fvp_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 bus_rst_n,
  input  logic                 link_rst_n,
  input  logic                 scan_en,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic                 command_valid,
  input  logic                 command_busy,
  output logic                 command_start,
  output logic                 command_abort,
  output logic                 command_bist,
  output logic [1:0]           command_sequence,
  output logic [8:0]           config_planes,
  output logic [9:0]           config_strips,
  output logic [15:0]          config_z_step,
  input  logic                 status_valid,
  input  logic [1:0]           status_sequence,
  input  logic                 status_idle,
  input  logic                 status_busy,
  input  logic                 status_bist_active,
  input  logic                 status_bist_done,
  input  logic                 status_bist_fail,
  input  logic                 status_frame_error,
  input  logic [MACROS-1:0]    status_fail_vector,
  input  logic [MACROS*8-1:0]  status_fail_address
);

  localparam logic [31:0] ID_VALUE = 32'h4656_5001;

  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CONTROL = 5'd1;
  localparam logic [4:0] INDEX_STATUS = 5'd2;
  localparam logic [4:0] INDEX_PLANES = 5'd3;
  localparam logic [4:0] INDEX_STRIPS = 5'd4;
  localparam logic [4:0] INDEX_Z_STEP = 5'd5;
  localparam logic [4:0] INDEX_BIST_FAIL = 5'd8;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CHECK,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  phase_t      phase;
  phase_t      next_phase;
  phase_t      decided_phase;
  logic        ready;
  logic        response;
  logic        data_write;
  logic        data_error;
  logic [4:0]  data_index;
  logic        transfer;
  logic [4:0]  address_index;
  logic        address_mapped;
  logic        address_writable;
  logic        address_error;
  logic        decide_error;
  logic        decide_write;
  logic        write_fail;
  logic        write_ok;
  logic        write_control;
  logic        write_planes;
  logic        write_strips;
  logic        write_z_step;
  logic [2:0]  control_bits;
  logic        control_multiple;
  logic        accept_start;
  logic        accept_abort;
  logic        accept_bist;
  logic        pending_start;
  logic        pending_abort;
  logic        pending_bist;
  logic        command_taken;
  logic [1:0]  sent_sequence;
  logic        core_up;
  logic        core_ready;
  logic        config_clock;
  logic        config_enable;
  logic [31:0] status_word;

  // address phase decode
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_index = ahb_haddr[6:2];

  always_comb begin
    address_mapped = 1'b0;
    if (ahb_haddr[11:7] == '0 && ahb_haddr[1:0] == 2'b00) begin
      address_mapped = address_index[4] ||
                       address_index <= INDEX_Z_STEP ||
                       address_index == INDEX_BIST_FAIL;
    end
    address_writable = address_index == INDEX_CONTROL ||
                       address_index == INDEX_PLANES ||
                       address_index == INDEX_STRIPS ||
                       address_index == INDEX_Z_STEP;
    address_error = !address_mapped ||
                    ahb_hsize != 3'b010 ||
                    (ahb_hwrite && !address_writable);
  end

  // write data checks, taken in the wait state because hwdata arrives too late for a same-cycle response
  assign control_bits = ahb_hwdata[2:0];
  assign control_multiple = (control_bits[0] & control_bits[1]) |
                            (control_bits[0] & control_bits[2]) |
                            (control_bits[1] & control_bits[2]);

  always_comb begin
    write_fail = 1'b0;
    case (data_index)
      INDEX_CONTROL: begin
        write_fail = control_multiple ||
                     ((control_bits[0] || control_bits[2]) && !core_ready) ||
                     (control_bits[1] && !core_up);
      end
      INDEX_PLANES: begin
        write_fail = ahb_hwdata[31:9] != '0 ||
                     ahb_hwdata[8:0] == '0 ||
                     (ahb_hwdata[8] && ahb_hwdata[7:0] != '0);
      end
      INDEX_STRIPS: begin
        write_fail = ahb_hwdata[31:10] != '0 || ahb_hwdata[9:0] == '0;
      end
      default: begin
        write_fail = 1'b0;
      end
    endcase
  end

  assign write_ok = phase == CHECK && !write_fail;
  assign write_control = write_ok && data_index == INDEX_CONTROL;
  assign write_planes = write_ok && data_index == INDEX_PLANES;
  assign write_strips = write_ok && data_index == INDEX_STRIPS;
  assign write_z_step = write_ok && data_index == INDEX_Z_STEP;

  // data phase sequence
  always_comb begin
    decide_error = data_error;
    decide_write = data_write;
    if (phase != HOLD) begin
      decide_error = address_error;
      decide_write = ahb_hwrite;
    end
    if (decide_error) begin
      decided_phase = ERROR_FIRST;
    end else if (decide_write) begin
      decided_phase = CHECK;
    end else begin
      decided_phase = IDLE;
    end

    next_phase = IDLE;
    case (phase)
      // register file still in reset
      HOLD: begin
        next_phase = bus_rst_n ? decided_phase : HOLD;
      end
      CHECK: begin
        next_phase = write_fail ? ERROR_FIRST : IDLE;
      end
      ERROR_FIRST: begin
        next_phase = ERROR_SECOND;
      end
      default: begin
        if (transfer) begin
          next_phase = bus_rst_n ? decided_phase : HOLD;
        end
      end
    endcase
  end

  // bus interface, cleared by the pin itself so that an address phase right after release is kept
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= IDLE;
      ready <= 1'b1;
      response <= 1'b0;
      data_write <= 1'b0;
      data_error <= 1'b0;
      data_index <= '0;
    end else begin
      phase <= next_phase;
      ready <= next_phase == IDLE || next_phase == ERROR_SECOND;
      response <= next_phase == ERROR_FIRST || next_phase == ERROR_SECOND;
      if (transfer && ready) begin
        data_write <= ahb_hwrite;
        data_error <= address_error;
        data_index <= address_index;
      end
    end
  end

  assign ahb_hreadyout = ready | ~hresetn;
  assign ahb_hresp = response & hresetn;

  // configuration registers
  assign config_enable = (phase == CHECK &&
                          (data_index == INDEX_PLANES ||
                           data_index == INDEX_STRIPS ||
                           data_index == INDEX_Z_STEP)) ||
                         ~bus_rst_n;

  fvp_clock_gate u_config_gate (
    .clk(hclk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!bus_rst_n) begin
      config_planes <= 9'd1;
      config_strips <= 10'd1;
      config_z_step <= 16'h0100;
    end else begin
      if (write_planes) begin
        config_planes <= ahb_hwdata[8:0];
      end
      if (write_strips) begin
        config_strips <= ahb_hwdata[9:0];
      end
      if (write_z_step) begin
        config_z_step <= ahb_hwdata[15:0];
      end
    end
  end

  // commands
  assign accept_start = write_control & control_bits[0];
  assign accept_abort = write_control & control_bits[1];
  assign accept_bist = write_control & control_bits[2];

  // start and bist start go ahead of an abort queued behind them
  assign command_valid = pending_start | pending_abort | pending_bist;
  assign command_start = pending_start;
  assign command_bist = pending_bist;
  assign command_abort = pending_abort & ~pending_start & ~pending_bist;
  assign command_sequence = sent_sequence + 2'd1;
  assign command_taken = command_valid & ~command_busy;

  always_ff @(posedge hclk) begin
    if (!link_rst_n) begin
      pending_start <= 1'b0;
      pending_abort <= 1'b0;
      pending_bist <= 1'b0;
      sent_sequence <= '0;
    end else begin
      if (command_taken) begin
        sent_sequence <= command_sequence;
      end
      if (accept_start) begin
        pending_start <= 1'b1;
      end else if (command_taken) begin
        pending_start <= 1'b0;
      end
      if (accept_bist) begin
        pending_bist <= 1'b1;
      end else if (command_taken) begin
        pending_bist <= 1'b0;
      end
      if (accept_abort) begin
        pending_abort <= 1'b1;
      end else if (command_taken && command_abort) begin
        pending_abort <= 1'b0;
      end
    end
  end

  // core state as seen from the bus
  always_ff @(posedge hclk) begin
    if (!link_rst_n) begin
      core_up <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (status_valid) begin
        core_up <= 1'b1;
      end
      core_ready <= core_up &&
                    status_idle &&
                    status_sequence == sent_sequence &&
                    !command_valid &&
                    !command_busy;
    end
  end

  // read data
  assign status_word = {25'd0,
                        status_frame_error,
                        status_bist_fail,
                        status_bist_done,
                        status_bist_active,
                        status_busy,
                        core_ready,
                        core_up};

  always_comb begin
    ahb_hrdata = '0;
    if (data_index[4]) begin
      ahb_hrdata[31] = status_fail_vector[data_index[3:0]];
      ahb_hrdata[7:0] = status_fail_address[8*data_index[3:0] +: 8];
    end else begin
      case (data_index)
        INDEX_ID: ahb_hrdata = ID_VALUE;
        INDEX_STATUS: ahb_hrdata = status_word;
        INDEX_PLANES: ahb_hrdata[8:0] = config_planes;
        INDEX_STRIPS: ahb_hrdata[9:0] = config_strips;
        INDEX_Z_STEP: ahb_hrdata[15:0] = config_z_step;
        INDEX_BIST_FAIL: ahb_hrdata[MACROS-1:0] = status_fail_vector;
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
