// Asynchronous event FIFO with core-domain storage and Gray-coded pointers.
module event_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        write,
  input  logic [32:0] write_data,
  input  logic        read,
  output logic [5:0]  free,
  output logic        blocked,
  output logic        read_valid,
  output logic [32:0] read_data,
  output logic        empty
);

  localparam int DEPTH = 48;
  localparam logic [6:0] POINTER_FIRST = 7'd16;
  localparam logic [6:0] POINTER_LAST = 7'd111;
  localparam logic [5:0] INDEX_LAST = 6'd47;

  // Pointers cross as their Gray code XOR the code of 16, so that every
  // synchroniser flop resets to zero and zero always means pointer 16.
  localparam logic [6:0] CODE_OFFSET = 7'b0011000;

  function automatic logic [6:0] pointer_code(input logic [6:0] pointer);
    return (pointer ^ (pointer >> 1)) ^ CODE_OFFSET;
  endfunction

  function automatic logic [6:0] code_pointer(input logic [6:0] code);
    logic [6:0] gray;
    logic [6:0] pointer;
    gray = code ^ CODE_OFFSET;
    pointer[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      pointer[i] = pointer[i + 1] ^ gray[i];
    end
    return pointer;
  endfunction

  // STORAGE

  logic [32:0] storage [DEPTH];

  // POINTERS

  logic       event_live;           // event reset released, seen by the write side
  logic [6:0] write_pointer;
  logic [5:0] write_index;
  logic [6:0] write_code;
  logic [6:0] write_pointer_next;
  logic [5:0] write_index_next;
  logic [6:0] read_code_sync;
  logic [6:0] read_code_delay;
  logic [6:0] read_code_seen;
  logic [6:0] read_pointer_seen;
  logic [7:0] used_difference;
  logic [6:0] used;
  logic [5:0] free_next;

  logic       core_live;            // core reset released, seen by the read side
  logic [6:0] read_pointer;
  logic [5:0] read_index;
  logic [6:0] read_code;
  logic [6:0] read_pointer_next;
  logic [5:0] read_index_next;
  logic [6:0] write_code_sync;
  logic [6:0] write_code_delay;
  logic [6:0] write_code_seen;

  // WRITE SIDE

  // The write clock is gated, so this synchroniser only sees the event reset
  // once the records gate is open. The gate must open on the event reset and
  // stay open until blocked has fallen again.
  sync_bit u_event_reset_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (event_live)
  );

  assign blocked = !event_live;

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_code_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_code[bit_index]),
      .q     (read_code_sync[bit_index])
    );
  end

  always_comb begin
    write_pointer_next = write_pointer;
    write_index_next = write_index;
    if (blocked) begin
      write_pointer_next = POINTER_FIRST;
      write_index_next = '0;
    end else if (write) begin
      write_pointer_next = (write_pointer == POINTER_LAST) ? POINTER_FIRST : write_pointer + 7'd1;
      write_index_next = (write_index == INDEX_LAST) ? 6'd0 : write_index + 6'd1;
    end
  end

  // free count
  assign read_pointer_seen = code_pointer(read_code_seen);
  assign used_difference = {1'b0, write_pointer_next} - {1'b0, read_pointer_seen};
  assign used = used_difference[7] ? 7'(used_difference + 8'd96) : used_difference[6:0];
  assign free_next = 6'(7'd48 - used);

  // The write pointer and index have no asynchronous clear. At a core reset's
  // assertion they would clear bit by bit while write is still high, and the
  // write select would pass over entries that the read side may still send.
  // Blocked clears them at the first records edge of the reset instead, since
  // the records gate opens with it.
  always_ff @(posedge wr_clk) begin
    write_pointer <= write_pointer_next;
    write_index <= write_index_next;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_code <= '0;
      read_code_delay <= '0;
      read_code_seen <= '0;
      free <= '0;
    end else begin
      write_code <= pointer_code(write_pointer_next);
      read_code_delay <= read_code_sync;
      read_code_seen <= read_code_delay;
      free <= blocked ? 6'd0 : free_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      storage[write_index] <= write_data;
    end
  end

  // READ SIDE

  sync_bit u_core_reset_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (core_live)
  );

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_code_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_code[bit_index]),
      .q     (write_code_sync[bit_index])
    );
  end

  always_comb begin
    read_pointer_next = read_pointer;
    read_index_next = read_index;
    if (!core_live) begin
      read_pointer_next = POINTER_FIRST;
      read_index_next = '0;
    end else if (read) begin
      read_pointer_next = (read_pointer == POINTER_LAST) ? POINTER_FIRST : read_pointer + 7'd1;
      read_index_next = (read_index == INDEX_LAST) ? 6'd0 : read_index + 6'd1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= POINTER_FIRST;
      read_index <= '0;
      read_code <= '0;
      write_code_delay <= '0;
      write_code_seen <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_index <= read_index_next;
      read_code <= pointer_code(read_pointer_next);
      write_code_delay <= write_code_sync;
      write_code_seen <= write_code_delay;
    end
  end

  // The word is held stable in storage while the read pointer selects it.
  assign read_data = storage[read_index];
  assign read_valid = core_live && (write_code_seen != read_code);

  // Compared one stage early, so that a registered clock gate enable is
  // already open in the first cycle of read_valid.
  assign empty = (write_code_delay == read_code);

  // ASSERTIONS

`ifndef SYNTHESIS
  write_gray_step: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    !blocked |=> $onehot0(write_code ^ $past(write_code)));

  write_not_full: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    write && !blocked |-> free != 6'd0);

  write_used_range: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    !blocked |-> used <= 7'd48);

  read_gray_step: assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    core_live |=> $onehot0(read_code ^ $past(read_code)));

  read_when_valid: assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    read |-> read_valid);
`endif

endmodule
