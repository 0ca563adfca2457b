// Distributed acoustic sensing event classifier front end.
module das_frontend #(
  parameter int BANDS = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        event_clk,
  input  logic        event_rst_n,
  input  logic        demod_valid,
  output logic        demod_ready,
  input  logic [15:0] demod_data,
  input  logic        demod_last,
  input  logic        demod_config,
  output logic        event_tvalid,
  input  logic        event_tready,
  output logic [31:0] event_tdata,
  output logic        event_tlast,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS

  // Resets also feed synchronizers and the enables feed gate latches.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic event_reset_n;
  logic event_reset_core_n;   // event reset as seen in the core domain
  logic core_reset_event_n;   // core reset as seen in the event domain

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_event_reset_sync (
    .clk      (event_clk),
    .rst_in_n (event_rst_n),
    .test_mode(test_mode),
    .rst_out_n(event_reset_n)
  );

  // These two only steer clock gates. The FIFO keeps its own pair, which runs
  // on the gated clocks and must be opened by these first.
  sync_bit u_event_reset_core_sync (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (event_reset_n),
    .q    (event_reset_core_n)
  );

  sync_bit u_core_reset_event_sync (
    .clk  (event_clk),
    .rst_n(event_reset_n),
    .d    (core_reset_n),
    .q    (core_reset_event_n)
  );

  // CLOCK GATES

  logic             broadband_enable;
  logic [BANDS-1:0] filter_enable;
  logic [BANDS-1:0] detector_enable;
  logic             records_enable;
  logic             config_enable;
  logic             event_enable;
  logic             broadband_clk;
  logic [BANDS-1:0] filter_clk;
  logic [BANDS-1:0] detector_clk;
  logic             records_clk;
  logic             config_clk;
  logic             output_clk;
  /* verilator lint_on SYNCASYNCNET */

  clock_gate u_broadband_gate (
    .clk      (core_clk),
    .enable   (broadband_enable),
    .test_mode(test_mode),
    .gclk     (broadband_clk)
  );

  clock_gate u_records_gate (
    .clk      (core_clk),
    .enable   (records_enable),
    .test_mode(test_mode),
    .gclk     (records_clk)
  );

  clock_gate u_config_gate (
    .clk      (core_clk),
    .enable   (config_enable),
    .test_mode(test_mode),
    .gclk     (config_clk)
  );

  clock_gate u_event_gate (
    .clk      (event_clk),
    .enable   (event_enable),
    .test_mode(test_mode),
    .gclk     (output_clk)
  );

  // INPUT AND CONTROL

  logic                config_write;
  logic [7:0]          config_address;
  logic [15:0]         config_value;
  logic                input_error;
  logic                pulse_done;
  logic                issue_next;
  logic                frame_start;
  logic                phase;
  logic                clear_active;
  logic [8:0]          clear_addr;
  logic                first_pulse;
  logic                last_pulse;
  logic                copy_wait;
  logic                write_pending;
  logic                issue_valid;
  logic [9:0]          issue_pos;
  logic [15:0]         issue_sample;
  logic                issue_first_pulse;
  logic                issue_last_pulse;
  logic                issue_end;
  logic [11:0]         issue_frame_tag;
  logic [11:0]         frame_tag;
  logic [3:0]          dc_shift;
  logic [3:0]          bg_shift;
  logic [2:0]          censor_shift;
  logic [7:0]          temporal_scale;
  logic [7:0]          spatial_scale;
  logic [BANDS*80-1:0] coefficients;
  logic [9:0]          first_position;
  logic                coincidence;
  logic [8:0]          frame_errors;
  logic                summary_pending;
  logic                summary_wait;

  demod_input u_input (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .demod_valid      (demod_valid),
    .demod_ready      (demod_ready),
    .demod_data       (demod_data),
    .demod_last       (demod_last),
    .demod_config     (demod_config),
    .phase            (phase),
    .clear_active     (clear_active),
    .first_pulse      (first_pulse),
    .last_pulse       (last_pulse),
    .frame_tag        (frame_tag),
    .copy_wait        (copy_wait),
    .write_pending    (write_pending),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_value     (config_value),
    .input_error      (input_error),
    .pulse_done       (pulse_done),
    .issue_next       (issue_next),
    .frame_start      (frame_start),
    .issue_valid      (issue_valid),
    .issue_pos        (issue_pos),
    .issue_sample     (issue_sample),
    .issue_first_pulse(issue_first_pulse),
    .issue_last_pulse (issue_last_pulse),
    .issue_end        (issue_end),
    .issue_frame_tag  (issue_frame_tag)
  );

  frame_control #(
    .BANDS(BANDS)
  ) u_control (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .config_clk      (config_clk),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_value    (config_value),
    .input_error     (input_error),
    .pulse_done      (pulse_done),
    .issue_next      (issue_next),
    .frame_start     (frame_start),
    .phase           (phase),
    .clear_active    (clear_active),
    .clear_addr      (clear_addr),
    .first_pulse     (first_pulse),
    .last_pulse      (last_pulse),
    .frame_tag       (frame_tag),
    .copy_wait       (copy_wait),
    .write_pending   (write_pending),
    .dc_shift        (dc_shift),
    .bg_shift        (bg_shift),
    .censor_shift    (censor_shift),
    .temporal_scale  (temporal_scale),
    .spatial_scale   (spatial_scale),
    .coefficients    (coefficients),
    .first_position  (first_position),
    .coincidence     (coincidence),
    .frame_errors    (frame_errors),
    .summary_pending (summary_pending),
    .summary_wait    (summary_wait),
    .event_reset_seen(~event_reset_core_n),
    .broadband_enable(broadband_enable),
    .filter_enable   (filter_enable),
    .detector_enable (detector_enable),
    .records_enable  (records_enable),
    .config_enable   (config_enable)
  );

  // BROADBAND

  logic        band_valid;
  logic [9:0]  band_pos;
  logic [15:0] band_sample;
  logic        band_first_pulse;
  logic        band_last_pulse;
  logic        band_end;
  logic        band_loaded;
  logic [9:0]  band_zc;

  broadband_unit u_broadband (
    .clk              (broadband_clk),
    .rst_n            (core_reset_n),
    .dc_shift         (dc_shift),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .issue_valid      (issue_valid),
    .issue_pos        (issue_pos),
    .issue_sample     (issue_sample),
    .issue_first_pulse(issue_first_pulse),
    .issue_last_pulse (issue_last_pulse),
    .issue_end        (issue_end),
    .issue_frame_tag  (issue_frame_tag),
    .band_valid       (band_valid),
    .band_pos         (band_pos),
    .band_sample      (band_sample),
    .band_first_pulse (band_first_pulse),
    .band_last_pulse  (band_last_pulse),
    .band_end         (band_end),
    .band_loaded      (band_loaded),
    .band_zc          (band_zc)
  );

  // BANDS

  logic [BANDS-1:0] det_valid;
  logic [BANDS-1:0] det_event;
  logic [BANDS-1:0] det_done;
  logic [9:0]       det_pos [BANDS];
  logic [9:0]       det_zc [BANDS];
  logic [BANDS-1:0] filter_valid;

  for (genvar b = 0; b < BANDS; b++) begin : u_band
    logic [9:0]  filter_pos;
    logic [15:0] filter_energy;
    logic [15:0] filter_background;
    logic        filter_loaded;
    logic [9:0]  filter_zc;
    logic        filter_end;

    clock_gate u_filter_gate (
      .clk      (core_clk),
      .enable   (filter_enable[b]),
      .test_mode(test_mode),
      .gclk     (filter_clk[b])
    );

    clock_gate u_detector_gate (
      .clk      (core_clk),
      .enable   (detector_enable[b]),
      .test_mode(test_mode),
      .gclk     (detector_clk[b])
    );

    band_filter #(
      .BAND(b)
    ) u_filter (
      .clk           (filter_clk[b]),
      .rst_n         (core_reset_n),
      .coef_b0       (coefficients[(b*5+0)*16 +: 16]),
      .coef_b1       (coefficients[(b*5+1)*16 +: 16]),
      .coef_b2       (coefficients[(b*5+2)*16 +: 16]),
      .coef_a1       (coefficients[(b*5+3)*16 +: 16]),
      .coef_a2       (coefficients[(b*5+4)*16 +: 16]),
      .bg_shift      (bg_shift),
      .clear_active  (clear_active),
      .clear_addr    (clear_addr),
      .in_valid      (band_valid),
      .in_pos        (band_pos),
      .in_sample     (band_sample),
      .in_first_pulse(band_first_pulse),
      .in_last_pulse (band_last_pulse),
      .in_end        (band_end),
      .in_loaded     (band_loaded),
      .in_zc         (band_zc),
      .out_valid     (filter_valid[b]),
      .out_pos       (filter_pos),
      .out_energy    (filter_energy),
      .out_background(filter_background),
      .out_loaded    (filter_loaded),
      .out_zc        (filter_zc),
      .out_end       (filter_end)
    );

    band_detector u_detector (
      .clk           (detector_clk[b]),
      .rst_n         (core_reset_n),
      .censor_shift  (censor_shift),
      .temporal_scale(temporal_scale),
      .spatial_scale (spatial_scale),
      .in_valid      (filter_valid[b]),
      .in_pos        (filter_pos),
      .in_energy     (filter_energy),
      .in_background (filter_background),
      .in_loaded     (filter_loaded),
      .in_zc         (filter_zc),
      .in_end        (filter_end),
      .det_valid     (det_valid[b]),
      .det_pos       (det_pos[b]),
      .det_event     (det_event[b]),
      .det_zc        (det_zc[b]),
      .det_done      (det_done[b])
    );
  end

  // RECORDS AND FIFO

  logic        fifo_write;
  logic [32:0] fifo_data;
  logic [5:0]  fifo_free;
  logic        fifo_blocked;
  logic        fifo_read;
  logic        fifo_read_valid;
  logic [32:0] fifo_read_data;
  logic        fifo_empty;

  // Every band decides the same position in the same cycle, so band 0 gives
  // the position, the count and the end of the frame.
  record_builder #(
    .BANDS(BANDS)
  ) u_records (
    .clk            (records_clk),
    .rst_n          (core_reset_n),
    .det_valid      (det_valid),
    .det_event      (det_event),
    .det_pos        (det_pos[0]),
    .first_position (first_position),
    .coincidence    (coincidence),
    .det_zc         (det_zc[0]),
    .det_done       (det_done[0]),
    .frame_errors   (frame_errors),
    .frame_tag      (frame_tag),
    .fifo_free      (fifo_free),
    .fifo_blocked   (fifo_blocked),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .summary_pending(summary_pending),
    .summary_wait   (summary_wait)
  );

  event_fifo u_fifo (
    .wr_clk    (records_clk),
    .wr_rst_n  (core_reset_n),
    .rd_clk    (event_clk),
    .rd_rst_n  (event_reset_n),
    .write     (fifo_write),
    .write_data(fifo_data),
    .read      (fifo_read),
    .free      (fifo_free),
    .blocked   (fifo_blocked),
    .read_valid(fifo_read_valid),
    .read_data (fifo_read_data),
    .empty     (fifo_empty)
  );

  // OUTPUT SLICE

  // The FIFO compares one stage ahead of read_valid, so the gate is already
  // open in the first cycle that a word is offered.
  always_ff @(posedge event_clk or negedge event_reset_n) begin
    if (!event_reset_n) begin
      event_enable <= 1'b1;
    end else begin
      event_enable <= ~fifo_empty | event_tvalid | ~core_reset_event_n;
    end
  end

  event_output u_output (
    .clk         (output_clk),
    .rst_n       (event_reset_n),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read        (fifo_read),
    .event_tvalid(event_tvalid),
    .event_tready(event_tready),
    .event_tdata (event_tdata),
    .event_tlast (event_tlast)
  );

  // GATE CHECKS

`ifndef SYNTHESIS
  assert property (@(posedge core_clk) disable iff (!core_reset_n) issue_valid |-> broadband_enable)
    else $error("issued beat meets a closed broadband gate");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) band_valid |-> broadband_enable && (&filter_enable))
    else $error("band bus valid behind a closed gate");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) (|filter_valid) |-> (filter_valid & ~(filter_enable & detector_enable)) == '0)
    else $error("filter output valid behind a closed gate");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) (|(det_valid | det_done)) |-> records_enable && ((det_valid | det_done) & ~detector_enable) == '0)
    else $error("detector output valid behind a closed gate");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) fifo_write |-> records_enable)
    else $error("FIFO write behind a closed gate");
  assert property (@(posedge event_clk) disable iff (!event_reset_n) fifo_read_valid |-> event_enable)
    else $error("FIFO word offered to a closed output slice");
`endif

endmodule
