`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int MARKER_AT = 40;     // first of five ones, which 0011 never holds
  localparam int MARKER_LENGTH = 5;
  localparam int TAIL = 64;          // shifts past the longest chain

  // DUT

  logic        core_clk = 1'b0;
  logic        event_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        event_rst_n = 1'b1;
  logic        demod_valid = 1'b0;
  logic        demod_ready;
  logic [15:0] demod_data = 16'd0;
  logic        demod_last = 1'b0;
  logic        demod_config = 1'b0;
  logic        event_tvalid;
  logic        event_tready = 1'b0;
  logic [31:0] event_tdata;
  logic        event_tlast;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  das_frontend dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .event_clk    (event_clk),
    .event_rst_n  (event_rst_n),
    .demod_valid  (demod_valid),
    .demod_ready  (demod_ready),
    .demod_data   (demod_data),
    .demod_last   (demod_last),
    .demod_config (demod_config),
    .event_tvalid (event_tvalid),
    .event_tready (event_tready),
    .event_tdata  (event_tdata),
    .event_tlast  (event_tlast),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN TABLE

  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int length;
    int flip;
    int fields;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot open %s", path);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", index, length, flip);
      if (fields == -1)
        break;
      if (fields != 3 || index < 0 || index >= CHAINS || length < 1 || seen[index])
        $fatal(1, "SCAN FAIL unreadable chain table %s near chain %0d", path, index);
      seen[index] = 1'b1;
      lengths[index] = length;
      inverted[index] = flip[0];
    end
    $fclose(file);
    foreach (seen[i])
      if (!seen[i])
        $fatal(1, "SCAN FAIL chain %0d missing from %s", i, path);
    longest = 0;
    foreach (lengths[i])
      if (lengths[i] > longest)
        longest = lengths[i];
  endtask

  // PATTERN

  function automatic bit pattern(input int shift);
    if (shift >= MARKER_AT && shift < MARKER_AT + MARKER_LENGTH)
      return 1'b1;
    return shift[1];
  endfunction

  // SHIFT

  // Both clocks run at the shift period on the same edges, since no chain
  // mixes them. The input changes and the output is sampled mid-cycle.
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int shifts;
    int expected_at;
    logic expected;
    read_chains();
    shifts = longest + TAIL;
    foreach (errors[i]) begin
      errors[i] = 0;
      first_error[i] = -1;
    end

    for (int k = 0; k < shifts; k++) begin
      scan_in = {CHAINS{pattern(k)}};
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b1;
      event_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      event_clk = 1'b0;
      // after k + 1 edges, a chain of length L shows the bit shifted in at k + 1 - L
      for (int i = 0; i < CHAINS; i++) begin
        expected_at = k + 1 - lengths[i];
        if (expected_at >= 0) begin
          expected = pattern(expected_at) ^ inverted[i];
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (first_error[i] < 0)
              first_error[i] = k + 1;
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++)
      $display("chain %0d length %0d inverted %0d checked %0d shifts errors %0d first at shift %0d",
               i, lengths[i], inverted[i], shifts + 1 - lengths[i], errors[i], first_error[i]);
    if (errors.sum() == 0)
      $display("SCAN PASS %0d chains, longest %0d, %0d shifts", CHAINS, longest, shifts);
    else
      $fatal(1, "SCAN FAIL %0d mismatches", errors.sum());
    $finish(0);
  end

endmodule
