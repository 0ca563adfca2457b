// Temporal and spatial event tests for one band on the last pulse of a frame.
module band_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  censor_shift,
  input  logic [7:0]  temporal_scale,
  input  logic [7:0]  spatial_scale,
  input  logic        in_valid,
  input  logic [9:0]  in_pos,
  input  logic [15:0] in_energy,
  input  logic [15:0] in_background,
  input  logic        in_loaded,
  input  logic [9:0]  in_zc,
  input  logic        in_end,
  output logic        det_valid,
  output logic [9:0]  det_pos,
  output logic        det_event,
  output logic [9:0]  det_zc,
  output logic        det_done
);

  // Entry 0 of the line holds the newest cell (p+18 for the cell under test p),
  // entry 18 the cell under test and entry 20 the cell p-2. Cells further back
  // are only needed as censored values, which the lag window keeps itself.
  localparam int HEAD_TO_CUT = 18;
  localparam int LAST_ENTRY = 20;

  // TAIL CONTROL

  // Position 1023 also ends a pulse, so a pulse cut at the position limit still
  // gets its tail.
  logic       cell_end;
  logic [4:0] tail_count_q;
  logic       tail_active;
  logic       shift;
  logic       shifted_q;
  logic       final_q;
  logic       restart;

  assign cell_end = in_end | (in_pos == 10'd1023);
  assign tail_active = (tail_count_q != 5'd0);
  assign shift = in_valid | tail_active;
  assign restart = shifted_q & final_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count_q <= '0;
      shifted_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      if (in_valid && cell_end) begin
        tail_count_q <= 5'(HEAD_TO_CUT);
      end else if (tail_active) begin
        tail_count_q <= tail_count_q - 5'd1;
      end
      shifted_q <= shift;
      final_q <= (tail_count_q == 5'd1);
    end
  end

  // TEMPORAL TEST AT THE HEAD

  // The temporal test needs only the cell itself, so it is made as the cell
  // enters and one bit travels down the line in place of the background.
  logic [23:0] temporal_product;
  logic        temporal_hit;

  assign temporal_product = temporal_scale * in_background;
  assign temporal_hit = in_loaded & ({4'd0, in_energy, 4'd0} > temporal_product);

  // RAW LINE

  logic [LAST_ENTRY:0]  line_valid_q;
  logic [15:0]          line_energy_q [0:LAST_ENTRY];
  logic [HEAD_TO_CUT:0] line_temporal_q;
  logic [9:0]           line_pos_q [0:HEAD_TO_CUT];
  logic [9:0]           line_zc_q [0:HEAD_TO_CUT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q <= '0;
    end else if (restart) begin
      line_valid_q <= '0;
    end else if (shift) begin
      line_valid_q <= {line_valid_q[LAST_ENTRY-1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      line_energy_q[0] <= in_energy;
      line_temporal_q <= {line_temporal_q[HEAD_TO_CUT-1:0], temporal_hit};
      line_pos_q[0] <= in_pos;
      line_zc_q[0] <= in_zc;
      for (int k = 1; k <= LAST_ENTRY; k++) begin
        line_energy_q[k] <= line_energy_q[k-1];
      end
      for (int k = 1; k <= HEAD_TO_CUT; k++) begin
        line_pos_q[k] <= line_pos_q[k-1];
        line_zc_q[k] <= line_zc_q[k-1];
      end
    end
  end

  // WINDOWS

  // The lag window takes the cell that leaves entry 20, which is cell p-3 once
  // the shift has completed.
  logic [19:0] lead_sum;
  logic        lead_complete;
  logic [19:0] lag_sum;
  logic        lag_complete;
  logic        lag_in_valid;

  assign lag_in_valid = shift & line_valid_q[LAST_ENTRY];

  running_sum u_lead (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (restart),
    .censor_shift(censor_shift),
    .in_valid    (in_valid),
    .in_value    (in_energy),
    .sum         (lead_sum),
    .complete    (lead_complete)
  );

  running_sum u_lag (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (restart),
    .censor_shift(censor_shift),
    .in_valid    (lag_in_valid),
    .in_value    (line_energy_q[LAST_ENTRY]),
    .sum         (lag_sum),
    .complete    (lag_complete)
  );

  // REFERENCE

  // The lead window of the cell under test is complete only while a real cell
  // sits at the head, so it drops out during the tail.
  logic        lead_ok;
  logic        lag_ok;
  logic [20:0] both_sum;
  logic [15:0] reference_d;

  assign lead_ok = line_valid_q[0] & lead_complete;
  assign lag_ok = lag_complete;
  assign both_sum = {1'b0, lead_sum} + {1'b0, lag_sum};
  assign reference_d = (lead_ok & lag_ok) ? both_sum[20:5] : (lead_ok ? lead_sum[19:4] : lag_sum[19:4]);

  logic        test_valid_q;
  logic        test_final_q;
  logic [15:0] test_energy_q;
  logic [15:0] reference_q;
  logic        reference_ok_q;
  logic        test_temporal_q;
  logic [9:0]  test_pos_q;
  logic [9:0]  test_zc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid_q <= 1'b0;
      test_final_q <= 1'b0;
    end else begin
      test_valid_q <= shifted_q & line_valid_q[HEAD_TO_CUT];
      test_final_q <= restart;
    end
  end

  always_ff @(posedge clk) begin
    test_energy_q <= line_energy_q[HEAD_TO_CUT];
    reference_q <= reference_d;
    reference_ok_q <= lead_ok | lag_ok;
    test_temporal_q <= line_temporal_q[HEAD_TO_CUT];
    test_pos_q <= line_pos_q[HEAD_TO_CUT];
    test_zc_q <= line_zc_q[HEAD_TO_CUT];
  end

  // SPATIAL TEST AND DECISION

  logic [23:0] spatial_product;
  logic        spatial_hit;
  logic        done_next_q;

  assign spatial_product = spatial_scale * reference_q;
  assign spatial_hit = reference_ok_q & ({4'd0, test_energy_q, 4'd0} > spatial_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_event <= 1'b0;
      det_pos <= '0;
      det_zc <= '0;
      done_next_q <= 1'b0;
      det_done <= 1'b0;
    end else begin
      det_valid <= test_valid_q;
      det_event <= test_valid_q & test_temporal_q & spatial_hit;
      if (test_valid_q) begin
        det_pos <= test_pos_q;
        det_zc <= test_zc_q;
      end
      done_next_q <= test_final_q;
      det_done <= done_next_q;
    end
  end

endmodule
