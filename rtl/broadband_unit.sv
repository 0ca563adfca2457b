// Broadband DC removal and zero-crossing count, with the sample bus to the bands.
module broadband_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  dc_shift,
  input  logic        clear_active,
  input  logic [8:0]  clear_addr,

  input  logic        issue_valid,
  input  logic [9:0]  issue_pos,
  input  logic [15:0] issue_sample,
  input  logic        issue_first_pulse,
  input  logic        issue_last_pulse,
  input  logic        issue_end,
  input  logic [11:0] issue_frame_tag,

  output logic        band_valid,
  output logic [9:0]  band_pos,
  output logic [15:0] band_sample,
  output logic        band_first_pulse,
  output logic        band_last_pulse,
  output logic        band_end,
  output logic        band_loaded,
  output logic [9:0]  band_zc
);

  // Stages are named by the cycle they serve, counted from the read cycle t.
  // The macro word is dc [23:0], last sign [24], zc [34:25], loaded [35] and
  // the frame tag of the last visit [47:36].
  localparam logic [63:0] WORD_MASK = 64'h0000_FFFF_FFFF_FFFF;

  // BEAT PIPELINE

  logic        read_valid_q;      // t+1
  logic        capture_valid_q;   // t+2
  logic        gather_valid_q;    // t+3
  logic        compute_valid_q;   // t+4
  logic        write_valid_q;     // t+5
  logic [9:0]  read_pos_q;
  logic [9:0]  capture_pos_q;
  logic [9:0]  gather_pos_q;
  logic [9:0]  compute_pos_q;
  logic [9:0]  write_pos_q;
  logic [15:0] read_sample_q;
  logic [15:0] capture_sample_q;
  logic [15:0] gather_sample_q;
  logic [2:0]  read_flags_q;      // first pulse, last pulse, end
  logic [2:0]  capture_flags_q;
  logic [2:0]  gather_flags_q;
  logic [1:0]  compute_flags_q;   // last pulse, end
  logic [11:0] read_tag_q;
  logic [11:0] capture_tag_q;
  logic [11:0] gather_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      gather_valid_q <= 1'b0;
      compute_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid;
      capture_valid_q <= read_valid_q;
      gather_valid_q <= capture_valid_q;
      compute_valid_q <= gather_valid_q;
      write_valid_q <= compute_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_pos_q <= issue_pos;
    capture_pos_q <= read_pos_q;
    gather_pos_q <= capture_pos_q;
    compute_pos_q <= gather_pos_q;
    write_pos_q <= compute_pos_q;
    read_sample_q <= issue_sample;
    capture_sample_q <= read_sample_q;
    gather_sample_q <= capture_sample_q;
    read_flags_q <= {issue_first_pulse, issue_last_pulse, issue_end};
    capture_flags_q <= read_flags_q;
    gather_flags_q <= capture_flags_q;
    compute_flags_q <= gather_flags_q[1:0];
    read_tag_q <= issue_frame_tag;
    capture_tag_q <= read_tag_q;
    gather_tag_q <= capture_tag_q;
  end

  // SRAM PAIR

  logic        read_even;
  logic        read_odd;
  logic        write_even;
  logic        write_odd;
  logic        enable_even;
  logic        enable_odd;
  logic        store_even;
  logic        store_odd;
  logic [8:0]  addr_even;
  logic [8:0]  addr_odd;
  logic [63:0] write_word;
  logic [63:0] store_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] rdata_even;            // bits above 47 are never written
  logic [63:0] rdata_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  // A read and a write of the same bank never meet, because a position is read
  // in a cycle of parity p[0] and written an odd number of cycles later.
  assign read_even = issue_valid & ~issue_pos[0];
  assign read_odd = issue_valid & issue_pos[0];
  assign write_even = write_valid_q & ~write_pos_q[0];
  assign write_odd = write_valid_q & write_pos_q[0];
  assign store_even = clear_active | write_even;
  assign store_odd = clear_active | write_odd;
  assign enable_even = read_even | store_even;
  assign enable_odd = read_odd | store_odd;
  assign addr_even = clear_active ? clear_addr : (write_even ? write_pos_q[9:1] : issue_pos[9:1]);
  assign addr_odd = clear_active ? clear_addr : (write_odd ? write_pos_q[9:1] : issue_pos[9:1]);
  assign store_word = clear_active ? 64'd0 : write_word;

  sram_512x64 #(
    .WRITE_MASK(WORD_MASK)
  ) u_sram_even (
    .clk   (clk),
    .enable(enable_even),
    .write (store_even),
    .addr  (addr_even),
    .wdata (store_word),
    .rdata (rdata_even)
  );

  sram_512x64 #(
    .WRITE_MASK(WORD_MASK)
  ) u_sram_odd (
    .clk   (clk),
    .enable(enable_odd),
    .write (store_odd),
    .addr  (addr_odd),
    .wdata (store_word),
    .rdata (rdata_odd)
  );

  // READ CAPTURE

  // Both banks are captured straight from the pins, because the read data
  // arrives too late for a select in front of the flops.
  logic [47:0] capture_even_q;
  logic [47:0] capture_odd_q;

  always_ff @(posedge clk) begin
    capture_even_q <= rdata_even[47:0];
    capture_odd_q <= rdata_odd[47:0];
  end

  // GATHER

  logic [23:0] gather_dc_q;
  logic        gather_sign_q;
  logic [9:0]  gather_zc_q;
  logic        gather_loaded_q;
  logic [11:0] gather_stored_tag_q;
  logic [47:0] gather_word;

  assign gather_word = capture_pos_q[0] ? capture_odd_q : capture_even_q;

  always_ff @(posedge clk) begin
    gather_dc_q <= gather_word[23:0];
    gather_sign_q <= gather_word[24];
    gather_zc_q <= gather_word[34:25];
    gather_loaded_q <= gather_word[35];
    gather_stored_tag_q <= gather_word[47:36];
  end

  // SHIFT COPY

  // A local copy of DC_SHIFT keeps the shifter selects off the long route
  // from the configuration registers. It follows the active value within a
  // cycle, well before the first beat of a frame reaches the shift.
  logic [3:0] dc_shift_q;

  always_ff @(posedge clk) begin
    dc_shift_q <= dc_shift;
  end

  // DC-FREE SAMPLE AND DC DIFFERENCE

  logic signed [16:0] centred;
  logic signed [15:0] dc_integer;
  logic signed [15:0] centred_saturated;
  logic [24:0]        dc_difference;
  logic [24:0]        dc_partial;

  assign dc_integer = gather_dc_q[23:8];
  assign centred = 17'(signed'(gather_sample_q)) - 17'(dc_integer);
  assign dc_difference = {gather_sample_q[15], gather_sample_q, 8'd0} - {gather_dc_q[23], gather_dc_q};

  // The shift is split over two stages, by the low two bits here and by the
  // multiple of four in the next stage.
  assign dc_partial = 25'($signed(dc_difference) >>> dc_shift_q[1:0]);

  always_comb begin
    if (centred > 17'sd32767) begin
      centred_saturated = 16'sh7FFF;
    end else if (centred < -17'sd32768) begin
      centred_saturated = 16'sh8000;
    end else begin
      centred_saturated = centred[15:0];
    end
  end

  logic [15:0] compute_sample_q;
  logic [24:0] compute_difference_q;
  logic [23:0] compute_dc_q;
  logic        compute_sign_q;
  logic [9:0]  compute_zc_q;
  logic        compute_loaded_q;
  logic        compute_restart_q;
  logic [11:0] compute_tag_q;

  always_ff @(posedge clk) begin
    compute_sample_q <= centred_saturated;
    compute_difference_q <= dc_partial;
    compute_dc_q <= gather_dc_q;
    compute_sign_q <= gather_sign_q;
    compute_zc_q <= gather_zc_q;
    compute_loaded_q <= gather_loaded_q;
    compute_restart_q <= gather_flags_q[2] | (gather_stored_tag_q != gather_tag_q);
    compute_tag_q <= gather_tag_q;
  end

  // STATE UPDATE

  // A position missing from a frame's first pulse restarts its counts at its
  // first visit in the frame, found by the frame tag of its last visit.
  logic        compute_first;
  logic        compute_last;
  logic        sign;
  logic [23:0] dc_step;
  logic [23:0] dc_next;
  logic [9:0]  zc_next;
  logic        loaded_next;

  assign compute_first = compute_restart_q;
  assign compute_last = compute_flags_q[1];
  assign sign = compute_sample_q[15];
  assign dc_step = 24'($signed(compute_difference_q) >>> {dc_shift_q[3:2], 2'b00});
  assign dc_next = compute_dc_q + dc_step;
  assign zc_next = compute_first ? 10'd0 : compute_zc_q + {9'd0, sign ^ compute_sign_q};
  assign loaded_next = compute_loaded_q | compute_last;

  logic [23:0] write_dc_q;
  logic        write_sign_q;
  logic [9:0]  write_zc_q;
  logic        write_loaded_q;
  logic [11:0] write_tag_q;

  always_ff @(posedge clk) begin
    write_tag_q <= compute_tag_q;
    write_dc_q <= dc_next;
    write_sign_q <= sign;
    write_zc_q <= zc_next;
    write_loaded_q <= loaded_next;
  end

  assign write_word = {16'd0, write_tag_q, write_loaded_q, write_zc_q, write_sign_q, write_dc_q};

  // BAND BUS

  // One register stage here and one at each band filter's input put position
  // p on the band's read in a cycle of parity p[0].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= compute_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    band_pos <= compute_pos_q;
    band_sample <= compute_sample_q;
    band_first_pulse <= compute_restart_q;
    band_last_pulse <= compute_flags_q[1];
    band_end <= compute_flags_q[0];
    band_loaded <= compute_loaded_q;
    band_zc <= zc_next;
  end

  // CHECKS

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && !clear_active) begin
      assert (!(read_even && write_even) && !(read_odd && write_odd))
        else $error("broadband bank read and written in one cycle");
    end
  end
`endif

endmodule
