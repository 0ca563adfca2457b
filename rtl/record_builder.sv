// Event records and frame summaries written into the event FIFO.
module record_builder #(
  parameter int BANDS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANDS-1:0] det_valid,
  input  logic [BANDS-1:0] det_event,
  input  logic [9:0]       det_pos,
  input  logic [9:0]       first_position,
  input  logic             coincidence,
  input  logic [9:0]       det_zc,
  input  logic             det_done,
  input  logic [8:0]       frame_errors,
  input  logic [11:0]      frame_tag,        // frames whose errors are latched
  input  logic [5:0]       fifo_free,
  input  logic             fifo_blocked,
  output logic             fifo_write,
  output logic [32:0]      fifo_data,
  output logic             summary_pending,
  output logic             summary_wait
);

  localparam logic [10:0] DROPPED_MAX = 11'd2047;
  localparam logic [8:0] ERRORS_MAX = 9'd511;

  // INPUT STAGE

  logic [4:0]  band_mask_in;
  logic [4:0]  band_mask;
  logic [9:0]  position;
  logic [9:0]  zero_crossings;
  logic        frame_done;
  logic [8:0]  errors;
  logic [11:0] counted_frames;

  // Positions ahead of first_position lie on the lead-in cable. They give no
  // record and count as no drop, while the detectors still treat them as cells.
  logic blanked;

  assign blanked = det_pos < first_position;

  always_comb begin
    band_mask_in = '0;
    band_mask_in[BANDS-1:0] = det_valid & det_event & {BANDS{!blanked}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_mask <= '0;
      position <= '0;
      zero_crossings <= '0;
      frame_done <= 1'b0;
      errors <= '0;
      counted_frames <= '0;
    end else begin
      band_mask <= band_mask_in;
      position <= det_pos;
      zero_crossings <= det_zc;
      frame_done <= det_done;
      errors <= frame_errors;
      counted_frames <= frame_tag;
    end
  end

  // FRAME STATE

  logic [11:0] frame_number;
  logic [10:0] dropped;
  logic [11:0] pending_frame;
  logic [10:0] pending_dropped;
  logic [8:0]  pending_errors;

  // SUMMARY DUE

  // The detectors finish a frame 18 cells after position 1023, but a last
  // pulse may run on past it with dropped beats that still count as errors.
  // The summary therefore waits until the frame's count has been latched,
  // that is until the control's frame count has passed this frame, with the
  // records gate held open. Comparing whole frame numbers lets a late done
  // flag catch up at once after out-of-range short pulses.
  logic errors_ready;
  logic summary_due;

  assign errors_ready = counted_frames != frame_number;
  assign summary_due = (frame_done || summary_wait) && errors_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_wait <= 1'b0;
    end else begin
      summary_wait <= (frame_done || summary_wait) && !errors_ready;
    end
  end

  // WRITE DECISION

  logic        record_due;
  logic        room_for_record;
  logic        room_for_summary;
  logic        write_record;
  logic        write_pending;
  logic        write_summary;
  logic        hold_summary;
  logic        merge_summary;
  logic        drop_record;
  logic [11:0] dropped_sum;
  logic [10:0] dropped_next;
  logic [11:0] merged_dropped_sum;
  logic [10:0] merged_dropped;
  logic [9:0]  merged_errors_sum;
  logic [8:0]  merged_errors;
  logic [32:0] record_word;
  logic [32:0] summary_word;
  logic [32:0] pending_word;

  // With coincidence set (release 1.4), a position needs events in at least two
  // bands for a record; one with a single band gives no record and no drop.
  logic several_bands;

  always_comb begin
    several_bands = 1'b0;
    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 5; j++)
        several_bands = several_bands | (band_mask[i] & band_mask[j]);
  end

  // The FIFO free count does not yet include the write now leaving fifo_write.
  assign record_due = |band_mask && (!coincidence || several_bands);
  assign room_for_record = !fifo_blocked && (fifo_write ? fifo_free >= 6'd3 : fifo_free >= 6'd2);
  assign room_for_summary = !fifo_blocked && (fifo_write ? fifo_free >= 6'd2 : fifo_free >= 6'd1);

  assign write_record = record_due && !summary_pending && room_for_record;
  assign drop_record = record_due && !write_record;
  assign write_pending = summary_pending && !summary_due && room_for_summary;
  assign write_summary = summary_due && !summary_pending && room_for_summary;
  assign hold_summary = summary_due && !summary_pending && !room_for_summary;
  assign merge_summary = summary_due && summary_pending;

  // saturating counts
  assign dropped_sum = {1'b0, dropped} + 12'd1;
  assign dropped_next = dropped_sum[11] ? DROPPED_MAX : dropped_sum[10:0];
  assign merged_dropped_sum = {1'b0, pending_dropped} + {1'b0, dropped};
  assign merged_dropped = merged_dropped_sum[11] ? DROPPED_MAX : merged_dropped_sum[10:0];
  assign merged_errors_sum = {1'b0, pending_errors} + {1'b0, errors};
  assign merged_errors = merged_errors_sum[9] ? ERRORS_MAX : merged_errors_sum[8:0];

  // words
  assign record_word = {1'b0, position, band_mask, zero_crossings, frame_number[6:0]};
  assign summary_word = {1'b1, frame_number, dropped, errors};
  assign pending_word = {1'b1, pending_frame, pending_dropped, pending_errors};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_data <= '0;
    end else begin
      fifo_write <= write_record || write_pending || write_summary;
      if (write_record) begin
        fifo_data <= record_word;
      end else if (write_pending) begin
        fifo_data <= pending_word;
      end else if (write_summary) begin
        fifo_data <= summary_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      dropped <= '0;
    end else if (summary_due) begin
      frame_number <= frame_number + 12'd1;
      dropped <= '0;
    end else if (drop_record) begin
      dropped <= dropped_next;
    end
  end

  // PENDING SUMMARY

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_pending <= 1'b0;
      pending_frame <= '0;
      pending_dropped <= '0;
      pending_errors <= '0;
    end else if (hold_summary) begin
      summary_pending <= 1'b1;
      pending_frame <= frame_number;
      pending_dropped <= dropped;
      pending_errors <= errors;
    end else if (merge_summary) begin
      pending_frame <= frame_number;
      pending_dropped <= merged_dropped;
      pending_errors <= merged_errors;
    end else if (write_pending) begin
      summary_pending <= 1'b0;
    end
  end

  // ASSERTIONS

`ifndef SYNTHESIS
  done_after_records: assert property (@(posedge clk) disable iff (!rst_n)
    !((frame_done || summary_wait) && record_due));

  done_once_per_frame: assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_done && summary_wait));
`endif

endmodule
