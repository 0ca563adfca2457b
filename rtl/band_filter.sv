// Band filter, energy accumulator and background for one band, with its macro pair.
module band_filter #(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] coef_b0,
  input  logic [15:0] coef_b1,
  input  logic [15:0] coef_b2,
  input  logic [15:0] coef_a1,
  input  logic [15:0] coef_a2,
  input  logic [3:0]  bg_shift,
  input  logic        clear_active,
  input  logic [8:0]  clear_addr,
  input  logic        in_valid,
  input  logic [9:0]  in_pos,
  input  logic [15:0] in_sample,
  input  logic        in_first_pulse,
  input  logic        in_last_pulse,
  input  logic        in_end,
  input  logic        in_loaded,
  input  logic [9:0]  in_zc,
  output logic        out_valid,
  output logic [9:0]  out_pos,
  output logic [15:0] out_energy,
  output logic [15:0] out_background,
  output logic        out_loaded,
  output logic [9:0]  out_zc,
  output logic        out_end
);

  // A stage register is indexed by the cycle after the read in which it holds
  // its value (pos_q[5] in cycle t+5). Only valid bits, the write port and the
  // outputs are reset, because the other stages are read only under valid.

  // BUS INPUT REGISTER

  // The sample bus crosses the die from the broadband unit, so it is
  // registered here beside the macro pair, one cycle before the read.
  logic        bus_valid;
  logic [9:0]  bus_pos;
  logic [15:0] bus_sample;
  logic        bus_first_pulse;
  logic        bus_last_pulse;
  logic        bus_end;
  logic        bus_loaded;
  logic [9:0]  bus_zc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_pos <= in_pos;
    bus_sample <= in_sample;
    bus_first_pulse <= in_first_pulse;
    bus_last_pulse <= in_last_pulse;
    bus_end <= in_end;
    bus_loaded <= in_loaded;
    bus_zc <= in_zc;
  end

  // COEFFICIENT COPY

  // Local copies keep the products off the long route from the configuration
  // registers. The active set changes only at a frame start, after every
  // pipeline has drained and several cycles before a new beat reaches a product.
  logic [15:0] coef_b0_q;
  logic [15:0] coef_b1_q;
  logic [15:0] coef_b2_q;
  logic [15:0] coef_a1_q;
  logic [15:0] coef_a2_q;
  logic [3:0]  bg_shift_q;

  always_ff @(posedge clk) begin
    coef_b0_q <= coef_b0;
    coef_b1_q <= coef_b1;
    coef_b2_q <= coef_b2;
    coef_a1_q <= coef_a1;
    coef_a2_q <= coef_a2;
    bg_shift_q <= bg_shift;
  end

  // SRAM PAIR

  logic [63:0] rdata_even;
  logic [63:0] rdata_odd;
  logic        read_even;
  logic        read_odd;
  logic        enable_even;
  logic        enable_odd;
  logic [8:0]  addr_even;
  logic [8:0]  addr_odd;
  logic        write_even_q;
  logic        write_odd_q;
  logic [8:0]  write_addr_q;
  logic [63:0] write_data_q;

  // Position p is read in a cycle of parity p[0] and written 13 cycles later,
  // so a macro never sees a read and a write in the same cycle.
  assign read_even = bus_valid & ~bus_pos[0];
  assign read_odd = bus_valid & bus_pos[0];
  assign enable_even = read_even | write_even_q;
  assign enable_odd = read_odd | write_odd_q;
  assign addr_even = write_even_q ? write_addr_q : bus_pos[9:1];
  assign addr_odd = write_odd_q ? write_addr_q : bus_pos[9:1];

  sram_512x64 #(
    .WRITE_MASK(64'hFFFF_FFFF_FFFF_FFFF)
  ) u_sram_even (
    .clk   (clk),
    .enable(enable_even),
    .write (write_even_q),
    .addr  (addr_even),
    .wdata (write_data_q),
    .rdata (rdata_even)
  );

  sram_512x64 #(
    .WRITE_MASK(64'hFFFF_FFFF_FFFF_FFFF)
  ) u_sram_odd (
    .clk   (clk),
    .enable(enable_odd),
    .write (write_odd_q),
    .addr  (addr_odd),
    .wdata (write_data_q),
    .rdata (rdata_odd)
  );

  // VALID AND POSITION PIPELINE

  logic [12:1] valid_q;  // valid_q[k] belongs to cycle t+k
  logic [9:0]  pos_q [1:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[11:1], bus_valid};
    end
  end

  always_ff @(posedge clk) begin
    pos_q[1] <= bus_pos;
    for (int k = 2; k <= 12; k++) begin
      pos_q[k] <= pos_q[k-1];
    end
  end

  // SIDEBAND

  logic [15:0] sample_q [1:4];
  logic        first_q [1:9];
  logic        last_q [1:10];
  logic        end_q [1:9];
  logic        loaded_q [1:10];
  logic [9:0]  zc_q [1:9];

  always_ff @(posedge clk) begin
    sample_q[1] <= bus_sample;
    first_q[1] <= bus_first_pulse;
    last_q[1] <= bus_last_pulse;
    end_q[1] <= bus_end;
    loaded_q[1] <= bus_loaded;
    zc_q[1] <= bus_zc;
    for (int k = 2; k <= 4; k++) begin
      sample_q[k] <= sample_q[k-1];
    end
    for (int k = 2; k <= 9; k++) begin
      first_q[k] <= first_q[k-1];
      end_q[k] <= end_q[k-1];
      zc_q[k] <= zc_q[k-1];
    end
    for (int k = 2; k <= 10; k++) begin
      last_q[k] <= last_q[k-1];
      loaded_q[k] <= loaded_q[k-1];
    end
  end

  // READ CAPTURE AND GATHER

  logic [63:0] capture_q;
  logic [15:0] w1_q [3:11];
  logic [15:0] w2_q [3:4];
  logic [15:0] acc_q [3:9];
  logic [15:0] bg_q [3:10];

  always_ff @(posedge clk) begin
    capture_q <= pos_q[1][0] ? rdata_odd : rdata_even;
  end

  always_ff @(posedge clk) begin
    w1_q[3] <= capture_q[15:0];
    w2_q[3] <= capture_q[31:16];
    acc_q[3] <= capture_q[47:32];
    bg_q[3] <= capture_q[63:48];
    w2_q[4] <= w2_q[3];
    for (int k = 4; k <= 11; k++) begin
      w1_q[k] <= w1_q[k-1];
    end
    for (int k = 4; k <= 10; k++) begin
      bg_q[k] <= bg_q[k-1];
    end
    for (int k = 4; k <= 9; k++) begin
      acc_q[k] <= acc_q[k-1];
    end
  end

  // A AND B PRODUCTS ON THE OLD STATE

  // Each 16x16 product is split by the coefficient's bytes: the low byte is
  // unsigned, the high byte signed, and the two halves meet in the next stage.
  logic signed [24:0] a1w1_low_d;
  logic signed [23:0] a1w1_high_d;
  logic signed [24:0] a2w2_low_d;
  logic signed [23:0] a2w2_high_d;
  logic signed [24:0] b1w1_low_d;
  logic signed [23:0] b1w1_high_d;
  logic signed [24:0] b2w2_low_d;
  logic signed [23:0] b2w2_high_d;

  assign a1w1_low_d = $signed({1'b0, coef_a1_q[7:0]}) * $signed(w1_q[3]);
  assign a1w1_high_d = $signed(coef_a1_q[15:8]) * $signed(w1_q[3]);
  assign a2w2_low_d = $signed({1'b0, coef_a2_q[7:0]}) * $signed(w2_q[3]);
  assign a2w2_high_d = $signed(coef_a2_q[15:8]) * $signed(w2_q[3]);
  assign b1w1_low_d = $signed({1'b0, coef_b1_q[7:0]}) * $signed(w1_q[3]);
  assign b1w1_high_d = $signed(coef_b1_q[15:8]) * $signed(w1_q[3]);
  assign b2w2_low_d = $signed({1'b0, coef_b2_q[7:0]}) * $signed(w2_q[3]);
  assign b2w2_high_d = $signed(coef_b2_q[15:8]) * $signed(w2_q[3]);

  logic signed [24:0] a1w1_low_q;
  logic signed [23:0] a1w1_high_q;
  logic signed [24:0] a2w2_low_q;
  logic signed [23:0] a2w2_high_q;
  logic signed [24:0] b1w1_low_q;
  logic signed [23:0] b1w1_high_q;
  logic signed [24:0] b2w2_low_q;
  logic signed [23:0] b2w2_high_q;

  always_ff @(posedge clk) begin
    a1w1_low_q <= a1w1_low_d;
    a1w1_high_q <= a1w1_high_d;
    a2w2_low_q <= a2w2_low_d;
    a2w2_high_q <= a2w2_high_d;
    b1w1_low_q <= b1w1_low_d;
    b1w1_high_q <= b1w1_high_d;
    b2w2_low_q <= b2w2_low_d;
    b2w2_high_q <= b2w2_high_d;
  end

  // NEW STATE W

  logic [33:0] w_sum_d;
  logic        w_over_d;
  logic [15:0] w_d;
  logic [15:0] w_q [5:11];

  assign w_sum_d = {{4{sample_q[4][15]}}, sample_q[4], 14'h2000}
                 - {{2{a1w1_high_q[23]}}, a1w1_high_q, 8'h00}
                 - {{9{a1w1_low_q[24]}}, a1w1_low_q}
                 - {{2{a2w2_high_q[23]}}, a2w2_high_q, 8'h00}
                 - {{9{a2w2_low_q[24]}}, a2w2_low_q};
  assign w_over_d = (w_sum_d[33:29] != {5{w_sum_d[33]}});
  assign w_d = w_over_d ? {w_sum_d[33], {15{~w_sum_d[33]}}} : w_sum_d[29:14];

  // B1 and B2 terms with the rounding constant
  logic [33:0] b12_sum_d;
  logic [33:0] b12_sum_q [5:6];

  assign b12_sum_d = {{2{b1w1_high_q[23]}}, b1w1_high_q, 8'h00}
                   + {{9{b1w1_low_q[24]}}, b1w1_low_q}
                   + {{2{b2w2_high_q[23]}}, b2w2_high_q, 8'h00}
                   + {{9{b2w2_low_q[24]}}, b2w2_low_q}
                   + 34'h2000;

  always_ff @(posedge clk) begin
    w_q[5] <= w_d;
    for (int k = 6; k <= 11; k++) begin
      w_q[k] <= w_q[k-1];
    end
    b12_sum_q[5] <= b12_sum_d;
    b12_sum_q[6] <= b12_sum_q[5];
  end

  // B0 PRODUCT AND OUTPUT Y

  logic signed [24:0] b0w_low_d;
  logic signed [23:0] b0w_high_d;
  logic signed [24:0] b0w_low_q;
  logic signed [23:0] b0w_high_q;

  assign b0w_low_d = $signed({1'b0, coef_b0_q[7:0]}) * $signed(w_q[5]);
  assign b0w_high_d = $signed(coef_b0_q[15:8]) * $signed(w_q[5]);

  always_ff @(posedge clk) begin
    b0w_low_q <= b0w_low_d;
    b0w_high_q <= b0w_high_d;
  end

  logic [33:0] y_sum_d;
  logic        y_over_d;
  logic [15:0] y_d;
  logic [15:0] y_q;

  assign y_sum_d = {{2{b0w_high_q[23]}}, b0w_high_q, 8'h00}
                 + {{9{b0w_low_q[24]}}, b0w_low_q}
                 + b12_sum_q[6];
  assign y_over_d = (y_sum_d[33:29] != {5{y_sum_d[33]}});
  assign y_d = y_over_d ? {y_sum_d[33], {15{~y_sum_d[33]}}} : y_sum_d[29:14];

  always_ff @(posedge clk) begin
    y_q <= y_d;
  end

  // ENERGY

  logic signed [24:0] square_low_d;
  logic signed [23:0] square_high_d;
  logic signed [24:0] square_low_q;
  logic signed [23:0] square_high_q;

  assign square_low_d = $signed({1'b0, y_q[7:0]}) * $signed(y_q);
  assign square_high_d = $signed(y_q[15:8]) * $signed(y_q);

  always_ff @(posedge clk) begin
    square_low_q <= square_low_d;
    square_high_q <= square_high_d;
  end

  // The square is never negative and at most 2^30, so bits [30:14] hold the energy.
  logic [31:0] square_d;
  logic [16:0] energy_q;

  assign square_d = {square_high_q, 8'h00} + {{7{square_low_q[24]}}, square_low_q};

  always_ff @(posedge clk) begin
    energy_q <= square_d[30:14];
  end

  // ACCUMULATE

  logic [16:0] acc_sum_d;
  logic [15:0] acc_new_d;
  logic [15:0] acc_new_q;

  assign acc_sum_d = (first_q[9] ? 17'd0 : {1'b0, acc_q[9]}) + energy_q;
  assign acc_new_d = acc_sum_d[16] ? 16'hFFFF : acc_sum_d[15:0];

  always_ff @(posedge clk) begin
    acc_new_q <= acc_new_d;
  end

  // DETECTOR OUTPUT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pos <= '0;
      out_energy <= '0;
      out_background <= '0;
      out_loaded <= 1'b0;
      out_zc <= '0;
      out_end <= 1'b0;
    end else begin
      out_valid <= valid_q[9] & last_q[9];
      if (valid_q[9] && last_q[9]) begin
        out_pos <= pos_q[9];
        out_energy <= acc_new_d;
        out_background <= bg_q[9];
        out_loaded <= loaded_q[9];
        out_zc <= zc_q[9];
        out_end <= end_q[9];
      end
    end
  end

  // BACKGROUND

  logic signed [16:0] bg_diff_d;
  logic signed [16:0] bg_step_d;
  logic [15:0]        bg_update_d;
  logic [15:0]        bg_next_d;
  logic [15:0]        acc_next_d;
  logic [15:0]        bg_next_q;
  logic [15:0]        acc_next_q;

  assign bg_diff_d = $signed({1'b0, acc_new_q}) - $signed({1'b0, bg_q[10]});
  assign bg_step_d = bg_diff_d >>> bg_shift_q;
  assign bg_update_d = bg_q[10] + bg_step_d[15:0];
  assign bg_next_d = !last_q[10] ? bg_q[10] : (loaded_q[10] ? bg_update_d : acc_new_q);
  assign acc_next_d = last_q[10] ? 16'd0 : acc_new_q;

  always_ff @(posedge clk) begin
    bg_next_q <= bg_next_d;
    acc_next_q <= acc_next_d;
  end

  // TRANSFER BACK

  logic [63:0] word_back_q;

  always_ff @(posedge clk) begin
    word_back_q <= {bg_next_q, acc_next_q, w1_q[11], w_q[11]};
  end

  // WRITE PORT

  // The clear shares the write register, so a cleared word is written one cycle
  // after clear_active and clear_addr are presented.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_even_q <= 1'b0;
      write_odd_q <= 1'b0;
      write_addr_q <= '0;
    end else begin
      write_even_q <= clear_active | (valid_q[12] & ~pos_q[12][0]);
      write_odd_q <= clear_active | (valid_q[12] & pos_q[12][0]);
      write_addr_q <= clear_active ? clear_addr : pos_q[12][9:1];
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= clear_active ? 64'd0 : word_back_q;
  end

endmodule
