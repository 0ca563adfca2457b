// Pulse and frame sequencing, configuration registers, SRAM clear and clock-gate enables.
module frame_control #(
  parameter int BANDS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 config_clk,

  input  logic                 config_write,
  input  logic [7:0]           config_address,
  input  logic [15:0]          config_value,
  input  logic                 input_error,
  input  logic                 pulse_done,
  input  logic                 issue_next,
  input  logic                 frame_start,

  output logic                 phase,
  output logic                 clear_active,
  output logic [8:0]           clear_addr,
  output logic                 first_pulse,
  output logic                 last_pulse,
  output logic [11:0]          frame_tag,
  output logic                 copy_wait,
  output logic                 write_pending,

  output logic [3:0]           dc_shift,
  output logic [3:0]           bg_shift,
  output logic [2:0]           censor_shift,
  output logic [7:0]           temporal_scale,
  output logic [7:0]           spatial_scale,
  output logic [BANDS*80-1:0]  coefficients,
  output logic [9:0]           first_position,
  output logic                 coincidence,
  output logic [8:0]           frame_errors,

  input  logic                 summary_pending,
  input  logic                 summary_wait,
  input  logic                 event_reset_seen,
  output logic                 broadband_enable,
  output logic [BANDS-1:0]     filter_enable,
  output logic [BANDS-1:0]     detector_enable,
  output logic                 records_enable,
  output logic                 config_enable
);

  // Clock edges that a unit needs after the issue of its last beat to flush
  // its last stage, with a margin of at least two. The records gate stays open
  // a few cycles past the event reset, so that the FIFO synchronizers on the
  // gated clock also see the release.
  localparam int BROADBAND_DRAIN = 9;
  localparam int FILTER_DRAIN = 22;
  localparam int DETECTOR_DRAIN = 42;
  localparam int RECORDS_DRAIN = 46;
  localparam int EVENT_RESET_HOLD = 7;

  // PHASE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // SRAM CLEAR

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clear_active <= 1'b0;
      end
    end
  end

  // CONFIGURATION WRITE PIPELINE

  logic        write_q;
  logic [7:0]  write_address_q;
  logic [15:0] write_value_q;
  logic        pending_q;
  logic        pending_next;
  logic        copy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      pending_q <= 1'b0;
      copy_q <= 1'b0;
    end else begin
      write_q <= config_write;
      copy_q <= frame_start & pending_q;
      pending_q <= pending_next;
    end
  end

  assign pending_next = write_q | (pending_q & ~frame_start);

  always_ff @(posedge clk) begin
    if (config_write) begin
      write_address_q <= config_address;
      write_value_q <= config_value;
    end
  end

  assign write_pending = pending_q | write_q;

  // CLAMPING

  logic [10:0] clamped_frame_pulses;
  logic [3:0]  clamped_dc_shift;
  logic [3:0]  clamped_bg_shift;
  logic [2:0]  clamped_censor_shift;
  logic [7:0]  clamped_temporal_scale;
  logic [7:0]  clamped_spatial_scale;
  logic [9:0]  clamped_first_position;
  logic        clamped_coincidence;

  always_comb begin
    if (write_value_q < 16'd16) begin
      clamped_frame_pulses = 11'd16;
    end else if (write_value_q > 16'd1024) begin
      clamped_frame_pulses = 11'd1024;
    end else begin
      clamped_frame_pulses = write_value_q[10:0];
    end

    if (write_value_q < 16'd2) begin
      clamped_dc_shift = 4'd2;
    end else if (write_value_q > 16'd12) begin
      clamped_dc_shift = 4'd12;
    end else begin
      clamped_dc_shift = write_value_q[3:0];
    end

    if (write_value_q < 16'd2) begin
      clamped_bg_shift = 4'd2;
    end else if (write_value_q > 16'd8) begin
      clamped_bg_shift = 4'd8;
    end else begin
      clamped_bg_shift = write_value_q[3:0];
    end

    if (write_value_q < 16'd1) begin
      clamped_censor_shift = 3'd1;
    end else if (write_value_q > 16'd4) begin
      clamped_censor_shift = 3'd4;
    end else begin
      clamped_censor_shift = write_value_q[2:0];
    end

    if (write_value_q > 16'd255) begin
      clamped_temporal_scale = 8'd255;
    end else begin
      clamped_temporal_scale = write_value_q[7:0];
    end

    if (write_value_q > 16'd255) begin
      clamped_spatial_scale = 8'd255;
    end else begin
      clamped_spatial_scale = write_value_q[7:0];
    end

    if (write_value_q > 16'd1023) begin
      clamped_first_position = 10'd1023;
    end else begin
      clamped_first_position = write_value_q[9:0];
    end

    // release 1.4: any nonzero value selects coincident records
    clamped_coincidence = |write_value_q;
  end

  // SHADOW REGISTERS

  logic [10:0]        shadow_frame_pulses;
  logic [3:0]         shadow_dc_shift;
  logic [3:0]         shadow_bg_shift;
  logic [2:0]         shadow_censor_shift;
  logic [7:0]         shadow_temporal_scale;
  logic [7:0]         shadow_spatial_scale;
  logic [9:0]         shadow_first_position;
  logic               shadow_coincidence;
  logic [BANDS*80-1:0] shadow_coefficients;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_frame_pulses <= 11'd16;
      shadow_dc_shift <= 4'd6;
      shadow_bg_shift <= 4'd4;
      shadow_censor_shift <= 3'd2;
      shadow_temporal_scale <= 8'h30;
      shadow_spatial_scale <= 8'h30;
      shadow_first_position <= '0;
      shadow_coincidence <= 1'b0;
    end else if (write_q) begin
      case (write_address_q)
        8'h00: shadow_frame_pulses <= clamped_frame_pulses;
        8'h01: shadow_dc_shift <= clamped_dc_shift;
        8'h02: shadow_bg_shift <= clamped_bg_shift;
        8'h03: shadow_censor_shift <= clamped_censor_shift;
        8'h04: shadow_temporal_scale <= clamped_temporal_scale;
        8'h05: shadow_spatial_scale <= clamped_spatial_scale;
        8'h07: shadow_first_position <= clamped_first_position;
        8'h08: shadow_coincidence <= clamped_coincidence;
        default: ;
      endcase
    end
  end

  // Band b, coefficient k sits at 0x10 + 8*b + k for k below 5.
  for (genvar b = 0; b < BANDS; b++) begin : g_shadow_band
    for (genvar k = 0; k < 5; k++) begin : g_shadow_coefficient
      localparam logic [7:0] ADDRESS = 8'(16 + 8 * b + k);

      always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
          shadow_coefficients[(b*5+k)*16 +: 16] <= '0;
        end else if (write_q && write_address_q == ADDRESS) begin
          shadow_coefficients[(b*5+k)*16 +: 16] <= write_value_q;
        end
      end
    end
  end

  // ACTIVE REGISTERS

  logic [10:0] frame_pulses;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pulses <= 11'd16;
      dc_shift <= 4'd6;
      bg_shift <= 4'd4;
      censor_shift <= 3'd2;
      temporal_scale <= 8'h30;
      spatial_scale <= 8'h30;
      first_position <= '0;
      coincidence <= 1'b0;
      coefficients <= '0;
    end else if (copy_q) begin
      frame_pulses <= shadow_frame_pulses;
      dc_shift <= shadow_dc_shift;
      bg_shift <= shadow_bg_shift;
      censor_shift <= shadow_censor_shift;
      temporal_scale <= shadow_temporal_scale;
      spatial_scale <= shadow_spatial_scale;
      first_position <= shadow_first_position;
      coincidence <= shadow_coincidence;
      coefficients <= shadow_coefficients;
    end
  end

  // PULSE COUNTER

  logic [9:0]  pulse_index_q;
  logic [10:0] pulse_after_next;

  assign pulse_after_next = {1'b0, pulse_index_q} + 11'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_index_q <= '0;
      first_pulse <= 1'b1;
      last_pulse <= 1'b0;
      frame_tag <= '0;
    end else if (pulse_done) begin
      if (last_pulse) begin
        pulse_index_q <= '0;
        first_pulse <= 1'b1;
        last_pulse <= 1'b0;
        frame_tag <= frame_tag + 12'd1;
      end else begin
        pulse_index_q <= pulse_index_q + 10'd1;
        first_pulse <= 1'b0;
        last_pulse <= (pulse_after_next == frame_pulses);
      end
    end
  end

  // FRAME ERRORS

  logic [8:0] error_count_q;
  logic [8:0] error_sum;

  assign error_sum = (input_error && error_count_q != 9'd511) ? error_count_q + 9'd1 : error_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count_q <= '0;
      frame_errors <= '0;
    end else if (pulse_done && last_pulse) begin
      error_count_q <= '0;
      frame_errors <= error_sum;
    end else begin
      error_count_q <= error_sum;
    end
  end

  // DRAIN COUNTERS

  logic [3:0] broadband_count_q;
  logic [4:0] filter_count_q;
  logic [5:0] detector_count_q;
  logic [5:0] records_count_q;
  logic [2:0] reset_hold_q;
  logic [3:0] broadband_count_next;
  logic [4:0] filter_count_next;
  logic [5:0] detector_count_next;
  logic [5:0] records_count_next;
  logic [2:0] reset_hold_next;

  always_comb begin
    broadband_count_next = broadband_count_q;
    filter_count_next = filter_count_q;
    detector_count_next = detector_count_q;
    records_count_next = records_count_q;
    reset_hold_next = reset_hold_q;
    if (issue_next) begin
      broadband_count_next = 4'(BROADBAND_DRAIN);
      filter_count_next = 5'(FILTER_DRAIN);
      detector_count_next = 6'(DETECTOR_DRAIN);
      records_count_next = 6'(RECORDS_DRAIN);
    end else begin
      if (broadband_count_q != 4'd0) begin
        broadband_count_next = broadband_count_q - 4'd1;
      end
      if (filter_count_q != 5'd0) begin
        filter_count_next = filter_count_q - 5'd1;
      end
      if (detector_count_q != 6'd0) begin
        detector_count_next = detector_count_q - 6'd1;
      end
      if (records_count_q != 6'd0) begin
        records_count_next = records_count_q - 6'd1;
      end
    end
    if (event_reset_seen) begin
      reset_hold_next = 3'(EVENT_RESET_HOLD);
    end else if (reset_hold_q != 3'd0) begin
      reset_hold_next = reset_hold_q - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadband_count_q <= '0;
      filter_count_q <= '0;
      detector_count_q <= '0;
      records_count_q <= '0;
      reset_hold_q <= '0;
    end else begin
      broadband_count_q <= broadband_count_next;
      filter_count_q <= filter_count_next;
      detector_count_q <= detector_count_next;
      records_count_q <= records_count_next;
      reset_hold_q <= reset_hold_next;
    end
  end

  // COPY WAIT

  // A write still on its way to the shadow set also holds the frame start,
  // because the copy would otherwise miss it. The copy waits for the
  // records counter, which outlasts every other unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_wait <= 1'b0;
    end else begin
      copy_wait <= config_write | (pending_next & (records_count_next != 6'd0));
    end
  end

  // GATE ENABLES

  // Every gate opens with the reset and stays open through the clear. The
  // enables trail clear_active by one cycle, which covers the units that
  // register the clear before writing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadband_enable <= 1'b1;
      filter_enable <= '1;
      detector_enable <= '1;
      records_enable <= 1'b1;
      config_enable <= 1'b1;
    end else begin
      broadband_enable <= clear_active | (broadband_count_next != 4'd0);
      filter_enable <= {BANDS{clear_active | (filter_count_next != 5'd0)}};
      detector_enable <= {BANDS{clear_active | (detector_count_next != 6'd0)}};
      records_enable <= clear_active | (records_count_next != 6'd0) | summary_pending | summary_wait
                        | (reset_hold_next != 3'd0);
      config_enable <= clear_active | config_write | (frame_start & pending_q);
    end
  end

endmodule
