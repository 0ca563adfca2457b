// Censored running sum over the last 16 values that entered a detector window.
module running_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  censor_shift,
  input  logic        in_valid,
  input  logic [15:0] in_value,
  output logic [19:0] sum,
  output logic        complete
);

  logic [15:0] line_q [0:15];
  logic [15:0] line_valid_q;

  assign complete = line_valid_q[15];

  // CANDIDATE SUMS

  // Both results are formed beside the compare and the compare only selects,
  // because the whole update has to close in one cycle.
  logic [15:0] mean;
  logic [15:0] leaving;
  logic [19:0] sum_plain;
  logic [19:0] sum_censored;

  assign mean = sum[19:4];
  assign leaving = complete ? line_q[15] : 16'd0;
  assign sum_plain = sum - {4'd0, leaving} + {4'd0, in_value};
  assign sum_censored = sum - {4'd0, leaving} + {4'd0, mean};

  // CENSOR COMPARE

  logic [19:0] threshold;
  logic        censor;
  logic [15:0] entered;
  logic [19:0] sum_next;

  assign threshold = {4'd0, mean} << censor_shift;
  assign censor = complete & ({4'd0, in_value} > threshold);
  assign entered = censor ? mean : in_value;
  assign sum_next = censor ? sum_censored : sum_plain;

  // STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      line_valid_q <= '0;
    end else if (clear) begin
      sum <= '0;
      line_valid_q <= '0;
    end else if (in_valid) begin
      sum <= sum_next;
      line_valid_q <= {line_valid_q[14:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_q[0] <= entered;
      for (int k = 1; k < 16; k++) begin
        line_q[k] <= line_q[k-1];
      end
    end
  end

endmodule
