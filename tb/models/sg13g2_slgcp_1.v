// Behavioural model of the SG13G2 latch-based clock-gating cell.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // The enable passes while the clock is low and holds while it is high.
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
