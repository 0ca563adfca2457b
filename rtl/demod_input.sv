// Demodulator stream input: parity alignment, pulse positions and configuration pairs.
module demod_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        demod_valid,
  output logic        demod_ready,
  input  logic [15:0] demod_data,
  input  logic        demod_last,
  input  logic        demod_config,

  input  logic        phase,
  input  logic        clear_active,
  input  logic        first_pulse,
  input  logic        last_pulse,
  input  logic [11:0] frame_tag,
  input  logic        copy_wait,
  input  logic        write_pending,

  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [15:0] config_value,
  output logic        input_error,
  output logic        pulse_done,
  output logic        issue_next,
  output logic        frame_start,

  output logic        issue_valid,
  output logic [9:0]  issue_pos,
  output logic [15:0] issue_sample,
  output logic        issue_first_pulse,
  output logic        issue_last_pulse,
  output logic        issue_end,
  output logic [11:0] issue_frame_tag
);

  // INPUT REGISTER

  logic        accept;
  logic        input_valid_q;
  logic [15:0] input_data_q;
  logic        input_last_q;
  logic        input_config_q;
  logic        input_leave;

  assign accept = demod_valid & demod_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else if (accept) begin
      input_valid_q <= 1'b1;
    end else if (input_leave) begin
      input_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data_q <= demod_data;
      input_last_q <= demod_last;
      input_config_q <= demod_config;
    end
  end

  // STREAM STATE

  logic        sync_q;            // discarding until the first pulse end after reset
  logic [10:0] position_count_q;  // saturates at 1024
  logic        have_address_q;
  logic [7:0]  address_q;

  // BEAT CLASSIFICATION

  logic       in_pulse;
  logic       overflow;
  logic       flagged;
  logic       unflagged;
  logic       address_beat;
  logic       value_beat;
  logic       position_beat;
  logic [9:0] input_pos;
  logic       input_end;
  logic       input_frame_start;

  assign in_pulse = (position_count_q != 11'd0);
  assign overflow = position_count_q[10];
  assign flagged = input_config_q;
  assign unflagged = ~input_config_q;
  assign address_beat = flagged & ~input_last_q;
  assign value_beat = flagged & input_last_q;
  assign position_beat = unflagged & ~sync_q & ~overflow;
  assign input_pos = position_count_q[9:0];
  assign input_end = input_last_q | (input_pos == 10'd1023);
  assign input_frame_start = first_pulse & (input_pos == 10'd0);

  // ALIGNMENT REGISTER

  logic        align_valid_q;
  logic [9:0]  align_pos_q;
  logic [15:0] align_sample_q;
  logic        align_first_q;
  logic        align_last_q;
  logic        align_end_q;
  logic [11:0] align_frame_tag_q;
  logic        align_frame_start;
  logic        align_issue;
  logic        direct_issue;
  logic        to_align;

  // A beat issued now is presented in the next cycle, whose phase must equal p[0].
  assign align_frame_start = align_first_q & (align_pos_q == 10'd0);
  assign align_issue = align_valid_q & (phase != align_pos_q[0]) & ~(align_frame_start & copy_wait);
  assign input_leave = input_valid_q & (~align_valid_q | align_issue);
  assign direct_issue = input_leave & position_beat & ~align_valid_q & (phase != input_pos[0]) & ~(input_frame_start & copy_wait);
  assign to_align = input_leave & position_beat & ~direct_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid_q <= 1'b0;
    end else if (to_align) begin
      align_valid_q <= 1'b1;
    end else if (align_issue) begin
      align_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_align) begin
      align_pos_q <= input_pos;
      align_sample_q <= input_data_q;
      align_first_q <= first_pulse;
      align_last_q <= last_pulse;
      align_end_q <= input_end;
      align_frame_tag_q <= frame_tag;
    end
  end

  // PAIR STATE AND POSITIONS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_address_q <= 1'b0;
      address_q <= '0;
      sync_q <= 1'b1;
      position_count_q <= '0;
    end else if (input_leave) begin
      if (address_beat && !in_pulse) begin
        have_address_q <= 1'b1;
        address_q <= input_data_q[7:0];
      end else begin
        have_address_q <= 1'b0;
      end

      if (unflagged && sync_q) begin
        if (input_last_q) begin
          sync_q <= 1'b0;
        end
      end else if (unflagged) begin
        if (input_last_q) begin
          position_count_q <= '0;
        end else if (!overflow) begin
          position_count_q <= position_count_q + 11'd1;
        end
      end
    end
  end

  assign config_write = input_leave & value_beat & ~in_pulse & have_address_q;
  assign config_address = address_q;
  assign config_value = input_data_q;
  assign pulse_done = input_leave & unflagged & ~sync_q & input_last_q;

  // INPUT ERRORS

  logic config_in_pulse;
  logic orphan_value;
  logic lost_address;
  logic late_position;

  assign config_in_pulse = flagged & in_pulse;
  assign orphan_value = value_beat & ~in_pulse & ~have_address_q;
  assign lost_address = have_address_q & (address_beat | unflagged);
  assign late_position = unflagged & ~sync_q & overflow;
  assign input_error = input_leave & (config_in_pulse | orphan_value | lost_address | late_position);

  // ISSUE REGISTER

  assign issue_next = align_issue | direct_issue;
  assign frame_start = align_issue ? align_frame_start : (direct_issue & input_frame_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (align_issue) begin
      issue_pos <= align_pos_q;
      issue_sample <= align_sample_q;
      issue_first_pulse <= align_first_q;
      issue_last_pulse <= align_last_q;
      issue_end <= align_end_q;
      issue_frame_tag <= align_frame_tag_q;
    end else if (direct_issue) begin
      issue_pos <= input_pos;
      issue_sample <= input_data_q;
      issue_first_pulse <= first_pulse;
      issue_last_pulse <= last_pulse;
      issue_end <= input_end;
      issue_frame_tag <= frame_tag;
    end
  end

  // READY

  // Ready stays high while both registers will be full only if the aligned
  // beat is sure to issue in the next cycle. A frame start is assumed to wait
  // whenever a configuration write is pending.
  logic       align_valid_next;
  logic       input_valid_next;
  logic       align_parity_next;
  logic       align_frame_start_next;
  logic       align_issue_predicted;
  logic       ready_next;

  assign align_valid_next = to_align | (align_valid_q & ~align_issue);
  assign input_valid_next = accept | (input_valid_q & ~input_leave);
  assign align_parity_next = to_align ? input_pos[0] : align_pos_q[0];
  assign align_frame_start_next = to_align ? input_frame_start : align_frame_start;
  assign align_issue_predicted = (phase == align_parity_next) & ~(align_frame_start_next & (write_pending | config_write));
  assign ready_next = ~clear_active & (~(align_valid_next & input_valid_next) | align_issue_predicted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_ready <= 1'b0;
    end else begin
      demod_ready <= ready_next;
    end
  end

  // CHECKS

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && input_valid_q && !input_leave))
        else $error("input register overwritten");
      assert (!(align_issue && direct_issue))
        else $error("two beats issued in one cycle");
    end
  end
`endif

endmodule
