`timescale 1ns / 1ps

module four_state_tb;

  das_frontend_tb bench ();

  // WINDOW

  bit  core_released;
  bit  event_released;
  int  core_edges;
  int  event_edges;
  int  unknowns;

  task automatic unknown(input string name, input string clock);
    unknowns++;
    if (unknowns <= 10)
      $display("FOUR-STATE unknown %s at %0t, %s edge after its reset", name, $realtime, clock);
  endtask

  // CONTROL OUTPUTS

  // Each output is judged at the falling edge of its own clock, from the first
  // release of its own reset on. Resets asserted later in a run clear these
  // outputs too, so they are judged through them as well.
  always @(posedge bench.core_rst_n)
    core_released = 1'b1;

  always @(posedge bench.event_rst_n)
    event_released = 1'b1;

  always @(negedge bench.core_clk) begin
    if (core_released) begin
      core_edges++;
      if ($isunknown(bench.demod_ready))
        unknown("demod_ready", "core_clk");
    end
  end

  always @(negedge bench.event_clk) begin
    if (event_released) begin
      event_edges++;
      if ($isunknown(bench.event_tvalid))
        unknown("event_tvalid", "event_clk");
      if ($isunknown(bench.event_tlast))
        unknown("event_tlast", "event_clk");
    end
  end

  // END

  // The run ends with the bench, or earlier at +window_ns.
  initial begin
    real window_ns;
    if ($value$plusargs("window_ns=%f", window_ns)) begin
      #(window_ns);
      $finish(0);
    end
  end

  final begin
    if (core_edges == 0 || event_edges == 0)
      $display("FOUR-STATE FAIL no reset release seen");
    else if (unknowns > 0)
      $display("FOUR-STATE FAIL %0d unknown control outputs in %0d core and %0d event edges after reset",
               unknowns, core_edges, event_edges);
    else
      $display("FOUR-STATE PASS %0d core and %0d event edges after reset, no unknown control output",
               core_edges, event_edges);
  end

endmodule
