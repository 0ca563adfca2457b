`timescale 1ns / 1ps

module activity_tb;

  das_frontend_tb bench ();

  // The activity window closes here, ahead of the bench's own drain.
  initial begin
    real stop_ns;
    if (!$value$plusargs("stop_ns=%f", stop_ns))
      $fatal(1, "ACTIVITY FAIL no +stop_ns given");
    #(stop_ns);
    $display("ACTIVITY WINDOW END %.0f ns", stop_ns);
    $finish(0);
  end

endmodule
