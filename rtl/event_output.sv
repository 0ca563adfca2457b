// Two-entry AXI4-Stream register slice for the event port.
module event_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_valid,
  input  logic [32:0] read_data,
  output logic        read,
  output logic        event_tvalid,
  input  logic        event_tready,
  output logic [31:0] event_tdata,
  output logic        event_tlast
);

  logic        skid_valid;
  logic [32:0] skid_data;
  logic        output_free;

  // Only the skid flag decides a FIFO read, so event_tready stays local.
  assign read = read_valid && !skid_valid;
  assign output_free = !event_tvalid || event_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_tvalid <= 1'b0;
      event_tdata <= '0;
      event_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (output_free) begin
      if (skid_valid) begin
        event_tvalid <= 1'b1;
        event_tdata <= skid_data[31:0];
        event_tlast <= skid_data[32];
        skid_valid <= 1'b0;
      end else if (read) begin
        event_tvalid <= 1'b1;
        event_tdata <= read_data[31:0];
        event_tlast <= read_data[32];
      end else begin
        event_tvalid <= 1'b0;
      end
    end else if (read) begin
      skid_valid <= 1'b1;
      skid_data <= read_data;
    end
  end

  // ASSERTIONS

`ifndef SYNTHESIS
  hold_until_transfer: assert property (@(posedge clk) disable iff (!rst_n)
    event_tvalid && !event_tready |=> event_tvalid && $stable(event_tdata) && $stable(event_tlast));

  read_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    read |-> read_valid);
`endif

endmodule
